.. ===========================================================================
.. record.rst    Run r17: cascade trim and the release run
.. ===========================================================================

==========================================
r17 Cascade trim stage and the release run
==========================================

r17 continues the ECO database of run r16 (``5_3_eco.odb``, flow of
commit 55441ac, unchanged) with one new stage, ``5_4_cascade``
(``flow/cascade_trim.tcl``, commits 16839e8 and 3ebf4ac), and then the
final stage, the views, the sign-off run with ``--release`` and the
project checks from a clean checkout of commit 3ebf4ac beside the locked
limits.

1 The open item and its cause
=============================

r16 signed off with one target open: the west side of the cascade budget,
the delay from ``casc_in`` to its register against the clock's latency
there plus the setup check and the mean clock arrival, read 239.5 ps at
SS from the late library against the 200 ps design target (east side
187.3 ps). Two chained instances read 228.1 ps abutted and 244.5 ps at
1.2 mm on the input side.

Every ``casc_in`` bit reaches its ``west_record`` register through a chain
of BUFx2 cells (RVT): its port input buffer and three or four hold buffers
(120 ports with four, 8 with three, no branch), all of them in the tree
stage's database already, from that stage's hold repair in func mode
(4,329 hold buffers from a worst of -34.4 ps; the shift-mode pass after it
found nothing). They are needed at FF, where the port registers are clocked
after the register that the port budgets count from (``casc_in[65]``:
221.3 ps against 204.2 ps on the tree database), but each one costs about
2.3 times its FF delay at SS.

A probe on the tree database showed that the reference register depends on
when the SDC is read: read as each stage loads its database, before any
parasitics, it picks a register whose arrival lies 13.8 ps (SS) and 9.5 ps
(FF) above the mean once the parasitics are in, and ``casc_in[65]`` then
has 43.0 ps of hold slack at FF; read again after the estimate, the pick
lies within 0.1 ps of the mean and the slack is 34.8 ps. The global-route stage's first hold repair runs on
the first pick (it reads the SDC again only for the shift pass); the
tree stage reads it with the estimate of an earlier step in place. Either
way the four buffers of ``casc_in[65]`` gave it 27 to 35 ps more than its
8 ps margin on the tree database, about two BUFx2 at FF (13.6 ps each),
and on the ECO database it kept 40.1 ps, the least of SS, TT and FF. Reading the SDC
after the parasitics in every stage is a flow change from the tree stage
on, which this run does not make; it stands as an open weakness in the
README.

2 Choice of the fix
===================

Three levers move the west figure, each paid for in hold slack at FF
(figures from this run's swaps and ``casc_in[65]``'s path):

==================================================  ======================
Lever                                               ps at SS per ps at FF
==================================================  ======================
Port registers clocked later (SLVT tree)            about 1.4
A BUFx2 hold buffer removed                         about 2.3
A BUFx2 one Vt step faster (RVT to LVT, LVT to      about 3.8
SLVT), in place
==================================================  ======================

A faster Vt is the cheapest in hold slack (424 steps: 6.7 ps at SS for
1.8 ps of hold each, on average), it moves the figure in small steps
instead of 31 ps, and it keeps every route and every parasitic,
since the kit draws each cell alike in every Vt. Removing buffers needs an
ECO route of the changed nets over the whole die and would have been
possible on about half of the paths only (those with at least 25.6 ps of
hold slack). The port registers are already clocked near the mean (26.8 ps
spread), so moving them gains little. This is the second attempt at the
item (the first, in r16, found the cause).

3 The stage
===========

``flow/cascade_trim.tcl`` reads the ECO database with its extraction at
SS, TT and FF, reads the functional SDC over it (reference register within
0.3 ps of the mean at every corner), and for each ``casc_in`` port whose
west figure is above ``CASC_TRIM_TARGET_PS`` swaps the chain's cell
nearest the port that has a faster Vt left by one step, keeping the swap
only if hold from that port stays at 12 ps or more (``HOLD_MARGIN_PS`` 8
plus ``CASC_TRIM_HOLD_GUARD_PS`` 4) at all three corners. At the end the
SPEF is read afresh and every port's figures must agree within 0.5 ps, and
shift-mode hold on the same ports must stay at 8 ps or more; otherwise the
stage fails and writes no database. Excerpt: ``cascade_trim.txt``.

The stage reads the ports behind the SDC's driving cell. In r16 the
hand-off model, which takes them at a 50 ps slew, read ``casc_in[65]``
6.8 ps above the stage's figure (239.5 against 232.7 ps), and two
instances 1.2 mm apart, whose repeated route drives the port with a
slower edge, 11.8 ps above it (244.5 ps). The target is therefore 180 ps,
8 ps beyond the larger reading. Two runs before it, with targets of 190 ps
(323 swaps) and 185 ps (424 swaps), ended at their targets; the second
was set for the model alone, and the target was lowered for the pair of
instances before the release run was built on it.

======================================  ==================  ==================
Stage figure (own reading)              before              after
======================================  ==================  ==================
West figure, worst port                 232.7 ps            180.0 ps
``casc_in[65]``                         232.7 ps            174.8 ps
Ports above 200 ps / above 180 ps       84 / 124            0 / 0
Hold from the ports, func (least of     13.1 ps             13.1 ps (15.2 on a
SS, TT, FF)                                                 swapped port)
Hold from the ports, shift (least)      \-                  17.6 ps
Swaps                                   \-                  531 (313 RVT to
                                                            LVT, 218 LVT to
                                                            SLVT) on 124 ports
Block setup / hold (SS, TT, FF)         +6.2 / +5.4 ps      +6.2 / +5.4 ps
Fresh SPEF against the session          \-                  every figure equal
Run time                                \-                  12 min, 6 threads
======================================  ==================  ==================

The four ports left alone have three hold buffers and read 169.7 to
176.4 ps before the stage; the least hold of all 128 ports is theirs.

4 Release run
=============

The final stage, the GDS and the views were built on the stage's database,
and ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit 3ebf4ac beside the locked limits, with the build folder shared
(``signoff.txt``): **SIGNOFF PASS opd, 30 checks passed**, the lock
comparison and the record check against ``runs/signoff.csv`` among them;
not applicable: frozen, antenna, rebuilt, levels. ``signoff/pending`` was
empty (commit e9a6bbe). The views took 23 min, the sign-off run 60 min at
``-j 8``, and the thirteen project checks after it 27 min; every one passed
(``project_checks.txt``). Two earlier starts of this run, from commits
16839e8 (with ``--release`` while the pending rows still stood) and e9a6bbe
(the stage's target at 185 ps), were stopped in their views before the
sign-off run began, and their partial outputs deleted.

===============================  =================  =================
Item                             r16 final layout   r17 (release 1.0)
===============================  =================  =================
Setup at SS (func)               +6.2 ps            +6.2 ps
Hold at FF / TT (both modes)     +5.4 / +14.0 ps    +5.4 / +14.0 ps
Slew, capacitance                0.309 ns, none     0.309 ns, none
                                 over               over
Routing, LVS, DRC                pass               pass (layout
                                                    unchanged but for
                                                    the swapped cells)
Static drop VDD / VSS            0.361 / 0.388%     0.361 / 0.388%
Power at TT                      82.13 mW           82.15 mW
Clock (project check)            331.6 ps, skew     331.6 ps, skew
                                 70.5, ports 26.8   70.5, ports 26.8
SLVT share                       3.36%              3.54%
Liberty against flat, worst      0.77 / 0.74 /      0.77 / 0.74 /
(SS / TT / FF)                   0.76 ps            0.76 ps
SDC of the views                 0.001 ps           0.001 ps
Cascade west / east (model, SS)  239.5 / 187.3 ps   **184.1** / 187.3 ps
Two instances, input side at SS  228.1 / 244.5 ps   **175.6 / 188.2** ps
(abutted / 1.2 mm)
Two instances, output side       \-                 158.7 / 162.2 ps
Two instances, least slack       75.9 ps            66.8 ps (hold at
                                                    FF, abutted)
Two instances, model against     2.4 / 1.7 /        2.3 / 1.7 /
flat (SS / TT / FF)              1.4 ps             1.3 ps
===============================  =================  =================

The model read the west side 4.1 ps above the stage's figure (184.1
against 180.0 ps) and the pair at 1.2 mm 8.2 ps above it, both within the
20 ps that the stage's target left. The least slack of the pair moved from
setup at 1.2 mm (75.9 ps, now 116.0 ps) to hold at FF between abutted
instances (66.8 ps), which the faster chains cost.

5 Open
======

- The flow reads each stage's SDC as it loads the database, before any
  parasitics, so the reference register of the port budgets is picked on
  delays without wires until the SDC is read again (section 1). The hold
  repairs of the tree and global-route stages count from such a pick. The
  fix, reading the SDC after the parasitics, changes every stage from the
  tree on and is not made in this release.
