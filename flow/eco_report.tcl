# ==============================================================================
# eco_report.tcl    Timing ECO on the routed database: timing after the route,
#                   the stage summary and the stage's database
# ==============================================================================

source flow/corners.tcl
source flow/report_timing.tcl
source flow/eco_common.tcl
set block [eco_open_timing $::env(OBJECTS_DIR)/5_3_eco_routed.odb]
eco_load_state $::env(OBJECTS_DIR)/5_3_eco_repair.state
eco_load_state $::env(OBJECTS_DIR)/5_3_eco_route.state
define_process_corner -ext_model_index 0 X

# ------------------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------------------

read_routed_parasitics $block $::env(OBJECTS_DIR)/5_3_eco.spef
set open_nets [spef_open_nets $::env(OBJECTS_DIR)/5_3_eco.spef]
dict set timing shift_after [mode_timing $::env(SDC_SHIFT)]
dict set timing func_after [mode_timing $::env(SDC_FUNC)]

set summary [open $::env(REPORTS_DIR)/5_3_eco_changes.txt w]
puts $summary [format "%-28s %10d" clock_skew_vt_swaps $skew_swaps]
puts $summary [format "%-28s %10d" hold_vt_swaps $hold_vt_swaps]
puts $summary [format "%-28s %10d" changed_cells [dict size $changed_cells]]
puts $summary [format "%-28s %10d" removed_cells $removed_cells]
puts $summary [format "%-28s %10d" swapped_in_place $swapped_cells]
puts $summary [format "%-28s %10d" changed_nets [dict size $changed_nets]]
puts $summary [format "%-28s %10d" wires_destroyed $wires_destroyed]
puts $summary [format "%-28s %10d" wires_restored $wires_restored]
puts $summary [format "%-28s %10d" unrouted_in_input [llength $unrouted_before]]
puts $summary [format "%-28s %10d" nets_routed [llength $to_route]]
puts $summary [format "%-28s %10d" unchanged_nets_routed $unselected]
puts $summary [format "%-28s %10d" input_markers [llength $input_markers]]
puts $summary [format "%-28s %10d" input_marker_nets [llength $input_marker_nets]]
puts $summary [format "%-28s %10d" access_nets [llength $access_nets]]
puts $summary [format "%-28s %10d" marker_nets [llength $marker_nets]]
puts $summary [format "%-28s %10d" reworked_rule_nets [llength $reworked_rule_nets]]
puts $summary [format "%-28s %10d" reworked_rule_nets_left [llength $reworked_left]]
puts $summary [format "%-28s %10d" mirrored_cells [llength $mirrored_cells]]
puts $summary [format "%-28s %10d" route_rounds $route_rounds]
puts $summary [format "%-28s %10d" router_violations $route_violations]
puts $summary [format "%-28s %10d" check_violations $check_violations]
puts $summary [format "%-28s %10d" new_check_violations [llength $new_markers]]
puts $summary [format "%-28s %10d" unreached_pins [llength $unreached]]
puts $summary [format "%-28s %10d" unrouted_nets [llength $still_unrouted]]
puts $summary [format "%-28s %10d" open_nets_in_input [llength $input_open_nets]]
puts $summary [format "%-28s %10d" open_nets [llength $open_nets]]
puts $summary ""
puts $summary [format "%-28s %10s %10s" timing_ps before after]
set rows {func_setup_wns 0 func_setup_tns 1 func_setup_failing 2 func_hold_wns 3 func_hold_failing 4
          shift_hold_wns 3 shift_hold_failing 4}
foreach {row index} $rows {
    set mode [lindex [split $row _] 0]
    puts $summary [format "%-28s %10.1f %10.1f" $row \
        [lindex [dict get $timing ${mode}_before] $index] [lindex [dict get $timing ${mode}_after] $index]]
}
puts $summary [format "%-28s %10d" run_time_s [expr {[clock seconds] - $started}]]
close $summary
set handle [open $::env(REPORTS_DIR)/5_3_eco_changes.txt]
puts [read $handle]
close $handle

# The routed result is kept for inspection, but the stage fails and writes no
# 5_3_eco.odb while any check finds a fault.
if {[llength $new_markers] || [llength $unreached] || [llength $still_unrouted] || [llength $open_nets]} {
    write_db $::env(OBJECTS_DIR)/5_3_eco_failed.odb
    puts "ECO: unreached pins: [lrange $unreached 0 19]"
    puts "ECO: unrouted nets: [lrange $still_unrouted 0 19]"
    puts "ECO: nets in more than one piece: [lrange $open_nets 0 19]"
    error [format "ECO routing check failed: %d checker violations not in the routed input,\
        %d unreached pins, %d unrouted nets, %d nets in more than one piece" [llength $new_markers] \
        [llength $unreached] [llength $still_unrouted] [llength $open_nets]]
}

write_db $::env(BUILD_DIR)/5_3_eco.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -format end
    report_checks -path_delay min -corner $corner -format end
}
report_tns
report_timing_by_class $::env(REPORTS_DIR)/5_3_eco
