# ==============================================================================
# timing_sweep.py    L-LTF timing error over every L-SIG LENGTH
# ==============================================================================
"""Runs the reference model's detector on one packet for each L-SIG LENGTH
and prints how far n_ref lands from the first sample of L-SIG as sent. Each
packet follows 120 samples of zeros, and noise starts with the packet.

    python3 model/timing_sweep.py [--step N] [--snr DB] [--channel flat|multipath]
                                  [--level DB --noise-rms R --min-power P]

--level scales the packet from the nominal amplitude, --noise-rms gives the
noise in sample units (in place of --snr), and --min-power sets MIN_POWER, as
the bench's levels run does (noise RMS 100, MIN_POWER 100).
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import opd_model as model    # noqa: E402
import packets               # noqa: E402

LEAD       = 120
AMPLITUDE  = 4096
FORMATS    = (packets.FORMAT_HE_SU, packets.FORMAT_HE_MU, packets.FORMAT_EHT,
              packets.FORMAT_LEGACY)


class DetectorOnly(model.Receiver):
    def run_job(self, sub, packet, kind, n):
        pass


def estimate_error(spec, length, rng, snr_db, channel, level_db=0.0, noise_rms=None,
                   min_power=None):
    spec.length = lambda: length
    waveform = spec.waveform(rng)
    stream = packets.Stream(LEAD + len(waveform) + 80)
    if channel == "flat":
        taps = packets.flat_channel(rng)
    else:
        taps = packets.multipath(rng, spread=3.0)
    stream.add(LEAD, waveform, taps, AMPLITUDE * 10 ** (level_db / 20), 0.0)
    if noise_rms is not None:
        stream.set_noise(LEAD, stream.signal.shape[1], noise_rms)
    elif snr_db is not None:
        stream.set_noise(LEAD, stream.signal.shape[1], AMPLITUDE / 10 ** (snr_db / 20))
    samples_i, samples_q = stream.quantize(rng)
    receiver = DetectorOnly()
    if min_power is not None:
        receiver.write_register(model.REG_DETECT, (receiver.hold_off << 16) | min_power)
    for k in range(LEAD + packets.PREAMBLE + 2 * packets.SYMBOL):
        receiver.beat(53 * k, 0, samples_i[k], samples_q[k])
    packet = receiver.subchannels[0].packet
    if packet is None:
        return None
    return packet.n_ref - (LEAD + packets.PREAMBLE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=int, default=1)
    parser.add_argument("--snr", type=float, default=None)
    parser.add_argument("--channel", default="flat", choices=("flat", "multipath"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--level", type=float, default=0.0)
    parser.add_argument("--noise-rms", type=float, default=None)
    parser.add_argument("--min-power", type=int, default=None)
    args = parser.parse_args()
    if args.noise_rms is not None and args.snr is not None:
        parser.error("--snr and --noise-rms exclude each other")

    rng = np.random.default_rng(args.seed)
    noise = "noise-free" if args.snr is None else f"{args.snr:g} dB"
    if args.noise_rms is not None:
        noise = f"noise RMS {args.noise_rms:g}"
    level = "" if args.level == 0 else f", {args.level:+g} dB from nominal"
    power = "" if args.min_power is None else f", MIN_POWER {args.min_power}"
    print(f"{args.channel} channel, {noise}{level}{power}, LENGTH 1 to 4095 in steps of {args.step}")
    print(f"{'format':8s} {'packets':>8s} {'missed':>7s} {'least':>6s} {'most':>5s}  errors")
    for fmt in FORMATS:
        errors = {}
        missed = 0
        for length in range(1, 4096, args.step):
            spec = packets.PacketSpec(fmt, color=5, data_symbols=2)
            error = estimate_error(spec, length, rng, args.snr, args.channel, args.level,
                                   args.noise_rms, args.min_power)
            if error is None:
                missed += 1
            else:
                errors[error] = errors.get(error, 0) + 1
        counts = "  ".join(f"{e:+d}:{c}" for e, c in sorted(errors.items()))
        print(f"{model.FORMAT_NAMES[fmt]:8s} {sum(errors.values()) + missed:8d} {missed:7d} "
              f"{min(errors):+6d} {max(errors):+5d}  {counts}")


if __name__ == "__main__":
    main()
