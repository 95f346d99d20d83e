.. ===========================================================================
.. record.rst    r01, first placement of the full RTL
.. ===========================================================================

=================================
r01 First placement of the full RTL
=================================

The first synthesis of the whole RTL gave 141,151 cells against the plan's
48,000: the FFT lanes had 21,500 cells each, the detectors 9,900 each, the
combiner 28,500 and the deinterleaver 12,700. The combiner then moved its
L-SIG extra-tone store into the estimate SRAM and its partial sums into a
delay line, and this run placed a netlist synthesized from that intermediate
RTL, before it was committed (between commits c9753da and 172404b). The flow
had no setup repair yet and global placement was not timing-driven.

The worst paths by class at SS, with ideal clocks, were these::

   class                worst_ps  failing
   reg_to_reg             -141.4      472
   in_to_reg               -23.0        1
   reg_to_out             -174.0        2
   reg_to_macro           -205.7       96
   macro_to_macro         -269.3       92

Three causes stood out. The estimate SRAM's read-modify-write ran from the
macro's read data through about 20 levels back to its own write data. The
queue count of the combiner reached the scheduler's lane sample registers in
one cycle. ``s_axis_tready`` came from the main reset synchronizer, which the
placer had put in the middle of the die, about 190 um from its north pin.

The fixes followed in the next commits: the RL-SIG estimate write moved one
stage later (unit timing from -35.6 ps to +140.6 ps with derates), the lane
and detector were reworked for area, and the placement stage moved the reset
synchronizer under the pin and gained a setup repair pass. Timing-driven
global placement was left off, because each of its passes rebuffered every
driver pin single-threaded for about 20 minutes.

The figures are given in Table 1.

.. table:: Table 1. r01 figures

   ====================== ==================
   Item                   Value
   ====================== ==================
   Placed cells           126,116
   Outline                188.9 x 236.3 um
   Utilization            52.99% floorplan, 53.45% placed
   WNS, TNS at SS         -269.3 ps, -42.3 ns
   Hold WNS               +18.1 ps
   ====================== ==================
