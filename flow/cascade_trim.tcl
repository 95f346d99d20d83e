# ==============================================================================
# cascade_trim.tcl    Cascade inputs: their buffers to a faster Vt where hold allows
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
out $report "Cascade trim of $::env(CASC_TRIM_PORTS) on [file tail $spef], func mode"
out $report [format "west target %.1f ps at SS, hold kept at %.1f ps (margin %s + guard %s) at %s" \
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

# Least hold slack from the port over the corners, in ps
proc hold_slack {port corners} {
    set least 1e9
    foreach corner $corners {
        foreach path_end [find_timing_paths -from $port -path_delay min -corner $corner \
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

set ports [lsort -dictionary [lmap port [get_ports $::env(CASC_TRIM_PORTS)] {get_full_name $port}]]
if {![llength $ports]} {
    error "cascade trim: no port matches $::env(CASC_TRIM_PORTS)"
}
set swaps {}
set rows {}
foreach name $ports {
    set port [get_ports $name]
    set chain [port_chain $block $name]
    set west [west_figure $port $mean_ss]
    set hold [hold_slack $port $corners]
    set row [list $name [llength $chain] $west $hold]
    set exhausted {}
    set kept 0
    while {$west > $target} {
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
        set new_hold [hold_slack $port $corners]
        if {$new_hold < $margin} {
            $cell swapMaster [$db findMaster $from]
            lappend exhausted $cell
            continue
        }
        set west [west_figure $port $mean_ss]
        set hold $new_hold
        lappend swaps [list $name [$cell getName] $from $to]
        incr kept
    }
    lappend row $west $hold $kept
    lappend rows $row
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
    lassign $row name cells west_before hold_before west hold kept
    set port [get_ports $name]
    set west_fresh [west_figure $port $mean_ss]
    set hold_fresh [hold_slack $port $corners]
    if {abs($west_fresh - $west) > 0.5 || abs($hold_fresh - $hold) > 0.5} {
        incr disagree
    }
    lappend checked [list {*}$row $west_fresh $hold_fresh]
}

# Shift mode: the same ports at HOLD_MARGIN_PS
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set shift_least 1e9
set shift_failing {}
foreach name $ports {
    set slack [hold_slack [get_ports $name] $corners]
    set shift_least [expr {min($shift_least, $slack)}]
    if {$slack < $::env(HOLD_MARGIN_PS)} {
        lappend shift_failing $name
    }
}
set shift_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

out $report ""
out $report [format "%-14s %5s %9s %9s %9s %9s %5s %9s %9s" \
    port cells west_ps hold_ps west_ps hold_ps swaps west_ps hold_ps]
out $report [format "%-14s %5s %19s %19s %5s %19s" "" "" "before" "after" "" "fresh parasitics"]
set west_worst_before -1e9
set west_worst -1e9
set hold_least 1e9
foreach row $checked {
    lassign $row name cells west_before hold_before west hold kept west_fresh hold_fresh
    out $report [format "%-14s %5d %9.1f %9.1f %9.1f %9.1f %5d %9.1f %9.1f" \
        $name $cells $west_before $hold_before $west $hold $kept $west_fresh $hold_fresh]
    set west_worst_before [expr {max($west_worst_before, $west_before)}]
    set west_worst [expr {max($west_worst, $west_fresh)}]
    set hold_least [expr {min($hold_least, $hold_fresh)}]
}
out $report ""
out $report [format "west worst %.1f ps before, %.1f ps after (target %.1f, design target 200)" \
    $west_worst_before $west_worst $target]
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
