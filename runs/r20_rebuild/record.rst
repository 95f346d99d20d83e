.. ===========================================================================
.. record.rst    Run r20: rebuild from an empty build folder, ECO route with the tree rules off
.. ===========================================================================

==================================================================================
r20 Rebuild from an empty build folder, the ECO route with every tree rule off
==================================================================================

r20 rebuilds the frozen design from an empty build folder at one commit,
cb03df4, to close what r19 left open: r19's sign-off run failed on 7 M5
spacing markers on the one tree net that the ECO stage had routed again
with its rule (record ``r19_rebuild``, section 6). It ran in a clean clone
of that commit on a machine of the usual kind (15 cores, 47 GiB), in two
``make`` calls: ``make grt``, then ``make signoff SIGNOFF_FLAGS="--release
--record"`` once a probe of the sign-off routing check on r19's detailed
route (section 3) had ended. The checkout was not changed during the run.

1 The change
============

Commit cb03df4 changes only ``flow/eco_route.tcl``. r19 had shown that the
router writes every net that keeps its wires back without its rule's width
records (249 of 250 rule nets in r19's final layout), and that the one
trunk net that a round routed again with its rule, ``clock_tap_0_net``,
came out with a 0.12 um M5 wire 24 nm from a signal wire and 66 nm from a
VSS strap along 58 um: the neighbours were spaced for a default-width
wire. Neither the router's count nor check_drc saw those markers; only the
sign-off routing check did. A probe run by hand on r19's final database,
check_drc in a box of 3 by 61 um around that wire, found 2 markers, none on
the net, both on the database and on its DEF read back in a fresh session.
The stage now routes every net with the tree rules off, those routed again
included, and puts the rules back afterwards, so that the final layout's
tree nets are all at the layers' own widths with the LEF's spacing, and
the sign-off extraction times that layout.

2 Synthesis to the ECO stage
============================

Synthesis to global routing took 39 min (synthesis 245 s, grid 91,
global placement 103, detailed placement 260, tree 678, global route 908).
The tree and global-route summaries equal r19's byte for byte (compared
with ``diff``), and the detailed route (46.2 min, 12 threads, peak
41.3 GB) repeats r18's and r19's counts exactly: 26,491, 2,714, 1,476, 22,
0 (``route_log.txt``).

The ECO repair (15.4 min) repeated r19's: 401 Vt swaps in place, one hold
buffer, two nets to route (``eco.txt``). The route and report took
40.9 min. Round 1 routed the two nets (router 5, 5, 5, 0; check_drc 0 in
the round's box, 0 before) and found ``clock_tap_0_net`` reshaped, alone of
the 250 rule nets, as in r19. Round 2 routed that net again, now with the
rules off (router 9, then 0); check_drc found the same 198 markers in its
box before the route and after it, none new, and no rule net was
reshaped. No pin unreached, no net unrouted, no net in more than one
piece in the input or in the ECO's SPEF. After the stage no rule net
carries a width record (0 of 250, probe run by hand on the ECO database).

===================  =========  =========  =============
ECO stage            before     after      r19 after
===================  =========  =========  =============
Setup at SS, func    -7.8 ps    +6.1 ps    +5.9 ps
Failing endpoints    1          0          0
Hold at FF, func     -6.4 ps    +4.9 ps    +4.8 ps
Failing endpoints    9          0          0
Hold at FF, shift    -1.3 ps    +6.3 ps    +6.3 ps
Failing endpoints    2          0          0
===================  =========  =========  =============

The cascade stage took 9.9 min, the final stage and GDS 31 s, the views
18 min.

3 Probe: the detailed route's tree at its rule's widths
=======================================================

While r20 ran its first stages, the sign-off routing check alone (``signoff
run signoff/opd.toml --only routing`` with its own ``--out``) judged r19's
detailed-route database, in which all 250 rule nets carry their width
records, put in the place of the final layout in a scratch build folder:
**PASS, 6 of 6 items, 664 s**, with the same note that rule nets are held
to the LEF's spacing (``probe_wide_trunk.txt``). The detailed route's wide
trunk is therefore clean; what broke it in r19 is only the ECO's route,
which reads existing wires at the default width. A final layout that keeps
the detailed route's trunk widths needs an ECO route that sees them (for
example with the trunk held as fixed wiring); that is not built.

4 Sign-off and project checks
=============================

``make signoff`` went on, after the views, to the sign-off run with
``--release --record``, which signoff refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``), and then ran the project checks as its recipe does. The sign-off
run was therefore started by hand in the same checkout, on the same build,
with the recipe's own command and ``--release`` alone (``signoff.txt``),
beside those project checks. All eleven project checks passed
(``project_checks.txt``).

The sign-off run gave **SIGNOFF PASS**: 30 checks passed, 4 not
applicable (frozen, antenna, rebuilt, levels), nothing open. The routing
check passed all 6 items (3,715 s), and the record check passed against
``runs/signoff.csv`` (r16's figures, which this run did not rewrite).

=============================  ===========  ===========  =========
Figure                         r20          r19          limit
=============================  ===========  ===========  =========
Sign-off verdict               PASS         FAIL         PASS
Routing markers                0            7            0
Setup at SS                    +6.1 ps      +5.9 ps      >= 0
Hold at FF (func and shift)    +4.7 ps      +4.2 ps      >= 0
Hold at TT                     +14.2 ps     +14.2 ps     >= 0
Clock skew (sign-off)          67.9 ps      68.4 ps      80 ps
Clock insertion, SRAM pin      331.8 ps     332.0 ps     350 ps
Clock skew (project check)     72.7 ps      73.3 ps      80 ps
Port registers from the mean   28.8 ps      29.1 ps      47 ps
Static drop                    0.39%        0.39%        0.5%
Power at TT                    82.15 mW     82.15 mW
Wire length                    708,648 um   708,648 um
SLVT share                     3.52%        3.51%        25%
Cascade west / east            185.5 /      186.4 /      200 ps
                               187.5 ps     187.2 ps     (target)
Two instances, least slack     65.7 ps      65.4 ps      >= 0
=============================  ===========  ===========  =========

The routed picture (``routed.png``, ``make routed-picture``) is drawn from
this run's GDS.

To leave no step by hand, ``make signoff SIGNOFF_FLAGS=--release`` was then
run once more in the same clean checkout on the finished build: make
rebuilt no stage, and its sign-off run gave **SIGNOFF PASS** again, 30
passed, 4 not applicable, with every one of its 103 figures equal to the
first run's except the RTL simulation time (``signoff_make.txt``). The
eleven project checks that its recipe runs next all passed, and make
ended with status 0.

Times: synthesis to global routing 39 min, detailed routing 46 min, ECO
repair 15 min, ECO route and report 41 min, cascade 10 min, views 18 min,
sign-off run 65 min (``-j 8``) with the project checks beside it; 4 h 2 min
from an empty build folder to the verdict, the 2.5 min between the
refused flag and the start by hand included.

5 What stays open
=================

The final layout's tree is at the layers' own widths: the trunk rule's
0.12 um M5 and 0.16 um M6 and M7 wires of the detailed route do not survive
the ECO stage, and the tree stage's and global route's estimates count the
trunk at those widths. The sign-off figures above are those of the layout
as drawn. An ECO route that keeps the trunk's widths (section 3) would
make the layout match the tree's plan; it is not built.
