.. ===========================================================================
.. README.rst    Run table and run records
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table below
lists every run with the stage it reached and its figures at the slow corner
(SS, 0.63 V, 100 C) in func mode. Timing before the clock tree is with ideal
clocks and estimated parasitics, so it is an estimate. Area is the standard
cell area without macros.

.. table:: Table 1. Runs

   ====== ========= ============ ========= ========= ======== ========= ========= =========== =====================
   Run    Commit    Stage        WNS (ps)  TNS (ns)  Hold     Overflow  DRC       Area (um2)  Record
   ====== ========= ============ ========= ========= ======== ========= ========= =========== =====================
   r01    (note 1)  placement    -269.3    -42.3     +18.1    n/a       n/a       15,989      ``r01_first_place``
   r02    e284054   placement    -0.4      -0.0005   +18.0    n/a       n/a       15,445      ``r02_place``
   r03    5a457d6   global route -68.0     -1.543    -4.0     0         n/a       15,445      ``r03_route``
   r04    8f8d427   GDS, signoff -40.2     -0.368    -8.9     0         1 / 388   15,445      ``r04_signoff``
   r05    18c9fdc   global route -60.0     -2.581    -9.3     0         n/a       15,413      ``r05_freeze``
   r06    b5adb68   global route -14.9     -0.357    +0.7     0         n/a       15,413      ``r06_rename``
   r07    9d8f850   clock tree   -1.2      -0.003    +4.7     n/a       n/a       15,413      ``r07_clock_grid``
   r08    743cb6a   global route 0.0       0.0       -2.7     0         n/a       15,506      ``r08_netlist``
   r09    74f4112   route, stop  n/a       n/a       n/a      0         72 / n/a  15,506      ``r09_route``
   r10    662c8c6   GDS, signoff -11.7     -0.031    -8.9     0         72 / (2)  15,506      ``r10_route``
   r11    (note 3)  clock tree   n/a       n/a       n/a      n/a       n/a       15,506      ``r10_route``
   r12    (note 3)  global route 0.0       0.0       +4.0     0         n/a       15,506      ``r10_route``
   r13    8ed752a   GDS, signoff -17.5     -0.023    -9.0     0         17 / (4)  15,506      ``r13_route``
   r14    1da0ae4   global route 0.0       0.0       +4.8     0         n/a       15,506      ``r14_grid``
   r15    074ddfb   route, ECO   -26.2     -0.068    -7.6     0         1 / n/a   15,506      ``r15_route``
   r16    (note 7)  GDS, signoff +6.2      0.0       +5.4     0         0 / pass  15,506      ``r16_route``
   r17    3ebf4ac   release      +6.2      0.0       +5.4     0         0 / pass  15,506      ``r17_cascade``
   r18    3ebf4ac   route, ECO   n/a       n/a       n/a      0         n/a       15,506      ``r18_rebuild``
   r19    b4b594c   GDS, signoff +5.9      0.0       +4.2     0         7 / pass  15,506      ``r19_rebuild``
   r20    cb03df4   release      +6.1      0.0       +4.7     0         0 / pass  15,506      ``r20_rebuild``
   r21    449dfda   GDS, signoff +4.9      0.0       +6.0     0         0 / pass  16,278      ``r21_detector``
   r22    5b44c60   GDS, signoff +4.9      0.0       +2.1     0         0 / pass  16,278      ``r22_east``
   r23    cd41ace   global route +9.1      0.0       +3.1     0         n/a       n/a         ``r22_east``
   r25    5fd0594   GDS, signoff +15.8     0.0       +3.6     0         0 / pass  17,526      ``r25_weak``
   ====== ========= ============ ========= ========= ======== ========= ========= =========== =====================

Note 1: r01 placed an intermediate RTL between commits c9753da and 172404b
that was never committed. r04 continues the database of r03 with the
detailed routing, fill and GDS stages of later commits; its timing is from
the sign-off run with extracted parasitics, and its DRC column gives the
router's count and the kit deck's count. r05 is the frozen RTL, and its
outline is the frozen one. Overflow and DRC are not applicable before routing.
The area column is the standard-cell area at the floorplan, with every flop
counted at its scan-flop size. r07 keeps the netlist of r06 with the new
grid and tree, and stops at the clock tree, because its global route was
stopped. r08 has the synthesis that keeps every register and runs to global
routing. Timing before routing is estimated. r09 is the detailed route of r08's
global-routed database, stopped in its seventh iteration with 72 router
violations left; it wrote no database, so it has no timing of its own.
r10 repeats r09's route, ended after iteration 5, and is judged by the
sign-off run on the routed layout without the ECO stage; (2) the DRC deck
had not reported when r10 was recorded. Note 3: r11 and r12 are commit
662c8c6 with the trunk's wiring rule changed, from r08's placement; r12's
rule is the one committed after it, and r11's clock tree missed the clock
limits, so it was not routed.

Note 4: r13 is the first rebuild from an empty build folder on a new
machine. Its routed database went through the ECO stage's repair but not
its route, so its timing is the ECO stage's extraction before repair, and
the sign-off run judged the routed layout without the ECO (``r13pre``). Its
DRC column gives the router's 17 markers and, in parentheses, the note of
the record on the kit's deck. Note 5: r14 keeps r13's synthesis and
floorplan with the new grid and the clock cells on the M5 pairs, and r15
adds the trunk rule and the hold margin of its record to r14's placement.
r14 is judged at the tree and global routing. Note 6: r15's global route
met setup (+8.4 ps) and hold (+4.1 ps); its row gives the routed database
as the ECO stage's extraction read it before repair, and the router's one
marker. Its ECO stage is the flow of commit 09f0432.

Note 7: r16 is a rebuild from an empty build folder with the tree and route
of commit 5589752 (record ``r16_tree`` for the tree), the ECO stage of
commit 55441ac, and the sign-off run from a clean checkout of commit
e6479bb; its figures are that run's (``runs/signoff.csv``), and its hold
figure is at FF. It is the first layout with SIGNOFF PASS.

Note 8: r17 is r16's ECO database with the cascade trim stage of commit
3ebf4ac (Vt swaps in place on the ``casc_in`` chains, no route changed),
the final stage, the views and ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of that commit. It is release 1.0.

Note 9: r18 is a rebuild of commit 3ebf4ac from an empty build folder on
a new machine. Its figures to global routing equal r16's; its ECO stage
was killed for memory in its detailed route, twice, and nothing after it
was built.

Note 10: r19 is a rebuild from an empty build folder on a new machine,
built in five steps of one checkout, each moved forward by ``git pull``
(commits 0e1e6c1 to b4b594c); every stage's inputs equal those of commit
b4b594c (record ``r19_rebuild``). The ECO stage runs in three processes
and took four attempts: the first left a tree net in two pieces, the
second and third were stopped by hand. Its sign-off run failed on
routing alone (7 M5 spacing markers on the tree net the ECO routed again);
its DRC column gives those markers and the kit deck's verdict.

Note 11: r20 is a rebuild from an empty build folder of commit cb03df4 in a
clean clone, in two ``make`` calls of the unchanged checkout; the sign-off
run was started by hand with the recipe's command, since the recipe had
been given ``--release --record`` together, which signoff refuses (record
``r20_rebuild``). It gave SIGNOFF PASS, and all eleven project checks
passed on the same build. It is release 1.1.

Note 12: r21 lays out the changed RTL of commit 449dfda (detector timing
at the edge of L-SIG, EXTRA_SOFT loaded once per job) from an empty build
folder, with the flow of commit acc0712 applied for the ECO route; its
timing is from the sign-off run. The ECO route ran out of memory twice in
its third round (commits 449dfda and 97308cc), was stopped by the memory
of a CI run beside it once (15de6b8), and once by hand when two check_drc
markers came back unchanged every round (15de6b8 alone); commit acc0712
mirrors the cells beside such a marker, and the fifth attempt routed
clean. Its sign-off run gave SIGNOFF OPEN, on the latency goal alone, and
two project checks of the cascade's east side failed (241.9 ps against
the 200 ps target; record ``r21_detector``).

Note 13: r22 continues the build of r21 from its detailed route
(``make -o build/opd/5_2_route.odb final views``) with the flow of commit
5b44c60, which keeps the casc_out flops out of the ECO's hold repair by Vt
swaps and trims their inverters and output buffers in the cascade stage.
Its RTL is still that of commit 449dfda. r23 is a forecast of the current
RTL (commit cd41ace) from an empty build folder to global routing; its
cell area was not read. Both are in the record ``r22_east``.

Note 14: r25 lays out commit 5fd0594 (the third fallback mark of the
detector) from an empty build folder; the run started at commit 813f995,
whose netlist is byte-identical. Its timing is from the sign-off run, which
gave SIGNOFF FAIL on three pins' slew on the reset synchronizer's tie net
alone; all eleven project checks passed. Its area column is the sign-off
run's cell area, not the floorplan figure of the earlier rows (record
``r25_weak``).
