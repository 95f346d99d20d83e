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

![Routed layout](runs/r25_weak/routed.png)

*Final layout of run r25 (commit `5fd0594`, built from an empty folder)
after the ECO and cascade stages (die 186.624 x 233.280 um), drawn from
its GDS by `make routed-picture`: M3 to M7 in colour, SRAM macros in dark
grey.*

## Status

**Run r25 lays out the current RTL** (record `runs/r25_weak/record.rst`):
commit `5fd0594` from an empty build folder, with the sign-off run
(SIGNOFF FAIL on one check) and the project checks in a clean checkout of commit
`4ecd2cf` on that build. 28 checks pass, among them setup
(+15.8 ps at SS), hold (+3.6 ps at FF), routing, the kit's DRC deck, LVS,
equivalence and the RTL proof, and all eleven project checks pass. The
electrical check fails on three pins over the 0.32 ns slew limit (0.332 to
0.335 ns): the main reset synchronizer's tie-high net, whose TIEHI stood
230 um away at the south edge. Commit `b85bcfe` moves that cell beside the
stages in the placement stage (tried on r25's global placement, not yet
through a layout), and the six items stand in `signoff/pending`. **The
layout is not signed off.** The figures of this section and of
the targets table are those of r25 unless a row says otherwise.

**Release 1.1 is commit `cb03df4`**, signed off in run r20 (record
`runs/r20_rebuild/record.rst`), on the RTL before the detector changes
below. Runs r21 and r22 laid out the RTL of commit `449dfda` and were not
signed off (records `r21_detector`, `r22_east`).

The detector has changed three times since release 1.1, each time for a
fault that tests at the ports found (Skagway-OPD design specification,
sections 5.1 and 5.2). The LTF state ends at the edge of L-SIG where the
plateau of c64 is seen (`449dfda`). Where it is not seen, n_ref comes from
the earliest of three marks: the L-STF exit plus 151, the least a64 of the
WAIT state plus 97 (`87188f9`), and the first WAIT sample where a64 falls
under half its greatest value of the STF state plus 129 (`813f995`). A
half-maximum crossing after that mark keeps it. EXTRA_SOFT is written once
per job (`449dfda`). Every bench run passes, the largest latency of every
run is 622 cycles (`levels` 221, the new `weak_late_four` 581, judged from
the symbol as sent), coverage is 99.86% of lines and 99.69% of branches,
and 27 of 30 mutants and 17 of 20 in control logic are caught.

**Open: the 800-cycle bound for weak packets.** With 2 lanes four SIGA2
jobs posted together take 512 cycles of FFT input, so the bound holds under
full load only while n_ref lands no more than 3 samples late at the
40-cycle beat (4 at line rate), and for a lone packet no more than 12 late
(design specification, section 12.4). Where the plateau is not seen the
estimate has a tail past both. Over 20,000 random draws at each level
(`model/late_draws.py`), 9 estimates 23 dB under nominal and 132 at 26 dB
land 4 or more samples late, and 5 at 26 dB land 13 or more late (154, 973
and 22 before commit `813f995`). Four such packets at the same sample can
therefore still miss the bound, and at 26 dB a lone packet can. No timing
estimate can bound its error at 5 to 10 dB SNR, so the bound is not met for
every weak packet that the block detects (review finding S8).

**Open: the trunk's rule widths do not reach the final layout.** The
router writes every rule net that keeps its wires in the ECO route back
without the rule's width records, so the final layout's tree, the trunk
included, is drawn at the layers' own widths (0 of 250 rule nets carry
width records after r20's ECO; all 250 do after the detailed route; not
counted on r21, whose ECO route uses the same logic). The tree stage and
the global route plan the trunk at 0.12 um on M5 and 0.16 um on M6 and
M7; the sign-off figures are those of the layout as drawn, and meet every
limit. A probe of the sign-off routing check on r19's detailed route,
with the trunk at its rule's widths, passed (record `r20_rebuild`,
section 3), so an ECO route that sees and keeps those widths would let
the layout match the plan; it is not built.

**Known weakness of the ECO route's mirror step:** a cell mirrored for
one repeated marker could be chosen again for a second marker in the same
round and so be mirrored back. It did not arise in r21 or r25, and the step does
not yet exclude it.

One weakness of the flow is known and not fixed: each stage reads its SDC
as it loads the database, before any parasitics, so the reference
register of the port budgets is picked on delays without wires until the
SDC is read again. The hold repairs of the tree and global-route stages
count from that pick; on the tree database the cascade inputs had 27 to
35 ps of hold slack beyond their margin, depending on which pick counts
(record `r17_cascade`, section 1). Reading the SDC after the parasitics
changes every stage from the tree on.

Open in the design, with no locked limit broken: the design
review's findings S9 (a -0.5 LSB truncation offset that lets quiet noise
below about 250 RMS trigger false detections at the reset `MIN_POWER`) and
S10 (below 6 dB the LTF search can lock onto the short training field),
each with its planned fix in the Skagway-OPD plan review. The latency
from the SIGA2 window's last sample is about 820 cycles against the 710
budgeted in Table 6 of the Skagway-OPD design specification (section 12.4
gives the cause). The bound from the symbol as sent holds while the window
ends early enough, which the open item on weak packets above quantifies.

A whole rebuild took, in r25, 41 min to global routing, 58 min of
detailed routing (peak 42.4 GB at 12 threads), 19 min of ECO repair and
12 min of its route and timing (one round), 13 min of the cascade stage and
44 min of views, 3 h 9 min in all; the sign-off run took 91 min
at `-j 8`, with the project checks beside it. In r21 the same steps took
42, 68, 18, 79, 13 and 24 min, and the sign-off run 97.

Changes since r04, each judged at placement or global routing:

- Synthesis keeps every register's RTL name and function, and the rtl check
  finds no register differing on the netlist (286 before).
- The power grid joins only adjacent layers through M7 straps and gives each
  SRAM a grid of its own (r07); every clock cell above 2 uA stands on a core
  M5 pair, and the core's M5 pairs stand every 2.7 um (r14). The drop model
  read 0.24% of VDD and 0.25% of VSS on r14's tree database; the sign-off
  run reads 0.36% and 0.39% on r16's final layout (0.83% and 0.79% in r13).
- The clock tree clones every unit-level gate for each cluster of about 300
  registers and uses SLVT cells from the trunk to the leaf buffers (r07);
  the trunk's rule keeps M4 at its own width (r15). The tree stage's
  insertion target stands at 350 ps on the estimate, about 325 ps routed,
  and the SRAMs are clocked 20 ps late (r16); the ECO stage's skew step
  slows, by Vt swaps, a buffer whose whole fanout is flops that arrive
  early (r16: 80.5 to 70.5 ps).
- Setup is repaired to a 20 ps margin with SLVT swaps after global
  routing, and hold in both modes.
- The cascade stage swaps the `casc_in` chains' cells to a faster Vt where
  hold allows (r17: west side 239.5 to 184.1 ps).
- The hand-off views carry late and early libraries, per-mode SDC and pin
  checks, and agree with flat timing within 1 ps (r10: 0.72 ps routed).

RTL freeze: the RTL was frozen at commit `18c9fdc`. Commits `449dfda`
(timing at the edge of L-SIG, EXTRA_SOFT written once per job), `87188f9`
(the fallback marks where the plateau of c64 is not seen) and `813f995`
(the third fallback mark) change the detector and the combiner for the
timing and read faults that tests at the ports found. The outline of **186.624
x 233.280 um (43,535.6 um2, core 43,309.2 um2)** was set from its first
synthesis (111,295 cells, 53% utilization with every flop at its scan-flop
size, height 1.25 times the width) and is fixed in `flow/settings.mk`
(`DIE_OUTLINE_UM`) and the locked limits. Release 1.1's RTL synthesizes to
113,059 cells (run r16), the current RTL to 118,537 with 15,827 registers
(sign-off count of run r25, 57.88% utilization). An RTL change needs a reason from a report, a review
finding or a failing test.

The targets are given in the following table with the measured results.
Unless a row says otherwise, they are those of run r25 (the current RTL):
the build of commit `5fd0594` from an empty folder, the sign-off run with
`--record` in a clean checkout of commit `4ecd2cf` on it, and the project
checks of that build (record `runs/r25_weak/record.rst`). Release 1.1's
figures (run r20) are in its record `runs/r20_rebuild/record.rst`, and
runs r21 and r22 (RTL of commit `449dfda`) in theirs. The run records give
the commit of each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs (RTL) | all pass | 12 of 12 runs pass (20 cases) | sign-off run r25, CI |
| Verdict latency, workload simulation | at most 800 cycles | 622 cycles (533 at line rate) | bench runs `workload` to `weak_four`, r25 |
| Verdict latency, every run | at most 800 cycles | 622 cycles (`levels` 221, `weak_late_four` 581) | sign-off run r25 |
| Verdict latency, weak packets (reference model) | at most 800 cycles | not met for every draw: 4 or more samples late on 9 of 20,000 draws 23 dB under nominal, 13 or more on 5 of 20,000 at 26 dB (status section) | `model/late_draws.py` |
| Cascade in to out | at most 3 cycles | 2 cycles | bench run `workload` |
| Sample rate at line rate | at least 80 Msps | 80.02 Msps | bench run `workload` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 control (survivors argued equivalent in `tb/README.rst`) | sign-off run r25 |
| Coverage of the RTL | 90% of lines and branches | 99.86% lines, 99.69% branches (2 lines unreachable) | sign-off run r25 |
| Path-metric bound | at most 63 | 60 | `make bound` |
| Outputs known after reset (Icarus, four-state) | none unknown | none unknown | project check r25 |
| Scan shift through every chain | all eight chains | 8 of 8 on the final netlist | project check r25 |
| SLVT share | at most 25% of cells | 2.87% | project check r25 |
| East pins at their west partners | all 137 pairs | 137 of 137 | project check r25 |
| Synthesized cells | 111,295 planned, at most 150,000 | 118,537 (sign-off count; 110,235 without buffers and ties) | sign-off run r25 |
| Die area | at most 43,536 um2 | 43,535.6 um2 | sign-off run r25 |
| Registers against the RTL | every register equal | rtl check passes on the final netlist: 15,824 of 15,860 registers' next states proved, the rest on 64 random runs of 20,000 cycles (not a full proof) | sign-off run r25 |
| Clock insertion at SS | at most 350 ps | 322.9 ps at the flops, 331.7 ps at an SRAM clock pin | project check r25 |
| Clock skew at SS | at most 80 ps among the flops | 67.7 ps (project check), 63.4 ps (sign-off figure) | r25 |
| Port registers about the mean | within 47 ps | 21.4 ps (project check), 19.0 ps (sign-off `clocks`) | r25 |
| Global route overflow | none | 0 | r25 |
| Setup at SS | met | +15.8 ps (+18.7 ps in the ECO stage's timing before its repair) | sign-off run r25 |
| Hold at TT and FF | met (8 ps uncertainty) | TT +11.0 ps, FF +3.6 ps | sign-off run r25 |
| Slew and capacitance | within the limits | **3 pins over the slew limit** (0.335 ns against 0.32, the reset synchronizer's tie net; 7 of 13 items) | sign-off run r25 |
| Routing rules, shorts, opens | none | none | sign-off run r25 |
| DRC (kit deck) | no class beyond a stock block's | pass; 102,883 markers in rules that stock blocks break too are not judged | sign-off run r25 |
| Static IR drop in the block | 0.5% | 0.36% VDD, 0.41% VSS | sign-off run r25 |
| LVS, equivalence, crossings, gate simulation, faults | pass | all pass; faults 8 of 8 | sign-off run r25 |
| Workload power | reported | 81.51 mW at TT | sign-off run r25 |
| Liberty against flat timing | 10 ps, early and late | within 0.78 ps at SS, TT and FF | project check r25 |
| SDC of the views against the flow's | same slack | within 0.001 ps on every endpoint | project check r25 |
| Cascade sides against 200 ps at SS | 200 ps each | west 185.8 ps, east 177.5 ps | project check r25 |
| Two-instance timing | met, model within 10 ps of flat | every slack met, model within 2.2 ps; input side 175.3 ps abutted and 190.2 ps at 1.2 mm, output side 160.2 and 161.8 ps | project check r25 |
| Detailed routing | no violation | 0 after the detailed route (58 min, peak 42.4 GB at 12 threads); the ECO's route in one round | r25 |

Coverage gaps that remain are listed with their reasons in `tb/README.rst`,
with the mutants that no test at the ports can tell apart.

Every open item and its reason is in this section, in `signoff/pending`
(empty) and in the run records under `runs/`. The weak-packet latency of
the status section is not measured by any check that the bench or the
sign-off command runs, because the bench's cases keep to draws whose
estimate lands within the margins. The checks that CI runs all pass.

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
script side by side. It took 17.1 minutes (4 passed) on a clean clone of
commit `4ecd2cf` with an empty HOME, against an aim of 20, most of it the
synthesis and the mutants. The goal on the largest latency of every run is
not among the checks that CI runs.

Other targets:

| Target | Result |
|---|---|
| `make` | every stage to `build/opd/6_final.gds`, and the hand-off views |
| `make synth` | `build/opd/1_synth.v` and the cell count by module |
| `make floorplan` | the frozen outline, macros, pins, scan flops, taps and power grid |
| `make place` | global placement, scan stitching, repair and legal placement |
| `make cts`, `grt`, `route`, `eco`, `cascade`, `final` | clock trunk and tree, global routing, detailed routing, timing ECO, Vt swaps on the cascade inputs, fill and GDS |
| `make views` | `build/opd/views/`: LEF abstract, netlist, pin order, SPEF, late and early Liberty and the mean clock arrival at SS, TT and FF, SDC of each mode and corner |
| `make signoff` | all of the above, `signoff run signoff/opd.toml` in full, then every project check |
| `make project-checks` | SLVT share, pin matching, floorplan rules, clock insertion and skew, four-state reset, scan shift, Liberty against flat, SDC of the views, pin consistency of the views, cascade sides, two-instance timing |
| `make picture` | `build/opd/reports/placement.png` |
| `make routed-picture` | `build/opd/reports/routed.png`, M3 to M7 and the macros of the final GDS |
| `make ir-model` | static drop model at TT of the tree database (`IR_DB` for another), fed from the M9 pins, with the worst cells of each kind |
| `make grid-drc` | the kit's DRC deck on a GDS of the power grid alone, rows filled |
| `make clock-probe` | every clock pin's arrival on the tree's estimate against a route of the clock network alone (`CLOCK_PROBE_DB`, `4_cts.odb` by default), in `build/opd/clock_probe/probe.txt`; about 45 min and 33 GB at 8 threads |
| `make route-probe` | the detailed router on `5_1_grt.odb` up to iteration `PROBE_ITERATIONS` (0), with its markers in `reports/route_probe.drc`, and no database |
| `make scan-check` | shift flush of all eight chains in the placed netlist |
| `make reset-x` | four-state run: no output unknown after reset |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the twelve testbench runs through the sign-off command |

A run of a build folder other than `build/opd` takes `BUILD_DIR`,
`REPORTS_DIR`, `LOGS_DIR` and `OBJECTS_DIR` on the make command line, and
`signoff run signoff/opd.toml -D build=FOLDER` for the sign-off run. The
detailed route of this block needs about 41 GB of memory at 12 threads,
and the ECO stage's route, which runs in a process of its own without
timing data, about 40 GB (r19; in one process with the repair's 14 GB of
timing data it was killed on a 47 GB machine in r18), so neither should
share the machine with another large job. Two
`make` runs must never share one build folder: a second run's views and
the first run's project checks rebuilt the same Liberty files at once, and
one of them failed.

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
