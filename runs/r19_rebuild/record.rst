.. ===========================================================================
.. record.rst    Run r19: rebuild from an empty build folder, ECO in three processes
.. ===========================================================================

============================================================================
r19 Rebuild from an empty build folder with the ECO stage in three processes
============================================================================

r19 rebuilds the frozen design from an empty build folder on a machine of
the usual kind (15 cores, 47 GiB), to close the one item that r18 left
open: the ECO stage's detailed route had been killed for memory (record
``r18_rebuild``). It was run from a clean checkout in four steps, each one
``make`` in the same checkout and build folder, with the checkout moved
forward between steps by ``git pull`` only:

1. ``make route`` at commit 0e1e6c1: synthesis to detailed routing.
2. ``make signoff SIGNOFF_FLAGS=--release`` at commit 0f2805d: the ECO
   stage in three processes (first attempt, section 2), then the cascade
   stage, the final stage and part of the views; stopped by hand once the
   ECO stage's timing was read.
3. The same at commit 9dc6562 (second attempt, section 3): the ECO repair,
   and its route stopped by hand in its second round.
4. The same at commit 2fe5a14 (third attempt, section 4): the ECO route
   from the repaired database, stopped by hand in its third round.
5. The same at commit b4b594c (fourth attempt, sections 5 and 6), to the
   end.

The stages from synthesis to detailed routing read only files that no
later commit changed, so their input digests at commit b4b594c equal those
of step 1, and step 5 reused their databases; the same holds for the ECO
repair of step 3 (``flow/eco.tcl``, ``flow/eco_common.tcl`` and the files
they source are unchanged from 9dc6562 to b4b594c; from 2fe5a14 on the
repair is a make target of its own, whose digest was seen for the first
time and so trusted the repaired database). Every other stage ran at
b4b594c.

1 Synthesis to detailed routing
===============================

Synthesis to global routing took 35 min, and every figure of the tree and
global-route summaries equals r16's and r18's: at the tree, earliest flop
278.1 ps, mean 322.3, latest 343.6, skew 65.5, port registers 18.2 ps from
the mean, SRAM pins 336.5 to 354.5 ps; after global routing, reg_to_reg
+5.7 ps, reg_to_macro +10.4, in_to_reg +37.1, hold at FF +2.3 ps, 129,221
cells, 56.15%.

The detailed route (12 threads) took 44.6 min with a peak of 41.3 GB, and
its count after each iteration equals r18's exactly: 26,491, 2,714,
1,476, 22, 0 (``route_log.txt``). The route therefore repeats at a fixed
thread count on this machine kind; r16's counts (26,412, 2,667, 1,490, 26,
0) came from an earlier machine.

2 ECO, first attempt: route in a process of its own
====================================================

Commit 0f2805d splits the ECO stage into three OpenROAD processes: the
repair (``flow/eco.tcl``), with timing data and parasitics, writes the
repaired database and a state file; the detailed route of the changed nets
and its checks (``flow/eco_route.tcl``) run in a fresh process that loads
no timing data; the timing after the route, the summary and the stage's
database come from a third (``flow/eco_report.tcl``). Peak resident sizes,
sampled every 30 s (``eco_first_attempt.txt``): repair 13.7 GB, route
39.9 GB, report 3.5 GB. In one process the route would have stood on the
repair's 13.7 GB, about 54 GB in all, which is why r18's was killed on a
47 GiB machine.

The repair did what r18's had done (401 Vt swaps in place, 1 hold buffer
on ``u_cascade.west_record[11]/SI``, 2 nets to route: ``scan_in[0]`` and
the buffer's output), and the route ended with no violation and every
check of the stage passing. The timing after the route did not: hold at FF
fell from -6.4 ps before the repair to **-9.6 ps after it, 25 endpoints
failing**, 17 in shift mode; the worst at the color table's SRAM write
data, ``u_classifier.u_color_table.u_ram/wd_in[3]``.

Cause. The clock path of the launching flop crosses ``clock_tap_0``, whose
output net had 37.1 fF of load on the repaired database and 13.3 fF on the
ECO database; ``clock_tap_0_1`` behind it went from 30.3 to 13.8 ps, and
the flop's clock arrived 18.3 ps earlier. The route had reworked
``clock_tap_0_net``, a tree net with the ``clock_trunk`` rule, beside the
new route of ``scan_in[0]``, although the net kept its wires: the stage
takes the rule off such nets for the route (with the rules on, r16's third
ECO attempt had 490 markers of the router's own routes against the doubled
spacing in every pass),
and the router rewrote the net without the rule's records, moved its M5
drop by 0.096 um and lost a 29.1 um M5 segment without replacing it. The
extracted network of the net joins its six pins in two pieces of three
(``eco_first_attempt.txt``). The stage's routing check missed it: it tests
that each pin touches a wire of its own net, and each piece still touched
its pins. A read of the whole SPEF for nets whose pins the resistors do not
join found 0 of 122,974 nets before the ECO and 1 of 122,975 after it.

Fix (commit 9dc6562): (a) the report process runs that read on the ECO's
SPEF (``spef_open_nets`` in ``flow/eco_common.tcl``) and fails the stage on
any such net, and the repair process reports it on the input; (b) each
route round keeps the wires of every rule net that keeps its wires, and a
net that the router changed loses its wires and is routed again, with its
rule, in the next round. On a small routed ASAP7 block with a rule put on
58 nets, (b) found 3 changed nets and routed them again in a second round,
with no marker left.

3 ECO, second attempt: every rule net flagged
=============================================

The comparison of (b) was made on the wire records, and the router
rewrites every rule net whose rule is off without the rule's width
records: the first round flagged all 250 rule nets, and the second round
began to route the whole clock tree again from its guides. That would have
undone the tree and the repair's timing, so the run was stopped by hand.
Commit b9ce7e4 compares the shapes instead, as merged intervals on each
layer and track with the via places; on the first attempt's repaired and
ECO databases it finds ``clock_tap_0_net`` alone of the 250 (probe run by
hand on those databases). The second attempt's repair, which the later
attempts reuse, has the first's counts (401 Vt swaps in place, 1 hold
buffer, 2 nets to route). The same commit makes the repair a make target
of its own (``5_3_eco_repaired.odb``), so that a change to the route or
the report restarts from the repaired database; 2fe5a14 lets the
comparison reuse the routing check's wire decoder, with the same result on
those databases and on the small block.

4 ECO, third attempt: the rule net routed again
===============================================

The third attempt started from the repaired database of the second. Its
first round routed the two nets and found ``clock_tap_0_net`` reshaped
again, alone of the 250 rule nets, exactly as the probe had; the second
round routed that net again with its rule, with no router violation. The
check after the round, in the box of that net's guides and pins (the
net spans much of the die's west half), found 198 check_drc markers (134
Lef58EolKeepOut, 34 metal spacing, 16 corner spacing, 10 end-of-line
spacing, 4 minimum width), nearly all between nets that no round had
touched, and the stage counted them as new because the routed input's own
markers come from the router's count, which held none of them. The third
round set out to route 81 of their nets again and was stopped by hand: the
markers were not the ECO's, and rerouting their nets could only grow the
change.

Fix (commit b4b594c): each round runs check_drc in its boxes before the
route as well, with the same rules off, and only markers that were not
there before count as the round's. On the small test block the 5 markers
that the earlier rounds had chased were all there before the round.

5 ECO, fourth attempt
=====================

The fourth attempt took 44 min for its two processes (``eco.txt``).
Round 1 routed the two nets (the router's count 5, 5, 5, 0 over its
passes; check_drc 0 in the round's box, 0 before) and found
``clock_tap_0_net`` reshaped, alone of the 250 rule nets. Round 2 routed
that net again with its rule (router 9, then 0); check_drc found the same
198 markers in its box before the route and after it, none new, and no
rule net was reshaped. The stage's checks: no pin unreached, no net
unrouted, and no net in more than one piece, on the input (0) or on the
ECO's SPEF (0).

===================  =========  =========
ECO stage            before     after
===================  =========  =========
Setup at SS, func    -7.8 ps    +5.9 ps
Failing endpoints    1          0
Hold at FF, func     -6.4 ps    +4.8 ps
Failing endpoints    9          0
Hold at FF, shift    -1.3 ps    +6.3 ps
Failing endpoints    2          0
===================  =========  =========

r16's ECO had ended at setup +6.2 and hold +5.4 ps at FF on its own
route. The 198 check_drc markers in the west half stand in the detailed
route's output, which the router counted as clean; the sign-off run's
routing and DRC checks judge the whole layout (section 6).

6 Sign-off and project checks
=============================

``make signoff SIGNOFF_FLAGS=--release`` went on to the cascade stage
(10.5 min: the cascade trim on the ECO database), the final stage, the
views (18 min) and the sign-off run (``signoff.txt``): **SIGNOFF FAIL**,
29 checks passed, one failed (routing), 4 not applicable (frozen, antenna,
rebuilt, levels). The record check passed against ``runs/signoff.csv``
(r16's figures). The project checks that ``make signoff`` starts after
the sign-off run were stopped by hand, since ``make project-checks`` had
already run all eleven on the same build beside the sign-off run, and all
passed (``project_checks.txt``).

The failed check: 7 M5 spacing markers, every one on ``clock_tap_0_net``,
the tree net that the ECO's second round routed again with its rule
(``clock_trunk``: M5 0.12 um wide, doubled spacing), against the VSS
strap at x = 46.377 um and against four signal or clock nets. The sign-off
check holds a rule net to the LEF's spacing for its width (its note); the
ECO's check_drc in the round's box found no marker on the net.

Cause, read off the databases (probe run by hand): the ECO's route writes
every rule net that keeps its wires back without the rule's width
records. The detailed route's output has width records on all 250 rule
nets (4,633 records); the final layout on 1 of them (87 records, on
``clock_tap_0_net``). The other 249 are drawn at the layers' default
widths, so the rule's wide M5 to M7 trunk wires that the detailed route
drew are gone from the final layout, and the sign-off routing check never
met them. r16's and r17's ECO stages took the rules off in the same way,
so their final layouts most likely carry default widths too; this was not
checked on them. The one net that kept its width in r19 breaks the check.

Figures of the sign-off run (``runs/signoff.csv`` columns; r16's in
brackets): setup at SS +5.9 ps (+6.2), hold at FF +4.2 ps (+5.4) and at TT
+14.2 ps, static drop 0.39% (2.72 mV), 82.15 mW (82.13), wire length
708,648 um (708,641), cell area 16,776.4 um2 (16,776.4). Project checks:
clock insertion at SS 329.3 ps at the flops and 332.0 ps at an SRAM pin,
skew 73.3 ps, port registers 29.1 ps from the mean; SLVT share 3.51%;
cascade sides west 186.4 ps and east 187.2 ps; two instances with every
slack met (least 65.4 ps), model within 2.3 ps of flat.

What remains open (issue of the closure work's rebuild item): the ECO
route must keep each rule net's width records. The planned fix puts back,
after each round, the wire copied before it for every rule net whose
shapes are unchanged, so that the final layout keeps the detailed route's
widths; the sign-off routing check then judges the whole tree at its
rule's widths, which may show the same kind of marker on other trunk nets
of the detailed route. Not run in this session.
