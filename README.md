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

![Routed layout](runs/r22_east/routed.png)

*Final layout of run r22 (RTL of commit `449dfda`, flow of commit
`5b44c60`) after the ECO and cascade stages (die 186.624 x 233.280 um),
drawn from its GDS by `make routed-picture`: M3 to M7 in colour, SRAM
macros in dark grey.*

## Status

**Release 1.1 is commit `cb03df4`**, signed off at level `opd` in run
r20 (SIGNOFF PASS, record `runs/r20_rebuild/record.rst`). It is the last
signed-off layout, but not of the current RTL.

**The current RTL has no layout.** Commit `87188f9` changes the detector:
where the plateau of c64 is not seen, n_ref comes from the earlier of the
L-STF exit plus 151 and the least a64 of the WAIT state plus 97, and c64
starts at -128 on I to cancel the truncation offset (Skagway-OPD design
specification, sections 5.1 and 5.2). The reference model's sweep puts
packets 16, 20 and 23 dB under nominal at the `levels` noise within -7 to
+2, -8 to +3 and -11 to +6 samples (-17 to +21, -17 to +31 and -16 to
+102 before). On the current RTL every bench run passes, including the new
`weak_four` case (eight weak packets on four subchannels, 530 cycles), the
largest latency of every run is 622 cycles and `levels` reads 327, so the
latency goal left `signoff/pending`. Coverage is 99.86% of lines and 99.69%
of branches, and 26 of 30 mutants and 17 of 20 in control logic were caught
(bench README, section 3). The survivor listed there as open, bit 0 of the
new path metric of state 36 in the Viterbi decoder stuck at 1, is now killed
by the `acs_tie` case. Run r23 took the current RTL to global routing: setup
met (reg to reg +9.1 ps), hold +3.1 ps, no overflow. It has not been routed in detail or signed off.

**Last layout, run r22** (record `runs/r22_east/record.rst`): the r21
build of commit `449dfda` from its detailed route on, with the flow of
commit `5b44c60`. The ECO's hold repair keeps the `casc_out` flops' Vt,
and the cascade stage trims their inverters and output buffers. The
sign-off run gave **SIGNOFF OPEN** on the latency goal of that RTL alone
(852 cycles, the `levels` verdict that the current RTL mends): 28 checks
passed, setup +4.9 ps at SS, hold +2.1 ps at FF, routing and the kit's
DRC deck pass, static drop 0.36% of VDD, 81.77 mW at TT. All eleven
project checks pass; the cascade reads 178.1 ps east and 185.5 ps west
against 200. The figures of this section and of the targets table come
from runs r21 and r22 at commit `5b44c60`, as the table says.

**Open:** a layout and sign-off of the current RTL (a rebuild from an
empty build folder, about 4.5 h). Under full load the 800-cycle bound
allows an estimate only 3 samples late at the 40-cycle beat, and 23 dB
under nominal the estimate can still land 6 samples late (review finding
S8).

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
round and so be mirrored back. It did not arise in r21, and the step does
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
each with its planned fix in the Skagway-OPD plan review. The timing
estimate of the current RTL still strays where noise or the channel hides
the plateau of c64: at 20 dB on multipath channels 0.5 to 0.7% of the
LENGTH values, and at 15 dB on a flat channel about 4%, land outside -2 to
+3 samples (-16 to +15 at worst, reference model), and there a late
estimate can break the 800-cycle bound under full load (finding S8). The
latency from the SIGA2 window's last sample is about 820 cycles against
the 710 budgeted in Table 6 of the Skagway-OPD design specification
(section 12.4 gives the cause); the bound from the symbol as sent holds
because the window ends 5 samples before the symbol.

A whole rebuild took, in r21, 42 min to global routing, 68 min of
detailed routing, 18 min of ECO repair and 79 min of its route and timing
(four rounds), 13 min of the cascade stage and 24 min of views; the
sign-off run took 97 min at `-j 8` (92 of them its routing check), with
the project checks beside it. In r20 the same steps took 39, 46, 15, 41,
10 and 18 min, and the sign-off run 65.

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

RTL freeze: the RTL was frozen at commit `18c9fdc`, and commit `449dfda`
changes it for the two faults above. The outline of **186.624
x 233.280 um (43,535.6 um2, core 43,309.2 um2)** was set from its first
synthesis (111,295 cells, 53% utilization with every flop at its scan-flop
size, height 1.25 times the width) and is fixed in `flow/settings.mk`
(`DIE_OUTLINE_UM`) and the locked limits. Release 1.1's RTL synthesizes to
113,059 cells (run r16), the current RTL to 118,938 with 15,679 flops (run r21,
58.05% utilization at global routing). An RTL change needs a reason from a report, a review
finding or a failing test.

The targets are given in the following table with the measured results.
Unless a row says otherwise, they are those of run r21 (the current RTL):
the sign-off run with `--record` in a clean checkout of commit `acc0712`
on the build of commit `449dfda` with the ECO route of `acc0712`, and the
project checks of that build (record `runs/r21_detector/record.rst`,
section 4). Release 1.1's figures (run r20, RTL before `449dfda`) are in
its record `runs/r20_rebuild/record.rst`; r13 (commit `8ed752a`) and r10
(commit `662c8c6`) are earlier layouts, and r04 an older netlist (commit
`8f8d427`). The run records give the commit of each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs (RTL) | all pass | 12 of 12 runs pass (17 cases) | sign-off run r21, CI |
| Verdict latency, workload simulation | at most 800 cycles | 622 cycles (533 at line rate) | bench runs `workload` to `lost_lsig`, r21 |
| Verdict latency, every run | at most 800 cycles | 622 cycles on the current RTL (`levels` 327); 852 on the RTL of r21 and r22 | bench of the current RTL; sign-off runs r21, r22 |
| Cascade in to out | at most 3 cycles | 2 cycles | bench run `workload` |
| Sample rate at line rate | at least 80 Msps | 80.02 Msps | bench run `workload` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 control (survivors argued equivalent in `tb/README.rst`) | sign-off run r21 |
| Coverage of the RTL | 90% of lines and branches | 99.86% lines, 99.68% branches (2 lines unreachable) | sign-off run r21 |
| Path-metric bound | at most 63 | 60 | `make bound` |
| Outputs known after reset (Icarus, four-state) | none unknown | none unknown | project check r21 |
| Scan shift through every chain | all eight chains | 8 of 8 on the final netlist | project check r21 |
| SLVT share | at most 25% of cells | 3.25% | project check r21 |
| East pins at their west partners | all 137 pairs | 137 of 137 | project check r21 |
| Synthesized cells | 111,295 planned, at most 150,000 | 118,842 (sign-off count) | sign-off run r21 |
| Die area | at most 43,536 um2 | 43,535.6 um2 | sign-off run r21 |
| Registers against the RTL | every register equal | rtl check passes on the final netlist: 47,972 of 48,008 compare points proved, 36 rest on 20,000 random cycles (not a full proof), compared with `scan_en` = 0 | sign-off run r21 |
| Clock insertion at SS | at most 350 ps | 332.2 ps at the flops, 330.0 ps at an SRAM clock pin | project check r21 |
| Clock skew at SS | at most 80 ps among the flops | 67.8 ps (project check), 63.9 ps (sign-off figure) | r21 |
| Port registers about the mean | within 47 ps | 31.4 ps (project check), 30.2 ps (sign-off `clocks`) | r21 |
| Global route overflow | none | 0 | r21 |
| Setup at SS | met | +4.9 ps (-39.5 ps in the ECO stage's timing before its repair) | sign-off run r21 |
| Hold at TT and FF | met (8 ps uncertainty) | TT +12.1 ps, FF +6.0 ps in r21; FF +2.1 ps in r22 | sign-off runs r21, r22 |
| Slew and capacitance | within the limits | no pin over (electrical, 13 of 13) | sign-off run r21 |
| Routing rules, shorts, opens | none | none | sign-off run r21 |
| DRC (kit deck) | no class beyond a stock block's | pass on 92 of the die's 456 windows; 103,136 markers in 20 rules that stock blocks break too are not judged | sign-off run r21 |
| Static IR drop in the block | 0.5% | 0.36% VDD, 0.39% VSS, at the color table SRAM | sign-off run r21 |
| LVS, equivalence, crossings, gate simulation, electrical, faults | pass | all pass; faults 8 of 8 | sign-off run r21 |
| Workload power | reported | 81.77 mW at TT | sign-off run r21 |
| Liberty against flat timing | 10 ps, early and late | within 0.75 ps at SS, TT and FF | project check r21 |
| SDC of the views against the flow's | same slack | within 0.002 ps on every endpoint | project check r21 |
| Cascade sides against 200 ps at SS | 200 ps each | west 185.5 ps, east 178.1 ps (r21: east 241.9) | project check r22 |
| Two-instance timing | met, model within 10 ps of flat | every slack met, model within 2.3 ps; input side 175.8 ps abutted and 188.4 ps at 1.2 mm, output side 162.1 and 162.9 ps (r21: 217.0 and 218.8) | project check r22 |
| Detailed routing | no violation | 1 marker after iteration 10 (68 min, peak 43.2 GB at 12 threads), routed again by the ECO; the ECO's route in four rounds, no new check_drc marker at the end; the cascade stage routes nothing | r21 |

Coverage gaps that remain are listed with their reasons in `tb/README.rst`,
with the mutants that no test at the ports can tell apart.

Every open item and its reason is in this section, in `signoff/pending`
(empty at release 1.1, one goal row now) and in the run records under
`runs/`. The two failing project checks are not in `signoff/pending`,
which holds sign-off items only; `make signoff` and `make project-checks`
end with status 1 on them. The checks that CI runs all pass.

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
script side by side. It took 15.3 minutes (4 passed) on a clean clone of
commit `85752c6` with an empty HOME, against an aim of 20, most of it the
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
