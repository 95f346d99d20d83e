.. ===========================================================================
.. integration.rst    Notes for chip integration
.. ===========================================================================

==============================
Skagway-OPD integration notes
==============================

1 Placement in the chip
=======================

The chip places six instances of the macro: four across the 320 MHz channel
of the 6 GHz radio and two across the 160 MHz channel of the 5 GHz radio.
Each instance sits beside its own front end, and the instances of one radio
form a chain from west to east. Every east pin of the cascade record and the
ring lies at the offset and on the layer of its west partner, so neighbouring
instances can abut, or be joined by a route without flops of up to 1.2 mm.
All instances use the same orientation as the macro's abstract.

2 Cascade record
================

The cascade record enters at ``casc_in`` and leaves at ``casc_out`` two
cycles later. The first instance of a chain gets a record of zeros (or the
previous radio's record). Each instance must be given its own segment index
and the ownership bit through the ring, so that it writes only bytes 4s to
4s+3. An instance whose main domain is in reset forwards the record
unchanged.

Both cascade ports have a budget of 612 ps from the mean clock arrival at the
flops, which leaves 329 ps inside the block on each side. The route between
two instances must fit in the rest. A repeated 1.2 mm route on M7 takes about
440 ps at SS, so each side is held to 200 ps inside the block as a design
target, read from the block's Liberty, and the top must budget the remaining
time for the route.

On the final, extracted layout of run r17 (release 1.0), the late
library at SS gives 184.1 ps for the west side (setup of ``casc_in``,
worst at ``casc_in[124]``) and 187.3 ps for the east side (clock to
``casc_out``), both counted from the mean clock arrival at the registers
(264.7 ps at SS), so both sides are within their 200 ps design target.
The cascade stage of the flow brings the west side there by setting the
``casc_in`` chains' buffers one Vt step faster where hold from the port
keeps its margin at SS, TT and FF (r16, before it: 239.5 ps). Two
instances timed from the views meet setup at SS with 116.0 ps to spare
when joined by a repeated 1.2 mm route on M7 (118.1 ps flat), and with
585.0 ps when abutted; hold is met at SS, TT and FF, least 66.8 ps at FF
between abutted instances, and every model figure is within 2.3 ps of
flat timing. The input side of the pair reads 175.6 ps abutted and
188.2 ps at 1.2 mm, where the route's slower edge reaches the port, and
the output side 158.7 and 162.2 ps, against the same 200 ps target.

On the layout of the current RTL (run r21, not signed off) the west side
reads 185.5 ps, but the east side reads 241.9 ps at ``casc_out[25]``, and
nine ``casc_out`` ports are over the 200 ps target; two instances meet
every slack (least 62.7 ps), with an output side of 217.0 ps abutted and
218.8 ps at 1.2 mm. Until that is mended, the top must budget up to 42 ps
more for the route out of ``casc_out`` than the target leaves.

3 Register ring
===============

The ring is a chain of 8-bit links on ``ring_clk`` (100 MHz), from the ring
master through ``ring_in`` and ``ring_out`` of every instance and back to the
master. Frames are seven bytes on consecutive cycles, with at least 16 idle
cycles between frames. Each instance forwards a frame 15 cycles after its
first byte arrived, with HOP decremented, so the instance at position h
(counted from 0 at the master's output) is addressed with HOP = h. The
master reads DONE or NACK and the read data from the frame that returns.

4 Clocks, resets and scan
=========================

``clk`` must reach the block's pin so that the block's own insertion delay of
at most 350 ps lines up with the chip's other registers on the cascade path.
On the final, extracted layout (run r17, release 1.0, SS) the block's tree reaches its
flops 256.3 to 326.9 ps after the pin (skew 70.5 ps) and the SRAM clock
pins 310.6 to 331.6 ps after it, and the mean arrival at the registers,
from which every port budget counts, is 264.7 ps with the sign-off
derates (``skagway_opd_ss_clocks.txt``). The chip's
tree should deliver ``clk`` to the pin that much ahead of its own
registers on the cascade path.
``ring_clk`` is asynchronous to ``clk``. It may pause between any two edges,
because the ring counts its edges and not time. Each reset is asynchronous and
active low, may be asserted alone and may be of any width that its
synchronizer captures. Both resets take effect on clock edges, two to three
edges after the pin falls, so the clocks must run for a reset to act. While
the main domain is in reset the block takes no sample, forwards the cascade
record without its own bytes, and ring commands addressed to it return
NACK.

In scan shift both clocks run at 100 MHz with ``scan_en`` high. Chains 0 to 6
run on ``clk`` and hold 2,165 or 2,166 flops each (15,158 in all), and chain
7 runs on ``ring_clk`` and holds the 117 ring-domain flops (run r17's
stitching, ``scan_chains.txt``; every chain flushes on the final netlist). A full load therefore takes 2,166 shift
cycles. The scan flops have only an inverted output, so each chain inverts
the bit it shifts at every stage: the pattern tools must model the chains
from the netlist of the views. ``scan_in`` and ``scan_out`` have budgets of
half the shift period (5 ns) in shift mode. ``scan_en`` must be steady
before the first shift edge and stay high through the load; in functional
mode it is held at 0, and the SDC times it as an input of ``clk`` with a
budget of half the functional period (470.5 ps), because it reaches both
clocks' flops and the test enables of the clock gates.

5 Power
=======

The supply pins are on M9. The static drop limit of 2% per rail is shared:
0.5% inside the block from its M9 pins, and 1.5% for the chip's grid and
bumps up to those pins. The seven macros alone draw 39.5 mW (7 mW for each
256x128, 3 mW for the 64x64 and 1.5 mW for the 64x28) in about 0.03 mm2, so
the chip's grid above the block must be dense. The block's own static drop
was 2.14% in its first routed layout (run r04), against its share of 0.5%,
worst at the survivor register file by the south edge. The grid now gives
each SRAM a grid of its own and joins only adjacent layers (specification
12.3), and the signed-off layout (run r17) drops 0.36% of VDD and 0.39% of
VSS, worst at the color table, fed from its M9 pins. The block draws 82.1
mW at TT in the workload run.

6 Views
=======

``make views`` writes the views of the final database into
``build/opd/views``. They are listed in Table 8.

.. table:: Table 8. Hand-off views

   ================================== ==============================================
   File                               Contents
   ================================== ==============================================
   ``skagway_opd.lef``                abstract with pins, obstructions and M9 supplies
   ``skagway_opd.v``                  netlist of the final database
   ``skagway_opd.pins``               pin order by edge, with layer and offset
   ``skagway_opd_C.spef``             parasitics, one file for each corner C
   ``skagway_opd_C_late.lib``         late arcs and setup checks at corner C
   ``skagway_opd_C_early.lib``        early arcs and hold checks at corner C
   ``skagway_opd_C_clocks.txt``       mean ``clk`` arrival at the registers
   ``skagway_opd_M_C.sdc``            constraints of mode M (func, shift) at C
   ================================== ==============================================

Time one corner in a session. Read the late library with ``read_liberty
-max`` and the early library with ``read_liberty -min``. Every figure in them
was measured on the block with the sign-off derates in force (5% on cells
and nets, 10% on the SRAMs), so the block instances must get a derate of 1.0
(``set_timing_derate -early 1.0 -late 1.0 -cell_delay`` on those instances)
to avoid derating them twice. Setup and hold at the inputs are tables over
the data pin's transition, and clock-to-output tables run over the load. The
mean clock arrival in ``_clocks.txt`` is the reference from which the port
budgets and the cascade sides count. The SDC of each mode and corner has the
block's own clock arrival folded into its port delays, so it sources no
other file, and it times the block's netlist with its SPEF exactly as the
flow's constraints do (within 0.001 ps on every endpoint). The LEF, the GDS
pin shapes and the pin-order file are checked to agree in name, layer and
position, with every east pin at its west partner's offset and layer.

On the signed-off layout of run r17 (release 1.0), the libraries are
within 0.77 ps of flat timing on all 846 figures of each corner, early and
late, and two chained instances timed from the views are within 2.3 ps of
flat timing at SS, 1.7 ps at TT and 1.3 ps at FF. The clock arcs inside the
libraries come from the timing model writer without derates, and the model
assumes an ideal edge at ``clk``.

7 Estimates
===========

The seven SRAM macros come with a typical-corner Liberty view only, and with
no layout (their GDS cells are empty; the checks take them as their LEF
pins). Every figure that passes through them is therefore an estimate:

- Timing of every path into or out of an SRAM at SS and FF. The typical
  tables stand in for both corners, with a derate of 10% (twice the 5% of
  the standard cells) in the constraints and in the views. This covers the
  read paths of the channel estimate, the deinterleaver, the survivor
  register file and the color table, and the hold of the SRAM inputs.
- The SRAM clock pins' arrival, which the tree places 20 ps after the
  flops' target (23.4 ps after the flops' mean in run r17), rests on the
  typical setup and hold tables.
- The macros' power (7 mW for each 256x128, 3 mW for the 64x64 and 1.5 mW
  for the 64x28) is what the views state, not a measured figure, so the
  block's power and its static drop at the macros are estimates too.
- The DRC and LVS checks do not see inside the macros (the kit has no
  antenna rules).

The standard-cell figures are from the kit's SS, TT and FF libraries with
extracted parasitics and are not estimates in this sense.
