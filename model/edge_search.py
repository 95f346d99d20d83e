# ==============================================================================
# edge_search.py    Packets whose L-LTF exit moves with bit 6 of the kept c64
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import opd_model as model  # noqa: E402
import packets  # noqa: E402
from packets import FORMAT_EHT, FORMAT_HE_MU, FORMAT_HE_SU, PacketSpec  # noqa: E402

FORMATS = (FORMAT_HE_SU, FORMAT_HE_MU, FORMAT_EHT)


class TracedReceiver(model.Receiver):
    """The reference receiver with the L-LTF exits of one subchannel recorded,
    optionally with bit 6 of the kept Q component of c64 read as 1."""

    def __init__(self, subchannel, prev_q6=False):
        self.traced = subchannel
        self.prev_q6 = prev_q6
        self.exits = []
        self.longest = 0
        super().__init__()

    def detector_step(self, sub, n):
        if sub.index != self.traced:
            return super().detector_step(sub, n)

        if self.prev_q6:
            low_q = sub.c64_prev[1] & 0xFFFFF
            if not low_q & 0x40:
                sub.c64_prev = (sub.c64_prev[0], sub.c64_prev[1] + 0x40)

        state = sub.state
        super().detector_step(sub, n)

        if state == model.LTF:
            self.longest = max(self.longest, sub.flat)
            if sub.state != model.LTF:
                kind = "edge" if sub.packet is not None and sub.packet.found_after == 1 else "half"
                self.exits.append((n, kind, self.longest))
                self.longest = 0


def single_case(spec, level_db, seed, subchannel=2, noise_rms=gen_cases.NOISE_FLOOR,
                channel="multipath", cfo=None):
    """A short case with one packet on one subchannel."""
    case = gen_cases.Case("search", seed, (spec.samples() + 700) / gen_cases.SAMPLES_PER_US, "",
                          noise_rms=noise_rms)
    case.add(subchannel, spec, start=300, level_db=level_db, cfo=cfo, channel=channel)
    case.build()
    return case


def trace(case, subchannel, prev_q6=False):
    beats = [beat for beat in case.beats if beat[1] == subchannel]
    receiver = TracedReceiver(subchannel, prev_q6)
    model.run_case(beats, case.groups, case.events, receiver)
    return receiver.exits


def main():
    parser = argparse.ArgumentParser(description="Single packets whose L-LTF exit moves when bit "
                                     "6 of the kept Q component of c64 reads as 1.")
    parser.add_argument("--seeds", type=int, default=200)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--level", type=float, nargs=2, default=(-6.0, 4.0))
    parser.add_argument("--subchannel", type=int, default=2)
    args = parser.parse_args()

    for seed in range(args.first, args.first + args.seeds):
        case = gen_cases.Case("draw", seed, 1, "")
        spec = PacketSpec(FORMATS[seed % 3], color=gen_cases.OWN_COLOR, ul=seed & 1,
                          data_symbols=1)
        level = float(case.rng.uniform(*args.level))
        built = single_case(spec, level, seed, args.subchannel)
        design = trace(built, args.subchannel)
        changed = trace(built, args.subchannel, prev_q6=True)
        mark = "differs" if [e[:2] for e in design] != [e[:2] for e in changed] else ""
        print(f"seed {seed:5d} level {level:6.2f}  design {design}  changed {changed}  {mark}",
              flush=True)


if __name__ == "__main__":
    main()
