# ==============================================================================
# opd_func.sdc    Functional-mode constraints for skagway_opd
# ==============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units)

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 941   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty files are typical-only, so they carry twice the derate
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the flops
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Cascade record, west to east
set_input_delay  {*}$outside -max 612 [get_ports casc_in*]
set_input_delay  {*}$outside -min 0   [get_ports casc_in*]
set_output_delay {*}$outside -max 612 [get_ports casc_out*]
set_output_delay {*}$outside -min 0   [get_ports casc_out*]

# Sample stream, north
set_input_delay  {*}$outside -max 423 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay  {*}$outside -min 0   [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_output_delay {*}$outside -max 423 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# Configuration ring
set_input_delay  {*}$ring_outside -max 5000 [get_ports ring_in*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out*]

# Scan, at half the period of each chain's clock. Chain 7 holds the ring flops.
# scan_en reaches both clocks' flops and clock gates.
set main_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_outs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside -max 470.5 [list $main_chains [get_ports scan_en]]
set_input_delay  {*}$outside -min 0     [list $main_chains [get_ports scan_en]]
set_output_delay {*}$outside -max 470.5 $main_outs
set_output_delay {*}$outside -min 0     $main_outs
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_outside -min 0    -add_delay [get_ports scan_en]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and ring_rst_n reach only the reset synchronizers, which assert
# asynchronously and release on two clock edges.

# Bound: the reset spreads to every synchronizer within one main-clock period
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold: the release is resynchronized, so the raw edge has no hold window
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing is a request or
# acknowledge into a two-flop synchronizer, a reset level into one, or address
# and data held stable until the acknowledge returns.

# Bound: one main-clock period keeps the bits of a transfer together, well
# inside the two-stage synchronizer latency
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound: as above, in the other direction
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold: unrelated clocks have no hold relation across a synchronizer
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold: as above, in the other direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
