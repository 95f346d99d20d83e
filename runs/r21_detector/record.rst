.. ===========================================================================
.. record.rst    Run r21: L-SIG edge timing and one-load EXTRA_SOFT, laid out
.. ===========================================================================

==================================================================================
r21 L-SIG edge timing, EXTRA_SOFT loaded once per job, a new layout
==================================================================================

r21 tests and lays out commit 449dfda, which changes two modules of the
RTL. The layout ran from an empty build folder in a clean clone. Its ECO
route stopped four times without a routed database, and the fifth attempt,
with the flow of commit acc0712, routed it (section 3). The bench, the
documents and the sign-off configuration come from later commits, which
change no RTL.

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
  ``clock_trunk_1_net``. Round 3, with those three nets to route again,
  was killed by the kernel at 49 GB (stage 1,866 s).
- Commit 97308cc runs each round in a process of its own. Rounds 1 and 2
  repeated exactly, and round 3, alone in its process, was killed at
  49 GB again (1,805 s), before its route: in the check_drc run ahead of
  the route over the boxes of the round's nets, one of which, the trunk
  net's, spans the die. The cause is that round, not the rounds before it.
- Commit 15de6b8 lists a reshaped net and keeps it, and runs another
  round only for new check_drc markers. The ECO report's extraction and
  pin check still fail the stage on a net left in pieces. Its run
  repeated round 1 exactly (DRT-1231 on the same pin) and was killed by the
  kernel in round 2 at 42.7 GB, while a CI run beside it held the rest of
  the memory. Round 3 was not reached.
- The same flow again, alone on the machine, from the repaired database.
  Rounds 1 and 2 repeated exactly. Round 3 routed only ``_098128_`` and
  ``net8007`` (the trunk net kept its wires) at 0 router violations, and
  check_drc found the same two Corner Spacing markers on M4 at the same
  places, (63.875, 55.848) and (64.001, 55.848) um. Round 4 had the same
  two nets on the same guides, and was stopped by hand at 80% of its
  route: the router routes the same nets alike every time, and the round
  limit (4) would have failed the stage with the markers left.

Commit acc0712 mends that. A marker that a round leaves again at the same
place between the same nets, after those nets were routed again, mirrors
the cell whose pin lies nearest it about its vertical axis in place. The
site and the kit's cells are symmetric in Y, so the footprint stays and
the pins move. The cell must be PLACED, of class CORE, on no clock net
and no net with a rule, and each of its pins must still meet a guide of
its net on the pin's layer; every net on it is routed again in one more
round. Before the run it was tried on the saved round-4 database:
``wire8014`` went from MX to R180 with the same box and a clean
check_placement, and a marker on the clock net found no cell.

The fifth attempt ran ``make final views`` with that flow from the
repaired database, alone on the machine. The build ran in a checkout of
449dfda with the three ECO route commits (97308cc, 15de6b8, acc0712)
applied; its flow files equal those of acc0712 except for one comment in
``flow/settings.mk``, and the floorplan rule script and the sign-off
files of the later commits do not enter the flow. Rounds 1 to 3 repeated
the attempt before. After round 3, both markers had come back, so
``wire8014`` (BUFx4f, the repair buffer whose input is ``net8007``) and
``_196973_`` (AND3x4, the driver of ``_098128_``) were mirrored from MX to
R180. Round 4 routed their six nets with 0 router violations and 0 new
check_drc markers (``route_eco.txt``). The stage took 4,765 s and ended
with no unreached pin, no unrouted net and no net in more than one piece;
``clock_trunk_1_net``, reshaped in round 2, is whole.

=============================  ==================
ECO stage (SS, stage's own     r21, fifth attempt
extraction)
=============================  ==================
Setup WNS before / after       -39.5 / +4.9 ps
Setup failing endpoints        9 / 0
Hold WNS before / after        -1.3 / +6.0 ps
Shift-mode hold after          +6.5 ps
Hold Vt swaps, skew Vt swaps   311, 4
Cells changed, swapped in      12, 338
place
Routing rounds, mirrored       4, 2
cells
=============================  ==================

A known weakness of the mirror step: a cell mirrored for one repeated
marker can be chosen again for a second marker in the same round and so
be mirrored back. It did not arise here (the second marker took the
AND3x4), and the step does not yet exclude a cell already mirrored in
its round.

4 Sign-off
==========

The sign-off run, ``signoff run signoff/opd.toml -D build=build/opd -j 8
--record``, ran in a clean checkout of commit acc0712 on that build, and
the project checks (``scripts/project_checks.sh build/opd``) ran beside
it (``signoff.txt``, ``project_checks.txt``). The routed picture
(``routed.png``, ``make routed-picture``) is drawn from this build's GDS.

The sign-off run gave **SIGNOFF OPEN**: 28 checks passed, the goals check
is open on the one pending goal (the largest verdict latency of every run,
852 cycles against 800, section 2), and frozen, antenna, rebuilt, levels
and record are not applicable (``--record`` wrote 18 figures to
``runs/signoff.csv``). The routing check passed all 6 items (5,542 s), the
kit's DRC deck passed, LVS, equivalence, the rtl check, crossings, gate
simulation, faults and the mutant and coverage draws passed. So the
layout is not signed off: only SIGNOFF PASS is.

Nine of the eleven project checks passed. Two failed, both on the east
side of the cascade, a design target of 200 ps at SS that no locked limit
and no SDC holds:

- ``cascade_sides``: ``casc_out[25]`` reads 241.9 ps from the mean clock
  arrival (267.6 ps) in the late library at SS; the west side reads
  185.5 ps (``casc_in[124]``). Nine ports are over 200 ps, the next ones
  ``casc_out[27]`` (229.4), ``casc_out[96]`` (228.6) and ``casc_out[24]``
  (211.1), and six more between 200.1 and 211.1.
- ``two_instance``: every slack met (least 62.7 ps, SS setup at 1.2 mm;
  hold at FF abutted 65.2 ps), the model within 2.3 ps of flat timing, the
  input side 175.8 ps abutted and 188.4 ps at 1.2 mm, but the output side
  217.0 and 218.8 ps against 200.

The cause, read from the path of ``casc_out[25]`` at SS and from the ECO
repair's swap list: the ECO's hold repair by Vt swaps moved eleven
``casc_out`` flops (bits 14, 19, 21, 22, 25, 27, 35, 47, 86, 96 and 125)
from LVT to RVT, each for the hold of the next scan flop on its scan-out,
since their setup slack to the port's budget was above the swap's
margin. The 200 ps
target is not in that budget. The path is the flop (128.8 ps at RVT), an
RVT inverter and the RVT output buffer, clocked 26 ps after the mean
arrival. Four of the nine ports over 200 ps have a swapped flop (14, 25,
27 and 96: 207.2 to 241.9 ps); the other five, with their flops at LVT,
read 201.1 to 211.1 ps, so the swaps are not the whole cause: each path's
inverter and output buffer are RVT.

A probe (``east_probe.tcl``, output ``east_probe.txt``) swapped, in
memory on the final database, the four flops back to LVT and the nine
ports' inverters and output buffers from RVT to SLVT, and timed the
func mode at SS on the views' parasitics. The nine paths got 31.9 to
69.8 ps faster, which would put the worst of them at 178.1 ps
(``casc_out[24]``). Hold was not timed in the probe, and the four flops'
scan-out hold, which their swaps had mended, would need another repair. The cascade stage swaps only the ``casc_in`` chains (west).
In r20 the east side read 187.5 ps.

=============================  ===========  ===========  =========
Figure                         r21          r20          limit
=============================  ===========  ===========  =========
Sign-off verdict               OPEN         PASS         PASS
Routing markers                0            0            0
Setup at SS                    +4.9 ps      +6.1 ps      >= 0
Hold at FF (func and shift)    +6.0 ps      +4.7 ps      >= 0
Hold at TT                     +12.1 ps     +14.2 ps     >= 0
Clock skew (sign-off)          63.9 ps      67.9 ps      80 ps
Clock insertion (project)      332.2 ps     328.7 ps     350 ps
Clock skew (project check)     67.8 ps      72.7 ps      80 ps
Port registers from the mean   31.4 ps      28.8 ps      47 ps
Static drop VDD / VSS          0.36 /       0.36 /       0.5%
                               0.39%        0.39%
Power at TT                    81.77 mW     82.15 mW
Wire length                    744,683 um   708,648 um
Cell area                      17,598 um2   16,776 um2
Cells (sign-off count)         118,842      113,059      150,000
SLVT share                     3.25%        3.52%        25%
Cascade west / east            185.5 /      185.5 /      200 ps
                               241.9 ps     187.5 ps     (target)
Two instances, least slack     62.7 ps      65.7 ps      >= 0
Liberty against flat           0.75 ps      0.76 ps      10 ps
=============================  ===========  ===========  =========

5 What stays open
=================

- The layout of the current RTL is not signed off: the sign-off run is
  open on the latency goal, and the two project checks of the cascade's
  east side fail (section 4). Release 1.1 (commit cb03df4) stays the last
  signed-off layout, of the RTL before 449dfda.
- The east side: the next step is a cascade stage that also brings the
  ``casc_out`` chains (inverter and output buffer) to a faster Vt where
  hold allows, and an ECO hold repair that leaves the ``casc_out`` flops
  at their Vt and repairs their scan-out hold at the next flop (the probe
  in section 4). Neither is built; each changes the ECO or cascade stage
  and so the final layout.
- The latency goal over every run, 852 cycles against 800 (section 2).
  At the ``levels`` run's noise the packets 20 to 23 dB under nominal have
  a signal-to-noise ratio of about 9 to 12 dB, and there the reference
  model's timing estimate spreads over -16 to +30 samples
  (``timing_levels.txt``), mostly by the half-maximum exit; the plateau
  test does not hold there. An RTL change would be needed, and a new
  layout after it.
- The mirror step's weakness (section 3) and the trunk rule widths that
  the ECO route drops (README).

CI (``.ci/run``, clean clone of 714f29a, empty HOME) passed, 4 of 4, in
13.6 min.

Times: synthesis to global routing 42 min, detailed routing 68 min
(4,055 s), ECO repair 18 min, ECO route and report 79 min (four rounds),
cascade 13 min, fill and GDS under 1 min, views 24 min, sign-off run 97 min
at ``-j 8`` (its routing check 92 min) with the project checks beside it.
