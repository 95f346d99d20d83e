.. ===========================================================================
.. record.rst    r03, clock tree and global routing
.. ===========================================================================

=====================================
r03 Clock tree and global routing
=====================================

This run continues from the placed database of r02 (commit e284054) with the
stages of commit 5a457d6: the clock tree with the SRAM clock pins on the
register tree, the SDC read again so that the port budgets follow the tree,
setup and hold repair at SS and FF, then global routing on M2 to M7 with a
second repair. Detailed routing was started from its database.

Global routing ended with no overflow and 21% of the resources used
(``congestion.txt``)::

   Total          5582245       1190559           21.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 890620 um

The tree misses both clock targets. At SS the ``clk`` flops see 379 to 495 ps
of insertion delay (mean 419 ps, limit 350) and a skew of 116 ps (limit 80)
after the tree, and 384 to 503 ps with 119 ps after global routing. The port
registers lie within 46 ps of their own mean, inside the 47 ps that the plan
allows, but 81 ps from the mean of all flops. The tree builder balances the 73
gated branches only coarsely, and the estimate of clock wires on M5 gives long
insertion across a 233 um die. The plan's own trunk (up the center on M6 and
M7 at double width and spacing) has not been built yet, and that is the next
fix.

The skew drives the setup misses that are left. The worst path after global
routing runs from the operand register to the 8 x 8 product of a detector,
launched 421 ps after the clock edge and captured 356 ps after it, so 65 ps of
the -68 ps come from the tree. Table 1 gives the figures at SS in func mode
with estimated parasitics.

.. table:: Table 1. r02 against r03

   ====================== ============== ============== ==============
   Item                   r02 placed     r03 tree       r03 global route
   ====================== ============== ============== ==============
   Cells                  120,562        130,797        131,631
   Utilization            53.60%         56.27%         56.44%
   WNS                    -0.4 ps        -16.8 ps       -68.0 ps
   TNS                    -0.5 ps        -84.4 ps       -1,543 ps
   Hold WNS               +18.0 ps       -7.4 ps        -4.0 ps
   Insertion, mean        ideal          419 ps         422 ps
   Skew                   ideal          116 ps         119 ps
   Overflow               n/a            n/a            0
   ====================== ============== ============== ==============

Detailed routing started from the global-routed database with six threads.
Pin access took 12 minutes, and after 33 minutes the first iteration was 60%
done with 9,824 violations and 29.5 GB of memory::

    Completing 60% with 9824 violations.
    elapsed time = 00:32:49, memory = 29480.57 (MB).

The run was stopped there, because a full route was estimated to end more
than an hour after the session's last landing. Its database was not saved.

Other findings of the run: placement had left all 15,401 ``scan_en`` pins on
the port, so the tree stage now lifts the case analysis for one design
repair (736 buffers) and reads the SDC again. Each SRAM clock pin (25 fF) has
its own buffer beside the nearest leaf buffer of its net, because hanging the
pins on the leaves directly slowed whole leaves. Hold repair at FF took 5,730
buffers to its 8 ps margin, and the last legalization brought FF hold back to
-7.4 ps. The kit's technology LEF has no antenna rules, so the antenna repair
and check after global routing find nothing.

Not done in this run: detailed routing to completion, DRC, extraction,
timing with extracted parasitics, the GDS and the sign-off run.
