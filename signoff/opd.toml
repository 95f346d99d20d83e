# ==============================================================================
# opd.toml    Sign-off configuration of skagway_opd
# ==============================================================================

include = "signoff/opd.limits.toml"
design  = "design.json"

# 120,000 cells and seven macros: every tool gets three times its time-out
patience = 3

# A run of another build folder: signoff run signoff/opd.toml -D build=build/NAME
[vars]
build = "build/opd"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/opd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/opd_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros (the kit ships no GDS for them)
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["macros/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset enters only its own DFFASRHQNx1 pair, and two plain flops behind the pair assert and release it on clock edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_req_toggle", "u_config.main_ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync_main.rst_n_out", "u_reset_sync_ring.rst_n_out"]
reason = "each domain's synchronous reset, from the last flop of its synchronizer, crosses to the other as a level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_cmd", "u_ring_node.ring_addr", "u_ring_node.ring_wdata"]
reason = "command, address and data are held until the acknowledge returns; the synchronized request qualifies them"

[[crossing]]
scheme = "qualified"
from   = ["u_config.main_ack_ok", "u_config.main_rdata"]
reason = "status and read data are held from before the acknowledge toggles until the next request; the synchronized acknowledge qualifies them"

# ------------------------------------------------------------------------------
# Goals beside the locked limits
# ------------------------------------------------------------------------------

# The locked latency goal reads the workload simulation. This one takes the
# largest verdict latency of every run, since the bench lists a late verdict
# without failing its run.
[[goal]]
figure = "bench_max_verdict_latency_cycles"
max    = 800

# ------------------------------------------------------------------------------
# Faults for the project's own checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "mirrored_macro"
build   = "python3 tests/faults/rotate_macro.py build/opd/3_1_gplace.odb"
command = "python3 scripts/check_floorplan.py build/opd/3_1_gplace.odb"
says    = "FAIL  macro orientation all equal"
needs   = ["build/opd/3_1_gplace.odb", "build/opd/2_1_floorplan.odb"]

[[fault]]
patch   = "tests/faults/bound_cost.patch"
command = "python3 model/path_metric_bound.py"
says    = "FAIL: the 7-bit comparison can pick the wrong survivor"

[[fault]]
patch   = "tests/faults/ring_valid_reset.patch"
command = "bash scripts/reset_x_check.sh"
says    = "RESET X CHECK: X on ring_out_valid"

[[fault]]
patch   = "tests/faults/sdc_unmatched.patch"
command = "make --no-print-directory -o build/opd/3_1_gplace.odb check-place"
says    = "CHECK FAIL"
needs   = ["build/opd/3_1_gplace.odb"]

[[fault]]
patch   = "tests/faults/table_edit.patch"
command = "python3 scripts/gen_fft_tables.py --check rtl/opd_fft_lane.sv"
says    = "tables differ from scripts/gen_fft_tables.py"

[[fault]]
name    = "bypassed_scan_flop"
build   = "python3 tests/faults/scan_break.py build/opd/3_2_dplace.odb"
command = "bash scripts/scan_shift_check.sh"
says    = "SCAN SHIFT CHECK FAIL"
needs   = ["build/opd/3_2_dplace.odb", "build/opd/reports/scan_chains.txt"]

[[fault]]
name    = "shifted_east_pin"
build   = "python3 tests/faults/pin_shift.py build/opd/3_1_gplace.odb"
command = "python3 scripts/pin_match.py build/opd/3_1_gplace.odb"
says    = "PIN MATCH FAIL"
needs   = ["build/opd/3_1_gplace.odb"]

[[fault]]
name    = "slvt_third"
build   = "python3 tests/faults/slvt_swap.py build/opd/3_2_dplace.odb"
command = "python3 scripts/slvt_share.py build/opd/3_2_dplace.odb"
says    = "SLVT SHARE FAIL"
needs   = ["build/opd/3_2_dplace.odb"]
