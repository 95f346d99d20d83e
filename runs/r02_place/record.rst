.. ===========================================================================
.. record.rst    r02, placement with setup repair
.. ===========================================================================

=================================
r02 Placement with setup repair
=================================

This run takes commit e284054 (RTL of commit 7a4d3ce) through synthesis,
floorplan, scan swap, power grid, global placement, scan stitching, port
buffers, design repair, detailed placement and one setup repair pass with a
second legalization. It decided the outline, ``FFT_LANES`` and the
placement stage of the flow.

Synthesis gave 112,231 cells, 15,355 of them flops, with 35.2% LVT, 64.8% RVT
and no SLVT (``synth_cells_by_module.txt``). The detectors (35,585 cells for
four) and the two FFT lanes (30,964) are the largest units. Four lanes would
add about 31,000 cells for no gain in throughput that the schedule needs, so
``FFT_LANES`` stays at 2, the value nearest the planned 50,000 placed cells.
The block is about 2.4 times the plan's size, which the review table records
as finding S12.

The outline at 53% utilization (cells at their scan-flop size, taps and
macros over the core) is 186.732 x 233.280 um with the sample buffers along
the north edge and channels of 25.4 um on their west sides
(``floorplan.txt``). The eight scan chains hold 2,173 or 2,174 ``clk`` flops
each in chains 0 to 6 and the 114 ``ring_clk`` flops in chain 7, and no chain
ends on a synchronizer's first stage (``scan_chains.txt``).

Setup repair found 596 violating endpoints at -214.4 ps and left one at
-1.1 ps after 1,004 resizes and 284 buffers, which the second legalization
moved to -0.4 ps::

   [INFO RSZ-0094] Found 596 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1004 instances: 485 up, 0 up match, 0 down, 519 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst paths by class at SS in func mode, with ideal clocks, 28 ps of
uncertainty and the 5% derate, are these (``summary.txt``)::

   class                worst_ps  failing
   reg_to_reg               -0.4        2
   in_to_reg                 7.0        0
   reg_to_out              113.9        0
   macro_to_reg            344.5        0
   reg_to_macro              0.1        0
   macro_to_macro          450.7        0

The worst path is the rotator product of FFT lane 1, 23 levels from the
delayed sample to the carry register (``worst_path.txt``). The figures before
and after the changes since r01 are given in Table 1.

.. table:: Table 1. r01 against r02

   ====================== ====================== ======================
   Item                   r01                    r02
   ====================== ====================== ======================
   Synthesized cells      not recorded           112,231
   Placed cells           126,116                120,562
   Outline                188.9 x 236.3 um       186.7 x 233.3 um
   Utilization, placed    53.45%                 53.60%
   WNS at SS              -269.3 ps              -0.4 ps
   TNS at SS              -42.3 ns               -0.5 ps
   Hold WNS               +18.1 ps               +18.0 ps
   ====================== ====================== ======================

Not checked in this run: the clock tree, routing and extracted parasitics,
the fast corner, shift mode timing and hold repair. Timing before the tree is
an estimate, and the SRAM paths rest on typical-only Liberty models with a
10% derate.
