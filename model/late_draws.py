# ==============================================================================
# late_draws.py    Timing estimate over random weak-packet draws
# ==============================================================================
"""Runs the reference model's detector on one HE SU, HE MU or EHT packet per
draw and counts how far n_ref lands from the first sample of L-SIG as sent.
Each draw has its own random LENGTH, channel and carrier offset: per antenna
a complex gain of magnitude 0.4 to 1.5 with a random phase, and for about 30%
of antennas a second tap of magnitude up to 0.25, 1 to 3 samples later; a
carrier offset of up to 200 kHz either way. The packet follows 120 samples of
zeros, and noise (RMS --noise-rms, in the model's sample units) starts with
it. MIN_POWER is the reset value.

    python3 model/late_draws.py --level -23 [--draws 20000] [--first 400000] [-j 14]

Draw k uses the seed first + k. The counts of estimates 4 or more and 13 or
more samples late bound the latency at full load and for a lone packet
(design specification 12.4).
"""

import argparse
import collections
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import opd_model as model    # noqa: E402
import packets               # noqa: E402

LEAD      = 120
AMPLITUDE = 4096
FORMATS   = (packets.FORMAT_HE_SU, packets.FORMAT_HE_MU, packets.FORMAT_EHT)


class DetectorOnly(model.Receiver):
    def run_job(self, sub, packet, kind, n):
        pass


def draw(args):
    seed, level, noise_rms = args
    rng = np.random.default_rng(seed)
    spec = packets.PacketSpec(FORMATS[seed % 3], color=5, data_symbols=2)
    length = int(rng.integers(1, 4096))
    spec.length = lambda: length
    waveform = spec.waveform(rng)
    stream = packets.Stream(LEAD + len(waveform) + 80)
    stream.add(LEAD, waveform, packets.gain_channel(rng), AMPLITUDE * 10 ** (level / 20),
               rng.uniform(-200e3, 200e3))
    stream.set_noise(LEAD, stream.signal.shape[1], noise_rms)
    samples_i, samples_q = stream.quantize(rng)
    receiver = DetectorOnly()
    for k in range(LEAD + packets.PREAMBLE + 2 * packets.SYMBOL):
        receiver.beat(53 * k, 0, samples_i[k], samples_q[k])
    packet = receiver.subchannels[0].packet
    if packet is None:
        return None
    return packet.n_ref - (LEAD + packets.PREAMBLE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", type=float, required=True)
    parser.add_argument("--draws", type=int, default=20000)
    parser.add_argument("--first", type=int, default=400000)
    parser.add_argument("--noise-rms", type=float, default=100.0)
    parser.add_argument("-j", type=int, default=4)
    args = parser.parse_args()
    jobs = [(args.first + k, args.level, args.noise_rms) for k in range(args.draws)]
    with multiprocessing.Pool(args.j) as pool:
        errors = pool.map(draw, jobs, chunksize=20)
    found = [e for e in errors if e is not None]
    if not found:
        print("no packet detected")
        sys.exit(1)
    counts = collections.Counter(found)
    print(f"{args.level:+g} dB from nominal, noise RMS {args.noise_rms:g}, draws {args.first} "
          f"to {args.first + args.draws - 1}: {len(found)} detected, {args.draws - len(found)} not")
    print(f"least {min(found):+d}, most {max(found):+d}; 4 or more late: "
          f"{sum(e >= 4 for e in found)}; 13 or more late: {sum(e >= 13 for e in found)}")
    print("  ".join(f"{e:+d}:{c}" for e, c in sorted(counts.items())))


if __name__ == "__main__":
    main()
