# ==============================================================================
# opd_model.py    Bit-true reference model of the classifier
# ==============================================================================

import argparse
import math
import sys

import numpy as np

# ==============================================================================
# Constants
# ==============================================================================

ID_VALUE        = 0x4F504401
OWN_RESET       = 0x00000000
LEVELS_RESET    = 0x00009CAE
DETECT_RESET    = 0x01400040

OWN_MASK        = 0x0001033F
LEVELS_MASK     = 0x0000FFFF
DETECT_MASK     = 0x0FFFFFFF

REG_ID          = 0x00
REG_OWN         = 0x01
REG_LEVELS      = 0x02
REG_DETECT      = 0x03
REG_STATUS      = 0x04
REG_VALID_LO    = 0x05
REG_VALID_HI    = 0x06
REG_LAST_INFO   = 0x10
REG_TIMING      = 0x14
REG_CFO         = 0x18
REG_EXTRA_SOFT1 = 0x1C
REG_EXTRA_SOFT2 = 0x20

CMD_REG_READ    = 0
CMD_REG_WRITE   = 1
CMD_TABLE_READ  = 2
CMD_TABLE_WRITE = 3

NONE            = 0
LEGACY          = 1
INTRA_BSS       = 2
SR_ALLOWED      = 3
SR_BLOCKED      = 4
UNKNOWN_COLOR   = 5
SIG_ERROR       = 6
CLASS_NAMES     = ["NONE", "LEGACY", "INTRA_BSS", "SR_ALLOWED", "SR_BLOCKED",
                   "UNKNOWN_COLOR", "SIG_ERROR"]

FORMAT_LEGACY   = 0
FORMAT_HE_SU    = 1
FORMAT_HE_MU    = 2
FORMAT_EHT      = 3
FORMAT_NAMES    = ["legacy", "HE SU", "HE MU", "EHT"]

# Detector states
IDLE, STF, WAIT, LTF, JOBS = range(5)
FLAT_RUN        = 16

# c64 of the truncation bias of the small samples, -1/2 on I and Q:
# 64 samples of 4 antennas, 1/2 each, all on the I component
PEDESTAL        = 128

# L-SIG from the L-STF exit, from the least a64 between the short and long
# training fields and from the first fall of a64 under half its greatest
# value of the STF state, for a plateau that is not seen
STF_TO_LSIG     = 151
DIP_TO_LSIG     = 97
FALL_TO_LSIG    = 129
EDGE_GATE       = 4

# Job kinds, in posting order
JOB_LTF, JOB_LSIG, JOB_RLSIG, JOB_SIGA1, JOB_SIGA2 = range(5)
JOB_NAMES       = ["LTF", "LSIG", "RLSIG", "SIGA1", "SIGA2"]
WINDOW_EARLY    = 4
JOB_OFFSETS     = [-64 - WINDOW_EARLY, 16 - WINDOW_EARLY, 96 - WINDOW_EARLY,
                   176 - WINDOW_EARLY, 256 - WINDOW_EARLY]

HIT_COUNT_MAX   = (1 << 19) - 1

# ==============================================================================
# Tables
# ==============================================================================

LONG_TRAINING = [1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1,
                 -1, 1, -1, 1, 1, 1, 1, 0,
                 1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1,
                 -1, 1, -1, 1, -1, 1, 1, 1, 1]
LTF_VALUE       = {k: LONG_TRAINING[k + 26] for k in range(-26, 27)}

PILOT_TONES     = (-21, -7, 7, 21)
LTF_TONES       = [k for k in range(-26, 27) if k != 0]
DATA48_TONES    = [k for k in range(-26, 27) if k not in (0,) + PILOT_TONES]
DATA52_TONES    = [k for k in range(-28, 29) if k not in (0,) + PILOT_TONES]
EXTRA_TONES     = [-28, -27, 27, 28]
EXTRA_VALUES    = [-1, -1, -1, 1]

RSSI_STEP       = [0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 3, 3, 3]

CORDIC_ANGLES   = [int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
                   for i in range(16)]

ROTATOR_COS     = [int(math.floor(2047 * math.cos(2 * math.pi * p / 256) + 0.5))
                   for p in range(256)]
ROTATOR_SIN     = [int(math.floor(2047 * math.sin(2 * math.pi * p / 256) + 0.5))
                   for p in range(256)]


def tone_bin(k):
    return k % 64


def deinterleave_map(coded_bits):
    if coded_bits == 48:
        return [3 * (j % 16) + j // 16 for j in range(48)]
    return [4 * (j % 13) + j // 13 for j in range(52)]


DEINTERLEAVE_48 = deinterleave_map(48)
DEINTERLEAVE_52 = deinterleave_map(52)

# ==============================================================================
# Integer helpers
# ==============================================================================


def sat(x, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, x))


def wrap(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


def msb(x):
    return x.bit_length() - 1


def fits(x, width):
    return -(1 << (width - 1)) <= x < (1 << (width - 1))


def cordic_angle(x, y):
    t = 0
    if x < 0:
        x, y, t = -x, -y, 32768
    for i in range(16):
        if y > 0:
            x, y, t = x + (y >> i), y - (x >> i), t + CORDIC_ANGLES[i]
        else:
            x, y, t = x - (y >> i), y + (x >> i), t - CORDIC_ANGLES[i]
        assert fits(x, 28) and fits(y, 28), "CORDIC register overflow"
    return t % 65536


def rssi_code(power, offset):
    if power <= 0:
        code = 0
    else:
        e = msb(power)
        f = (power >> (e - 4)) & 15 if e >= 4 else (power << (4 - e)) & 15
        code = 3 * e + RSSI_STEP[f]
    return sat(code + offset, 8)


def carrier_step(angle16, angle64):
    coarse = wrap(angle16, 16)
    fine = wrap(16 * angle64 - 64 * coarse, 20)
    return coarse + (fine >> 6)


# ==============================================================================
# Rotator and FFT
# ==============================================================================

_BITREV6 = np.array([int(f"{p:06b}"[::-1], 2) for p in range(64)])


def _twiddle_tables():
    tables = []
    for size in (64, 16):
        quarter = size // 4
        exponent = np.zeros(64, dtype=np.int64)
        for b in range(0, 64, size):
            for q, factor in enumerate((0, 2, 1, 3)):
                for m in range(quarter):
                    exponent[b + q * quarter + m] = m * factor * (64 // size)
        cos_part = np.array([int(math.floor(1024 * math.cos(2 * math.pi * e / 64) + 0.5))
                             for e in exponent], dtype=np.int64)
        sin_part = np.array([int(math.floor(-1024 * math.sin(2 * math.pi * e / 64) + 0.5))
                             for e in exponent], dtype=np.int64)
        tables.append((exponent != 0, cos_part, sin_part))
    return tables


_TWIDDLES = _twiddle_tables()


def _sat12(v):
    return np.clip(v, -2048, 2047)


def _halve(v):
    return _sat12((v + 1) >> 1)


def rotate(samples_i, samples_q, phase0, step):
    """samples_* are (antennas, 64) full 16-bit values."""
    j = np.arange(64, dtype=np.int64)
    phi = (phase0 + j * step) % (1 << 20)
    p = ((phi + 2048) >> 12) % 256
    c = np.array(ROTATOR_COS, dtype=np.int64)[p]
    s = np.array(ROTATOR_SIN, dtype=np.int64)[p]
    xi = samples_i.astype(np.int64)
    xq = samples_q.astype(np.int64)
    out_i = _sat12((xi * c + xq * s + 16384) >> 15)
    out_q = _sat12((xq * c - xi * s + 16384) >> 15)
    return out_i, out_q


def fft64(frame_i, frame_q):
    """Radix-2^2 DIF FFT of (antennas, 64) frames, result indexed by bin."""
    xi = frame_i.astype(np.int64).copy()
    xq = frame_q.astype(np.int64).copy()
    antennas = xi.shape[0]
    for stage, size in enumerate((64, 16, 4)):
        half = size // 2
        quarter = size // 4

        # BF2I
        bi = xi.reshape(antennas, 64 // size, size)
        bq = xq.reshape(antennas, 64 // size, size)
        ui, vi = bi[..., :half].copy(), bi[..., half:].copy()
        uq, vq = bq[..., :half].copy(), bq[..., half:].copy()
        bi[..., :half], bi[..., half:] = _halve(ui + vi), _halve(ui - vi)
        bq[..., :half], bq[..., half:] = _halve(uq + vq), _halve(uq - vq)

        # BF2II, lower half-block times -j
        hi = xi.reshape(antennas, 128 // size, 2, quarter)
        hq = xq.reshape(antennas, 128 // size, 2, quarter)
        ui, vi = hi[:, :, 0, :].copy(), hi[:, :, 1, :].copy()
        uq, vq = hq[:, :, 0, :].copy(), hq[:, :, 1, :].copy()
        vi[:, 1::2], vq[:, 1::2] = vq[:, 1::2].copy(), -vi[:, 1::2]
        hi[:, :, 0, :], hi[:, :, 1, :] = _halve(ui + vi), _halve(ui - vi)
        hq[:, :, 0, :], hq[:, :, 1, :] = _halve(uq + vq), _halve(uq - vq)

        # Twiddles
        if stage < 2:
            used, wc, ws = _TWIDDLES[stage]
            ti = _sat12((xi * wc - xq * ws + 512) >> 10)
            tq = _sat12((xi * ws + xq * wc + 512) >> 10)
            xi = np.where(used, ti, xi)
            xq = np.where(used, tq, xq)

    out_i = np.empty_like(xi)
    out_q = np.empty_like(xq)
    out_i[:, _BITREV6] = xi
    out_q[:, _BITREV6] = xq
    return out_i, out_q


# ==============================================================================
# Viterbi decoder and checks
# ==============================================================================


def _trellis():
    state = np.arange(64)
    newest = state >> 5
    q = state & 31
    pred = [q << 1, (q << 1) | 1]
    bits = []
    for p in pred:
        pb = [(p >> i) & 1 for i in range(6)]
        a = newest ^ pb[4] ^ pb[3] ^ pb[1] ^ pb[0]
        b = newest ^ pb[5] ^ pb[4] ^ pb[3] ^ pb[0]
        bits.append((a, b))
    return pred, bits


_PRED, _CODED = _trellis()


def bit_costs(x):
    return ((15 + x) * 13 + 32) >> 6, ((15 - x) * 13 + 32) >> 6


class AcsBoundError(AssertionError):
    pass


def viterbi(soft, odd_state=None):
    """Decode 2*steps soft bits; returns (bits, largest |candidate difference|).
    With odd_state, that state's new metric is raised by one whenever it is even."""
    steps = len(soft) // 2
    metric = np.full(64, 16, dtype=np.int64)
    metric[0] = 0
    true_metric = metric.copy()
    survivors = []
    worst = 0
    for t in range(steps):
        cost_a = bit_costs(soft[2 * t])
        cost_b = bit_costs(soft[2 * t + 1])
        cand = []
        true_cand = []
        for k in (0, 1):
            a, b = _CODED[k]
            branch = np.where(a == 1, cost_a[1], cost_a[0]) + np.where(b == 1, cost_b[1], cost_b[0])
            cand.append((metric[_PRED[k]] + branch) % 128)
            true_cand.append(true_metric[_PRED[k]] + branch)
        diff = (cand[0] - cand[1]) % 128
        diff = np.where(diff >= 64, diff - 128, diff)
        decision = (diff > 0).astype(np.int64)
        true_diff = true_cand[0] - true_cand[1]
        largest = int(np.max(np.abs(true_diff)))
        worst = max(worst, largest)
        if largest > 63:
            raise AcsBoundError(f"candidate difference {largest} at step {t}")
        metric = np.where(decision == 1, cand[1], cand[0])
        true_metric = np.where(decision == 1, true_cand[1], true_cand[0])
        if odd_state is not None and metric[odd_state] % 2 == 0:
            metric[odd_state] += 1
            true_metric[odd_state] += 1
        survivors.append(decision)

    bits = [0] * steps
    s = 0
    for t in range(steps - 1, -1, -1):
        bits[t] = s >> 5
        s = ((s & 31) << 1) | int(survivors[t][s])
    return bits, worst


def signal_crc(bits):
    c = 0xFF
    for i in range(42):
        f = ((c >> 7) & 1) ^ bits[i]
        c = ((c << 1) & 0xFF) ^ (0x07 if f else 0)
    crc = (~c >> 4) & 0xF
    return [(crc >> 3) & 1, (crc >> 2) & 1, (crc >> 1) & 1, crc & 1]


def lsig_passes(bits):
    parity = 0
    for b in bits[:18]:
        parity ^= b
    return parity == 0 and bits[3] == 1 and not any(bits[18:24])


def lsig_length(bits):
    return sum(bits[5 + i] << i for i in range(12))


def field_value(bits, low, high):
    return sum(bits[low + i] << i for i in range(high - low + 1))


def format_of_length(length):
    return [FORMAT_EHT, FORMAT_HE_SU, FORMAT_HE_MU][length % 3]


def signal_fields(bits, fmt):
    if fmt == FORMAT_HE_SU:
        return field_value(bits, 8, 13), bits[2]
    if fmt == FORMAT_HE_MU:
        return field_value(bits, 5, 10), bits[0]
    return field_value(bits, 7, 12), bits[6]


# ==============================================================================
# Beat words
# ==============================================================================


def split_word(word):
    """128-bit tdata to (I[4], Q[4]) signed 16-bit."""
    values = []
    for a in range(4):
        i_part = (word >> (32 * a)) & 0xFFFF
        q_part = (word >> (32 * a + 16)) & 0xFFFF
        values.append((wrap(i_part, 16), wrap(q_part, 16)))
    return [v[0] for v in values], [v[1] for v in values]


def join_word(samples_i, samples_q):
    word = 0
    for a in range(4):
        word |= (int(samples_i[a]) & 0xFFFF) << (32 * a)
        word |= (int(samples_q[a]) & 0xFFFF) << (32 * a + 16)
    return word


# ==============================================================================
# Receiver
# ==============================================================================


class Packet:
    """What the receiver knows about one detected packet."""

    def __init__(self, subchannel, n_ref, step, rssi, detect_index):
        self.subchannel = subchannel
        self.n_ref = n_ref
        self.step = step
        self.rssi = rssi
        self.detect_index = detect_index
        self.next_job = JOB_LTF
        self.aborted = False
        self.lsig_bits = None
        self.format = FORMAT_LEGACY
        self.extra_ltf = None
        self.soft_region = [None, None]
        self.decision_index = None
        self.decision_job = None


class Verdict:
    def __init__(self, packet, verdict_class, fmt, color, ul, srg, extra1, extra2, cycle):
        self.subchannel = packet.subchannel
        self.packet = packet
        self.verdict_class = verdict_class
        self.format = fmt
        self.color = color
        self.ul = ul
        self.srg = srg
        self.rssi = packet.rssi
        self.n_ref = packet.n_ref
        self.step = packet.step
        self.extra1 = extra1
        self.extra2 = extra2
        self.cycle = cycle
        self.toggle = 0

    def byte(self):
        return (self.toggle << 7) | (self.verdict_class << 4) | (self.format << 2) \
            | (self.srg << 1) | self.ul


class Subchannel:
    def __init__(self, index):
        self.index = index
        self.samples_i = []
        self.samples_q = []
        self.small = []
        self.cycles = []
        self.last_cycle = None
        self.c16 = [0, 0]
        self.p16 = 0
        self.c64 = [-PEDESTAL, 0]
        self.state = IDLE
        self.run = 0
        self.c16_lat = (0, 0)
        self.p16_lat = 0
        self.c64_lat = (0, 0)
        self.c64_prev = (0, 0)
        self.change_prev = 0
        self.flat = 0
        self.peak = 0
        self.stf_end = 0
        self.dip = 0
        self.dip_level = 0
        self.stf_peak = 0
        self.fall = None
        self.fallback = 0
        self.rssi = 0
        self.detect_index = 0
        self.packet = None
        self.shift = 0
        self.estimates = {}

    def small_sample(self, n):
        if n < 0:
            return (0, 0, 0, 0), (0, 0, 0, 0)
        return self.small[n]


class Receiver:
    def __init__(self):
        self.table = [None] * 64
        self.valid = 0
        self.verdicts = []
        self.detections = []
        self.worst_acs = 0
        self.reset_main()

    # ==========================================================================
    # Registers and ring commands
    # ==========================================================================

    def reset_main(self):
        self.own = OWN_RESET
        self.levels = LEVELS_RESET
        self.detect = DETECT_RESET
        self.status = 0
        self.valid = 0
        self.last_info = [0] * 4
        self.timing = [0] * 4
        self.cfo = [0] * 4
        self.extra_soft1 = [0] * 4
        self.extra_soft2 = [0] * 4
        self.toggles = [0] * 4
        self.verdict_bytes = [0] * 4
        self.subchannels = [Subchannel(i) for i in range(4)]

    @property
    def own_color(self):
        return self.own & 0x3F

    @property
    def non_srg_level(self):
        return wrap(self.levels & 0xFF, 8)

    @property
    def rssi_offset(self):
        return wrap((self.levels >> 8) & 0xFF, 8)

    @property
    def min_power(self):
        return self.detect & 0xFFFF

    @property
    def hold_off(self):
        return (self.detect >> 16) & 0xFFF

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_OWN:
            return self.own
        if address == REG_LEVELS:
            return self.levels
        if address == REG_DETECT:
            return self.detect
        if address == REG_STATUS:
            return self.status
        if address == REG_VALID_LO:
            return self.valid & 0xFFFFFFFF
        if address == REG_VALID_HI:
            return self.valid >> 32
        for base, values in ((REG_LAST_INFO, self.last_info), (REG_TIMING, self.timing),
                             (REG_CFO, self.cfo), (REG_EXTRA_SOFT1, self.extra_soft1),
                             (REG_EXTRA_SOFT2, self.extra_soft2)):
            if base <= address < base + 4:
                return values[address - base]
        return 0

    def write_register(self, address, data):
        if address == REG_OWN:
            self.own = data & OWN_MASK
        elif address == REG_LEVELS:
            self.levels = data & LEVELS_MASK
        elif address == REG_DETECT:
            self.detect = data & DETECT_MASK
        elif address == REG_STATUS:
            self.status &= ~data & 0xF

    def ring_command(self, command, address, data):
        if command == CMD_REG_READ:
            return self.read_register(address)
        if command == CMD_REG_WRITE:
            self.write_register(address, data)
            return data
        color = address & 0x3F
        if command == CMD_TABLE_WRITE:
            self.table[color] = data & 0x0FFFFFFF
            self.valid |= 1 << color
            return data
        return self.table[color]

    # ==========================================================================
    # Sample input
    # ==========================================================================

    def beat(self, cycle, subchannel, samples_i, samples_q):
        sub = self.subchannels[subchannel]
        if sub.last_cycle is not None:
            assert cycle - sub.last_cycle >= 40, "beats of one subchannel closer than 40 cycles"
        sub.last_cycle = cycle
        samples_i = [int(v) for v in samples_i]
        samples_q = [int(v) for v in samples_q]
        n = len(sub.samples_i)
        sub.samples_i.append(tuple(samples_i))
        sub.samples_q.append(tuple(samples_q))
        sub.small.append((tuple(v >> 8 for v in samples_i), tuple(v >> 8 for v in samples_q)))
        sub.cycles.append(cycle)
        self.detector_step(sub, n)

    # ==========================================================================
    # Detector
    # ==========================================================================

    def update_sums(self, sub, n):
        ri, rq = sub.small_sample(n)
        r16i, r16q = sub.small_sample(n - 16)
        r32i, r32q = sub.small_sample(n - 32)
        r64i, r64q = sub.small_sample(n - 64)
        r128i, r128q = sub.small_sample(n - 128)
        for a in range(4):
            sub.c16[0] += ri[a] * r16i[a] + rq[a] * r16q[a] - (r16i[a] * r32i[a] + r16q[a] * r32q[a])
            sub.c16[1] += rq[a] * r16i[a] - ri[a] * r16q[a] - (r16q[a] * r32i[a] - r16i[a] * r32q[a])
            sub.p16 += ri[a] * ri[a] + rq[a] * rq[a] - (r16i[a] * r16i[a] + r16q[a] * r16q[a])
            sub.c64[0] += ri[a] * r64i[a] + rq[a] * r64q[a] - (r64i[a] * r128i[a] + r64q[a] * r128q[a])
            sub.c64[1] += rq[a] * r64i[a] - ri[a] * r64q[a] - (r64q[a] * r128i[a] - r64i[a] * r128q[a])
        assert fits(sub.c16[0], 24) and fits(sub.c16[1], 24)
        assert 0 <= sub.p16 < (1 << 22)
        assert fits(sub.c64[0], 26) and fits(sub.c64[1], 26)

    def detector_step(self, sub, n):
        self.update_sums(sub, n)
        a16 = abs(sub.c16[0]) + abs(sub.c16[1])
        a64 = abs(sub.c64[0]) + abs(sub.c64[1])
        p16 = sub.p16
        change = abs(sub.c64[0] - sub.c64_prev[0]) + abs(sub.c64[1] - sub.c64_prev[1])
        change_prev = sub.change_prev
        sub.c64_prev = tuple(sub.c64)
        sub.change_prev = change

        if sub.state == IDLE:
            if 2 * a16 > p16 and p16 >= self.min_power:
                sub.run += 1
            else:
                sub.run = 0
            if sub.run == 32:
                sub.state, sub.run = STF, 0
                sub.c16_lat = tuple(sub.c16)
                sub.p16_lat = p16
                sub.rssi = rssi_code(p16, self.rssi_offset)
                sub.detect_index = n
                sub.stf_peak = 0
                self.detections.append((sub.cycles[n], sub.index))
                self.verdict_bytes[sub.index] &= 0x80

        elif sub.state == STF:
            sub.run += 1
            sub.stf_peak = max(sub.stf_peak, a64)
            if 2 * a16 <= p16:
                sub.state, sub.run = WAIT, 0
                sub.stf_end = n
                sub.dip, sub.dip_level = n, a64
                sub.fall = None
            elif sub.run == 200:
                sub.state, sub.run = IDLE, 0

        elif sub.state == WAIT:
            if n == sub.stf_end + 96:
                sub.state, sub.run, sub.flat = LTF, 0, 0
                sub.peak = a64
                sub.c64_lat = tuple(sub.c64)
                sub.fallback = min(sub.stf_end + STF_TO_LSIG, sub.dip + DIP_TO_LSIG)
                if sub.fall is not None:
                    sub.fallback = min(sub.fallback, sub.fall + FALL_TO_LSIG)
            else:
                if a64 <= sub.dip_level:
                    sub.dip, sub.dip_level = n, a64
                if sub.fall is None and 2 * a64 < sub.stf_peak:
                    sub.fall = n

        elif sub.state == LTF:
            armed = sub.flat == FLAT_RUN
            edge = change + change_prev > sub.peak >> 6 and n - 1 >= sub.fallback - EDGE_GATE
            if change <= sub.peak >> 7:
                sub.flat = min(sub.flat + 1, FLAT_RUN)
            elif not armed:
                sub.flat = 0
            sub.run += 1
            if armed and edge:
                sub.state, sub.run = JOBS, 0
                self.timing_found(sub, n, n - 1)
            else:
                if a64 > sub.peak:
                    sub.peak = a64
                    sub.c64_lat = tuple(sub.c64)
                if 2 * a64 < sub.peak:
                    sub.state, sub.run = JOBS, 0
                    if n > sub.fallback:
                        self.timing_found(sub, n, sub.fallback)
                    else:
                        self.timing_found(sub, n, n - 32)
                elif sub.run == 200:
                    sub.state, sub.run = IDLE, 0

        elif sub.state == JOBS:
            if n == sub.packet.n_ref + 320 + self.hold_off:
                sub.state, sub.run = IDLE, 0

        packet = sub.packet
        if sub.state == JOBS and packet is not None:
            while (not packet.aborted and packet.next_job <= JOB_SIGA2
                   and packet.n_ref + JOB_OFFSETS[packet.next_job] + 63 <= n):
                self.run_job(sub, packet, packet.next_job, n)
                packet.next_job += 1

    def timing_found(self, sub, n, n_ref):
        angle16 = cordic_angle(*sub.c16_lat)
        angle64 = cordic_angle(*sub.c64_lat)
        step = carrier_step(angle16, angle64)
        packet = Packet(sub.index, n_ref, step, sub.rssi, sub.detect_index)
        packet.angles = (angle16, angle64)
        packet.detect_cycle = sub.cycles[sub.detect_index]
        packet.found_after = n - n_ref
        sub.packet = packet
        self.timing[sub.index] = n_ref & 0xFFFF
        self.cfo[sub.index] = step & 0xFFFFF

    # ==========================================================================
    # FFT jobs and combining
    # ==========================================================================

    def transform(self, sub, packet, kind):
        start = packet.n_ref + JOB_OFFSETS[kind]
        phase0 = wrap(packet.step * wrap(start - packet.n_ref, 16), 20)
        window_i = np.array(sub.samples_i[start:start + 64], dtype=np.int64).T
        window_q = np.array(sub.samples_q[start:start + 64], dtype=np.int64).T
        rot_i, rot_q = rotate(window_i, window_q, phase0, packet.step)
        return fft64(rot_i, rot_q)

    def combine(self, sub, y_i, y_q, tones):
        soft = []
        for k in tones:
            h_i, h_q = sub.estimates[tone_bin(k)]
            z = int(np.sum(h_i * y_i[:, tone_bin(k)] + h_q * y_q[:, tone_bin(k)]))
            soft.append(max(-15, min(15, z >> sub.shift)))
        return soft

    def run_job(self, sub, packet, kind, n):
        y_i, y_q = self.transform(sub, packet, kind)

        if kind == JOB_LTF:
            power = 0
            for k in LTF_TONES:
                b = tone_bin(k)
                h_i = np.clip(LTF_VALUE[k] * y_i[:, b], -2048, 2047)
                h_q = np.clip(LTF_VALUE[k] * y_q[:, b], -2048, 2047)
                sub.estimates[b] = (h_i, h_q)
                power += int(np.sum(h_i * h_i + h_q * h_q))
            sub.shift = max(0, msb(power) - 8) if power > 0 else 0
            packet.ltf_power = power
            return

        if kind == JOB_LSIG:
            packet.extra_ltf = {k: (y_i[:, tone_bin(k)].copy(), y_q[:, tone_bin(k)].copy())
                                for k in EXTRA_TONES}
            soft = self.combine(sub, y_i, y_q, DATA48_TONES)
            packet.soft_lsig = soft
            bits = self.decode(soft, 48)
            packet.lsig_bits = bits
            if not lsig_passes(bits):
                self.finish(sub, packet, SIG_ERROR, FORMAT_LEGACY, 0, 0, kind, n)
            return

        if kind == JOB_RLSIG:
            for k, v in zip(EXTRA_TONES, EXTRA_VALUES):
                b = tone_bin(k)
                l_i, l_q = packet.extra_ltf[k]
                sub.estimates[b] = (_halve(v * (l_i + y_i[:, b])), _halve(v * (l_q + y_q[:, b])))
            soft = self.combine(sub, y_i, y_q, DATA48_TONES)
            bits = self.decode(soft, 48)
            if bits != packet.lsig_bits:
                self.finish(sub, packet, LEGACY, FORMAT_LEGACY, 0, 0, kind, n)
            else:
                packet.format = format_of_length(lsig_length(bits))
            return

        soft = self.combine(sub, y_i, y_q, DATA52_TONES)
        extra = 0
        for position, k in enumerate(EXTRA_TONES):
            extra |= (soft[DATA52_TONES.index(k)] & 0x1F) << (5 * position)
        if kind == JOB_SIGA1:
            self.extra_soft1[sub.index] = extra
            packet.soft_region[0] = soft
            return
        self.extra_soft2[sub.index] = extra
        packet.soft_region[1] = soft

        coded = self.gather(packet.soft_region[0], 52) + self.gather(soft, 52)
        bits, worst = viterbi(coded)
        self.worst_acs = max(self.worst_acs, worst)
        packet.signal_bits = bits
        if signal_crc(bits) != bits[42:46] or any(bits[46:52]):
            self.finish(sub, packet, SIG_ERROR, packet.format, 0, 0, kind, n)
            return
        color, ul = signal_fields(bits, packet.format)
        self.classify(sub, packet, color, ul, n)

    def gather(self, soft, coded_bits):
        order = DEINTERLEAVE_48 if coded_bits == 48 else DEINTERLEAVE_52
        return [soft[d] for d in order]

    def decode(self, soft, coded_bits):
        bits, worst = viterbi(self.gather(soft, coded_bits))
        self.worst_acs = max(self.worst_acs, worst)
        return bits

    # ==========================================================================
    # Classification and verdicts
    # ==========================================================================

    def classify(self, sub, packet, color, ul, n):
        srg = 0
        if color == self.own_color:
            verdict_class = INTRA_BSS
        elif not (self.valid >> color) & 1:
            verdict_class = UNKNOWN_COLOR
        else:
            word = self.table[color]
            srg = (word >> 8) & 1
            level = wrap(word & 0xFF, 8) if srg else self.non_srg_level
            verdict_class = SR_ALLOWED if packet.rssi < level else SR_BLOCKED
            hits = (word >> 9) & HIT_COUNT_MAX
            if hits < HIT_COUNT_MAX:
                self.table[color] = (word & 0x1FF) | ((hits + 1) << 9)
        self.finish(sub, packet, verdict_class, packet.format, color, ul, JOB_SIGA2, n, srg)

    def finish(self, sub, packet, verdict_class, fmt, color, ul, kind, n, srg=0):
        packet.aborted = True
        packet.decision_index = n
        packet.decision_job = kind
        signal_ok = verdict_class not in (LEGACY, SIG_ERROR)
        extra1 = self.extra_soft1[sub.index] if signal_ok else None
        extra2 = self.extra_soft2[sub.index] if signal_ok else None
        verdict = Verdict(packet, verdict_class, fmt, color, ul, srg, extra1, extra2,
                          sub.cycles[n])
        self.toggles[sub.index] ^= 1
        verdict.toggle = self.toggles[sub.index]
        self.verdict_bytes[sub.index] = verdict.byte()
        self.last_info[sub.index] = ((packet.rssi & 0xFF) | (color << 8) | (fmt << 14)
                                     | (verdict_class << 16) | (ul << 19) | (srg << 20))
        self.verdicts.append(verdict)

    def cascade_bytes(self):
        if not (self.own >> 16) & 1:
            return None
        return list(self.verdict_bytes)


# ==============================================================================
# Case files
# ==============================================================================

GROUP_SEPARATOR = 0xFEFEFEFEFEFE
EVENT_MAIN_RESET = 1
EVENT_RING_RESET = 2
EVENT_RING_GROUP = 3


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    width = len(lines[-1])
    assert lines[-1] == "F" * width, f"{path}: no sentinel"
    return [int(line, 16) for line in lines[:-1]]


def read_case(prefix):
    beats = []
    for word in read_hex(prefix + ".beats.hex"):
        cycle = word >> 132
        subchannel = (word >> 128) & 3
        beats.append((cycle, subchannel, word & ((1 << 128) - 1)))
    groups = [[]]
    for word in read_hex(prefix + ".ring.hex"):
        if word == GROUP_SEPARATOR:
            groups.append([])
        else:
            groups[-1].append((word >> 40, (word >> 32) & 0xFF, word & 0xFFFFFFFF))
    events = []
    for word in read_hex(prefix + ".events.hex"):
        events.append((word >> 32, (word >> 24) & 0xFF, word & 0xFFFFFF))
    return beats, groups, events


# A beat this close to a main reset pulse could land on either side of the
# synchronizer's release, so the case generator keeps this window empty.
RESET_GUARD_BEFORE = 2
RESET_GUARD_AFTER  = 8


def run_case(beats, groups, events, receiver=None):
    """Feed a beat list through the receiver, applying ring groups and events."""
    receiver = receiver or Receiver()
    for command in groups[0]:
        receiver.ring_command(*command)

    pending = sorted(events)
    reset_windows = [(cycle - RESET_GUARD_BEFORE, cycle + argument + RESET_GUARD_AFTER)
                     for cycle, kind, argument in pending if kind == EVENT_MAIN_RESET]
    event_index = 0
    for cycle, subchannel, word in beats:
        while event_index < len(pending) and pending[event_index][0] <= cycle:
            apply_event(receiver, groups, pending[event_index])
            event_index += 1
        for low, high in reset_windows:
            assert not low <= cycle < high, f"beat at cycle {cycle} inside a reset window"
        samples_i, samples_q = split_word(word)
        receiver.beat(cycle, subchannel, samples_i, samples_q)
    while event_index < len(pending):
        apply_event(receiver, groups, pending[event_index])
        event_index += 1
    return receiver


def apply_event(receiver, groups, event):
    cycle, kind, argument = event
    if kind == EVENT_MAIN_RESET:
        receiver.reset_main()
    elif kind == EVENT_RING_GROUP:
        for command in groups[argument]:
            receiver.ring_command(*command)


def expect_lines(receiver):
    lines = []
    for sub in range(4):
        for verdict in receiver.verdicts:
            if verdict.subchannel != sub:
                continue
            lines.extend(verdict_words(verdict))
    lines.append(0xFFFFFFFF)
    return lines


def verdict_words(verdict):
    seven = verdict.byte() & 0x7F
    word0 = (verdict.subchannel << 24) | (seven << 16) | ((verdict.rssi & 0xFF) << 8) | verdict.color
    extra1 = 0xFFFFFFFF if verdict.extra1 is None else verdict.extra1
    extra2 = 0xFFFFFFFF if verdict.extra2 is None else verdict.extra2
    cycle = getattr(verdict, "symbol_end_cycle", None)
    if cycle is None:
        cycle = 0xFFFFFFFF
    return [word0, (verdict.packet.found_after << 16) | (verdict.n_ref & 0xFFFF), verdict.step & 0xFFFFFFFF, extra1, extra2, cycle]


def detect_lines(receiver):
    lines = [(cycle << 8) | subchannel for cycle, subchannel in receiver.detections]
    lines.append(0xFFFFFFFFFF)
    return lines


def table_lines(receiver):
    lines = []
    for color in range(64):
        word = receiver.table[color]
        if word is None:
            lines.append(0xFFFFFFFF)
        else:
            lines.append((((receiver.valid >> color) & 1) << 28) | word)
    lines.append(0xFFFFFFFF)
    return lines


# ==============================================================================
# Command line
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case.")
    parser.add_argument("case", help="case path without suffix, e.g. tests/cases/formats")
    parser.add_argument("--check", action="store_true",
                        help="compare with the case's expect, table and detect files")
    args = parser.parse_args()

    beats, groups, events = read_case(args.case)
    receiver = run_case(beats, groups, events)
    for verdict in receiver.verdicts:
        print(f"sub {verdict.subchannel}  n_ref {verdict.n_ref & 0xFFFF:5d}  "
              f"{CLASS_NAMES[verdict.verdict_class]:13s} {FORMAT_NAMES[verdict.format]:6s} "
              f"color {verdict.color:2d}  ul {verdict.ul}  srg {verdict.srg}  rssi {verdict.rssi:4d}")
    print(f"largest candidate difference {receiver.worst_acs}")

    if args.check:
        expected = read_hex(args.case + ".expect.hex")
        got = expect_lines(receiver)[:-1]
        # The symbol-end cycle comes from the generator, so compare words 0 to 4.
        same = len(expected) == len(got) and all(
            e == g for index, (e, g) in enumerate(zip(expected, got)) if index % 6 != 5)
        table = read_hex(args.case + ".table.hex")
        same_table = table == table_lines(receiver)[:-1]
        detections = read_hex(args.case + ".detect.hex")
        same_detect = detections == detect_lines(receiver)[:-1]
        print("expect", "matches" if same else "DIFFERS", " table",
              "matches" if same_table else "DIFFERS", " detect",
              "matches" if same_detect else "DIFFERS")
        if not (same and same_table and same_detect):
            sys.exit(1)


if __name__ == "__main__":
    main()
