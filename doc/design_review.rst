.. ===========================================================================
.. design_review.rst    Findings on the plan and their coverage
.. ===========================================================================

=======================
Skagway-OPD plan review
=======================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan. Each finding below came with a concrete
failing case, was checked against the plan and the kit, and changed the plan
as its fix says. Findings S1 to S12 came up while the specification, the
model and the first synthesis were written and run, and were handled the
same way. Findings T1 to T4 came from a second review of the plan, and each
was tested on the design as it then stood. Findings P1 to P4 came from a
review of the revised clock and power plan after the first routed layout
(r04) and the frozen RTL through global routing (r05), by a reader who had
the requirements, the plan and the run records. The bench runs named in the last
column are the ``+test`` runs of the top-level testbench.

2 Findings
==========

Table 1 lists every finding with the test or run that covers it.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Predecessor metrics 60 and 0 with branch metrics 10 and 0 give candidates 70 and 0; the 7-bit difference reads -58 and the worse path survives. A spread-only check passes.
     - high
     - Spread plus branch-metric range held to 63 for the (133, 171) code; per-bit costs 0..6 (specification 7.2, 7.3)
     - ``model/path_metric_bound.py``; assertion on the candidate difference in every add-compare-select (RTL and model); bench run ``verdict_clear``, which plays the ``acs`` case
   * - R2
     - Tones +-27 and +-28 of HE-SIG-A and U-SIG had no channel estimate, so 8 of 104 coded bits were combined with stale data.
     - high
     - Estimates from the extra tones of L-SIG and RL-SIG, written before the first signal symbol (specification 6.5)
     - Bench run ``tones`` (EXTRA_SOFT registers against the model), HE SU, HE MU, EHT at low SNR with a per-tone channel
   * - R3
     - Three L-LTF jobs of 192 cycles ahead of the last signal job gave 902 cycles against 800.
     - high
     - Signal jobs before L-LTF passes, which yield between passes (specification 6.1, 11)
     - Bench runs ``latency``, ``line_rate`` (four subchannels with one L-SIG at the same sample, also with a later job of a lower subchannel taken first) and ``min_spacing`` (the same at beats 40 cycles apart), and ``FIGURE verdict_latency_cycles`` as the maximum over the ``workload`` run's simulation, counted from the deciding symbol as sent: 622 cycles (run r21). The ``levels`` run misses the bound on one weak packet (README open items)
   * - R4
     - One instance in reset erased the other instances' cascade bytes, and after reset wrote its verdicts into segment 0.
     - high
     - Record registers without reset always forward ``casc_in``; own bytes merge only while the ownership bit is set
     - Bench run ``reset_main``
   * - R5
     - A one-sided reset broke the toggle handshake: a ring reset turned a finished write into a torn request, a main reset replayed the last command.
     - high
     - Synchronized resets cross as levels; edge detectors copy the partner while in reset; NACK from the main reset level
     - Bench runs ``reset_ring``, ``reset_main`` and ``ring``
   * - R6
     - A synchronous reset behind a two-stage synchronizer let ``s_axis_tready`` accept up to three beats with ``rst_n`` low.
     - medium
     - Superseded by T3. ``s_axis_tready`` is a register that is low exactly while the logic is in reset, and a beat taken before it falls is discarded by the reset
     - Bench runs ``reset_main`` and ``reset_edges`` (no beat taken and no frame sent while the logic is in reset)
   * - R7
     - A repeated 1.2 mm route on M7 takes about 440 ps at SS, more than the 283 ps outside the 329 ps inside.
     - high
     - Cascade flops at their pins behind one buffer, 200 ps per side as a design target
     - Two-instance timing script at SS, TT and FF, abutted and 1.2 mm apart, from the views and flat (r17, the release 1.0 layout: every slack met, least 66.8 ps, hold at FF abutted; setup at 1.2 mm 116.0 ps; model within 2.3 ps of flat at SS, 1.7 at TT, 1.3 at FF; input side 175.6 ps abutted and 188.2 ps at 1.2 mm, output side 158.7 and 162.2 ps, against the 200 ps design target; r16 read 228.1 and 244.5 ps on the input side before the cascade stage; closed)
   * - R8
     - The split of the 2% drop left the chip 0.5%, too little for a grid at the macros' power density.
     - medium
     - 0.5% inside the block, 1.5% for the chip
     - ``signoff`` ir check at the workload's power (open, after routing)
   * - R9
     - Soft-bit storage (2,080 bits) and partial sums were missing from the cell estimate.
     - medium
     - Estimates raised to 4,000 and 5,500 cells
     - Cell count by module at the first synthesis, recorded in runs/
   * - R10
     - A third FFT lane gains nothing, since four antennas over three lanes still take two passes.
     - medium
     - RTL supports 2 and 4 lanes; the value nearest Synthesis at the chosen value, count and 50,000 placed cells is taken
     - latency recorded in runs/
   * - R11
     - A hit-count write-back restored the old level over a ring write made between its read and write; unwritten colors held random levels after power-up.
     - high
     - A table write to a color with an update in flight waits for the write-back; valid vector in flops, cleared by ``rst_n``
     - Bench run ``ring`` (write in each phase of an update), a packet of an unwritten color after reset; four-state reset simulation (open)
   * - S1
     - The HE-STF after the signal field repeats every 16 samples and re-triggered the detector, giving a false SIG_ERROR verdict for a packet that is not there.
     - medium
     - The detector stays in JOBS until n_ref + 320 + HOLD_OFF (specification 5.2)
     - Bench runs ``workload`` and ``formats`` (no verdict beyond those expected)
   * - S2
     - With a store-and-forward delay that depends on execution, gaps between ring frames shrank at every hop.
     - medium
     - Fixed forwarding latency of 15 cycles (interface 5.2)
     - Bench run ``ring`` (latency of every frame)
   * - S3
     - An ``s_axis_tready`` that depends on ``s_axis_tuser`` needs a 95 ps path from input to output.
     - medium
     - ``s_axis_tready`` is the reset synchronizer's last flop; a per-subchannel overrun flag
     - Bench run ``workload`` (80 Msps accepted)
   * - S4
     - The single-port estimate SRAM cannot read and write back one bin per cycle in the second L-LTF pass.
     - medium
     - The combiner's input queue paces the lanes, two cycles per bin in that pass
     - Bench runs ``workload`` and ``latency``
   * - S5
     - The delay-64 correlation is flat for 33 samples, so its maximum does not locate the symbol.
     - medium
     - Timing from the edge of L-SIG, where the one-sample change of c64 leaves the plateau; the half-maximum crossing of the falling edge only where no plateau is seen (specification 5.2)
     - Bench runs ``cfo_noise`` and ``tones`` (TIMING against the model); the reference model's timing sweep (run r21)
   * - S6
     - The fine carrier estimate alone aliases above 156 kHz, below the 240 kHz of ordinary clients.
     - medium
     - Coarse step from the 16-sample period, fine correction from the 64-sample period
     - Bench run ``cfo_noise`` at +-240 kHz
   * - S7
     - A ring reset racing a request toggle could execute a command built from reset values.
     - low
     - The reset value of the command registers is a read of register 0, which has no effect
     - Bench run ``reset_ring``
   * - S8
     - At 20 dB on a flat channel the half-maximum crossing puts n_ref 7 samples early to 11 late, so with 4 samples of early start a late estimate takes part of the next symbol into the window.
     - medium
     - Fixed in two steps. The cross terms of L-SIG with the second long training symbol bend the falling edge by an amount that L-SIG's content sets (-10 to +19 samples on a noise-free flat channel over every LENGTH), and a late estimate gave late and wrong verdicts, so the LTF state ends where the one-sample change of c64 leaves its plateau (specification 5.2). Below about 20 dB SNR the plateau is not seen, and the crossing then only marks that L-SIG has begun. n_ref then comes from the earliest of the L-STF exit plus 151, the least a64 of the WAIT state plus 97 and the first WAIT sample where a64 falls under half its greatest value of the STF state plus 129, a half-maximum crossing after that mark keeps it, and c64 starts at -128 on I to cancel the truncation offset (specification 5.1 and 5.2).
     - Timing sweep of the reference model over every LENGTH and four formats, at a noise of 100 RMS for packets 16, 20 and 23 dB under nominal: -7 to 0, -8 to +2 and -11 to +3 on flat channels, -11 to +5, -11 to +10 and -14 to +7 on multipath channels; -6 to +1 at 15 dB flat, -5 to +4 at 20 dB multipath, -1 to +1 (flat) and -1 to +3 (multipath) noise-free and at 30 dB. Over 20,000 random weak-packet draws at each level (``model/late_draws.py``), estimates 4 or more samples late: 0, 9 and 132 at 20, 23 and 26 dB under nominal, 13 or more: 0, 0 and 5. Bench runs ``weak_four``, ``weak_late_four`` (581 cycles), ``weak_late_alone`` (112 cycles) and ``levels``, all judged from the symbol as sent; the detector before the third mark misses the bound on ``weak_late_four`` and gives LEGACY on ``weak_late_alone``. Still open: the 800-cycle bound allows 3 samples late under full load at the 40-cycle beat and 12 for a lone packet (specification 12.4), and the tails above pass both, so the bound is not met for every weak packet
   * - S9
     - Truncating samples to their top byte adds a -0.5 LSB offset that correlates at every lag, so quiet noise below about 250 RMS triggers a false detection about every 1000 samples at the reset MIN_POWER of 64.
     - low
     - None yet. Rounding to the top byte or a MIN_POWER reset value of at least 256 would remove it.
     - Open. The test cases keep the noise floor at 400 RMS or more
   * - S10
     - At 6 dB SNR or below a noise dip ends the STF state early, and the LTF search then locks onto the short training field, which also repeats every 64 samples.
     - low
     - None yet. It costs packets below the SIG fields' own decoding threshold only.
     - Bench runs ``cfo_noise`` and ``verdict_clear`` (the ``acs`` case) include such packets, with the model's outcome
   * - S11
     - Traceback starts from state 0, which forces the last six decoded bits to zero, so a nonzero tail of the signal field never shows as a decoded error.
     - low
     - Accepted. The CRC covers the field; the tail check stays as specified.
     - Bench run ``formats`` (CRC errors)
   * - S12
     - The first synthesis gave 141,000 cells against the plan's 48,000: lanes 21,500 each, detectors 9,900 each, combiner 28,500, deinterleaver 12,700.
     - medium
     - Two lanes kept (four would add 31,000). The L-SIG extra tones moved into the estimate SRAM; lane, detector and combiner reworked bit-exactly. Still 2.2 times the plan.
     - Cell count by module in runs/ (r02: 112,231 cells, r05: 111,295), and the synthesis of each later run
   * - T1
     - A verdict byte held until the next verdict kept an OBSS packet's SR_ALLOWED through the first 32 us of the next packet, and a repeated verdict left the byte unchanged.
     - high
     - Detection clears CLASS to NONE and keeps TOGGLE; a verdict sets CLASS and inverts TOGGLE (interface 4)
     - Byte checker of every bench run (each clear within 48 cycles of its detection beat, 30 measured); run verdict_clear
   * - T2
     - A main reset shorter than a ring clock period, with a ring write outstanding, could leave the ring node waiting or report a dropped write as done.
     - medium
     - Already handled: in reset the main side copies req into its ack with ack_ok 0; DONE and NACK now defined by the execution and reset edges (interface 5.2)
     - Run reset_short (128 pulses of 2 ns and 0.6 ns across the request, each classed DONE, NACK or either)
   * - T3
     - The asynchronously asserted synchronizer output gated s_axis_tready, the cascade merge and ring_out_valid at an arbitrary point of the clock period, so a neighbour could take a part-merged record or a metastable valid.
     - high
     - Two plain flops behind each reset synchronizer; every port-facing output is a register of the synchronous reset (specification 10). Replaces the direct drive of R6
     - Run reset_edges (outputs change only on their clock's edges, at the specified edges); crossings and timing of the reset flops at sign-off
   * - T4
     - Frames delimited by a byte count let a node that lost the tail of a frame, or left reset in the middle of one, take the next frame's bytes as fields, so later writes hit the wrong registers.
     - high
     - A frame is one unbroken run of exactly seven valid bytes after an idle cycle; other runs are dropped, and the node samples valid in reset (interface 5.1)
     - Run ring_frames (runs of 1 to 14 bytes, resets ending in and cutting frames, a frame in the first cycle after a ring reset, read-back of every write)
   * - T5
     - EXTRA_SOFT1 and EXTRA_SOFT2 took each 5-bit field as its tone left the combiner, and the four tones leave tens of cycles apart, so a read during a SIGA job could return fields of two jobs.
     - medium
     - The four fields are collected and the register loads once, at the job's last combined output (interface 6)
     - Run ``extra_soft`` (reads placed across every update of both registers, each equal to the old or the new job's value; 0 of 64 mixed in run r21, 56 of 64 before the change)
   * - P1
     - Padding every branch to a mean of 350 ps cannot give a largest insertion of 330 ps, since the latest flop of r05 sat 43 ps above the mean; SLVT clock cells save 40 to 50 ps over the trunk, and cloning helps only the gated branches.
     - high
     - Branches measured unpadded, then padded so that the latest register arrives by 330 ps at SS; a 4 by 8 tap grid or SLVT leaf buffers if the free branches arrive later
     - Clock report at SS after the tree and after global routing (r07), and the clock check on the extracted routed layout (r13: largest insertion 337.5 ps, skew 80.6 ps among the flops against 80, open; r15, the ECO stage's extraction: largest 342.1 ps, skew 93.8 ps, the port registers 44 ps ahead of the mean by design and one gated FFT branch 46 ps after it; r16, after the common target was raised above the branches' natural arrivals: 65.5 ps on the estimate, 80.5 ps on the ECO stage's extraction with the latest flop at 328.8 ps, and 71.9 ps after the ECO skew step's two Vt swaps; on the final layout of r16, signed off: largest 331.6 ps at an SRAM pin, 326.9 ps at the flops, skew 70.5 ps, port registers 26.8 ps from the mean, closed; r20's rebuild from an empty build folder, signed off with the tree at the layers' own widths after the ECO: 331.8 ps at an SRAM pin, 328.7 ps at the flops, skew 72.7 ps, port registers 28.8 ps)
   * - P2
     - Cloning each gate once per 4 by 4 region leaves clones of 700 to 1,150 flops, as large as the combiner halves that added 100 ps below their gate.
     - high
     - One clone for each leaf cluster of about 300 registers, fed from its region tap
     - Fanout of every gate clone and the arrival below it after the tree (r07)
   * - P3
     - Without the direct M5 to M8 stacks, the color table's VSS is fed by one M6 strap from one end and would drop 4.1 to 5.5 mV against 3.5 mV; each 256x128 would drop about 3 mV at a 10.8 um M7 pitch.
     - medium
     - M7 straps every 5.4 um over the south macros and the 256x128 column, M5 macro straps at about 1 um pitch, an M6 pair over the color table's north half
     - Drop of the cell rows and of each macro on the placed database before and after (r07), and the sign-off ir check on the routed layout (r13: worst 0.83% at a clock cell; the drop model puts each SRAM within 0.13% and the clock cells at 0.24% once r14 moves them onto the M5 pairs; r16's final layout, signed off: 0.36% VDD and 0.39% VSS at the color table, closed)
   * - P4
     - M6 to M7 connections bring the kit's V6 spacing error (default cuts 34 nm apart against 45 nm), at about 740 crossings a net.
     - medium
     - A cut pitch that the deck accepts on M6 to M7 and M7 to M8, macro grids included; M7 straps at most 0.544 um wide
     - Sign-off drc on a GDS of the new grid before routing (r07, and r14 for the M5 pairs every 2.7 um), and on the routed layout (r13: no V6 or M6/M7 width marker; r16's final layout passes the deck, signed off)
