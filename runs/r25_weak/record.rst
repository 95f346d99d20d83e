.. ===========================================================================
.. record.rst    Run r25: weak-packet timing, layout from an empty build
.. ===========================================================================

=====================================================================
r25 weak-packet timing estimate, layout of the current RTL
=====================================================================

1 Cause and change
==================

On weak packets the plateau of c64 is not seen, and n_ref came from F, the
earlier of stf_end + 151 and the dip of a64 + 97. Both marks read the
noisy end of the short training field and often came late together, so
about 1 packet in 130 at 23 dB under nominal landed 4 or more samples late.
Four such packets at the same sample at the 40-cycle beat then missed the
800-cycle bound, and a half-maximum crossing more than 64 samples after F
set n_ref = n - 32, up to 87 samples late. Commit 813f995 adds a third mark
(the first WAIT sample where a64 falls under half its greatest value of the
STF state, plus 129), takes the earliest of the three, and keeps n_ref = F
on a half-maximum crossing after F (Skagway-OPD design specification,
section 5.2). Cost: 33 flops and two comparisons a detector. Commit
5fd0594 only moves one declaration so that Icarus Verilog binds it; its
synthesized netlist is byte-identical to that of 813f995.

``model/late_draws.py`` over draws 400000 to 419999 at each level gives
the following counts, for the detector before the change (same script on
the model of commit 864a88e) and after it.

=======================  ==============  ==============
Level under nominal      4+ late         13+ late
                         before / now    before / now
=======================  ==============  ==============
20 dB                    3 / 0           0 / 0
23 dB                    154 / 9         0 / 0
26 dB                    973 / 132       22 / 5
=======================  ==============  ==============

The bench's new ``weak_late_four`` and ``weak_late_alone`` cases use draws
on which the old marks put n_ref 5 to 6 and 33 samples late. On the RTL of
commit 864a88e with cases from its own model, ``weak_late_four`` failed
(``BENCH FAIL weak_late_four: subchannel 3 packet 0 as sent has no verdict
on casc_out 800 cycles after its symbol end``); on the current RTL it
gives 581 cycles and ``weak_late_alone`` 112.

2 Layout
========

The build of commit 5fd0594 ran from an empty folder in one ``make final
views`` (3 h 9 min). Commit 5fd0594 differs from 813f995, at which the run
started, only by where one register is declared, and the synthesized
netlists of the two are byte-identical. The stages' figures at SS are given
in the following table, next to r21 (the RTL of commit 449dfda).

==========================  ====================  ====================
Figure                      r21                   r25
==========================  ====================  ====================
Cells at global routing     118,938 (synthesis)   134,997
Global route WNS, hold      n/a                   -1.4 ps, -1.6 ps
Detailed route              68 min, 1 marker      58 min, 0 markers
ECO timing before repair    -39.5 ps              +18.7 ps, hold -0.15
ECO route                   79 min, four rounds   12 min, one round
ECO reg to reg, hold        n/a                   +15.8 ps, +3.6 ps
Cascade west / east         179.9 / 243.5 ps      180.0 / 179.4 ps
==========================  ====================  ====================

The cascade stage swapped 471 cells (290 RVT to LVT, 181 LVT to SLVT).
The detailed route peaked at 42.4 GB at 12 threads.

3 Sign-off
==========

The sign-off run with ``--record`` and the project checks beside it ran
in a clean checkout of commit 4ecd2cf on this build (``signoff.txt``, 91
min at ``-j 8``). It gave **SIGNOFF FAIL** on the electrical check alone:
28 checks passed. Setup +15.8 ps at SS, hold +3.6 ps at FF, routing 6 of 6,
the kit's DRC deck, LVS, equivalence, the RTL proof, gate simulation,
faults 8 of 8, mutants 27 of 30 and 17 of 20, coverage 99.86% and 99.69%,
static drop 0.36% of VDD and 0.41% of VSS, 81.51 mW at TT. The largest
verdict latency of every run is 622 cycles.

The electrical check found three pins over the 0.32 ns slew limit in both
modes at every corner::

   fail slew/func/SS: 3 pins over; worst u_reset_sync_main.u_stage_2/RESETN 0.332 ns (at most 0.32)
   fail slew/func/FF: 3 pins over; worst u_reset_sync_main.u_stage_2/RESETN 0.3354 ns (at most 0.32)

The three pins are the main reset synchronizer's SETN and D of the first
stage and RESETN of the second, all on one constant-1 net. Its TIEHIx1
stood at (91.4, 0.5) um by the south edge, where global placement had put
it, while the placement stage moves both stages under the s_axis_tready
pin at (101.8, 229.0) um, so one tie output drove about 230 um of wire. The
net is constant, so the slew changes no function, but the limit holds for
every pin. Commit b85bcfe moves the tie cell beside the stages before
legalization; on r25's global placement it lands in their row and the
placed timing is unchanged. The next layout carries it. The six slew items
stand in ``signoff/pending`` until then.

All eleven project checks passed on the same build (``project_checks.txt``):
SLVT share 2.87%, clock insertion 331.7 ps and skew 67.7 ps, port
registers 21.4 ps from the mean, Liberty within 0.78 ps of flat timing,
cascade west 185.8 ps and east 177.5 ps, two-instance output side 160.2
and 161.8 ps and input side 175.3 and 190.2 ps (abutted, 1.2 mm), model
within 2.2 ps.

4 Not checked
=============

The tie-cell placement of commit b85bcfe was tried on r25's global
placement only. The weak-packet tails of section 1 come from the reference
model. No bench case carries a draw on which the current detector lands
late, so the bench and the latency goal do not see the misses that the
model predicts.
