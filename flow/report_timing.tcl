# ==============================================================================
# report_timing.tcl    Worst paths by class and the stage summary
# ==============================================================================

# Writes PREFIX_timing.rpt (worst paths of each class) and PREFIX_summary.txt
# (slack by class, cell count, utilization) for the current session.
proc report_timing_by_class {prefix} {
    set block [ord::get_db_block]

    # OpenSTA counts the SRAMs as registers, so flops are taken without them
    set macros [get_cells -quiet -filter "ref_name =~ fake*"]
    set macro_clocks [get_pins -quiet -of_objects $macros -filter "direction == input && name =~ *clk"]
    set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input && name !~ *clk"]
    set flops {}
    foreach cell [all_registers -edge_triggered] {
        if {![string match fake* [get_property $cell ref_name]]} {
            lappend flops $cell
        }
    }
    set reg_clocks [get_pins -of_objects $flops -filter "name == CLK"]
    set reg_inputs [get_pins -of_objects $flops -filter "direction == input && name != CLK"]

    # Port lists without the clock ports, which start no data path
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk ring_clk}} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]

    set classes [list \
        reg_to_reg   [list -from $reg_clocks   -to $reg_inputs] \
        in_to_reg    [list -from $inputs       -to $reg_inputs] \
        reg_to_out   [list -from $reg_clocks   -to $outputs] \
        in_to_out    [list -from $inputs       -to $outputs] \
        macro_to_reg [list -from $macro_clocks -to $reg_inputs] \
        reg_to_macro [list -from $reg_clocks   -to $macro_inputs] \
        macro_to_macro [list -from $macro_clocks -to $macro_inputs] \
    ]

    set report [open ${prefix}_timing.rpt w]
    set summary [open ${prefix}_summary.txt w]

    puts $summary [format "%-16s %12s %8s" class worst_ps failing]
    foreach {class arguments} $classes {
        set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1000 \
                       -endpoint_path_count 1 -slack_max 1e9]
        set worst ""
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                incr failing
            }
        }
        if {$worst eq ""} {
            puts $summary [format "%-16s %12s %8d" $class - 0]
            continue
        }
        puts $summary [format "%-16s %12.1f %8d" $class $worst $failing]

        puts $report "==== $class"
        close $report
        tee -file ${prefix}_timing.rpt -append -quiet [list report_checks {*}$arguments \
            -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1]
        set report [open ${prefix}_timing.rpt a]
    }
    close $report

    set cells 0
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {![$master isBlock]} {
            incr cells
        }
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([$core dx] * [$core dy])}]
    set dbu [$block getDbUnitsPerMicron]

    puts $summary ""
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $summary [format "%-16s %12.1f" wns_ps [expr {min(0.0, $wns)}]]
    puts $summary [format "%-16s %12.1f" tns_ps $tns]
    puts $summary [format "%-16s %12.1f" hold_wns_ps $hold]
    puts $summary [format "%-16s %12d" cells $cells]
    puts $summary [format "%-16s %12.2f" utilization_pct $utilization]
    set die [$block getDieArea]
    puts $summary [format "%-16s %12s" outline_um \
        "[expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}]"]
    close $summary

    set handle [open ${prefix}_summary.txt]
    puts [read $handle]
    close $handle
}
