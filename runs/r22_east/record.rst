.. ===========================================================================
.. record.rst    Runs r22 and r23: cascade east side, new timing forecast
.. ===========================================================================

==================================================================================
r22 cascade east side on the r21 layout, r23 global route of the current RTL
==================================================================================

1 Cause and change
==================

In r21 the cascade's east side read 241.9 ps against its 200 ps design
target. The ECO's hold repair by Vt swaps had moved eleven ``casc_out``
flops from LVT to RVT for the hold of the next scan flop, and every
inverter and output buffer after those flops was RVT. Commit 5b44c60
changes two stages. ``ECO_HOLD_VT_KEEP`` names cells that the hold repair
never slows (``u_cascade.casc_out*``), so their scan hold goes to hold
buffers on the scan input alone. The cascade stage treats ``casc_out*``
as a second side and swaps the inverter and output buffer of each port one
Vt step faster, nearest the port first, while the port's own hold keeps
HOLD_MARGIN_PS plus the guard at SS, TT and FF.

The stage was first run on r21's ECO database (east 243.5 ps before, 210.3
ps after, with the RVT flops in place). r22 then reran the flow from r21's
detailed route: ECO repair 1,011 s, ECO route 4,614 s in four rounds (the
same two cells mirrored in round 3 as in r21), cascade 782 s, final and
views 23 min.

2 Layout
========

The hold repair by Vt swaps left 17 endpoints below its 8 ps margin (6 in
r21), the scan inputs after the kept flops, and the buffer repair below 3 ps
placed one hold buffer. The cascade stage's figures (``cascade.txt``):

=============================  ==================  ==================
Figure                         r21                 r22
=============================  ==================  ==================
East worst before the stage    not trimmed         212.9 ps
East worst after the stage     243.5 ps            179.9 ps
West worst after the stage     179.9 ps            179.9 ps
East swaps                     0                   51 (29 ports)
ECO hold at FF                 +6.0 ps             +2.1 ps
=============================  ==================  ==================

3 Sign-off
==========

The sign-off run with ``--record`` and the project checks beside it ran
in a clean checkout of commit 5b44c60 on this build (``signoff.txt``,
``project_checks.txt``). It gave **SIGNOFF OPEN**: 28 checks passed, and
the goals check is open on the one pending row of that commit, the largest
verdict latency of every run (852 cycles against 800, on the RTL of commit
449dfda). Setup +4.9 ps at SS, hold +2.1 ps, routing 6 of 6, the kit's
DRC deck, LVS, equivalence, gate simulation, faults, mutants and coverage
passed. The layout is not signed off.

All eleven project checks passed. ``cascade_sides`` reads 178.1 ps on the
east side (``casc_out[24]``) and 185.5 ps on the west, and ``two_instance``
passes.

A second start of the same sign-off command, made by mistake a minute
after the first, stopped at once with SIGNOFF ERROR (another run was using
the output folder). It changed nothing in the run, but it truncated the
captured output, so the run's first four lines are taken from its
report.json.

4 r23, the current RTL to global routing
========================================

Commit cd41ace holds the new timing fallback of the detector. Built from
an empty folder to global routing, it met setup (worst 0.0 ps, reg to reg
+9.1 ps), hold +3.1 ps, with no overflow and 135,218 cells (r21: +3.0 ps,
+3.9 ps). It was not routed in detail, so the current RTL has no layout.

5 Not checked
=============

The hold of the kept flops' scan inputs now sits near 2 ps at FF in the
flow, with no margin for a later change. r23 was not judged beyond the
global route's timing report.
