.. ===========================================================================
.. record.rst    r09, detailed routing of r08, stopped
.. ===========================================================================

=======================================
r09 Detailed routing of r08, stopped
=======================================

This run takes r08's global-routed database (commit 6486a2b's stages, which
commit 74f4112 leaves unchanged apart from pinning the router to 8 threads)
into detailed routing. It was stopped in its seventh iteration, 3 h 53 min
after the start, because the last 72 violations no longer moved and each
iteration took 17 to 26 minutes. No routed database was written, so the ECO,
the GDS and the sign-off run of the frozen RTL are still to come.

Before routing, the hand-off views were written from the same database with
the global routes' parasitics and checked (``cascade_grt.txt``,
``two_instance_grt.txt``). They are estimates, and are repeated on the
extracted layout.

1 Views on the global-routed database
=====================================

With the early tap of the ``casc_in`` port registers (25 ps ahead of the
target), the cascade sides read from the late library at SS are west
176.9 ps and east 160.4 ps against the design target of 200 ps, both from
the mean clock arrival at the registers (262.9 ps). r06 read 220.7 and
219.9 ps. The early tap lets the hold repair leave out most of the buffers
behind ``casc_in``, and the port registers' own clock arrival now counts in
the same reference in both scripts.

Two instances timed from the views against flat timing from both netlists
with their SPEF agree within 1.0 ps on every figure at SS, TT and FF,
abutted and 1.2 mm apart, and every slack is met. The block's input side
reads 165.0 ps abutted and 181.5 ps at 1.2 mm (208.5 and 225.2 ps in r06),
and its output side 131.5 and 136.0 ps, against 200 ps.

2 Detailed routing
==================

Table 1 gives the router's count after each iteration (``route_log.txt``).

.. table:: Table 1. r09 detailed routing by iteration

   ========== ============ ========== ========= ==========
   Iteration  Kind         Violations Time      Peak (GB)
   ========== ============ ========== ========= ==========
   pin access              n/a        11 min    0.9
   0          optimization 24,330     61 min    36.5
   1          optimization 2,171      66 min    39.5
   2          optimization 931        26 min    39.5
   3          optimization 123        11 min    39.5
   4          optimization 82         2 min     39.5
   5          guides tiles 72         18 min    41.6
   6          guides tiles 72         19 min    44.0
   7          stubborn     72 at 70%  (18 min)  44.0
   ========== ============ ========== ========= ==========

The first count, 24,330 (r04: 26,326), is mostly on M2: 8,103 end-of-line
keep-out markers, 5,231 rechecks, 1,235 shorts and 986 end-of-line
markers, against 3,067 rechecks and 1,190 spacing markers on M3. M2 is the
layer of every cell's pin access, so these come from crowded pin access on
M2 and not from the global route's capacity, which left M2 at 54% use. This
first count sets the length of the first two iterations (two hours of the
run).

The 72 that remained from iteration 5 on are 69 Rect Only markers (24 on
M4, 42 on M5, 3 on M2) and 3 spacing markers. M2 to M5 carry the kit's
rect-only rule: the shapes of one net on one layer must merge to
rectangles. The supply grid is not their cause: its own shapes on M2 to
M5, read from the database after the grid stage and merged net by net, form
only rectangles. Every pin of the block and of the seven macros lies on a
track of its layer's preferred direction. The router prints no place for its markers until it ends,
so their places were not read in this run. From iteration 5 on, the router
worked on them with one or two threads only, and memory rose to 44 GB of
the machine's 47.

3 Probe of the first iteration
==============================

To read the places of the markers without a whole route, the router was run
again on the same database through ``make route-probe`` with
``-droute_end_iter 1`` and ``-drc_report_iter_step 1`` (commit c613ef9,
``probe_log.txt``). Its first iteration repeated r09's counts at every step
(24,330 at the end, in the same table), so the router repeats itself at 8
threads. It wrote no marker file after iteration 0, and went on into
iteration 1, so an end iteration of 1 runs iterations 0 and 1. The probe
was stopped in iteration 1 after 71 minutes, to leave the machine to the
continuous-integration check before this run was recorded. The option that
was meant to write markers after each iteration has been taken out of the
routing stage again, since it was not seen to write anything.

4 Cause and next step
=====================

The places of the rect-only markers are still the missing fact. The probe
now stops after iteration 0 by default (``PROBE_ITERATIONS = 0``, not yet
run), when the router writes its markers at its end, about 70 minutes in.
The next full route is to run with their cause removed.
