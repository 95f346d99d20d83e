# ==============================================================================
# eco.tcl    Timing ECO on the routed database: the repair
# ==============================================================================

# The repair writes its database and its state for eco_route.tcl, which
# routes the changed nets in a process of its own (see eco_common.tcl).
source flow/corners.tcl
source flow/report_timing.tcl
source flow/eco_common.tcl
set block [eco_open_timing $::env(BUILD_DIR)/5_2_route.odb]
set started [clock seconds]

file delete -force $::env(OBJECTS_DIR)/5_3_eco_repaired.odb $::env(OBJECTS_DIR)/5_3_eco_repair.state \
    $::env(OBJECTS_DIR)/5_3_eco_routed.odb $::env(OBJECTS_DIR)/5_3_eco_route.state

# Routed parasitics at each corner
define_process_corner -ext_model_index 0 X
read_routed_parasitics $block $::env(OBJECTS_DIR)/5_3_eco_before.spef
set input_open_nets [spef_open_nets $::env(OBJECTS_DIR)/5_3_eco_before.spef]
puts "ECO: [llength $input_open_nets] nets of the routed input in more than one piece: [lrange $input_open_nets 0 19]"

# ------------------------------------------------------------------------------
# Timing before the repair
# ------------------------------------------------------------------------------

dict set timing shift_before [mode_timing $::env(SDC_SHIFT)]
dict set timing func_before [mode_timing $::env(SDC_FUNC)]
report_tns
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Cells and connections before the repair
# ------------------------------------------------------------------------------

proc net_terminals {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
    }
    return [lsort $terminals]
}

set terminals_before [dict create]
foreach net [signal_nets $block] {
    dict set terminals_before [$net getName] [net_terminals $net]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

set unrouted_before [unrouted_nets $block]

# Every routed signal net's wire, copied. A Vt swap in place marks the
# cell's nets dirty for the incremental global route, which then removes
# their wires: in r16's second ECO attempt 408 swaps in place left 1,587
# unchanged nets without wires. An unchanged net gets its copy back below.
set wire_copies [dict create]
foreach net [signal_nets $block] {
    if {[$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set wire_copies [$net getName] $copy
    }
}

# ------------------------------------------------------------------------------
# Clock skew
# ------------------------------------------------------------------------------

# Early leaf branches of the routed tree are slowed by Vt swaps, ahead of the
# timing repair, so that the repair sees the final clock arrivals
source flow/clock_skew_eco.tcl
set skew_swaps [balance_clock_vt clk $::env(ECO_SKEW_TARGET_PS) $::env(ECO_SKEW_ROUNDS) \
    $::env(REPORTS_DIR)/5_3_eco_skew.txt]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The repair builds its trees from placement, and the extracted parasitics
# are read again over the estimate for every net it leaves alone.
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_eco_before.spef
}

# The swaps below need the incremental global route open: outside it, the
# first Vt swap stopped the session with a segmentation fault in the global
# router's callback (grt::GlobalRouter::addDirtyNet). Inside it they mark
# their cells' nets for a new global route, which removes those nets'
# wires; the unchanged ones get their copies back below.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

repair_design

# Repairs in place first, which keep every route: setup by Vt swaps alone,
# then hold by slowing one cell of each failing path by a Vt step (the
# launching register or a gate with setup slack to give), in func and then
# in shift mode. Shift-mode swaps are checked against func setup afterwards.
source flow/hold_vt_eco.tcl
set vt_report $::env(REPORTS_DIR)/5_3_eco_hold_vt.txt
close [open $vt_report w]
set refresh_spef {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_eco_before.spef
    }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap \
    -repair_tns $::env(ECO_TNS_PERCENT) -max_passes $::env(ECO_SETUP_PASSES)
set func_swaps [repair_hold_vt ff $::env(HOLD_MARGIN_PS) $::env(ECO_HOLD_VT_SETUP_MARGIN_PS) \
    $::env(ECO_HOLD_VT_STEP_COST_PS) $::env(ECO_HOLD_VT_ROUNDS) $vt_report $refresh_spef \
    $::env(ECO_HOLD_VT_KEEP)]
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set shift_swaps [repair_hold_vt ff $::env(HOLD_MARGIN_PS) $::env(ECO_HOLD_VT_SETUP_MARGIN_PS) \
    $::env(ECO_HOLD_VT_STEP_COST_PS) $::env(ECO_HOLD_VT_ROUNDS) $vt_report $refresh_spef \
    $::env(ECO_HOLD_VT_KEEP)]
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set shift_swaps [hold_vt_recheck_setup $shift_swaps $::env(ECO_HOLD_VT_SETUP_MARGIN_PS) $vt_report \
    $refresh_spef]
set hold_vt_swaps [expr {[llength $func_swaps] + [llength $shift_swaps]}]

# What is left is repaired by sizing and hold buffers, which need a route.
# Setup is repaired by sizing, pin swaps and Vt swaps only. Buffer removal
# stopped with a segmentation fault on the routed database, and buffering
# stopped with RSZ-0074, because the global routes kept in a routed database
# miss pins of some nets. Hold buffers are placed only below
# ECO_HOLD_BUFFER_MARGIN_PS, since each one costs a route over the whole die.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -repair_tns $::env(ECO_TNS_PERCENT) -max_passes $::env(ECO_SETUP_PASSES) \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_BUFFER_MARGIN_PS)

# Shift paths are timed only under the shift constraints
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(ECO_HOLD_BUFFER_MARGIN_PS)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Unchanged cells are LOCKED, so that only new and resized cells move. A cell
# swapped to another Vt in place keeps its width and is held too.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
        && [[[ord::get_db] findMaster $master] getWidth] == [[$inst getMaster] getWidth]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------------------

# A cell has changed if it is new, removed, moved, flipped or has another
# master. Its pins then have new shapes, places or access points, so every
# net on it is routed again, as is every net whose terminals changed.
#
# A Vt swap in place keeps the cell's size, pins and metal obstructions,
# since the kit draws each cell alike in every Vt (only the implant layers
# differ), so its nets keep their routes.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
            continue
        }
        lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

set changed_cells [dict create]
set swapped_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict set changed_cells $name 1
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[list $master $location $orient] eq [cell_state $inst]} {
        continue
    }
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
        && [master_shapes [[ord::get_db] findMaster $master]] eq [master_shapes [$inst getMaster]]} {
        incr swapped_cells
        continue
    }
    dict set changed_cells $name 1
}
set removed_cells 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        dict set changed_cells $name 1
        incr removed_cells
    }
}

set changed_nets [dict create]
foreach net [signal_nets $block] {
    set name [$net getName]
    set changed [expr {![dict exists $terminals_before $name]
                       || [dict get $terminals_before $name] ne [net_terminals $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} {
            break
        }
        set changed [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {$changed} {
        dict set changed_nets $name 1
    }
}

set handle [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
set input_markers [marker_list [read $handle]]
close $handle

# On a routed database the repair and the legalization already remove the
# wires of every net they touch, also where the repair takes a move back,
# so the nets to route are counted once the selection has lost its wires.
set wires_destroyed 0
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires_destroyed
    }
}

# The signal nets that the routed input's markers name lose their wires too,
# so that the route below, which passes over the whole die anyway, routes
# them again from their guides. A clock net among them keeps its rule, and
# the timing after the route is taken from a new extraction.
set input_marker_nets {}
set marker_reroute [dict create]
if {$::env(ECO_REROUTE_MARKER_NETS)} {
    foreach {match name} [regexp -all -inline {net:(\S+)} [join [lmap marker $input_markers {lindex $marker 2}]]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || $name in $input_marker_nets} {
            continue
        }
        lappend input_marker_nets $name
        dict set marker_reroute $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [llength $input_markers] markers in the routed input, their signal nets routed again: $input_marker_nets"
}

global_route -end_incremental

# Unchanged nets keep their wires: those that lost them get their copies back
set wires_restored 0
foreach name [unrouted_nets $block] {
    if {![dict exists $changed_nets $name] && ![dict exists $marker_reroute $name]
        && [dict exists $wire_copies $name]} {
        [dict get $wire_copies $name] attach [$block findNet $name]
        dict unset wire_copies $name
        incr wires_restored
    }
}
dict for {name copy} $wire_copies {
    odb::dbWire_destroy $copy
}
puts "ECO: $wires_restored unchanged nets got their wires back"

set to_route [unrouted_nets $block]
set unselected 0
foreach name $to_route {
    if {![dict exists $changed_nets $name]} {
        incr unselected
    }
}
puts [format "ECO: %d cells changed (%d removed), %d swapped in place, %d nets changed, %d of their wires destroyed here" \
    [dict size $changed_cells] $removed_cells $swapped_cells [dict size $changed_nets] $wires_destroyed]
puts [format "ECO: %d nets to route, %d of them unchanged (%d unrouted in the input)" \
    [llength $to_route] $unselected [llength $unrouted_before]]

# ------------------------------------------------------------------------------
# Hand-over to the route
# ------------------------------------------------------------------------------

# The detailed route runs in a process without timing data: in one process
# with the repair's timing data and parasitics (15 to 17 GB), the route over
# the whole die was stopped for memory at 47 GB on a 48 GB machine, at 12
# threads and again at 6 (run r18).
write_db $::env(OBJECTS_DIR)/5_3_eco_repaired.odb
eco_save_state $::env(OBJECTS_DIR)/5_3_eco_repair.state {
    started timing skew_swaps hold_vt_swaps changed_cells removed_cells swapped_cells changed_nets
    wires_destroyed wires_restored unrouted_before to_route unselected input_markers input_marker_nets
    input_open_nets
}
