# Skagway-OPD

Skagway-OPD is the spatial-reuse OBSS preamble classifier for one 80 MHz
segment of a Wi-Fi 7 access-point chip. It takes the four 20 MHz subchannels
of its segment from four antennas on an AXI4-Stream port, detects each packet,
finds its timing and carrier offset, transforms and combines the training and
signal symbols, decodes L-SIG, RL-SIG and HE-SIG-A or U-SIG, looks up the BSS
color and writes a one-byte verdict for each subchannel into a 128-bit cascade
record that passes west to east through every instance. The block is one hard
macro in ASAP7 with seven SRAM macros, targeted at 1.0625 GHz (941 ps) at the
SS corner.

![Placement](runs/r02_place/placement.png)

*Placement of run r02 (die 186.7 x 233.3 um). Dark grey: SRAM macros. Coloured:
named cells of the detectors (orange), FFT lanes (blue), combiner (green),
deinterleaver (pink), Viterbi decoder (red), signal checks and classifier
(light blue) and control units (yellow). Logic that synthesis left without a
hierarchical name is light grey.*

## Status

The design is **not signed off**. The RTL, model, testbench and flow through
detailed placement are complete and pass their checks. The clock tree and
global routing have run (r03) and miss the clock targets. Detailed routing
was started and stopped in its first iteration, so the GDS, the hand-off
views and the full sign-off run are not done yet, and every layout check of
the sign-off command is still open. The figures below are from commit
`e284054` unless a row names another run.

The targets are given in the following table with the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs (RTL) | all pass | 11 of 11 pass | `make bench`, commit `e284054` |
| Verdict latency | at most 800 cycles | 751 cycles | bench run `workload` |
| Cascade in to out | at most 3 cycles | 2 cycles | bench run `workload` |
| Sample rate at line rate | at least 80 Msps | 80.02 Msps | bench run `workload` |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 control | `signoff --only mutants` |
| Path-metric bound | at most 63 | 60 | `make bound` |
| Coverage of the RTL | 90% of lines and branches | 99.4% lines, 99.0% branches | `signoff --only coverage` |
| Outputs known after reset (Icarus, four-state) | none unknown | none unknown | `make reset-x` |
| Scan shift through every chain | all eight chains | 8 of 8 (2,173 or 2,174 and 114 flops) | `make scan-check` on r02 |
| Placed WNS at SS, func | no worse than -47 ps before the tree | -0.4 ps (ideal clocks) | r02 |
| Placed TNS at SS, func | | -0.5 ps | r02 |
| Utilization at floorplan | 53% | 53.05% (53.60% after repair) | r02 |
| SLVT share | at most 25% of cells | 0% | synthesis of r02 |
| Synthesized cells | about 50,000 planned | 112,231 (2.2 times the plan, review finding S12) | r02 |
| Clock insertion at SS | at most 350 ps | 379 to 503 ps (missed) | r03 |
| Clock skew at SS | at most 80 ps | 119 ps (missed) | r03 |
| Global route overflow | none | 0 | r03 |
| WNS, TNS at SS after global route | met | -68.0 ps, -1.54 ns | r03 |
| Static IR drop in the block | 0.5% | open (no analysis yet) | |
| Liberty against flat timing | 10 ps | open (no views yet) | |

Open items and their reasons are given in the run records under `runs/` and
in the review table of `doc/design_review.rst`. No sign-off check has been
run on a routed layout yet, so `signoff/pending` does not exist yet; the
checks that CI runs all pass.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is:

    make ci

It runs the path-metric bound, the four-state reset check, `signoff run
signoff/opd.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement with its
checks, `signoff run --early` on the placed database and the floorplan rule
script. Other targets:

| Target | Result |
|---|---|
| `make synth` | `build/opd/1_synth.v` and the cell count by module |
| `make floorplan` | outline, macros, pins, scan flops, taps and power grid |
| `make place` | global placement, scan stitching, repair and legal placement |
| `make picture` | `build/opd/reports/placement.png` |
| `make scan-check` | shift flush of all eight chains in the placed netlist |
| `make reset-x` | four-state run: no output unknown after reset |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the eleven testbench runs through the sign-off command |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-true reference model, transmitter, case generator, bound script |
| `tests/cases/` | generated test cases with their expected results |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, scan, power grid and placement stages |
| `scripts/` | floorplan rule check, table generator, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface specification, review table |
| `runs/` | run table and run records |
