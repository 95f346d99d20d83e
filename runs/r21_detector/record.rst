.. ===========================================================================
.. record.rst    Run r21: L-SIG edge timing and one-load EXTRA_SOFT, laid out
.. ===========================================================================

==================================================================================
r21 L-SIG edge timing, EXTRA_SOFT loaded once per job, a new layout
==================================================================================

r21 tests and lays out commit 449dfda, which changes two modules of the
RTL. The layout ran from an empty build folder in a clean clone and
stopped in the ECO stage (section 3), so no sign-off run was made. The
bench, the documents and the sign-off configuration come from later
commits, which change no RTL.

1 The faults and the change
===========================

Two faults were found by tests at the ports of ``skagway_opd``.

The detector ended its LTF state where a64 fell below half its maximum and
set n_ref = n - 32. The cross terms of L-SIG with the second long training
symbol bend that falling edge by an amount that L-SIG's content sets. On a
noise-free flat channel the estimate landed 12 samples early to 21 samples
late, depending on LENGTH (``timing_sweep.txt``, last table), and a late
estimate put samples of the next symbol into every signal window. An HE MU
packet with LENGTH 2144 alone on subchannel 0 gave its verdict 1173 cycles
after the last sample of HE-SIG-A2; an HE SU packet of the own color with
LENGTH 3421 gave SIG_ERROR.

The detector now watches d, the L1 norm of the change of c64 over one
sample (design specification 5.2). Inside the long training field every
term that enters c64 equals the one that leaves it, so d stays at the noise
whatever the carrier offset. After 16 samples with d <= M >> 7 the state is
armed, and the first sample with d[n] + d[n-1] > M >> 6 ends it with
n_ref = n - 1. The half-maximum exit stays for a plateau that noise or the
channel breaks up. The cost is 89 flops a detector (the kept low bits of
c64, d and its previous value, the count and two flags).

EXTRA_SOFT1 and EXTRA_SOFT2 took each 5-bit field as its tone left the
combiner. The four tones leave in the FFT's position order, tens of cycles
apart, so a read during a SIGA job could return fields of two jobs. The
combiner now collects the four fields and loads the register once, at the
job's last combined output.

The reference model's timing sweep, one packet for each LENGTH from 1 to
4095 in each of four formats (``timing_sweep.txt``):

=============================  =================  =========================
Channel                        Half-maximum exit  Edge exit (r21)
=============================  =================  =========================
Flat, noise-free               -12 to +21         -1 to +1
Flat, 30 dB and 20 dB          not run            -1 to +1
Flat, 15 dB                    not run            -16 to +15, 4% outside
                                                  -2 to +3
Multipath, noise-free, 30 dB   not run            -1 to +3
Multipath, 20 dB               not run            -15 to +12, 0.5 to 0.7%
                                                  outside -2 to +3
=============================  =================  =========================

2 Tests
=======

New bench cases judge each verdict against the packet as sent (class,
format, and 800 cycles from the last sample of the deciding symbol as
sent), beside the reference model's expected results. On commit abb455d,
before the change, ``late_alone``, ``late_four`` and ``lost_lsig`` failed
their deadlines (the HE MU packet of LENGTH 2144 alone took 1173 cycles),
and the ``extra_soft`` run found 27 of 32 EXTRA_SOFT1 and 29 of 32
EXTRA_SOFT2 reads holding soft bits of two jobs. On 449dfda:

=============  ===============================================  ===========
Run            Stimulus                                         Largest
                                                                latency
=============  ===============================================  ===========
line_rate      one L-SIG on four subchannels at one sample,     533 cycles
               and in the overtaking order, line rate
min_spacing    the same with beats 40 cycles apart              622 cycles
late_alone     HE MU, LENGTH 2144, subchannel 0                 112 cycles
late_four      LENGTH 1030 and 2144 on four subchannels         533 cycles
lost_lsig      own-color HE SU 3421 and EHT 3753                112 cycles
extra_soft     reads across every update of both registers      0 of 64
                                                                mixed
=============  ===============================================  ===========

The deadline now covers LEGACY verdicts (from RL-SIG) and SIG_ERROR
verdicts found at L-SIG as well. One verdict of the ``levels`` run misses
it on both designs: a LEGACY verdict for an HE MU packet 22 dB under the
nominal level, whose top bytes swing by about one LSB. No c64 plateau is
seen there, so the half-maximum exit finds its timing 14 samples late, and
the verdict comes 852 cycles after the last sample of RL-SIG as sent. The
bench lists it and the goal on the largest latency of every run fails on
it, open in ``signoff/pending``.

``signoff run --only lock,design,bench,mutants,coverage,goals`` on commit
a61d1e0: bench 16 of 16, coverage 99.86% of lines and 99.68% of branches,
mutants 27 of 30 and 16 of 20 in control logic, the goal open at 852
cycles, the workload simulation's latency figure 622 cycles. CI
(``.ci/run``, clean clone of 1898ef3, empty HOME) passed, 4 of 4, in
13.9 min. Its first run, on 15de6b8, failed the floorplan rule that held
the frozen outline to 53% utilization (55.00%), which that commit's
successor, 1898ef3, confines to an outline that is not frozen.

3 Layout of commit 449dfda
==========================

The flow ran from an empty build folder in a clean clone of commit
449dfda (``make signoff``, 12 route threads, 6 for the other stages).
Synthesis gave 118,938 cells with 15,679 flops (the detectors 40,341 cells
against 36,406 in r08). Synthesis to global routing took 42 min.

=============================  ==================  ==================
Stage                          r21                 r20
=============================  ==================  ==================
Tree, SS estimate: insertion   283.2 to 349.9 ps   not kept here
Tree, setup / hold             -0.6 / +5.2 ps
Global route, setup / hold     +3.0 / +3.9 ps
Global route overflow          0                   0
Detailed route, violations     28,956, 3,049,      26,491, 2,714,
by iteration                   1,755, 32, 5, 5,    1,476, 22, 0
                               1, 1, 1, 1
Detailed route time, peak      64 min, 43.2 GB     46 min, 41.3 GB
=============================  ==================  ==================

The detailed route ended at its tenth iteration with one marker, an M5
spacing between a VSS strap and the trunk net ``clock_tap_2_net``, which
the ECO repair took up as an input marker (that net's wires routed
again). The repair (1,096 s) changed 12 cells, swapped 338 in place and
left 22 nets to route.

The ECO route then stopped three times without a routed database:

- Commit 449dfda, rounds in one process. Round 1 stopped on DRT-1231 (no
  access point on the SE pin of ``due_level[0]`` of detector 0), so that
  net lost its wires too. Round 2 routed 23 nets to 0 router violations,
  but check_drc found 2 new Corner Spacing markers on M4 between
  ``_098128_`` and ``net8007``, and the router had reshaped the trunk net
  ``clock_trunk_1_net``. Round 3, routing those three nets again, was
  killed by the kernel at 49 GB (stage 1,866 s).
- Commit 97308cc runs each round in a process of its own. Rounds 1 and 2
  repeated exactly, and round 3, alone in its process, was killed at
  49 GB again (1,805 s). The cause is the round, not the rounds before
  it: routing the trunk net again opens a region that spans the die.
- Commit 15de6b8 lists a reshaped net and keeps it, and runs another
  round only for new check_drc markers. The ECO report's extraction and
  pin check still fail the stage on a net left in pieces. Its run
  repeated round 1 exactly (DRT-1231 on the same pin) and was killed by the
  kernel in round 2 at 42.7 GB, while a CI run beside it held the rest of
  the memory. Round 3 was not reached.

4 What stays open
=================

The next step is the ECO stage of commit 15de6b8 from the repaired
database with nothing beside it, then the cascade, final and view stages
and the sign-off run with ``--record`` (the figures move with the RTL).

The current RTL has no layout signed off. Release 1.1 (commit cb03df4)
stays the last signed-off layout, of the RTL before 449dfda. The latency
goal over every run is open at 852 cycles (section 2). Not run: the
sign-off checks of a layout of the current RTL (timing, power, DRC, LVS,
equivalence and the rest) and the project checks.
