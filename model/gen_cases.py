# ==============================================================================
# gen_cases.py    Test-case generator for the testbench
# ==============================================================================

import argparse
import collections
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import opd_model as model  # noqa: E402
import packets  # noqa: E402
from packets import (FORMAT_EHT, FORMAT_HE_MU, FORMAT_HE_SU,  # noqa: E402
                     FORMAT_LEGACY, PacketSpec)

# ==============================================================================
# Configuration
# ==============================================================================

OWN_COLOR       = 12
SEGMENT         = 0
NON_SRG_LEVEL   = -60
RSSI_OFFSET     = -100
LEVELS          = ((RSSI_OFFSET & 0xFF) << 8) | (NON_SRG_LEVEL & 0xFF)

# color: (OBSS-PD level, SRG, starting hit count)
TABLE           = {21: (-50, 1, 0),
                   35: (-80, 0, 0),
                   44: (-70, 1, 0),
                   50: (-45, 1, 0x7FFFE),
                   58: (-62, 0, 0x00123)}
SPARE_COLOR     = 58
LATE_COLOR      = 27
LATE_ENTRY      = (-40, 1, 0)
UNKNOWN_COLORS  = (7, 29, 61)
OBSS_COLORS     = (21, 35, 44, 50)

CYCLES_PER_US   = 1062.5
SAMPLES_PER_US  = 20
NOISE_FLOOR     = 400
NOMINAL_RMS     = 4096

# Beat spacing of one subchannel as (cycles, samples): line rate, and the
# closest spacing that the interface allows
LINE_SPACING    = (425, 8)
MIN_SPACING     = (40, 1)

# Packets start at least this far apart, so the detector has left its hold-off
# (n_ref + 320 + HOLD_OFF) and counted a full run before the next short training.
PACKET_PITCH    = 1000
PACKET_GAP      = 40

# A ring group takes a few microseconds. Nothing that reads the configuration
# (a detection or a classification) is placed this close after its event.
RING_QUIET      = 16000

# Every verdict is out within 800 cycles of its deciding symbol, so a reset
# this far from any deciding symbol cannot cut a verdict in half.
RESET_CLEARANCE = 1200

# Low-level packets. The truncated noise of this floor gives a 16-sample power
# of about 64, under MIN_POWER. With the short hold-off the detector re-arms
# 352 samples after L-SIG, before the next packet of the subchannel.
LEVELS_NOISE     = 100
LEVELS_MIN_POWER = 100
LEVELS_HOLD_OFF  = 32
LEVELS_RANGE     = (-23.0, -20.0)
LEVELS_PITCH     = 760
LEVELS_STAGGER   = 190


def table_word(level, srg, hits):
    return (level & 0xFF) | (srg << 8) | (hits << 9)


def config_group(table=TABLE):
    group = [(model.CMD_REG_WRITE, model.REG_OWN, OWN_COLOR | (SEGMENT << 8) | (1 << 16)),
             (model.CMD_REG_WRITE, model.REG_LEVELS, LEVELS)]
    for color, entry in sorted(table.items()):
        group.append((model.CMD_TABLE_WRITE, color, table_word(*entry)))
    return group


# ==============================================================================
# Case construction
# ==============================================================================


class TxPacket:
    def __init__(self, subchannel, start, spec, amplitude, cfo):
        self.subchannel = subchannel
        self.start = start
        self.n0 = start + packets.PREAMBLE
        self.spec = spec
        self.amplitude = amplitude
        self.cfo = cfo
        self.verdict = None


class Case:
    def __init__(self, name, seed, duration_us, description, noise_rms=NOISE_FLOOR,
                 offsets=None, ppm=(0, 0, 0, 0), spacing=LINE_SPACING):
        self.name = name
        self.description = description
        self.rng = np.random.default_rng(seed)
        self.length = int(duration_us * SAMPLES_PER_US)
        self.noise_rms = noise_rms
        self.offsets = offsets if offsets is not None else (0, 13, 27, 40)
        self.ppm = ppm
        self.spacing = spacing
        self.judge_sent = False
        self.noise_seeds = None
        self.tx = [[] for _ in range(4)]
        self.groups = [config_group()]
        self.events = []
        self.quiet_groups = set()
        self.cursor = [int(self.rng.integers(60, 400)) for _ in range(4)]

    # Packets
    # ==========================================================================

    def add(self, subchannel, spec, start=None, level_db=0.0, cfo=None, channel="multipath",
            spread=3.0, paths=3, noise_rms=None, seed=None):
        if start is None:
            start = self.cursor[subchannel]
        if cfo is None:
            cfo = float(self.rng.uniform(-100e3, 100e3))
        amplitude = NOMINAL_RMS * 10 ** (level_db / 20)
        packet = TxPacket(subchannel, start, spec, amplitude, cfo)
        packet.seed = int(self.rng.integers(1 << 31)) if seed is None else seed
        packet.channel = channel
        packet.spread = spread
        packet.paths = paths
        packet.noise_rms = noise_rms
        return self.place(packet)

    def resend(self, packet):
        """Send a packet again at the cursor, same waveform through the same channel."""
        subchannel = packet.subchannel
        assert self.fits(subchannel, packet.spec), \
            f"{self.name}: no room to resend the packet at sample {packet.n0}"
        again = TxPacket(subchannel, self.cursor[subchannel], packet.spec, packet.amplitude,
                         packet.cfo)
        again.seed = packet.seed
        again.channel = packet.channel
        again.spread = packet.spread
        again.paths = packet.paths
        again.noise_rms = packet.noise_rms
        again.resent = packet
        return self.place(again)

    def place(self, packet):
        subchannel = packet.subchannel
        self.tx[subchannel].append(packet)
        self.cursor[subchannel] = max(packet.start + PACKET_PITCH,
                                      packet.start + packet.spec.samples() + PACKET_GAP)
        return packet

    def skip_to(self, subchannel, sample):
        self.cursor[subchannel] = max(self.cursor[subchannel], sample)

    def fits(self, subchannel, spec, end=None):
        end = self.length - 200 if end is None else end
        return self.cursor[subchannel] + spec.samples() <= end

    def random_spec(self, formats=(FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT, FORMAT_LEGACY),
                    weights=(3, 2, 3, 2), colors=None):
        weights = np.array(weights, dtype=float)
        fmt = int(self.rng.choice(formats, p=weights / weights.sum()))
        if colors is None:
            colors = (OWN_COLOR,) + OBSS_COLORS * 2 + UNKNOWN_COLORS
        color = int(self.rng.choice(colors))
        ul = int(self.rng.integers(0, 2))
        symbols = int(self.rng.integers(2, 5)) if fmt != FORMAT_LEGACY else int(self.rng.integers(3, 7))
        return PacketSpec(fmt, color=color, ul=ul, data_symbols=symbols)

    # Samples and beats
    # ==========================================================================

    def samples(self):
        result = []
        for subchannel in range(4):
            stream = packets.Stream(self.length)
            stream.set_noise(0, self.length, self.noise_rms)
            for packet in self.tx[subchannel]:
                if packet.noise_rms is not None:
                    lead = getattr(packet, "noise_lead", 100)
                    stream.set_noise(packet.start - lead, packet.start + packet.spec.samples() + 20,
                                     packet.noise_rms)
            for packet in self.tx[subchannel]:
                rng = np.random.default_rng(packet.seed)
                waveform = packet.spec.waveform(rng)
                if packet.channel == "flat":
                    taps = packets.flat_channel(rng)
                elif packet.channel == "gain":
                    taps = packets.gain_channel(rng)
                elif packet.channel == "shared":
                    single = packets.multipath(rng, spread=packet.spread, paths=packet.paths,
                                               antennas=1)[0]
                    taps = [single * np.exp(2j * math.pi * rng.uniform()) for _ in range(4)]
                else:
                    taps = packets.multipath(rng, spread=packet.spread, paths=packet.paths)
                stream.add(packet.start, waveform, taps, packet.amplitude, packet.cfo)
            if self.noise_seeds is None:
                result.append(stream.quantize(self.rng))
            else:
                result.append(stream.quantize(np.random.default_rng(self.noise_seeds[subchannel])))
        return result

    def beat_schedule(self):
        """Cycle of every sample, with the port's one beat a cycle enforced."""
        cycles, samples = self.spacing
        ideal = []
        for subchannel in range(4):
            rate = 10 ** 6 + self.ppm[subchannel]
            for k in range(self.length):
                cycle = self.offsets[subchannel] + (k * cycles * rate) // (samples * 10 ** 6)
                ideal.append((cycle, subchannel, k))
        ideal.sort()
        schedule = []
        last = -1
        for cycle, subchannel, k in ideal:
            cycle = max(cycle, last + 1)
            schedule.append((cycle, subchannel, k))
            last = cycle
        return schedule

    def main_reset_windows(self):
        return [(cycle - model.RESET_GUARD_BEFORE, cycle + argument + model.RESET_GUARD_AFTER)
                for cycle, kind, argument in self.events if kind == model.EVENT_MAIN_RESET]

    def build(self):
        samples = self.samples()
        windows = self.main_reset_windows()
        self.beats = []
        self.sample_cycle = [dict() for _ in range(4)]
        for cycle, subchannel, k in self.beat_schedule():
            if any(low <= cycle < high for low, high in windows):
                continue
            samples_i, samples_q = samples[subchannel]
            word = model.join_word(samples_i[k], samples_q[k])
            self.beats.append((cycle, subchannel, word))
            self.sample_cycle[subchannel][k] = cycle

    # Files
    # ==========================================================================

    def write(self, directory):
        prefix = os.path.join(directory, self.name)
        with open(prefix + ".beats.hex", "w") as handle:
            for cycle, subchannel, word in self.beats:
                handle.write(f"{(cycle << 132) | (subchannel << 128) | word:041X}\n")
            handle.write("F" * 41 + "\n")
        with open(prefix + ".ring.hex", "w") as handle:
            for index, group in enumerate(self.groups):
                if index:
                    handle.write(f"{model.GROUP_SEPARATOR:012X}\n")
                for command, address, data in group:
                    handle.write(f"{(command << 40) | (address << 32) | data:012X}\n")
            handle.write("F" * 12 + "\n")
        with open(prefix + ".events.hex", "w") as handle:
            for cycle, kind, argument in sorted(self.events):
                handle.write(f"{(cycle << 32) | (kind << 24) | argument:016X}\n")
            handle.write("F" * 16 + "\n")
        return prefix


# ==============================================================================
# Expected results
# ==============================================================================


def sample_bases(case):
    """Global sample index of index 0 after each main reset, per subchannel."""
    bases = [[(0, 0)] for _ in range(4)]
    for cycle, kind, argument in case.events:
        if kind != model.EVENT_MAIN_RESET:
            continue
        for subchannel in range(4):
            first = min(k for k, c in case.sample_cycle[subchannel].items() if c >= cycle)
            bases[subchannel].append((cycle, first))
    return bases


# Last sample of the deciding symbol from the first sample of L-SIG, by the
# job that decides: L-SIG, RL-SIG, or HE-SIG-A2 and U-SIG-2
SYMBOL_LAST = {model.JOB_LSIG: 79, model.JOB_RLSIG: 159, model.JOB_SIGA2: 319}


def attach_expectations(case, prefix):
    beats, groups, events = model.read_case(prefix)
    receiver = model.run_case(beats, groups, events)
    bases = sample_bases(case)
    for verdict in receiver.verdicts:
        base = max(b for c, b in bases[verdict.subchannel] if c <= verdict.cycle)
        global_ref = verdict.n_ref + base
        match = None
        for packet in case.tx[verdict.subchannel]:
            if abs(packet.n0 - global_ref) <= 24 and packet.verdict is None:
                match = packet
                break
        verdict.tx = match
        if match is not None:
            match.verdict = verdict
        last = SYMBOL_LAST.get(verdict.packet.decision_job)
        if last is not None:
            n0 = match.n0 if match is not None else global_ref
            verdict.symbol_end_cycle = case.sample_cycle[verdict.subchannel][n0 + last]
    return receiver


def write_expectations(receiver, prefix):
    with open(prefix + ".expect.hex", "w") as handle:
        for word in model.expect_lines(receiver):
            handle.write(f"{word:08X}\n")
    with open(prefix + ".table.hex", "w") as handle:
        for word in model.table_lines(receiver):
            handle.write(f"{word:08X}\n")
    with open(prefix + ".detect.hex", "w") as handle:
        for word in model.detect_lines(receiver):
            handle.write(f"{word:010X}\n")


def sent_verdict(packet):
    """Class, format and deciding symbol's last sample of a packet as sent."""
    spec = packet.spec
    if spec.lsig_fails:
        return model.SIG_ERROR, FORMAT_LEGACY, SYMBOL_LAST[model.JOB_LSIG]
    if spec.format == FORMAT_LEGACY:
        return model.LEGACY, FORMAT_LEGACY, SYMBOL_LAST[model.JOB_RLSIG]
    if spec.signal_fails:
        return model.SIG_ERROR, spec.format, SYMBOL_LAST[model.JOB_SIGA2]
    assert spec.color == OWN_COLOR, "a packet judged as sent needs the own color or none"
    return model.INTRA_BSS, spec.format, SYMBOL_LAST[model.JOB_SIGA2]


def write_sent(case, prefix):
    with open(prefix + ".sent.hex", "w") as handle:
        for subchannel in range(4):
            for packet in sorted(case.tx[subchannel], key=lambda p: p.n0):
                verdict_class, fmt, last = sent_verdict(packet)
                cycle = case.sample_cycle[subchannel][packet.n0 + last]
                word = (cycle << 8) | (verdict_class << 4) | (fmt << 2) | subchannel
                handle.write(f"{word:010X}\n")
        handle.write("F" * 10 + "\n")


def report_sent(case):
    """Print each packet whose model verdict differs from the packet as sent."""
    for subchannel in range(4):
        for packet in case.tx[subchannel]:
            verdict_class, fmt, _ = sent_verdict(packet)
            verdict = packet.verdict
            if verdict is None:
                print(f"{case.name}: subchannel {subchannel} packet at sample {packet.n0} "
                      f"(LENGTH {packet.spec.length()}) has no verdict")
            elif (verdict.verdict_class, verdict.format) != (verdict_class, fmt):
                print(f"{case.name}: subchannel {subchannel} packet at sample {packet.n0} "
                      f"(LENGTH {packet.spec.length()}) sent as "
                      f"{model.CLASS_NAMES[verdict_class]} {model.FORMAT_NAMES[fmt]}, "
                      f"the model gives {model.CLASS_NAMES[verdict.verdict_class]} "
                      f"{model.FORMAT_NAMES[verdict.format]} with n_ref {verdict.n_ref - packet.n0:+d}")


def decode_summary(case, receiver):
    """Compare each verdict with what was sent."""
    counts = collections.Counter()
    for subchannel in range(4):
        for packet in case.tx[subchannel]:
            if packet.start >= case.length or getattr(packet.spec, "burst", False):
                continue
            counts["sent"] += 1
            verdict = packet.verdict
            if verdict is None:
                counts["lost" if getattr(packet, "reset_lost", False) else "missed"] += 1
                continue
            spec = packet.spec
            if spec.lsig_fails or spec.signal_fails:
                good = verdict.verdict_class == model.SIG_ERROR
            elif spec.format == FORMAT_LEGACY:
                good = verdict.verdict_class == model.LEGACY
            else:
                good = (verdict.verdict_class not in (model.LEGACY, model.SIG_ERROR)
                        and verdict.format == spec.format and verdict.color == spec.color
                        and verdict.ul == spec.ul)
            counts["decoded" if good else "wrong"] += 1
    counts["false"] = sum(1 for v in receiver.verdicts if v.tx is None)
    counts["acs"] = receiver.worst_acs
    return counts


# ==============================================================================
# Cases
# ==============================================================================


def fill(case, subchannel, end=None, formats=(FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT,
                                              FORMAT_LEGACY),
         weights=(3, 2, 3, 2), colors=None, level=(-6, 4), **channel):
    """Random packets at the full pitch until the next one would pass end."""
    while True:
        spec = case.random_spec(formats, weights, colors)
        if not case.fits(subchannel, spec, end):
            return
        case.add(subchannel, spec, level_db=float(case.rng.uniform(*level)), **channel)


def case_workload():
    case = Case("workload", 101, 400,
                "All four subchannels busy at line rate for 400 us with independent sample "
                "clocks (+12, -7, +3 and -18 ppm against the nominal 53.125 cycles per beat). "
                "Legacy, HE SU, HE MU and EHT packets with random colors, levels from -6 to "
                "+4 dB around the nominal RMS of 4096, carrier offsets up to 100 kHz and "
                "three-path channels, with a noise floor 20 dB under the nominal level.",
                offsets=(0, 13, 27, 40), ppm=(12, -7, 3, -18))
    for subchannel in range(4):
        fill(case, subchannel)
    return case


def case_formats():
    case = Case("formats", 102, 175,
                "Every format and every error at a high signal-to-noise ratio: legacy, HE SU, "
                "HE MU and EHT packets, an L-SIG with bad parity, one with a bad rate bit, "
                "and an HE-SIG-A and a U-SIG field with a bad CRC. The colors cover "
                "the own color, SRG and non-SRG table entries, the entry whose hit count "
                "saturates, and a color without an entry.")
    plan = [
        [PacketSpec(FORMAT_LEGACY, data_symbols=4),
         PacketSpec(FORMAT_HE_SU, color=OWN_COLOR, ul=1, data_symbols=2),
         PacketSpec(FORMAT_EHT, color=21, ul=0, data_symbols=2)],
        [PacketSpec(FORMAT_HE_MU, color=44, ul=1, data_symbols=2),
         PacketSpec(FORMAT_HE_SU, color=21, parity_error=True, data_symbols=2),
         PacketSpec(FORMAT_HE_SU, color=35, ul=1, crc_error=True, data_symbols=2)],
        [PacketSpec(FORMAT_EHT, color=UNKNOWN_COLORS[0], ul=1, data_symbols=2),
         PacketSpec(FORMAT_LEGACY, rate_error=True, data_symbols=3),
         PacketSpec(FORMAT_EHT, color=44, ul=1, crc_error=True, data_symbols=2)],
        [PacketSpec(FORMAT_HE_SU, color=50, ul=0, data_symbols=2),
         PacketSpec(FORMAT_HE_MU, color=50, ul=1, data_symbols=2),
         PacketSpec(FORMAT_HE_MU, color=35, ul=0, data_symbols=2)],
    ]
    levels = [[0, 2, -2], [4, 0, 0], [0, 0, 0], [-2, 0, -6]]
    for subchannel, specs in enumerate(plan):
        for spec, level in zip(specs, levels[subchannel]):
            case.add(subchannel, spec, level_db=level)
    return case


def case_cfo_noise():
    case = Case("cfo_noise", 103, 200,
                "Carrier offsets at the limit of an ordinary client, 200 to 240 kHz of either "
                "sign (40 ppm at 6 GHz), at signal-to-noise ratios of 4 to 12 dB. HE SU, "
                "HE MU, EHT and legacy packets.",
                noise_rms=NOMINAL_RMS * 10 ** (-8 / 20), offsets=(5, 19, 33, 46))
    for subchannel in range(4):
        while True:
            spec = case.random_spec()
            if not case.fits(subchannel, spec):
                break
            sign = 1 if case.rng.integers(0, 2) else -1
            case.add(subchannel, spec, level_db=float(case.rng.uniform(-4, 4)),
                     cfo=sign * float(case.rng.uniform(200e3, 240e3)))
    return case


def case_tones():
    case = Case("tones", 104, 200,
                "HE SU, HE MU and EHT packets at 6 to 12 dB through six-path channels "
                "spread over 7 samples, so the channel differs from tone to tone and the "
                "estimates of tones 27 and 28 on each side matter. The EXTRA_SOFT registers "
                "are checked for every packet with a passing signal field.",
                noise_rms=NOMINAL_RMS * 10 ** (-9 / 20), offsets=(2, 16, 29, 43))
    for subchannel in range(4):
        fill(case, subchannel, formats=(FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT),
             weights=(1, 1, 1), level=(-3, 3), spread=7.0, paths=6)
    return case


def case_acs():
    case = Case("acs", 105, 220,
                "Low signal-to-noise ratio (2 to 6 dB) through a two-path channel shared by "
                "the four antennas, so that strong tones give soft bits at the limit of 15 "
                "while faded tones carry errors. Every third packet is an HE or EHT packet "
                "whose HE-SIG-A or U-SIG symbols are sent 12 dB above its preamble, with the "
                "noise floor lowered to 14 dB under the preamble for its duration, so that "
                "all 104 soft bits saturate and the decoder meets the largest candidate "
                "difference that its metric allows (60). Subchannel 0 sends its first such "
                "packet twice in a row, the same waveform through the same channel, so that "
                "the second verdict repeats the first. The generator stops if the two differ.",
                noise_rms=NOMINAL_RMS * 10 ** (-4 / 20), offsets=(7, 20, 34, 47))
    for subchannel in range(4):
        count = subchannel
        while True:
            count += 1
            if count % 3 == 0:
                spec = case.random_spec(formats=(FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT),
                                        weights=(1, 1, 1))
                spec.signal_gain = 4.0
                if not case.fits(subchannel, spec):
                    break
                packet = case.add(subchannel, spec, level_db=-6, channel="flat",
                                  noise_rms=NOISE_FLOOR)
                if subchannel == 0 and count == 3:
                    case.resend(packet)
                continue
            spec = case.random_spec(formats=(FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT,
                                             FORMAT_LEGACY), weights=(2, 2, 2, 1))
            if not case.fits(subchannel, spec):
                break
            case.add(subchannel, spec, level_db=float(case.rng.uniform(-2, 2)),
                     channel="shared", spread=5.0, paths=2)
    assert any(hasattr(packet, "resent") for packet in case.tx[0]), \
        "acs: subchannel 0 sends no packet twice"
    return case


# ==============================================================================
# Add-compare-select ties
# ==============================================================================

# Input bits from the tie bit on, oldest first, that put the encoder in
# TIE_STATE five steps later. The pattern is placed within bits 21 to 41,
# which every format leaves to its random fields.
TIE_PATTERN     = [0, 0, 1, 0, 0, 1]
TIE_STATE       = 36
TIE_PLACES      = (21, 36)
TIE_ROUNDS      = 2
TIE_LEVEL       = -2.0
TIE_GAIN        = 3.5


def encoder_states(bits):
    state = 0
    states = []
    for bit in bits:
        state = (bit << 5) | (state >> 1)
        states.append(state)
    return states


def tie_positions(bits, index):
    """Coded bits that change when input bit index is flipped."""
    flipped = list(bits)
    flipped[index] ^= 1
    coded = packets.convolutional_encode(bits)
    other = packets.convolutional_encode(flipped)
    return [position for position, (a, b) in enumerate(zip(coded, other)) if a != b]


class TieSpec(PacketSpec):
    """HE-SIG-A or U-SIG whose codeword ties with the one that has the tie bit
    flipped. The ten coded bits in which the two differ are sent at zero
    amplitude."""

    def __init__(self, fmt, place, **options):
        super().__init__(fmt, **options)
        self.place = place
        self.tie_bit = None
        self.erased = None

    def waveform(self, rng):
        wave = super().waveform(rng)
        sent = self.signal_bits

        # The tie bit opens the field's first pass through TIE_STATE. A pass of
        # the flipped field before it would raise that side of the tie as well,
        # so the pattern moves on until there is none.
        for place in range(self.place, TIE_PLACES[1] + 1):
            bits = list(sent)
            bits[place:place + len(TIE_PATTERN)] = TIE_PATTERN
            self.tie_bit = encoder_states(bits).index(TIE_STATE) - len(TIE_PATTERN) + 1
            flipped = list(bits)
            flipped[self.tie_bit] ^= 1
            if TIE_STATE not in encoder_states(flipped)[:self.tie_bit + len(TIE_PATTERN) - 1]:
                break
        else:
            raise AssertionError("acs_tie: no place for the tie pattern")
        bits[42:46] = packets.signal_crc(bits)
        self.signal_bits = bits
        self.erased = tie_positions(bits, self.tie_bit)

        coded = packets.convolutional_encode(bits)
        start = packets.PREAMBLE + 2 * packets.SYMBOL
        for half, polarity in ((0, packets.POLARITY[2]), (1, packets.POLARITY[3])):
            carriers = packets.interleave(coded[52 * half:52 * half + 52])
            tones = {}
            for position in self.erased:
                if position // 52 == half:
                    index = model.DEINTERLEAVE_52[position % 52]
                    tones[packets.DATA52_TONES[index]] = 1.0 if carriers[index] else -1.0
            symbol = packets.bpsk_symbol(carriers, packets.DATA52_TONES, polarity) \
                - packets.ofdm(tones)
            wave[start:start + packets.SYMBOL] = symbol * self.signal_gain
            start += packets.SYMBOL
        return wave


def case_acs_tie():
    case = Case("acs_tie", 118, (TIE_ROUNDS * PACKET_PITCH + 600) / SAMPLES_PER_US,
                f"Two HE SU, HE MU or EHT packets on each subchannel, {-TIE_LEVEL:.0f} dB under "
                "the nominal level, through flat channels with no carrier offset, and with "
                f"their HE-SIG-A or U-SIG symbols sent {20 * math.log10(TIE_GAIN):.0f} dB above "
                "the preamble. Each signal field holds the input bits 0, 0, 1, 0, 0, 1 from a "
                f"tie bit on, so that its encoder reaches state {TIE_STATE} five steps later, "
                "and the ten coded bits that change when the tie bit is flipped are sent at "
                "zero amplitude. Their soft bits lie within 2 of zero and cost 3 for either "
                "bit, while every other soft bit saturates. The field as sent and the one with "
                "the tie bit flipped then reach the same state with equal candidates, and the "
                f"decoder must take c0, the path through state {TIE_STATE}. The generator "
                "checks that every field fails its CRC once the new metric of state "
                f"{TIE_STATE} is raised by one whenever it is even.",
                offsets=(1, 15, 28, 42))
    for round_index in range(TIE_ROUNDS):
        for subchannel in range(4):
            fmt = (FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT)[(subchannel + round_index) % 3]
            color = int(case.rng.choice((OWN_COLOR,) + OBSS_COLORS))
            place = int(case.rng.integers(TIE_PLACES[0], TIE_PLACES[1] + 1))
            spec = TieSpec(fmt, place, color=color, ul=int(case.rng.integers(0, 2)),
                           data_symbols=1, signal_gain=TIE_GAIN)
            case.add(subchannel, spec, level_db=TIE_LEVEL, cfo=0.0, channel="flat")
    return case


def check_acs_tie(case, receiver):
    """Every field must decode as sent, and fail its CRC once the metric of
    TIE_STATE is held odd."""
    moved = []
    for subchannel in range(4):
        for packet in case.tx[subchannel]:
            verdict = packet.verdict
            assert verdict is not None and verdict.extra1 is not None \
                and verdict.color == packet.spec.color, \
                f"acs_tie: subchannel {subchannel} packet at sample {packet.n0} is not decoded"
            regions = verdict.packet.soft_region
            coded = receiver.gather(regions[0], 52) + receiver.gather(regions[1], 52)
            bits, _ = model.viterbi(coded, odd_state=TIE_STATE)
            assert model.signal_crc(bits) != bits[42:46], \
                f"acs_tie: subchannel {subchannel} packet at sample {packet.n0} still decodes " \
                f"with the metric of state {TIE_STATE} held odd"
            sent = packet.spec.signal_bits
            moved.append([index for index in range(52) if bits[index] != sent[index]])
    print(f"acs_tie: bits moved with the metric of state {TIE_STATE} held odd {moved}")


def case_levels():
    case = Case("levels", 109, 300,
                f"Every other round of packets lies {-LEVELS_RANGE[1]:.0f} to "
                f"{-LEVELS_RANGE[0]:.0f} dB under the nominal level, over a noise floor of "
                f"RMS {LEVELS_NOISE}, so that the 16-sample power latched for the RSSI is "
                "below 256 and its exponent is 6 or 7. The other rounds lie within 3 dB of "
                "the nominal level. Ring group 0 also writes DETECT with MIN_POWER "
                f"{LEVELS_MIN_POWER}, above the power of the truncated noise, and HOLD_OFF "
                f"{LEVELS_HOLD_OFF}, so that the packets follow each other closely. The "
                "subchannels take turns, one packet each, so that the TIMING register of each "
                "packet can be read at a chosen cycle around its update. Many of the weak "
                "packets end in SIG_ERROR or LEGACY, which still give their RSSI.",
                noise_rms=LEVELS_NOISE, offsets=(3, 17, 30, 44))
    case.groups[0].append((model.CMD_REG_WRITE, model.REG_DETECT,
                           (LEVELS_HOLD_OFF << 16) | LEVELS_MIN_POWER))
    start = 200
    low = True
    while True:
        for subchannel in range(4):
            spec = case.random_spec(formats=(FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT, FORMAT_LEGACY),
                                    weights=(3, 3, 3, 1), colors=(OWN_COLOR,) + OBSS_COLORS + (7,))
            spec.data_symbols = 1
            if start + subchannel * LEVELS_STAGGER + LEVELS_PITCH > case.length - 200:
                return case
            level = LEVELS_RANGE if low else (-3.0, 3.0)
            case.add(subchannel, spec, start=start + subchannel * LEVELS_STAGGER,
                     level_db=float(case.rng.uniform(*level)))
        start += LEVELS_PITCH
        low = not low


# ==============================================================================
# Directed limits
# ==============================================================================

# RSSI_OFFSET of the limits case. A packet at the nominal level gives an RSSI
# code near 46, so its RSSI saturates at 127.
LIMITS_RSSI_OFFSET = 90
LIMITS_LEVELS      = ((LIMITS_RSSI_OFFSET & 0xFF) << 8) | (NON_SRG_LEVEL & 0xFF)

# Tones outside the LTF set that carry the timing of the faint training field
TIMING_TONES       = {29: 1, 30: -1, 31: 1, -29: -1, -30: 1, -31: 1}


def faint_training(in_band):
    """L-LTF with the LTF tones scaled by in_band and full power on TIMING_TONES."""
    tones = {k: v * (1 + 1j) / math.sqrt(2) for k, v in TIMING_TONES.items()}
    body = packets.ofdm(tones, guard=0) * math.sqrt(52 / len(tones))
    timing = np.concatenate([body[-32:], body, body])
    return packets.long_training() * in_band + timing


class FaintTrainingSpec(PacketSpec):
    """A packet whose channel estimates come out near 1, so the estimate power
    stays under 512 and the soft-bit shift is 0."""

    def __init__(self, fmt, in_band=0.03, **options):
        super().__init__(fmt, **options)
        self.in_band = in_band

    def waveform(self, rng):
        wave = super().waveform(rng)
        wave[160:320] = faint_training(self.in_band)
        return wave


class TrainingBurst(PacketSpec):
    """Short training, then the long training symbol repeated with no L-SIG."""

    burst = True

    def __init__(self, symbols):
        super().__init__(FORMAT_LEGACY)
        self.symbols = symbols

    def samples(self):
        return 160 + 32 + 64 * self.symbols

    def waveform(self, rng):
        symbol = packets.long_training()[96:]
        return np.concatenate([packets.short_training(), symbol[-32:],
                               np.tile(symbol, self.symbols)])


def case_limits():
    case = Case("limits", 110, 85,
                f"Ring group 0 sets RSSI_OFFSET to +{LIMITS_RSSI_OFFSET} dBm, so a packet "
                "near the nominal level reports an RSSI of 127. Subchannel 0 carries a packet "
                "whose L-LTF holds its power on tones 29 to 31 of either sign, outside the LTF "
                "set, with the LTF tones 30 dB down, over a noise floor of RMS 40. The "
                "estimate power is then under 512 and the soft-bit shift is 0. Subchannel 1 "
                "carries a short training field followed by 6 long training symbols and no "
                "L-SIG, so the detector's L-LTF search ends at its 200-sample limit, and a "
                "packet 120 samples after it. Subchannel 2 carries a packet 3 dB under the "
                "nominal level and subchannel 3 one 12 dB under it, whose RSSI does not "
                "saturate.",
                offsets=(4, 18, 31, 45))
    case.groups[0][1] = (model.CMD_REG_WRITE, model.REG_LEVELS, LIMITS_LEVELS)

    faint = case.add(0, FaintTrainingSpec(FORMAT_HE_SU, color=44, ul=1, data_symbols=2),
                     start=200, level_db=0.0, cfo=30e3, channel="flat", noise_rms=40)
    faint.noise_lead = 0

    burst = TrainingBurst(6)
    case.add(1, burst, start=150, level_db=0.0, cfo=-20e3, channel="flat")
    case.add(1, PacketSpec(FORMAT_HE_MU, color=35, ul=1, data_symbols=1),
             start=150 + burst.samples() + 120, level_db=-2.0)

    case.add(2, PacketSpec(FORMAT_HE_SU, color=50, ul=0, data_symbols=2), start=400, level_db=-3.0)
    case.add(3, PacketSpec(FORMAT_EHT, color=58, ul=1, data_symbols=2), start=600, level_db=-12.0)
    return case


def check_limits(case, receiver):
    """The limits case must reach each limit it is written for."""
    rssi = [verdict.rssi for verdict in receiver.verdicts]
    assert 127 in rssi and min(rssi) < 127, f"limits: RSSI {rssi} misses the clamp or its other side"
    faint = case.tx[0][0].verdict
    assert faint is not None and faint.packet.ltf_power < 512, "limits: the faint packet gives a shift"
    burst, packet = case.tx[1]
    detected = [cycle for cycle, subchannel in receiver.detections if subchannel == 1]
    assert len(detected) == 2 and packet.verdict is not None, \
        "limits: the packet after the training burst was not detected"


# ==============================================================================
# Verdict latency as sent
# ==============================================================================

# L-SIG LENGTH values whose L-SIG moves the timing found late, and ones that
# move it so far that L-SIG is lost
LATE_LENGTHS    = {FORMAT_HE_SU: 1030, FORMAT_HE_MU: 2144}
LOST_LENGTHS    = {FORMAT_HE_SU: 3421, FORMAT_EHT: 3753}
SENT_PITCH      = 1000
SENT_FIRST      = 120

ALL_SAME        = {0: 0, 1: 0, 2: 0, 3: 0}
OVERTAKEN       = {0: 0, 1: 0, 2: -1, 3: -1}
ALONE           = {0: 0}


def sent_case(name, seed, plan, description, spacing=LINE_SPACING):
    """Groups of own-color packets on a clean flat channel, one group every
    SENT_PITCH samples, whose verdicts are judged against the packets as sent.
    A group gives each subchannel's start shift in samples, the format and the
    L-SIG LENGTH (None for the one of the packet's duration)."""
    case = Case(name, seed, (len(plan) * SENT_PITCH + 200) / SAMPLES_PER_US,
                description + " Flat channels with no noise or carrier offset, own color, "
                "every group after at least 120 samples of zeros. Each verdict must give the "
                "class and format of its packet as sent within 800 cycles of the last sample "
                "of the deciding symbol as sent.",
                noise_rms=0, offsets=(0, 1, 2, 3), spacing=spacing)
    case.judge_sent = True
    for group, (shifts, fmt, length) in enumerate(plan):
        start = SENT_FIRST + group * SENT_PITCH
        for subchannel, shift in shifts.items():
            spec = PacketSpec(fmt, color=OWN_COLOR, ul=group & 1, data_symbols=2,
                              lsig_length=length)
            case.add(subchannel, spec, start=start + shift, level_db=0.0, cfo=0.0,
                     channel="flat")
    return case


COMMON_PLAN     = [(ALL_SAME, FORMAT_HE_SU, None), (OVERTAKEN, FORMAT_HE_SU, None),
                   (ALL_SAME, FORMAT_HE_MU, None), (OVERTAKEN, FORMAT_EHT, None)]

COMMON_GROUPS   = ("Four groups in which every subchannel carries a packet with the same L-SIG, "
                   "an HE SU, HE SU, HE MU and EHT packet with the LENGTH of its duration. In "
                   "groups 1 and 3 the packets start at the same sample index, with the beats "
                   "of subchannels 0 to 3 in consecutive cycles, so subchannel 3 is served last. "
                   "In groups 2 and 4 subchannels 2 and 3 start one sample earlier, so that at "
                   "the end of the job of subchannel 2 the later jobs of subchannels 0 and 1 are "
                   "taken before the waiting one of subchannel 3.")


def case_line_rate():
    return sent_case("line_rate", 111, COMMON_PLAN,
                     COMMON_GROUPS + " Each subchannel delivers its beats at line rate, 53 "
                     "cycles apart with every eighth gap 54.")


def case_min_spacing():
    return sent_case("min_spacing", 112, COMMON_PLAN,
                     COMMON_GROUPS + " Each subchannel delivers its beats 40 cycles apart, the "
                     "closest spacing that the interface allows, for the whole case.",
                     spacing=MIN_SPACING)


def case_late_alone():
    return sent_case("late_alone", 119, [(ALONE, FORMAT_HE_MU, LATE_LENGTHS[FORMAT_HE_MU])],
                     "An HE MU packet with L-SIG LENGTH 2144 on subchannel 0 alone, at line "
                     "rate. Its L-SIG moves the timing that the detector finds late.")


def case_late_four():
    return sent_case("late_four", 115, [(ALL_SAME, FORMAT_HE_SU, LATE_LENGTHS[FORMAT_HE_SU]),
                                        (ALL_SAME, FORMAT_HE_MU, LATE_LENGTHS[FORMAT_HE_MU])],
                     "Two groups in which every subchannel carries a packet with the same L-SIG "
                     "at the same sample index, at line rate with the beats of subchannels 0 to "
                     "3 in consecutive cycles: an HE SU packet with L-SIG LENGTH 1030, then an "
                     "HE MU packet with LENGTH 2144. Both L-SIG contents move the timing found "
                     "late, and subchannel 3 is served last.")


def case_lost_lsig():
    return sent_case("lost_lsig", 116, [(ALONE, FORMAT_HE_SU, LOST_LENGTHS[FORMAT_HE_SU]),
                                        (ALONE, FORMAT_EHT, LOST_LENGTHS[FORMAT_EHT])],
                     "An HE SU packet with L-SIG LENGTH 3421 and then an EHT packet with LENGTH "
                     "3753, on subchannel 0 alone at line rate. Both L-SIG contents move the "
                     "timing found so far that L-SIG no longer decodes where it is taken.")


# ==============================================================================
# Weak packets judged as sent
# ==============================================================================

# Format, L-SIG LENGTH and level in dB from nominal of each packet, by group and
# subchannel. Each LENGTH is one whose L-SIG moved the half-maximum exit 10 or
# more samples late, before that exit took L-SIG from the training fields.
WEAK_PLAN       = [[(FORMAT_HE_SU, 1198, -18.0), (FORMAT_HE_MU, 2144, -20.0),
                    (FORMAT_EHT, 840, -22.0), (FORMAT_LEGACY, 3421, -23.0)],
                   [(FORMAT_EHT, 3753, -23.0), (FORMAT_HE_SU, 2632, -21.5),
                    (FORMAT_HE_MU, 3689, -19.0), (FORMAT_HE_MU, 1169, -21.0)]]


def case_weak_four():
    case = Case("weak_four", 120, (len(WEAK_PLAN) * SENT_PITCH + 200) / SAMPLES_PER_US,
                "Two groups in which the four subchannels carry packets that start at the "
                "same sample index, at line rate with the beats of subchannels 0 to 3 in "
                "consecutive cycles. The packets lie 18 to 23 dB under the nominal level, "
                f"over the noise floor of RMS {LEVELS_NOISE} of the levels case, and ring "
                f"group 0 also writes DETECT with MIN_POWER {LEVELS_MIN_POWER}. Group 1 holds "
                "an HE SU, HE MU, EHT and legacy packet, group 2 an EHT, HE SU and two HE MU "
                "packets, each with an L-SIG LENGTH of its own. At these levels the plateau "
                "of c64 is not seen. Each LENGTH is one whose L-SIG moved the half-maximum "
                "exit 10 or more samples late, so a timing estimate that takes L-SIG from "
                "that exit misses the bound or the class. Flat channels with no carrier "
                "offset, own color. Each verdict must give the class and format of its "
                "packet as sent within 800 cycles of the last sample of the deciding "
                "symbol as sent.",
                noise_rms=LEVELS_NOISE, offsets=(0, 1, 2, 3))
    case.judge_sent = True
    case.groups[0].append((model.CMD_REG_WRITE, model.REG_DETECT,
                           (model.DETECT_RESET & ~0xFFFF) | LEVELS_MIN_POWER))
    for group, plan in enumerate(WEAK_PLAN):
        start = SENT_FIRST + group * SENT_PITCH
        for subchannel, (fmt, length, level) in enumerate(plan):
            spec = PacketSpec(fmt, color=OWN_COLOR, ul=group & 1, data_symbols=2,
                              lsig_length=length)
            case.add(subchannel, spec, start=start, level_db=level, cfo=0.0, channel="flat")
    return case


# Weak packets whose timing estimate the fallback marks of stf_end and the
# dip of a64 alone put late. Each subchannel's channel and noise come from a
# seed of its own, chosen from a search over seeds with the detector of
# design specification 5.2 as it stood before the fall mark: in weak_late_four
# those marks put n_ref 5, 5, 5 and 6 samples after the first sample of L-SIG,
# and in weak_late_alone 33 samples after it.
WEAK_LATE_LENGTH = 734
WEAK_LATE_LEVEL  = -23.0
WEAK_LATE_CFO    = 120e3
WEAK_LATE_SEEDS  = (2447, 100141, 200431, 301463)
ALONE_LATE_LENGTH = 3421
ALONE_LATE_LEVEL  = -26.0
ALONE_LATE_CFO    = 50e3
ALONE_LATE_SEED   = 4972
WEAK_LATE_SAMPLES = 1400


def weak_late_case(name, seed, description, spacing):
    case = Case(name, seed, WEAK_LATE_SAMPLES / SAMPLES_PER_US,
                description + f" Each antenna has a complex gain of magnitude 0.4 to 1.5 "
                "with a random phase, and about 30% of antennas a second tap of magnitude up "
                f"to 0.25, 1 to 3 samples later, under a noise of RMS {LEVELS_NOISE}; ring "
                f"group 0 writes DETECT with MIN_POWER {LEVELS_MIN_POWER}. Own color. Each "
                "verdict must give the class and format of its packet as sent within 800 "
                "cycles of the last sample of the deciding symbol as sent.",
                noise_rms=LEVELS_NOISE, offsets=(0, 1, 2, 3), spacing=spacing)
    case.judge_sent = True
    case.groups[0].append((model.CMD_REG_WRITE, model.REG_DETECT,
                           (model.DETECT_RESET & ~0xFFFF) | LEVELS_MIN_POWER))
    return case


def case_weak_late_four():
    case = weak_late_case(
        "weak_late_four", 121,
        f"One HE MU PPDU with L-SIG LENGTH {WEAK_LATE_LENGTH} on all four subchannels at the "
        f"same sample index, {-WEAK_LATE_LEVEL:g} dB under the nominal level, with beats 40 "
        "cycles apart and those of subchannels 0 to 3 in consecutive cycles, and a carrier "
        f"offset of {WEAK_LATE_CFO / 1e3:g} kHz on every subchannel. The channel and noise of "
        "each subchannel are draws on which the L-STF exit and the dip of a64 alone put the "
        "timing estimate 5 or 6 samples late, so all four SIGA2 jobs wait for samples after "
        "their symbols.", MIN_SPACING)
    case.noise_seeds = list(WEAK_LATE_SEEDS)
    for subchannel, seed in enumerate(WEAK_LATE_SEEDS):
        spec = PacketSpec(FORMAT_HE_MU, color=OWN_COLOR, ul=0, data_symbols=2,
                          lsig_length=WEAK_LATE_LENGTH)
        case.add(subchannel, spec, start=SENT_FIRST, level_db=WEAK_LATE_LEVEL,
                 cfo=WEAK_LATE_CFO, channel="gain", seed=seed)
    return case


def case_weak_late_alone():
    case = weak_late_case(
        "weak_late_alone", 122,
        f"One HE SU packet with L-SIG LENGTH {ALONE_LATE_LENGTH} on subchannel 0 alone, "
        f"{-ALONE_LATE_LEVEL:g} dB under the nominal level (about 6 dB over the noise), at "
        f"line rate, with a carrier offset of {ALONE_LATE_CFO / 1e3:g} kHz. Its channel and "
        "noise are a draw on which the L-STF exit and the dip of a64 leave the half-maximum "
        "exit to set n_ref = n - 32, 33 samples late.", LINE_SPACING)
    case.noise_seeds = [ALONE_LATE_SEED] * 4
    spec = PacketSpec(FORMAT_HE_SU, color=OWN_COLOR, ul=0, data_symbols=2,
                      lsig_length=ALONE_LATE_LENGTH)
    case.add(0, spec, start=SENT_FIRST, level_db=ALONE_LATE_LEVEL, cfo=ALONE_LATE_CFO,
             channel="gain", seed=ALONE_LATE_SEED)
    return case


# ==============================================================================
# EXTRA_SOFT reads
# ==============================================================================

EXTRA_HOLD_OFF  = 32
EXTRA_PITCH     = 760
EXTRA_STAGGER   = 190
EXTRA_ROUNDS    = 8


def case_extra_soft():
    case = Case("extra_soft", 113, (EXTRA_ROUNDS * EXTRA_PITCH + 4 * EXTRA_STAGGER) / SAMPLES_PER_US,
                f"HE SU, HE MU and EHT packets at 0 to 3 dB above the nominal level, each "
                f"through its own three-path channel, so that the EXTRA_SOFT registers change "
                f"with every packet. Ring group 0 also writes DETECT with HOLD_OFF "
                f"{EXTRA_HOLD_OFF}, so that the packets follow each other closely. The "
                f"subchannels take turns, one packet each, every {EXTRA_STAGGER} samples, so "
                f"that the signal jobs of different subchannels never meet and a register read "
                f"can be placed at a chosen cycle after the last sample of a SIGA1 or SIGA2 "
                f"window. Every packet decodes, so each read has a known old and new value.",
                offsets=(4, 18, 31, 45))
    case.groups[0].append((model.CMD_REG_WRITE, model.REG_DETECT,
                           (EXTRA_HOLD_OFF << 16) | (model.DETECT_RESET & 0xFFFF)))
    for round_index in range(EXTRA_ROUNDS):
        for subchannel in range(4):
            spec = case.random_spec(formats=(FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT),
                                    weights=(1, 1, 1), colors=(OWN_COLOR,) + OBSS_COLORS)
            spec.data_symbols = 1
            start = 200 + round_index * EXTRA_PITCH + subchannel * EXTRA_STAGGER
            case.add(subchannel, spec, start=start, level_db=float(case.rng.uniform(0, 3)))
    return case


def check_extra_soft(case, receiver):
    """Each packet of the case must decode with its EXTRA_SOFT values."""
    for subchannel in range(4):
        for packet in case.tx[subchannel]:
            verdict = packet.verdict
            assert verdict is not None and verdict.extra1 is not None, \
                f"extra_soft: subchannel {subchannel} packet at sample {packet.n0} has no " \
                "passing signal field"
    assert all(v.tx is not None for v in receiver.verdicts), "extra_soft: a verdict has no packet"


# ==============================================================================
# Edge exit
# ==============================================================================

EDGE_SUBCHANNEL = 2
EDGE_PACKETS    = 8
EDGE_RANGE      = (-11.0, -6.0)
EDGE_PITCH      = 1100


def case_edge_exit():
    case = Case("edge_exit", 117, (EDGE_PACKETS * EDGE_PITCH + 600) / SAMPLES_PER_US,
                f"HE SU, HE MU and EHT packets on subchannel {EDGE_SUBCHANNEL} alone, "
                f"{-EDGE_RANGE[1]:.0f} to {-EDGE_RANGE[0]:.0f} dB under the nominal level, each "
                "through its own three-path channel. The threshold M>>7 of the flat count then "
                "lies between about 15 and 200, so a few tens of LSB in the sample-to-sample "
                "change of c64 decide how the L-LTF state ends. The generator checks that a "
                "change of 64 in the kept Q component of c64 moves the exit of some of the "
                "packets.",
                offsets=(6, 20, 34, 47))
    for index in range(EDGE_PACKETS):
        spec = case.random_spec(formats=(FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT),
                                weights=(1, 1, 1), colors=(OWN_COLOR,) + OBSS_COLORS)
        spec.data_symbols = 2
        case.add(EDGE_SUBCHANNEL, spec, start=300 + index * EDGE_PITCH,
                 level_db=float(case.rng.uniform(*EDGE_RANGE)))
    return case


def check_edge_exit(case):
    """Some packets must leave the L-LTF state elsewhere when bit 6 of the kept
    Q component of c64 is set."""
    import edge_search

    design = edge_search.trace(case, EDGE_SUBCHANNEL)
    changed = edge_search.trace(case, EDGE_SUBCHANNEL, prev_q6=True)
    moved = [exit for exit in design if exit[:2] not in [other[:2] for other in changed]]
    print(f"edge_exit: exits {[exit[:2] for exit in design]}, moved by the kept Q bit 6 "
          f"{[exit[:2] for exit in moved]}")
    assert len(moved) >= 2, "edge_exit: fewer than two exits depend on the kept Q bit 6"


def case_latency(deltas=None):
    case = Case("latency", 106, 195,
                "Three groups of packets in which subchannels 0 to 2 find L-SIG at the same "
                "sample index, so their SIGA2 jobs are posted within three cycles of each "
                "other, while subchannel 3 posts its L-LTF job one, two or three beats "
                "earlier (about 4, 57 and 110 cycles). Flat channels at 20 dB. The beats of "
                "subchannels 0 to 2 are one cycle apart.",
                offsets=(0, 1, 2, 50))
    deltas = deltas or {}
    formats = [FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT]
    colors = [21, 35, OWN_COLOR]
    for group in range(3):
        target = 700 + group * 1050
        for subchannel in range(4):
            if subchannel < 3:
                spec = PacketSpec(formats[(subchannel + group) % 3],
                                  color=colors[(subchannel + group) % 3], ul=group & 1,
                                  data_symbols=2)
                reference = target
            else:
                spec = PacketSpec(formats[group], color=44, ul=1, data_symbols=2)
                reference = target + 315 - 32 - (group + 1)
            delta, variant = deltas.get((subchannel, group), (0, 0))
            packet = case.add(subchannel, spec, start=reference - packets.PREAMBLE - delta,
                              channel="flat", level_db=0)
            packet.seed += 7919 * variant
            packet.target_ref = reference
    return case


def latency_errors(deltas):
    case = case_latency(deltas)
    case.build()
    errors = {}
    for verdict in run_built(case).verdicts:
        for group, packet in enumerate(case.tx[verdict.subchannel]):
            if abs(packet.n0 - verdict.n_ref) <= 24:
                errors[(verdict.subchannel, group)] = verdict.n_ref - packet.target_ref
    return errors


def latency_case():
    """Place the latency packets by the timing the detector finds, not as sent."""
    # The timing found does not follow a shifted packet one for one, because the
    # noise under it changes too, so a packet that misses is tried at nearby
    # offsets and then with other contents.
    errors = latency_errors({})
    settled = {key: (0, 0) for key, error in errors.items() if error == 0}
    for variant in range(6):
        base = latency_errors({**settled, **{key: (0, variant) for key in errors
                                             if key not in settled}})
        for step in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            open_keys = [key for key in errors if key not in settled]
            if not open_keys:
                return case_latency(settled)
            trial = dict(settled)
            trial.update({key: (base[key] + step, variant) for key in open_keys})
            found = latency_errors(trial)
            for key in open_keys:
                if found.get(key) == 0:
                    settled[key] = trial[key]
    raise RuntimeError("latency packets could not be aligned")


def run_built(case):
    return model.run_case(case.beats, case.groups, case.events)


def fill_before(case, subchannel, start, **options):
    """Random packets at the full pitch up to a planned packet at start."""
    while case.cursor[subchannel] + PACKET_PITCH <= start:
        spec = case.random_spec(**options)
        case.add(subchannel, spec, level_db=float(case.rng.uniform(-6, 4)))
    case.skip_to(subchannel, start)


def reset_main_case():
    case = Case("reset_main", 107, 240,
                "rst_n is held low for 24 cycles in mid-traffic, at a point where no verdict "
                "is being decided. At that point subchannel 0 is in the L-LTF of a packet, "
                "subchannel 1 between RL-SIG and the second signal symbol, subchannel 2 in "
                "the data symbols after a verdict and subchannel 3 in a gap, so the packets "
                "in flight on subchannels 0 and 1 are lost. Ring group 1 re-sends OWN, LEVELS and every table entry "
                "but color 58, which keeps its contents with its valid bit clear. Later "
                "packets are expected with the sample indices restarted at 0, and one of "
                "them carries color 58 (UNKNOWN_COLOR).")
    case.quiet_groups = {1}
    width = 24
    reset_cycle = int(100 * CYCLES_PER_US)
    colors = (OWN_COLOR, 21, 35, 44, 50, SPARE_COLOR, 7)
    phases = (-60, 200, 500, 950)
    for subchannel, phase in enumerate(phases):
        reset_sample = int((reset_cycle - case.offsets[subchannel]) / 53.125)
        start = reset_sample - phase - packets.PREAMBLE
        fill_before(case, subchannel, start, colors=colors)
        spec = PacketSpec(FORMAT_HE_SU, color=21, ul=0, data_symbols=4)
        packet = case.add(subchannel, spec, level_db=0)
        packet.reset_lost = subchannel in (0, 1)

    group_cycle = reset_cycle + width + 200
    restart = int((group_cycle + RING_QUIET) / 53.125) + 1
    for subchannel in range(4):
        case.skip_to(subchannel, restart + 40 * subchannel)
        if subchannel == 2:
            case.add(subchannel, PacketSpec(FORMAT_HE_MU, color=SPARE_COLOR, ul=1, data_symbols=2))
        fill(case, subchannel, colors=(OWN_COLOR, 21, 35, 44, 7))

    case.build()
    check_reset_clearance(case, run_built(case), reset_cycle, width)
    case.events.append((reset_cycle, model.EVENT_MAIN_RESET, width))
    case.events.append((group_cycle, model.EVENT_RING_GROUP, 1))
    table = {c: e for c, e in TABLE.items() if c != SPARE_COLOR}
    case.groups.append(config_group(table))
    case.reset_cycle = reset_cycle
    return case


def check_reset_clearance(case, receiver, reset_cycle, width):
    """The reset must not fall within a verdict's decision time."""
    for packet_list in case.tx:
        for packet in packet_list:
            for offset in (75, 155, 315):
                cycle = case.sample_cycle[packet.subchannel].get(packet.n0 + offset)
                if cycle is None:
                    continue
                assert not reset_cycle - RESET_CLEARANCE <= cycle <= reset_cycle + width + 64, \
                    f"reset at {reset_cycle} meets a deciding symbol at {cycle}"
    for verdict in receiver.verdicts:
        assert not reset_cycle - RESET_CLEARANCE <= verdict.cycle <= reset_cycle + width + 64
    for cycle, subchannel in receiver.detections:
        assert not reset_cycle - RESET_CLEARANCE <= cycle <= reset_cycle + width + 64, \
            f"reset at {reset_cycle} meets a detection at {cycle}"


def reset_ring_case():
    case = Case("reset_ring", 108, 200,
                "ring_rst_n is held low for 40 ring_clk cycles while ring group 1 is being "
                "sent. Group 1 writes values already in place and reads registers, so it gives "
                "the same results whether or not a frame is lost. Group 2 follows the reset and "
                "writes the table entry of color 27, which later packets use (SR_ALLOWED).")
    case.quiet_groups = {2}
    group1 = int(40 * CYCLES_PER_US)
    group2 = int(70 * CYCLES_PER_US)
    case.events.append((group1, model.EVENT_RING_GROUP, 1))
    case.events.append((group1 + 1500, model.EVENT_RING_RESET, 40))
    case.events.append((group2, model.EVENT_RING_GROUP, 2))
    case.groups.append([(model.CMD_REG_READ, model.REG_ID, 0),
                        (model.CMD_REG_WRITE, model.REG_OWN, OWN_COLOR | (SEGMENT << 8) | (1 << 16)),
                        (model.CMD_REG_WRITE, model.REG_LEVELS, LEVELS),
                        (model.CMD_TABLE_WRITE, SPARE_COLOR, table_word(*TABLE[SPARE_COLOR])),
                        (model.CMD_REG_READ, model.REG_VALID_LO, 0),
                        (model.CMD_REG_WRITE, model.REG_DETECT, model.DETECT_RESET),
                        (model.CMD_TABLE_READ, 21, 0),
                        (model.CMD_REG_READ, model.REG_LEVELS, 0)])
    case.groups.append([(model.CMD_TABLE_WRITE, LATE_COLOR, table_word(*LATE_ENTRY)),
                        (model.CMD_REG_READ, model.REG_OWN, 0),
                        (model.CMD_TABLE_READ, LATE_COLOR, 0)])
    colors = (OWN_COLOR, 21, 35, 44, 50, 7)
    before = int(group2 / 53.125) - 60
    late = int((group2 + RING_QUIET) / 53.125)
    for subchannel in range(4):
        fill(case, subchannel, end=before, colors=colors)
        case.skip_to(subchannel, late)
        fill(case, subchannel, colors=colors + (LATE_COLOR, LATE_COLOR))
    return case


# ==============================================================================
# Main
# ==============================================================================

CASES = ["workload", "formats", "cfo_noise", "latency", "tones", "acs", "reset_main",
         "reset_ring", "levels", "limits", "line_rate", "min_spacing", "late_alone", "late_four",
         "lost_lsig", "weak_four", "weak_late_four", "weak_late_alone", "extra_soft",
         "edge_exit", "acs_tie"]

BUILDERS = {"workload": case_workload, "formats": case_formats, "cfo_noise": case_cfo_noise,
            "latency": latency_case, "tones": case_tones, "acs": case_acs,
            "reset_main": reset_main_case, "reset_ring": reset_ring_case,
            "levels": case_levels, "limits": case_limits, "line_rate": case_line_rate,
            "min_spacing": case_min_spacing, "late_alone": case_late_alone,
            "late_four": case_late_four, "lost_lsig": case_lost_lsig, "weak_four": case_weak_four,
            "weak_late_four": case_weak_late_four, "weak_late_alone": case_weak_late_alone,
            "extra_soft": case_extra_soft, "edge_exit": case_edge_exit,
            "acs_tie": case_acs_tie}


def check_resent(case, receiver):
    """A resent packet must repeat the verdict before it on its subchannel."""
    for subchannel in range(4):
        verdicts = [v for v in receiver.verdicts if v.subchannel == subchannel]
        for packet in case.tx[subchannel]:
            first = getattr(packet, "resent", None)
            if first is None:
                continue
            first, second = first.verdict, packet.verdict
            assert first is not None and second is not None, \
                f"{case.name}: a resent packet on subchannel {subchannel} has no verdict"
            index = verdicts.index(second)
            assert index > 0 and verdicts[index - 1] is first, \
                f"{case.name}: another verdict falls between a packet and its resend"
            assert first.byte() & 0x7F == second.byte() & 0x7F != 0, \
                f"{case.name}: subchannel {subchannel} resent packet gives " \
                f"{second.byte() & 0x7F:02X} after {first.byte() & 0x7F:02X}"


def check_quiet(case, receiver):
    """No detection or classification may fall where a ring group is landing."""
    for cycle, kind, argument in case.events:
        if kind != model.EVENT_RING_GROUP or argument not in case.quiet_groups:
            continue
        for verdict in receiver.verdicts:
            assert not cycle <= verdict.cycle <= cycle + RING_QUIET, \
                f"{case.name}: verdict at {verdict.cycle} while group {argument} lands"
            detect_cycle = verdict.packet.detect_cycle
            assert not cycle <= detect_cycle <= cycle + RING_QUIET, \
                f"{case.name}: detection at {detect_cycle} while group {argument} lands"


def generate(name, directory):
    case = BUILDERS[name]()
    case.build()
    prefix = case.write(directory)
    receiver = attach_expectations(case, prefix)
    check_quiet(case, receiver)
    check_resent(case, receiver)
    if name == "limits":
        check_limits(case, receiver)
    if name == "extra_soft":
        check_extra_soft(case, receiver)
    if name == "edge_exit":
        check_edge_exit(case)
    if name == "acs_tie":
        check_acs_tie(case, receiver)
    write_expectations(receiver, prefix)
    if case.judge_sent:
        write_sent(case, prefix)
        report_sent(case)
    return case, receiver


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected results.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=CASES)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    classes = collections.Counter()
    summaries = {}
    for name in args.cases:
        case, receiver = generate(name, args.out)
        summary = decode_summary(case, receiver)
        summaries[name] = (case, receiver, summary)
        for verdict in receiver.verdicts:
            classes[model.CLASS_NAMES[verdict.verdict_class]] += 1
        size = sum(os.path.getsize(os.path.join(args.out, f"{name}.{kind}.hex"))
                   for kind in ("beats", "ring", "events", "expect", "table", "detect"))
        print(f"{name:10s} beats {len(case.beats):6d}  verdicts {len(receiver.verdicts):3d}  "
              f"sent {summary['sent']:3d}  decoded {summary['decoded']:3d}  "
              f"wrong {summary['wrong']:2d}  missed {summary['missed']:2d}  "
              f"lost {summary['lost']:2d}  false {summary['false']:2d}  "
              f"largest ACS difference {summary['acs']:2d}  {size / 1e6:.2f} MB")
    print("classes:", dict(classes))
    if set(args.cases) == set(CASES):
        missing = set(model.CLASS_NAMES[1:]) - set(classes)
        if missing:
            print("classes never produced:", sorted(missing))
            sys.exit(1)
        write_readme(args.out, summaries)


def write_readme(directory, summaries):
    rule = "=" * 78
    lines = [".. " + rule[3:],
             ".. README.rst    Generated test cases and their expected results",
             ".. " + rule[3:],
             "",
             "==========",
             "Test cases",
             "==========",
             "",
             "Every file in this directory is written by the reference model's case",
             "generator and must not be edited by hand. To regenerate them, run this from",
             "the repository root::",
             "",
             "   python3 model/gen_cases.py",
             "",
             "The random seeds are fixed, so the output is the same byte for byte with the",
             "same numpy release. The expected results come from running the bit-true model",
             "on the beats exactly as written, and ``python3 model/opd_model.py",
             "tests/cases/NAME --check`` repeats that run and compares.",
             "",
             "Files",
             "=====",
             "",
             "Each case NAME has six files, and a case that is judged against its packets as",
             "sent has a seventh. All are hexadecimal with one fixed-width word a line and a",
             "last line of all F digits. The fields are listed in the following table.",
             "",
             ".. table:: Case files",
             "",
             "   ================ ========= ===================================================",
             "   File             Digits    Content",
             "   ================ ========= ===================================================",
             "   NAME.beats.hex   41        cycle[31:0], 2'b00, tuser[1:0], tdata[127:0]",
             "   NAME.ring.hex    12        command[7:0], address[7:0], data[31:0], groups",
             "                              separated by FEFEFEFEFEFE",
             "   NAME.events.hex  16        cycle[31:0], type[7:0], argument[23:0]",
             "   NAME.expect.hex  8         six words for each expected verdict",
             "   NAME.table.hex   8         color table at the end, {3'b000, valid, word}",
             "   NAME.detect.hex  10        cycle[31:0], 6'b000000, subchannel[1:0]",
             "   NAME.sent.hex    10        cycle[31:0], 1'b0, class[2:0], format[1:0],",
             "                              subchannel[1:0]",
             "   ================ ========= ===================================================",
             "",
             "Cycles count ``clk`` cycles from the start of the case, after ring group 0 has",
             "been sent. Event type 1 holds ``rst_n`` low for ARGUMENT ``clk`` cycles, type",
             "2 holds ``ring_rst_n`` low for ARGUMENT ``ring_clk`` cycles and type 3 sends",
             "ring group ARGUMENT. The six words of a verdict are {subchannel, verdict bits",
             "6:0, RSSI, color}, {samples from n_ref to the sample that ends the LTF state,",
             "n_ref}, the carrier step, EXTRA_SOFT1, EXTRA_SOFT2 and the cycle of the beat",
             "with the last sample of the deciding symbol as sent. That is L-SIG for a",
             "SIG_ERROR found there, RL-SIG for LEGACY and the second signal symbol",
             "otherwise. Words that do not apply, and table entries that are not checked,",
             "are FFFFFFFF. The verdicts are listed by subchannel in packet order.",
             "",
             "A detect line stands for each detection (a detector entering its STF state),",
             "in time order, with the cycle of the beat whose sample completes it. Each",
             "detection clears bits 6:0 of the subchannel's own verdict byte on",
             "``casc_out`` within the bound given in section 4 of the Skagway-OPD interface",
             "specification.",
             "",
             "A sent line stands for each packet as sent, by subchannel in packet order,",
             "with the class and format that the packet must get and the cycle of the beat",
             "with the last sample of its deciding symbol as sent. The verdicts of such a",
             "case are judged against these lines as well as against the expected results,",
             "so a timing found late cannot move the bound or the class. The generator",
             "prints each packet whose model verdict differs from its sent line.",
             "",
             "Configuration",
             "=============",
             ""]
    lines += wrap_text(
        f"Ring group 0 sets OWN to color {OWN_COLOR}, segment {SEGMENT} and ownership 1, and "
        f"LEVELS to 0x{LEVELS:08X} (NON_SRG_LEVEL {NON_SRG_LEVEL} dBm, RSSI_OFFSET "
        f"{RSSI_OFFSET} dBm). DETECT keeps its reset value except in the levels, extra_soft "
        "and weak_four cases. The table entries written are listed in the following table. "
        "Colors " + ", ".join(str(c) for c in UNKNOWN_COLORS[:-1])
        + f" and {UNKNOWN_COLORS[-1]} have no entry and give UNKNOWN_COLOR.")
    lines += ["",
              ".. table:: Color table entries of group 0",
              "",
              "   ====== ======= ===== ==========",
              "   Color  Level   SRG   Hit count",
              "   ====== ======= ===== =========="]
    for color, (level, srg, hits) in sorted(TABLE.items()):
        lines.append(f"   {color:<6d} {level:<7d} {srg:<5d} 0x{hits:05X}")
    lines += ["   ====== ======= ===== ==========", ""]
    lines += wrap_text(
        "Color 50 starts one below the saturated hit count. The noise floor of most cases is "
        f"an RMS of {NOISE_FLOOR} against a nominal signal RMS of {NOMINAL_RMS}. A lower floor "
        "is avoided, because the truncated 8-bit detector samples of such noise pass the "
        "detection test of the IDLE state with the reset MIN_POWER.")
    lines += ["",
              "Cases",
              "=====",
              ""]
    for name in CASES:
        case, receiver, summary = summaries[name]
        title = f"{name}"
        lines += [title, "-" * len(title), ""]
        lines += wrap_text(case.description)
        lines.append("")
        lines += wrap_text(f"Length {case.length // SAMPLES_PER_US} us, {len(case.beats)} beats, "
                           f"{len(receiver.verdicts)} expected verdicts.")
        lines.append("")
    lines += ["Decoding",
              "========",
              "",
              "The following table compares the verdicts with the packets as sent. A packet",
              "counts as decoded when its format, color and UL flag are right, or when the",
              "verdict is LEGACY or SIG_ERROR as intended, and wrong when it has a verdict",
              "that says otherwise. Missed packets have no verdict whose n_ref lies within",
              "24 samples of their L-SIG, lost packets were cut by a main reset, and false",
              "verdicts have no packet behind them. The last column is the largest candidate",
              "difference met in any add-compare-select of the case.",
              "",
              ".. table:: Decoding by case",
              "",
              "   =============== ====== ======== ======= ====== ====== ====== ============",
              "   Case            Sent   Decoded  Wrong   Missed Lost   False  Difference",
              "   =============== ====== ======== ======= ====== ====== ====== ============"]
    for name in CASES:
        case, receiver, s = summaries[name]
        lines.append(f"   {name:<15s} {s['sent']:<6d} {s['decoded']:<8d} {s['wrong']:<7d} "
                     f"{s['missed']:<6d} {s['lost']:<6d} {s['false']:<6d} {s['acs']}")
    lines += ["   =============== ====== ======== ======= ====== ====== ====== ============", ""]
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def wrap_text(text, width=78):
    lines = []
    line = ""
    for word in text.split():
        if len(line) + len(word) + 1 > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


if __name__ == "__main__":
    main()
