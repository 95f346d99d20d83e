# ==============================================================================
# packets.py    Preamble transmitter, channels and sample streams
# ==============================================================================

import math

import numpy as np

# ==============================================================================
# Training fields and tone plan
# ==============================================================================

SAMPLE_RATE     = 20e6
GUARD           = 16
SYMBOL          = 80
PREAMBLE        = 320

SHORT_TRAINING  = {-24: 1, -20: -1, -16: 1, -12: -1, -8: -1, -4: 1,
                   4: -1, 8: -1, 12: 1, 16: 1, 20: 1, 24: 1}
LONG_TRAINING   = [1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1,
                   -1, 1, -1, 1, 1, 1, 1, 0,
                   1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1,
                   -1, 1, -1, 1, -1, 1, 1, 1, 1]

PILOT_TONES     = (-21, -7, 7, 21)
PILOT_VALUES    = (1, 1, 1, -1)
DATA48_TONES    = [k for k in range(-26, 27) if k not in (0,) + PILOT_TONES]
DATA52_TONES    = [k for k in range(-28, 29) if k not in (0,) + PILOT_TONES]
EXTRA_TONES     = (-28, -27, 27, 28)
EXTRA_VALUES    = (-1, -1, -1, 1)
WIDE_TONES      = [k for k in range(-28, 29) if k != 0]

FORMAT_LEGACY   = 0
FORMAT_HE_SU    = 1
FORMAT_HE_MU    = 2
FORMAT_EHT      = 3

# L_LENGTH mod 3 by format
LENGTH_RESIDUE  = {FORMAT_HE_SU: 1, FORMAT_HE_MU: 2, FORMAT_EHT: 0}


def pilot_polarity(count=127):
    """Pilot polarity from the scrambler x^7 + x^4 + 1 seeded with all ones."""
    state = [1] * 7
    values = []
    for _ in range(count):
        bit = state[3] ^ state[6]
        state = [bit] + state[:6]
        values.append(-1 if bit else 1)
    return values


POLARITY = pilot_polarity()

# ==============================================================================
# Signal field bits
# ==============================================================================


def lsig_bits(length, parity_error=False, rate_error=False):
    bits = [1, 1, 0, 1, 0]
    if rate_error:
        bits[3] = 0
    bits += [(length >> i) & 1 for i in range(12)]
    parity = 0
    for b in bits:
        parity ^= b
    bits.append(parity ^ int(parity_error))
    bits += [0] * 6
    return bits


def signal_crc(bits):
    c = 0xFF
    for i in range(42):
        f = ((c >> 7) & 1) ^ bits[i]
        c = ((c << 1) & 0xFF) ^ (0x07 if f else 0)
    crc = (~c >> 4) & 0xF
    return [(crc >> 3) & 1, (crc >> 2) & 1, (crc >> 1) & 1, crc & 1]


def put_field(bits, low, value, width):
    for i in range(width):
        bits[low + i] = (value >> i) & 1


def signal_field_bits(fmt, color, ul, rng, crc_error=False):
    """52 bits of HE-SIG-A (SU, MU) or U-SIG, other fields random."""
    bits = [int(b) for b in rng.integers(0, 2, 52)]
    if fmt == FORMAT_HE_SU:
        bits[0] = 1
        put_field(bits, 2, ul, 1)
        put_field(bits, 8, color, 6)
        bits[14] = 1
        put_field(bits, 19, 0, 2)
    elif fmt == FORMAT_HE_MU:
        put_field(bits, 0, ul, 1)
        put_field(bits, 5, color, 6)
        put_field(bits, 15, 0, 3)
    else:
        put_field(bits, 0, 0, 3)
        put_field(bits, 3, 0, 3)
        put_field(bits, 6, ul, 1)
        put_field(bits, 7, color, 6)
    bits[42:46] = signal_crc(bits)
    bits[46:52] = [0] * 6
    if crc_error:
        bits[43] ^= 1
    return bits


# ==============================================================================
# Coding and interleaving
# ==============================================================================


def convolutional_encode(bits):
    """Rate-1/2 K=7 code, generators 133 and 171 octal, from state 0."""
    s = 0
    coded = []
    for u in bits:
        p = [(s >> i) & 1 for i in range(6)]
        coded.append(u ^ p[4] ^ p[3] ^ p[1] ^ p[0])
        coded.append(u ^ p[5] ^ p[4] ^ p[3] ^ p[0])
        s = (u << 5) | (s >> 1)
    return coded


def interleave(coded):
    """BPSK interleaver: 16 columns for 48 bits, 13 columns and 4 rows for 52."""
    size = len(coded)
    columns, rows = (16, 3) if size == 48 else (13, 4)
    carriers = [0] * size
    for k, bit in enumerate(coded):
        carriers[rows * (k % columns) + k // columns] = bit
    return carriers


# ==============================================================================
# OFDM symbols
# ==============================================================================


def ofdm(tones, guard=GUARD):
    spectrum = np.zeros(64, dtype=complex)
    for k, value in tones.items():
        spectrum[k % 64] = value
    body = np.fft.ifft(spectrum) * 64 / math.sqrt(52)
    return np.concatenate([body[-guard:], body]) if guard else body


def bpsk_symbol(carriers, data_tones, polarity, extra=False):
    tones = {k: (1.0 if b else -1.0) for k, b in zip(data_tones, carriers)}
    for k, v in zip(PILOT_TONES, PILOT_VALUES):
        tones[k] = v * polarity
    if extra:
        for k, v in zip(EXTRA_TONES, EXTRA_VALUES):
            tones[k] = v
    return ofdm(tones)


def short_training():
    tones = {k: math.sqrt(13 / 6) * v * (1 + 1j) for k, v in SHORT_TRAINING.items()}
    period = ofdm(tones, guard=0)
    return np.tile(period, 3)[:160]


def long_training():
    tones = {k: v for k, v in zip(range(-26, 27), LONG_TRAINING) if v}
    symbol = ofdm(tones, guard=0)
    return np.concatenate([symbol[-32:], symbol, symbol])


def random_symbol(rng, tones_used):
    values = (rng.choice([-1, 1], len(tones_used)) + 1j * rng.choice([-1, 1], len(tones_used)))
    return ofdm(dict(zip(tones_used, values / math.sqrt(2))))


# ==============================================================================
# Packets
# ==============================================================================


class PacketSpec:
    """Contents of one transmitted packet."""

    def __init__(self, fmt, color=0, ul=0, data_symbols=4, parity_error=False,
                 rate_error=False, crc_error=False, signal_gain=1.0, lsig_length=None):
        self.format = fmt
        self.color = color
        self.ul = ul
        self.data_symbols = data_symbols
        self.parity_error = parity_error
        self.rate_error = rate_error
        self.crc_error = crc_error
        self.signal_gain = signal_gain
        self.lsig_length = lsig_length
        self.signal_bits = None
        self.lsig = None

    @property
    def lsig_fails(self):
        return self.parity_error or self.rate_error

    @property
    def signal_fails(self):
        return self.crc_error

    def length(self):
        if self.lsig_length is not None:
            return self.lsig_length
        symbols_after = self.symbols_after_lsig()
        if self.format == FORMAT_LEGACY:
            return 3 * self.data_symbols - 3
        value = 3 * symbols_after - 3
        while value % 3 != LENGTH_RESIDUE[self.format]:
            value -= 1
        return value

    def symbols_after_lsig(self):
        if self.format == FORMAT_LEGACY:
            return self.data_symbols
        return 3 + self.data_symbols

    def samples(self):
        return PREAMBLE + SYMBOL * (1 + self.symbols_after_lsig())

    def waveform(self, rng):
        """Baseband samples at unit mean power; L-SIG starts at sample 320."""
        self.lsig = lsig_bits(self.length(), self.parity_error, self.rate_error)
        lsig_carriers = interleave(convolutional_encode(self.lsig))
        extra = self.format != FORMAT_LEGACY
        parts = [short_training(), long_training(),
                 bpsk_symbol(lsig_carriers, DATA48_TONES, POLARITY[0], extra)]

        if self.format == FORMAT_LEGACY:
            for n in range(self.data_symbols):
                values = rng.choice([-1, 1], 48) + 1j * rng.choice([-1, 1], 48)
                tones = dict(zip(DATA48_TONES, values / math.sqrt(2)))
                for k, v in zip(PILOT_TONES, PILOT_VALUES):
                    tones[k] = v * POLARITY[(n + 1) % 127]
                parts.append(ofdm(tones))
            return np.concatenate(parts)

        parts.append(bpsk_symbol(lsig_carriers, DATA48_TONES, POLARITY[1], extra))
        self.signal_bits = signal_field_bits(self.format, self.color, self.ul, rng,
                                             self.crc_error)
        coded = convolutional_encode(self.signal_bits)
        for half, polarity in ((coded[:52], POLARITY[2]), (coded[52:], POLARITY[3])):
            parts.append(bpsk_symbol(interleave(half), DATA52_TONES, polarity) * self.signal_gain)
        for _ in range(self.data_symbols):
            parts.append(random_symbol(rng, WIDE_TONES))
        return np.concatenate(parts)


# ==============================================================================
# Channels
# ==============================================================================


def multipath(rng, spread=4.0, paths=3, antennas=4, timing=None):
    """Per-antenna FIR taps: Rayleigh paths with fractional delays within the guard."""
    if timing is None:
        timing = rng.uniform(0, 1)
    channels = []
    for _ in range(antennas):
        delays = np.concatenate([[timing], timing + np.sort(rng.uniform(0, spread, paths - 1))])
        power = np.exp(-(delays - timing) / max(spread / 2, 0.5))
        power /= power.sum()
        gains = np.sqrt(power / 2) * (rng.standard_normal(paths) + 1j * rng.standard_normal(paths))
        taps = np.zeros(int(math.ceil(delays.max())) + 2, dtype=complex)
        for delay, gain in zip(delays, gains):
            whole = int(math.floor(delay))
            part = delay - whole
            taps[whole] += gain * (1 - part)
            taps[whole + 1] += gain * part
        channels.append(taps)
    return channels


def flat_channel(rng, antennas=4):
    return [np.array([np.exp(2j * math.pi * rng.uniform())]) for _ in range(antennas)]


def gain_channel(rng, antennas=4):
    """Per antenna a complex gain of magnitude 0.4 to 1.5 and random phase, and for
    about 30% of antennas a second tap of magnitude up to 0.25, 1 to 3 samples later."""
    channels = []
    for _ in range(antennas):
        gain = rng.uniform(0.4, 1.5) * np.exp(2j * math.pi * rng.uniform())
        if rng.uniform() < 0.3:
            delay = int(rng.integers(1, 4))
            taps = np.zeros(delay + 1, dtype=complex)
            taps[0] = gain
            taps[delay] = rng.uniform(0, 0.25) * np.exp(2j * math.pi * rng.uniform())
        else:
            taps = np.array([gain])
        channels.append(taps)
    return channels


# ==============================================================================
# Sample streams
# ==============================================================================


class Stream:
    """Received samples of one subchannel on four antennas."""

    def __init__(self, length):
        self.signal = np.zeros((4, length), dtype=complex)
        self.noise_rms = np.zeros(length)

    def add(self, start, waveform, channels, amplitude, cfo_hz):
        n = np.arange(len(waveform))
        rotated = waveform * np.exp(2j * math.pi * cfo_hz / SAMPLE_RATE * n)
        for a, taps in enumerate(channels):
            received = np.convolve(rotated, taps) * amplitude
            end = min(start + len(received), self.signal.shape[1])
            self.signal[a, start:end] += received[:end - start]

    def set_noise(self, start, end, rms):
        self.noise_rms[start:end] = rms

    def quantize(self, rng):
        length = self.signal.shape[1]
        noise = (rng.standard_normal((4, length)) + 1j * rng.standard_normal((4, length)))
        total = self.signal + noise * (self.noise_rms / math.sqrt(2))
        samples_i = np.clip(np.round(total.real), -32768, 32767).astype(np.int64)
        samples_q = np.clip(np.round(total.imag), -32768, 32767).astype(np.int64)
        return samples_i.T, samples_q.T
