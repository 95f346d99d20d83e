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

![Placement](runs/r08_netlist/placement.png)

*Placement of run r08, the frozen RTL with the current synthesis, floorplan
and power grid (die 186.624 x 233.280 um). Dark grey: SRAM macros.
Coloured: named cells of the detectors (orange), FFT lanes (blue), combiner
(green), deinterleaver (pink), Viterbi decoder (red), signal checks and
classifier (light blue) and control units (yellow). Logic that synthesis
left without a hierarchical name is light grey.*

## Status

The design is **not signed off**. The RTL is frozen at commit `18c9fdc`, and
its layout has not been routed yet: the last routed layout (run r04) is of
an older netlist, and its sign-off run found the misses that the flow has
been reworked for since. The current flow takes the frozen RTL to global
routing (runs r06 to r08, Table 1 of `runs/README.rst`). The detailed route
of r08's global-routed database (run r09) came down from 24,330 violations
to 72 in five iterations and then stalled on 69 rect-only markers on M4 and
M5, with 17 to 26 minutes an iteration; it was stopped after 3 h 53 min
without a database. The places of those markers are the open fact: a
probe of the router's first iterations (`make route-probe`) repeated r09's
first count exactly but wrote no markers before it was stopped, and now
stops after iteration 0, when the router writes them. The ECO stage, the GDS and
the sign-off run of the frozen RTL wait for that route. The changes since
r04, each judged at placement or global routing:

- Synthesis keeps every register's RTL name and function, and the rtl check
  finds no register differing on the synthesized netlist (286 before).
- The power grid joins only adjacent layers through M7 straps and gives each
  SRAM a grid of its own. The kit's DRC on a GDS of the grid has no marker
  of the two rules that failed in r04, and the modelled drop of the south
  SRAMs fell from 17.2 mV to 3.0 mV.
- The clock tree clones every unit-level gate for each cluster of about 300
  registers and uses SLVT cells from the trunk to the leaf buffers. The
  largest insertion after the tree fell from 404 ps to 318 ps (331 ps at an
  SRAM clock pin).
- Setup is repaired to a 20 ps margin with SLVT swaps after global
  routing, and hold in both modes. On the current netlist (run r08) setup
  is met after global routing with no overflow, and func hold misses by
  2.7 ps at FF on one scan input.
- The hand-off views carry late and early libraries, per-mode SDC and pin
  checks, and agree with flat timing within 1 ps on a global-routed database.

RTL freeze: the RTL is frozen at commit `18c9fdc`. The outline of **186.624
x 233.280 um (43,535.6 um2, core 43,309.2 um2)** was set from its first
synthesis (111,295 cells, 53% utilization with every flop at its scan-flop
size, height 1.25 times the width) and is fixed in `flow/settings.mk`
(`DIE_OUTLINE_UM`) and the locked limits. The current synthesis of the same
RTL has 113,066 cells (run r08). An RTL change needs a reason from a
report, a review finding or a failing test.

The targets are given in the following table with the measured results. The
figures after the tree are estimates with estimated parasitics. r04 is the
only routed layout, of an older netlist (commit `8f8d427`), judged by that
commit's sign-off configuration. The other figures are from this commit's
scripts, at the commit named in each run record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs (RTL) | all pass | 12 of 12 pass | `signoff --only bench`, CI |
| Verdict latency | at most 800 cycles | 751 cycles | bench run `workload` |
| Cascade in to out | at most 3 cycles | 2 cycles | bench run `workload` |
| Sample rate at line rate | at least 80 Msps | 80.02 Msps | bench run `workload` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 control (survivors argued equivalent in `tb/README.rst`) | `signoff --only mutants` |
| Coverage of the RTL | 90% of lines and branches | 99.86% lines, 99.68% branches (2 lines unreachable) | `signoff --only coverage` |
| Path-metric bound | at most 63 | 60 | `make bound` |
| Outputs known after reset (Icarus, four-state) | none unknown | none unknown | `make reset-x` |
| Scan shift through every chain | all eight chains | 8 of 8 on the routed netlist (r04) and on the new tree's database | project check |
| SLVT share | at most 25% of cells | 2.89% after global routing | r08 |
| East pins at their west partners | all 137 pairs | 137 of 137 | project check, r04 |
| Synthesized cells | 111,295 planned, at most 150,000 | 113,066 | r08 |
| Die area | at most 43,536 um2 | 43,535.6 um2 | r05 to r08 |
| Registers against the RTL | every register equal | 15,276 of 15,312 proved, 36 by random runs, 0 differing (286 in r06) | rtl check on the r08 netlist |
| Clock insertion at SS | at most 350 ps | 320 ps at the flops, 332 ps at an SRAM pin, after global routing (r08); 461 ps routed (r04, stock tree) | r08, r04 |
| Clock skew at SS | at most 80 ps | 70.6 ps after global routing (r08); 114 ps routed (r04) | r08, r04 |
| Port registers about the mean | within 47 ps | 31.4 ps after global routing (r08); 78 ps routed (r04) | r08, r04 |
| Global route overflow | none | 0 | r06, r08 |
| Setup at SS | met | 0.0 ps after global routing, every class met (r08); -40.2 ps routed (r04) | r08, r04 |
| Hold at TT and FF | met (8 ps uncertainty) | func -2.7 ps at FF on a scan input, shift +3.8 ps, after global routing (r08); -8.9 ps routed at FF (r04) | r08, r04 |
| Routing rules | none | 1 marker routed (r04), at a pin 48 nm from the estimate SRAM's M4 obstruction; the floorplan now leaves 0.096 um | r04 |
| DRC (kit deck) | no class beyond a stock block's | grid alone: no judged marker (r07); 337 M6.W.2 and 51 V7.M7.EN.1 routed (r04) | r07, r04 |
| Static IR drop in the block | 0.5% | 2.14% VDD, 2.15% VSS routed (r04); south SRAMs 17.2 to 3.0 mV modelled on the new grid (r07) | r04, r07 |
| LVS, equivalence, crossings, gate simulation, electrical, faults | pass | pass (22 of 34 checks pass, 7 fail, 5 not applicable) | sign-off run r04 |
| Workload power | reported | 80.05 mW at TT | sign-off run r04 |
| Liberty against flat timing | 10 ps, early and late | 0.8 ps at SS, TT and FF (estimated parasitics) | project check, r06 database |
| SDC of the views against the flow's | same slack | within 0.001 ps on every endpoint | project check, r06 database |
| Cascade sides against 200 ps at SS | 200 ps each | west 176.9 ps, east 160.4 ps (estimated parasitics) | project check, r08 database after global routing (r09 record) |
| Two-instance timing | met, model within 10 ps of flat | every slack met, model within 1.0 ps of flat at SS, TT and FF; input side 165.0 ps abutted, 181.5 ps at 1.2 mm (estimated parasitics) | project check, r08 database after global routing (r09 record) |
| Detailed routing | no violation | 72 left when stopped in iteration 7 (69 rect-only on M2, M4, M5) | r09 |

Coverage gaps that remain are listed with their reasons in `tb/README.rst`,
with the mutants that no test at the ports can tell apart.

Every open item and its reason is in `signoff/pending` and in the run
records under `runs/`. The checks that CI runs all pass.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is:

    make ci

It runs the path-metric bound, the four-state reset check and `signoff run
signoff/opd.toml --only lock,design,bench,mutants,coverage` (8 cores) side by
side with the flow through global placement and its checks (6 threads), and
then `signoff run --early` on the placed database and the floorplan rule
script side by side. It took 23 minutes on a clean clone, against an aim
of 20, most of it the synthesis and the mutants. Other targets:

| Target | Result |
|---|---|
| `make` | every stage to `build/opd/6_final.gds`, and the hand-off views |
| `make synth` | `build/opd/1_synth.v` and the cell count by module |
| `make floorplan` | the frozen outline, macros, pins, scan flops, taps and power grid |
| `make place` | global placement, scan stitching, repair and legal placement |
| `make cts`, `grt`, `route`, `eco`, `final` | clock trunk and tree, global routing, detailed routing, timing ECO, fill and GDS |
| `make views` | `build/opd/views/`: LEF abstract, netlist, pin order, SPEF, late and early Liberty and the mean clock arrival at SS, TT and FF, SDC of each mode and corner |
| `make signoff` | all of the above, `signoff run signoff/opd.toml` in full, then every project check |
| `make project-checks` | SLVT share, pin matching, floorplan rules, clock insertion and skew, four-state reset, scan shift, Liberty against flat, SDC of the views, pin consistency of the views, cascade sides, two-instance timing |
| `make picture` | `build/opd/reports/placement.png` |
| `make routed-picture` | `build/opd/reports/routed.png`, M3 to M7 and the macros of the final GDS |
| `make route-probe` | the detailed router on `5_1_grt.odb` up to iteration `PROBE_ITERATIONS` (0), with its markers in `reports/route_probe.drc`, and no database |
| `make scan-check` | shift flush of all eight chains in the placed netlist |
| `make reset-x` | four-state run: no output unknown after reset |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the twelve testbench runs through the sign-off command |

A run of a build folder other than `build/opd` takes `BUILD_DIR`,
`REPORTS_DIR`, `LOGS_DIR` and `OBJECTS_DIR` on the make command line, and
`signoff run signoff/opd.toml -D build=FOLDER` for the sign-off run. The
detailed route of this block needs about 37 GB of memory, and the ECO stage
about 26 GB, so neither should share the machine with another large job.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-true reference model, transmitter, case generator, bound script |
| `tests/cases/` | generated test cases with their expected results |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | every stage from synthesis to GDS, the hand-off views and the two-instance timing |
| `scripts/` | project checks, floorplan rules, clock report, scan and reset simulations, table generator, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface specification, review table |
| `runs/` | run table and run records |
