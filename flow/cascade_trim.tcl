# ==============================================================================
# cascade_trim.tcl    Cascade port chains to a faster Vt where hold allows
# ==============================================================================

# Each casc_in bit runs from its port through a chain of BUFx2 cells, the
# port's input buffer and the hold buffers of the tree stage's repair, to
# its west_record register. The chain sets the west side of the cascade
# budget (design target 200 ps at SS, Skagway-OPD integration notes, section
# 2 "Cascade record"), and in r16 it read 239.5 ps. Its hold buffers are needed at FF, where the
# port registers are clocked after the reference register of the budgets,
# but they cost about 2.3 times their FF delay at SS. A cell swapped to a
# faster Vt costs little more at SS than at FF, so this stage swaps the
# chain's cells one Vt step at a time, on each path whose west figure is
# above CASC_TRIM_TARGET_PS, while its hold slack stays at least
# HOLD_MARGIN_PS plus CASC_TRIM_HOLD_GUARD_PS at SS, TT and FF in the
# functional mode. The shift mode is checked on the result at HOLD_MARGIN_PS.
#
# The east side is the clock-to-output of each casc_out bit less the mean
# clock arrival. Its flop drives an inverter and the port's output buffer,
# which the flow leaves in RVT. Those two are swapped the same way, nearest
# the port first, while the port's own hold (its minimum output delay) keeps
# the same margin. The flop is left alone: its output also feeds the next
# scan flop, whose shift hold the ECO's hold repair has already settled.
#
# A Vt swap keeps the cell's size, pins and obstructions, since the kit draws
# each cell alike in every Vt, so every route and every parasitic of the
# routed input stays valid: the figures are read on the ECO stage's
# extraction, and checked again on a fresh read of it at the end.

set started [clock seconds]
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BUILD_DIR)/5_3_eco.odb
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set spef $::env(OBJECTS_DIR)/5_3_eco.spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# The SDC is read with the extracted parasitics in place, so that the port
# budgets count from the register nearest the mean arrival on them, as the
# sign-off run picks it
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set target   $::env(CASC_TRIM_TARGET_PS)
set margin   [expr {$::env(HOLD_MARGIN_PS) + $::env(CASC_TRIM_HOLD_GUARD_PS)}]
set report   [open $::env(REPORTS_DIR)/5_4_cascade.txt w]

proc out {handle text} {
    puts $handle $text
    puts $text
}

# ------------------------------------------------------------------------------
# Reference and mean
# ------------------------------------------------------------------------------

lassign [::clock_arrival::measure clk] clock_name clock_pins means
set reference ""
foreach key [array names ::clock_arrival::chosen clk,*] {
    set reference $::clock_arrival::chosen($key)
}
if {$reference eq ""} {
    error "cascade trim: the SDC chose no reference register for clk"
}
set reference_times [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] clk]
out $report "Cascade trim of $::env(CASC_TRIM_PORTS) and $::env(CASC_TRIM_EAST_PORTS) on [file tail $spef], func mode"
out $report [format "target %.1f ps a side at SS, hold kept at %.1f ps (margin %s + guard %s) at %s" \
    $target $margin $::env(HOLD_MARGIN_PS) $::env(CASC_TRIM_HOLD_GUARD_PS) [join $corners ", "]]
out $report "reference register [sta::get_full_name $reference]"
foreach corner $corners {
    out $report [format "  %s: mean clk arrival %.1f ps, reference %.1f ps" $corner \
        [expr {[dict get $means $corner] * 1e12}] [expr {[dict get $reference_times $corner] * 1e12}]]
}
set mean_ss [expr {[dict get $means ss] * 1e12}]

# ------------------------------------------------------------------------------
# Figures of one port
# ------------------------------------------------------------------------------

# West figure as the block model states it (scripts/port_figures.tcl): the
# delay from the port to its register against the clock's latency there,
# plus the setup check, plus the mean arrival at SS; the worst of rise and fall
proc west_figure {port mean_ss} {
    set worst -1e9
    foreach rf {rise fall} {
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay max -corner ss \
                              -group_path_count 100 -endpoint_path_count 1 -slack_max 1e30] {
            set start [lindex [get_property $path_end points] 0]
            set data [expr {[$path_end data_arrival_time] * 1e12 - [get_property $start arrival]}]
            set value [expr {$data - [$path_end target_clk_delay] * 1e12 + [$path_end margin] * 1e12 + $mean_ss}]
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# East figure: the latest arrival at the port at SS less the mean arrival;
# the worst of rise and fall
proc east_figure {port mean_ss} {
    set worst -1e9
    foreach rf {rise fall} {
        foreach path_end [find_timing_paths -${rf}_to $port -path_delay max -corner ss \
                              -group_path_count 100 -endpoint_path_count 1 -slack_max 1e30] {
            set worst [expr {max($worst, [$path_end data_arrival_time] * 1e12 - $mean_ss)}]
        }
    }
    return $worst
}

proc side_figure {side port mean_ss} {
    if {$side eq "west"} {
        return [west_figure $port $mean_ss]
    }
    return [east_figure $port $mean_ss]
}

# Least hold slack over the corners, in ps, of the paths from an input port
# (west) or to an output port (east)
proc hold_slack {side port corners} {
    set direction [expr {$side eq "west" ? "-from" : "-to"}]
    set least 1e9
    foreach corner $corners {
        foreach path_end [find_timing_paths $direction $port -path_delay min -corner $corner \
                              -group_path_count 100 -endpoint_path_count 1 -slack_max 1e30] {
            set least [expr {min($least, [$path_end slack] * 1e12)}]
        }
    }
    return $least
}

# The buffers from the port to the first other cell, as db instances. A port
# or a buffer with more than one load ends the chain.
proc port_chain {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    set chain {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![[$inst getMaster] isCore] || ![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend chain $inst
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
    }
    return $chain
}

# The buffers and inverters that drive an output port, as db instances,
# nearest the port first. A cell whose output has another load ends the
# chain, as does any other cell (the launching flop).
proc driver_chain {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    set chain {}
    while {1} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isCore] || !([string match BUF* $master] || [string match INV* $master])} {
            break
        }
        lappend chain $inst
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [$input getNet]
    }
    return $chain
}

proc side_chain {side block port_name} {
    if {$side eq "west"} {
        return [port_chain $block $port_name]
    }
    return [driver_chain $block $port_name]
}

proc vt_faster {master_name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match "*$from" $master_name]} {
            return [string range $master_name 0 end-[string length $from]]$to
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set sides [list west $::env(CASC_TRIM_PORTS) east $::env(CASC_TRIM_EAST_PORTS)]
set swaps {}
set rows {}
foreach {side pattern} $sides {
    set ports [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {![llength $ports]} {
        error "cascade trim: no port matches $pattern"
    }
    foreach name $ports {
        set port [get_ports $name]
        set chain [side_chain $side $block $name]
        set figure [side_figure $side $port $mean_ss]
        set hold [hold_slack $side $port $corners]
        set row [list $side $name [llength $chain] $figure $hold]
        set exhausted {}
        set kept 0
        while {$figure > $target} {
            # The cell with a faster Vt left that is nearest the port
            set cell ""
            foreach inst $chain {
                if {$inst ni $exhausted && [vt_faster [[$inst getMaster] getName]] ne ""} {
                    set cell $inst
                    break
                }
            }
            if {$cell eq ""} {
                break
            }
            set from [[$cell getMaster] getName]
            set to [vt_faster $from]
            $cell swapMaster [$db findMaster $to]
            set new_hold [hold_slack $side $port $corners]
            if {$new_hold < $margin} {
                $cell swapMaster [$db findMaster $from]
                lappend exhausted $cell
                continue
            }
            set figure [side_figure $side $port $mean_ss]
            set hold $new_hold
            lappend swaps [list $name [$cell getName] $from $to]
            incr kept
        }
        lappend row $figure $hold $kept
        lappend rows $row
    }
}

# ------------------------------------------------------------------------------
# Checks on a fresh read of the parasitics
# ------------------------------------------------------------------------------

# A swap could leave stale delays or parasitics in the session: the figures
# are read again after the extraction is read anew, and must agree.
foreach corner $corners {
    read_spef -corner $corner $spef
}
set disagree 0
set checked {}
foreach row $rows {
    lassign $row side name cells figure_before hold_before figure hold kept
    set port [get_ports $name]
    set figure_fresh [side_figure $side $port $mean_ss]
    set hold_fresh [hold_slack $side $port $corners]
    if {abs($figure_fresh - $figure) > 0.5 || abs($hold_fresh - $hold) > 0.5} {
        incr disagree
    }
    lappend checked [list {*}$row $figure_fresh $hold_fresh]
}

# Shift mode: the same ports at HOLD_MARGIN_PS
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set shift_least 1e9
set shift_failing {}
foreach row $rows {
    lassign $row side name
    set slack [hold_slack $side [get_ports $name] $corners]
    set shift_least [expr {min($shift_least, $slack)}]
    if {$slack < $::env(HOLD_MARGIN_PS)} {
        lappend shift_failing $name
    }
}
set shift_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

out $report ""
out $report [format "%-5s %-14s %5s %9s %9s %9s %9s %5s %9s %9s" \
    side port cells ps hold_ps ps hold_ps swaps ps hold_ps]
out $report [format "%-5s %-14s %5s %19s %19s %5s %19s" "" "" "" "before" "after" "" "fresh parasitics"]
set worst_before [dict create west -1e9 east -1e9]
set worst_after [dict create west -1e9 east -1e9]
set hold_least 1e9
foreach row $checked {
    lassign $row side name cells figure_before hold_before figure hold kept figure_fresh hold_fresh
    out $report [format "%-5s %-14s %5d %9.1f %9.1f %9.1f %9.1f %5d %9.1f %9.1f" \
        $side $name $cells $figure_before $hold_before $figure $hold $kept $figure_fresh $hold_fresh]
    dict set worst_before $side [expr {max([dict get $worst_before $side], $figure_before)}]
    dict set worst_after $side [expr {max([dict get $worst_after $side], $figure_fresh)}]
    set hold_least [expr {min($hold_least, $hold_fresh)}]
}
out $report ""
foreach side {west east} {
    out $report [format "%s worst %.1f ps before, %.1f ps after (target %.1f, design target 200)" \
        $side [dict get $worst_before $side] [dict get $worst_after $side] $target]
}
out $report [format "func hold least %.1f ps on these ports, shift %.1f ps; shift hold worst of the block %.1f ps" \
    $hold_least $shift_least $shift_worst]
set by_vt [dict create]
foreach swap $swaps {
    dict incr by_vt "[lindex [split [lindex $swap 2] _] end]->[lindex [split [lindex $swap 3] _] end]"
}
out $report "swaps [llength $swaps]: $by_vt"
out $report [format "func setup worst %.1f ps, hold worst %.1f ps (block, %s)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [join $corners ", "]]
out $report ""
foreach swap $swaps {
    puts $report "swap [join $swap { }]"
}
out $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report

if {$disagree || [llength $shift_failing] || $hold_least < $::env(HOLD_MARGIN_PS)} {
    error [format "cascade trim check failed: %d ports whose figures moved on the fresh parasitics,\
        %d ports below the hold margin in shift mode, least func hold %.1f ps" \
        $disagree [llength $shift_failing] $hold_least]
}

write_db $::env(BUILD_DIR)/5_4_cascade.odb
