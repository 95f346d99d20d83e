# ==============================================================================
# hold_vt_eco.tcl    Hold repair on the routed database by Vt swaps in place
# ==============================================================================

# A hold buffer after detailed routing is a new cell, and its nets must be
# routed again: in r15 the ECO route of 116 hold buffers took two router
# passes over the whole die (about 2 h) and then stopped with DRT-1231. A
# cell swapped to a slower Vt keeps its size, pins and obstructions, since
# the kit draws each cell alike in every Vt, so its routes stay as they are.
#
# This step walks the worst hold path of every endpoint below the margin and
# slows one cell of its data path by one Vt step (SLVT to LVT, LVT to RVT):
# the launching register or a gate of the path, whichever has the most setup
# slack at its output, if that slack exceeds the setup margin by the cost of
# a step. The swaps of a round are made together and judged on fresh
# parasitics: a swap invalidates the parasitics of the cell's nets, and on a
# global-routed test database the timer then read the worst setup slack as
# -1112.6 ps and hold 6 ps worse than a full update did. A swap whose cell
# then has less setup slack than the margin is taken back, and its cell is
# not tried again. What this step leaves is left to the hold buffers of the
# timing repair. It uses skew_vt_slower of
# flow/clock_skew_eco.tcl, which the ECO stage sources first.
#
# Cells that match a pattern of keep are never slowed. The casc_out flops
# drive their port as well as the next scan flop, and in r21 eleven of them
# went to RVT for that scan hold, which put the cascade's east side 42 ps
# over its target. Their scan hold is left to the hold buffers, which go on
# the scan input alone.

# Worst setup slack over the output pins of an instance, in ps
proc hold_vt_setup_slack {inst_name} {
    set worst 1e9
    foreach pin [get_pins -quiet $inst_name/*] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Instances of the data path of a path end: from the launching register (the
# instance whose clock pin starts the data path) up to the gate before the
# endpoint. Pins of ports and of the clock network are left out.
proc hold_vt_data_instances {path_end} {
    set pins [[$path_end path] pins]
    # The path lists its pins from the endpoint back to the clock source
    if {[lindex $pins 0] eq [$path_end pin]} {
        set pins [lreverse $pins]
    }
    set end_inst [get_full_name [get_cells -of_objects [$path_end pin]]]
    set start 0
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
        set pin [lindex $pins $i]
        if {[sta::Pin_is_top_level_port $pin]} {
            continue
        }
        set next [lindex $pins [expr {$i + 1}]]
        if {[sta::Pin_is_top_level_port $next]} {
            continue
        }
        if {[get_property $pin is_register_clock]
            && [get_full_name [$pin instance]] eq [get_full_name [$next instance]]} {
            set start $i
        }
    }
    set insts {}
    foreach pin [lrange $pins $start end] {
        if {[sta::Pin_is_top_level_port $pin]} {
            continue
        }
        set name [get_full_name [$pin instance]]
        if {$name ne $end_inst && $name ni $insts} {
            lappend insts $name
        }
    }
    return $insts
}

# Returns the swaps kept, as {instance from to} triples. corner: the hold
# corner; margins and the cost of a step in ps; refresh: a script that puts
# fresh parasitics on every net (the ECO stage reads its SPEF again, since a
# Vt swap keeps every wire); keep: glob patterns of cells never slowed.
proc repair_hold_vt {corner hold_margin setup_margin step_cost max_rounds report_file refresh {keep {}}} {
    set db [ord::get_db]
    set report [open $report_file a]
    puts $report [format "Hold repair by Vt swaps at %s, hold margin %.1f ps, setup margin %.1f ps, step cost %.1f ps" \
        $corner $hold_margin $setup_margin $step_cost]
    if {[llength $keep]} {
        puts $report "cells kept: $keep"
    }
    puts $report [format "%-6s %9s %9s %9s %9s %9s" round endpoints hold_wns setup_wns kept refused]
    set tried [dict create]
    set kept {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        uplevel #0 $refresh
        # Path objects do not outlive a timing update, so each path is read
        # into names before any slack is asked for
        set items [lmap path_end [find_timing_paths -path_delay min -corner $corner \
                                      -slack_max $hold_margin -group_path_count 100000 \
                                      -endpoint_path_count 1] {
            list [get_full_name [$path_end pin]] [hold_vt_data_instances $path_end]
        }]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

        # One cell of each path: the one with the most setup slack
        set selected {}
        foreach item $items {
            lassign $item end_name data_insts
            set best ""
            set best_slack -1e9
            foreach name $data_insts {
                if {[dict exists $tried $name]} {
                    continue
                }
                set kept_cell 0
                foreach pattern $keep {
                    if {[string match $pattern $name]} {
                        set kept_cell 1
                    }
                }
                if {$kept_cell} {
                    continue
                }
                # Names are the timer's: the database escapes the brackets of
                # arrayed names, so a lookup there by this name finds nothing
                # (in r16's ECO every arrayed register was passed over so)
                set master [get_property [get_cells $name] ref_name]
                if {[string match fake* $master]} {
                    continue
                }
                set slower [skew_vt_slower $master]
                if {$slower eq "" || [$db findMaster $slower] eq "NULL"
                    || [get_lib_cells -quiet */$slower] eq ""} {
                    continue
                }
                set slack [hold_vt_setup_slack $name]
                if {$slack > $best_slack} {
                    set best $name
                    set best_slack $slack
                }
            }
            if {$best eq "" || $best_slack < $setup_margin + $step_cost} {
                continue
            }
            dict set tried $best 1
            set master [get_property [get_cells $best] ref_name]
            lappend selected [list $best $master [skew_vt_slower $master] $end_name]
        }
        if {![llength $selected]} {
            puts $report [format "%-6d %9d %9.1f %9.1f %9d %9d" $round [llength $items] \
                $hold_wns $setup_wns 0 0]
            break
        }
        foreach swap $selected {
            replace_cell [lindex $swap 0] [lindex $swap 2]
        }

        # Judged on fresh parasitics; a refused swap is taken back
        uplevel #0 $refresh
        set refused {}
        foreach swap $selected {
            lassign $swap name from to end_name
            set slack [hold_vt_setup_slack $name]
            if {$slack < $setup_margin} {
                lappend refused $swap
                puts $report [format "  refused %-52s %s -> %s  setup %.1f ps" $name $from $to $slack]
            } else {
                lappend kept [list $name $from $to]
                puts $report [format "  %-60s %s -> %s  for %s, hold %.1f ps, setup %.1f ps" \
                    $name $from $to $end_name [get_property [get_pins $end_name] slack_min] $slack]
            }
        }
        foreach swap $refused {
            replace_cell [lindex $swap 0] [lindex $swap 1]
        }
        puts $report [format "%-6d %9d %9.1f %9.1f %9d %9d" $round [llength $items] \
            $hold_wns $setup_wns [expr {[llength $selected] - [llength $refused]}] [llength $refused]]
    }
    uplevel #0 $refresh
    puts $report [format "after  hold WNS %.1f ps, setup WNS %.1f ps, %d endpoints below the margin, %d swaps kept" \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [llength [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1]] [llength $kept]]
    close $report
    return $kept
}

# Swaps made under other constraints (scan shift) are checked against the
# setup of the constraints now in force, and taken back where the cell's
# setup slack is below the margin. Returns the swaps that stay.
proc hold_vt_recheck_setup {swaps setup_margin report_file refresh} {
    uplevel #0 $refresh
    set report [open $report_file a]
    set stay {}
    set back 0
    foreach swap $swaps {
        lassign $swap name from to
        set slack [hold_vt_setup_slack $name]
        if {$slack < $setup_margin} {
            replace_cell $name $from
            incr back
            puts $report [format "  taken back: %-60s %s, setup slack %.1f ps" $name $to $slack]
        } else {
            lappend stay $swap
        }
    }
    puts $report [format "recheck: %d of %d swaps stay" [llength $stay] [llength $swaps]]
    close $report
    if {$back} {
        uplevel #0 $refresh
    }
    return $stay
}
