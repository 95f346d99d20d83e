# ==============================================================================
# report_timing.tcl    Worst paths by class and the stage summary
# ==============================================================================

# Writes PREFIX_timing.rpt (worst paths of each class) and PREFIX_summary.txt
# (slack by class, cell count, utilization) for the current session.
proc report_timing_by_class {prefix} {
    set block [ord::get_db_block]

    set macros [get_cells -quiet -filter "ref_name =~ fake*"]
    set macro_clocks [get_pins -quiet -of_objects $macros -filter "direction == input && name =~ *clk"]
    set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input && name !~ *clk"]
    set reg_clocks [all_registers -edge_triggered -clock_pins]
    set reg_inputs [all_registers -edge_triggered -data_pins]

    # Port lists without the clock ports, which start no data path
    set inputs [lsearch -all -inline -not -regexp [get_object_name [all_inputs]] {^(clk|ring_clk)$}]
    set inputs [get_ports $inputs]
    set outputs [all_outputs]

    set classes [list \
        reg_to_reg   [list -from $reg_clocks   -to $reg_inputs] \
        in_to_reg    [list -from $inputs       -to $reg_inputs] \
        reg_to_out   [list -from $reg_clocks   -to $outputs] \
        in_to_out    [list -from $inputs       -to $outputs] \
        macro_to_reg [list -from $macro_clocks -to $reg_inputs] \
        reg_to_macro [list -from $reg_clocks   -to $macro_inputs] \
    ]

    set report [open ${prefix}_timing.rpt w]
    set summary [open ${prefix}_summary.txt w]

    puts $summary [format "%-16s %12s %8s" class worst_ps paths]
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
        tee -file ${prefix}_timing.rpt -append -quiet {
            report_checks {*}$arguments -path_delay max -group_path_count 3 \
                -fields {slew cap fanout} -digits 1
        }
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
    puts $summary [format "%-16s %12.1f" wns_ps [expr {min(0.0, [sta::worst_slack_cmd max])}]]
    puts $summary [format "%-16s %12.1f" tns_ps [sta::total_negative_slack_cmd max]]
    puts $summary [format "%-16s %12.1f" hold_wns_ps [sta::worst_slack_cmd min]]
    puts $summary [format "%-16s %12d" cells $cells]
    puts $summary [format "%-16s %12.2f" utilization_pct $utilization]
    puts $summary [format "%-16s %12s" outline_um \
        "[expr {[$core dx] / double($dbu)}] x [expr {[$core dy] / double($dbu)}]"]
    close $summary

    set handle [open ${prefix}_summary.txt]
    puts [read $handle]
    close $handle
}
