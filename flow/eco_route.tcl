# ==============================================================================
# eco_route.tcl    Timing ECO on the routed database: detailed route of the
#                  changed nets and the routing check, without timing data
# ==============================================================================

source flow/eco_common.tcl

# Each round that routes runs in a process of its own. A third round in one
# process grew past the machine's 47 GB, so a round that leaves work writes
# its database and state and ends with status 3, and the recipe starts the
# next round from them.
set resume_db    $::env(OBJECTS_DIR)/5_3_eco_resume.odb
set resume_state $::env(OBJECTS_DIR)/5_3_eco_resume.state
set resumed      [file exists $resume_state]
if {$resumed} {
    read_db $resume_db
} else {
    read_db $::env(OBJECTS_DIR)/5_3_eco_repaired.odb
}
eco_load_state $::env(OBJECTS_DIR)/5_3_eco_repair.state
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Detailed routing of the changed nets
# ------------------------------------------------------------------------------

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# The router can stop with DRT-1231 (a pin without access point) on a net
# that the ECO did not touch, whose old wires block the pin's new access.
# Such nets lose their wires too, and the route is run again.
#
# The router's own count also misses violations between new and old wires:
# on the test block it ended at 0 where check_drc over the whole block found
# nine. Every round is therefore checked with check_drc, and the signal nets
# that its new markers name are routed again in the next round. Markers that
# the detailed route already left, at the same place, are not the ECO's: they
# are counted apart and left to the sign-off routing check.

#
# The tree's nets carry non-default rules (double spacing). Read back from a
# routed database, the router counts its own routes of those nets against
# that spacing where they leave cell pins beside the rails: r16's third ECO
# attempt had 490 such markers in every pass, all on or beside the 250 nets
# with a rule, none on a net routed in the ECO, and check_drc found none at
# the twelve of them where it was run; the pass that broke them up stopped
# with DRT-1231. With the rules off, a route of the same database ended
# after its first pass with no violation (7.5 min at 12 threads).
#
# The router writes a net that has no rule back without its rule's width
# records: in r19 249 of the 250 rule nets came out of this stage without
# them, the five trunk nets among them at the default width. The one trunk
# net routed again with its rule (clock_tap_0_net) was drawn at the rule's
# 0.12 um on M5 beside neighbours spaced for a default-width wire, 24 nm
# from a signal wire and 66 nm from a VSS strap along 58 um: seven M5
# spacing markers in the sign-off routing check, none in the router's count
# or in check_drc here (the router's reader of existing wires, in its public
# source, takes each layer's default width). Every net is therefore routed
# in the ECO with the rules off, those routed again included, and the rules
# are put back afterwards. The final layout's tree nets have the default
# width; the trunk's wider wires of the detailed route do not survive this
# stage, and the sign-off extraction times the layout as it is.
set rule_nets {}
if {$resumed} {
    eco_load_state $resume_state
    foreach pair $rule_net_names {
        lassign $pair name rule_name
        set rule [$block findNonDefaultRule $rule_name]
        if {$rule eq "NULL"} {
            set rule [[ord::get_db_tech] findNonDefaultRule $rule_name]
        }
        if {[$block findNet $name] eq "NULL" || $rule eq "NULL"} {
            error "ECO: resumed state names net $name or rule $rule_name, not in the database"
        }
        lappend rule_nets [list [$block findNet $name] $rule]
    }
    puts "ECO: resumed at round $first_round, [llength $rule_nets] rule nets"
} else {
    set first_round 1
    foreach net [signal_nets $block] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend rule_nets [list $net [$net getNonDefaultRule]]
        }
    }
}
proc set_route_rules {rule_nets} {
    foreach pair $rule_nets {
        [lindex $pair 0] setNonDefaultRule NULL
    }
    return [llength $rule_nets]
}

# Nets without a wire, to be routed in a round
proc nets_without_wire {block} {
    set nets {}
    foreach net [signal_nets $block] {
        if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# The check covers the nets routed in a round: the box of each one's guides
# and pins, widened by ECO_CHECK_MARGIN_UM and merged where they overlap.
# A check over the whole die took more than 46 GB and was stopped.
proc check_boxes {block nets} {
    set margin [expr {round($::env(ECO_CHECK_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach net $nets {
        set rects {}
        foreach guide [$net getGuides] {
            lappend rects [$guide getBox]
        }
        foreach iterm [$net getITerms] {
            lappend rects [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend rects [$bterm getBBox]
        }
        if {![llength $rects]} {
            continue
        }
        set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
        foreach rect $rects {
            set x0 [expr {min($x0, [$rect xMin])}]
            set y0 [expr {min($y0, [$rect yMin])}]
            set x1 [expr {max($x1, [$rect xMax])}]
            set y1 [expr {max($y1, [$rect yMax])}]
        }
        lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                           [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach box $boxes {
            set joined 0
            for {set i 0} {$i < [llength $result]} {incr i} {
                lassign [lindex $result $i] ax0 ay0 ax1 ay1
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $ax1 && $bx1 >= $ax0 && $by0 <= $ay1 && $by1 >= $ay0} {
                    lset result $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                                        [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} {
                lappend result $box
            }
        }
        set boxes $result
    }
    return $boxes
}

# The router rewrites every net that keeps its wires. In
# the first rebuild with this stage in its own process (r19) it also
# reworked the tree net clock_tap_0_net beside the new route of scan_in[0]
# and left it in two pieces: a 29 um M5 segment was gone, and the hold at
# the color table's SRAM pins fell from +8.3 to -9.6 ps. The shapes of
# every such net are therefore kept ahead of each round and compared
# afterwards, and a reshaped net is listed. It is not routed again: in r21
# the reshaped net was the trunk net clock_trunk_1_net, and a round that
# routed it again spanned the die and ran out of memory twice (49 GB). The
# pin check below and the ECO's extraction fail the stage on a net left in
# pieces. Shapes are compared as merged
# intervals on each layer and track, with the via places, since
# the router's rewrite changes the order and the width records of the paths
# but not their shapes (r19: 1 of the 250 nets differs so, the others are
# equal).
# Segments and via points of a net's wire, as flat lists by layer name
proc wire_segments {wire} {
    set segments [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last eq ""} {
                dict lappend segments $layer {*}$point {*}$point
            } else {
                dict lappend segments $layer {*}$last {*}$point
            }
            set last $point
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
            if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getVia]
            }
            foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
                dict lappend segments [$end getName] {*}$last {*}$last
            }
            set layer [[$decoder getLayer] getName]
        }
    }
    return $segments
}

proc wire_shape {wire} {
    if {$wire eq "NULL"} {
        return ""
    }
    set shape {}
    dict for {layer points} [wire_segments $wire] {
        set tracks [dict create]
        foreach {ax ay bx by} $points {
            if {$ay == $by && $ax != $bx} {
                dict lappend tracks "$layer H $ay" [list [expr {min($ax, $bx)}] [expr {max($ax, $bx)}]]
            } elseif {$ax == $bx && $ay != $by} {
                dict lappend tracks "$layer V $ax" [list [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
            } else {
                dict lappend tracks "$layer P" [list $ax $ay]
            }
        }
        foreach track [lsort [dict keys $tracks]] {
            if {[string match "* P" $track]} {
                lappend shape [list $track [lsort -unique [dict get $tracks $track]]]
                continue
            }
            set merged {}
            foreach interval [lsort -integer -index 0 [dict get $tracks $track]] {
                lassign $interval low high
                if {[llength $merged] && $low <= [lindex $merged end 1]} {
                    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
                } else {
                    lappend merged [list $low $high]
                }
            }
            lappend shape [list $track $merged]
        }
    }
    return [lsort $shape]
}

if {!$resumed} {
    set access_nets {}
    set marker_nets {}
    set reworked_rule_nets {}
    set check_boxes_all {}
    set last_new_markers {}
    set mirrored_cells {}
    set extra_rounds 0
}

# A marker that a round leaves again at the same place between the same
# nets, after those nets were routed again, is one the router does not see:
# in r21 two Corner Spacing markers on M4, between the via stacks of
# net8007 and _098128_ above the input pin of the repair buffer wire8014,
# came back in rounds 2, 3 and 4 with the router's own count at 0, since
# the router routes the same nets on the same guides alike every time. The
# cell whose pin lies nearest such a marker is then mirrored about its
# vertical axis in place (the site and the kit's cells are symmetric in
# Y): its footprint stays, its pins move, and every net on it is routed
# again in one more round. A cell is taken only if it is PLACED, of class
# CORE, on no clock net or net with a rule, and if each of its pins still
# meets a guide of its net on the pin's layer after the mirror.
proc marker_center {marker} {
    set box [lindex $marker 1]
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> x0 y0 x1 y1]} {
        error "ECO: cannot read the marker box '$box'"
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {round(($x0 + $x1) / 2.0 * $units)}] [expr {round(($y0 + $y1) / 2.0 * $units)}]]
}

proc box_distance {box x y} {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    return [expr {hypot($dx, $dy)}]
}

proc mirror_ok {inst rule_net_list} {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master getSymmetryY]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [$net getName] in $rule_net_list} {
            return 0
        }
    }
    return 1
}

proc pins_meet_guides {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set met 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            foreach guide [$net getGuides] {
                set g [$guide getBox]
                if {[[$guide getLayer] getName] eq [$layer getName]
                    && [$box xMin] < [$g xMax] && [$box xMax] > [$g xMin]
                    && [$box yMin] < [$g yMax] && [$box yMax] > [$g yMin]} {
                    set met 1
                    break
                }
            }
            if {$met} {
                break
            }
        }
        if {!$met} {
            return 0
        }
    }
    return 1
}

# Mirrors the nearest fit cell of a repeated marker and returns it, or NULL
proc mirror_for_marker {block marker rule_net_list} {
    lassign [marker_center $marker] x y
    set candidates {}
    foreach {source name} [regexp -all -inline {net:(\S+)} [lindex $marker 2]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            lappend candidates [list [box_distance [$iterm getBBox] $x $y] [$iterm getInst]]
        }
    }
    set flip {R0 MY MY R0 MX R180 R180 MX}
    foreach pair [lsort -real -index 0 $candidates] {
        set inst [lindex $pair 1]
        if {![mirror_ok $inst $rule_net_list]} {
            continue
        }
        set orient [$inst getOrient]
        if {![dict exists $flip $orient]} {
            continue
        }
        set before [$inst getBBox]
        set box_before [list [$before xMin] [$before yMin] [$before xMax] [$before yMax]]
        set location [$inst getLocation]
        $inst setOrient [dict get $flip $orient]
        $inst setLocation {*}$location
        set after [$inst getBBox]
        if {[list [$after xMin] [$after yMin] [$after xMax] [$after yMax]] ne $box_before
            || ![pins_meet_guides $inst]} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            continue
        }
        return $inst
    }
    return NULL
}
set check_report $::env(REPORTS_DIR)/5_3_eco_check_drc.rpt

# Hand the loop to a new process before the next round
proc resume_later {next_round} {
    global block rule_nets resume_db resume_state
    set ::first_round $next_round
    set ::rule_net_names [lmap pair $rule_nets {
        list [[lindex $pair 0] getName] [[lindex $pair 1] getName]
    }]
    write_db $resume_db
    eco_save_state $resume_state {
        first_round rule_net_names access_nets marker_nets reworked_rule_nets check_boxes_all
        last_new_markers mirrored_cells extra_rounds
    }
    puts "ECO: round [expr {$next_round - 1}] ends this process, round $next_round starts from $resume_db"
    exit 3
}
# Markers that check_drc finds in the boxes of a round's nets, as its report text
proc check_markers {boxes report} {
    set markers ""
    set index 0
    foreach box $boxes {
        drt::check_drc -box $box -output_file $report.$index
        set handle [open $report.$index]
        append markers [read $handle]
        close $handle
        file delete $report.$index
        incr index
    }
    set handle [open $report w]
    puts -nonewline $handle $markers
    close $handle
    return $markers
}

# The routed input's own markers come from the router's count, which misses
# some that check_drc finds: in r19 the box of a tree net routed again in
# the second round held 198 check_drc markers between nets that no round
# had touched (134 of them Lef58EolKeepOut). Each round therefore runs
# check_drc in its boxes before the route as well, and only markers that
# were not there before count as the round's.
for {set round $first_round} {1} {incr round} {
    set round_nets [nets_without_wire $block]
    set rules_off [set_route_rules $rule_nets]
    set boxes [check_boxes $block $round_nets]
    set markers_before [marker_list [check_markers $boxes $::env(REPORTS_DIR)/5_3_eco_check_drc_before.rpt]]
    set kept_rule_wires [dict create]
    foreach pair $rule_nets {
        set net [lindex $pair 0]
        if {[$net getWire] ne "NULL"} {
            dict set kept_rule_wires $net [wire_shape [$net getWire]]
        }
    }
    if {$round == 1 && ![llength $to_route]} {
        puts "ECO round 1: no net to route"
        set route_violations 0
    } else {
        puts "ECO round $round: [llength $round_nets] nets to route, rules taken off all $rules_off nets that carry one, [llength $markers_before] check_drc markers in their boxes before the route"
        set failed [catch {
            tee -variable route_log [list detailed_route \
                -droute_end_iter $::env(DRT_END_ITERATION) \
                -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
                -verbose 1]
        } message]

        if {$failed} {
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
            if {$pins eq "" || $round >= $::env(ECO_ROUTE_ROUNDS) + $extra_rounds} {
                error "ECO route round $round stopped: $message"
            }
            set nets {}
            foreach {line pin} $pins {
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    error "ECO route round $round: DRT-1231 names $pin, which is no connected pin"
                }
                lappend nets [$iterm getNet]
                lappend access_nets [[$iterm getNet] getName]
                puts "ECO round $round: DRT-1231 on $pin, net [[$iterm getNet] getName] routed again"
            }
            destroy_wires $nets
            resume_later [expr {$round + 1}]
        }
        set route_violations [detailed_route_num_drvs]
    }

    set reworked {}
    dict for {net text} $kept_rule_wires {
        if {[wire_shape [$net getWire]] ne $text} {
            lappend reworked $net
        }
    }

    set markers [check_markers $boxes $check_report]
    lappend check_boxes_all {*}$boxes
    set check_violations [regexp -all -line {^\s*violation type:} $markers]
    set new_markers [lmap marker [marker_list $markers] {
        expr {$marker in $input_markers || $marker in $markers_before ? [continue] : $marker}
    }]
    puts [format "ECO round %d: router %d, check_drc %d violations in %d boxes, %d of them neither in the routed input nor there before the round" \
        $round $route_violations $check_violations [llength $boxes] [llength $new_markers]]
    puts [format "ECO round %d: %d nets with a rule that kept their wires were reshaped by the router: %s" \
        $round [llength $reworked] [lmap net $reworked {$net getName}]]
    foreach net $reworked {
        lappend reworked_rule_nets [$net getName]
    }
    set repeated [lmap marker $new_markers {
        expr {$marker in $last_new_markers ? $marker : [continue]}
    }]
    set last_new_markers $new_markers
    set mirrored {}
    if {[llength $new_markers] && $extra_rounds < $::env(ECO_ROUTE_ROUNDS)} {
        set rule_net_list [lmap pair $rule_nets {[lindex $pair 0] getName}]
        foreach marker $repeated {
            set inst [mirror_for_marker $block $marker $rule_net_list]
            if {$inst eq "NULL"} {
                puts "ECO round $round: marker repeated, no cell to mirror: $marker"
                continue
            }
            if {$inst ni $mirrored} {
                lappend mirrored $inst
                lappend mirrored_cells [$inst getName]
                puts "ECO round $round: marker repeated, [$inst getName] ([[$inst getMaster] getName]) mirrored to [$inst getOrient]: $marker"
            }
        }
        if {[llength $mirrored]} {
            incr extra_rounds
            check_placement -verbose
        }
    }
    if {![llength $new_markers] || $round >= $::env(ECO_ROUTE_ROUNDS) + $extra_rounds} {
        break
    }

    set nets {}
    foreach {source name} [regexp -all -inline {net:(\S+)} [join [lmap marker $new_markers {lindex $marker 2}]]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
            lappend nets $net
            lappend marker_nets $name
        }
    }
    foreach inst $mirrored {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
                lappend nets $net
                lappend marker_nets [$net getName]
            }
        }
    }
    if {$nets eq ""} {
        break
    }
    destroy_wires $nets
    resume_later [expr {$round + 1}]
}
set route_rounds $round
set reworked_left [lmap net $reworked {$net getName}]
foreach pair $rule_nets {
    lassign $pair net rule
    $net setNonDefaultRule $rule
}

# ------------------------------------------------------------------------------
# Routing check
# ------------------------------------------------------------------------------

# Besides check_drc above, every pin of every signal net must be reached by
# a wire end or via of its own net, so that a wire left from before the
# repair that misses a moved or reshaped pin is found.

proc touches {segments layer x0 y0 x1 y1} {
    if {![dict exists $segments $layer]} {
        return 0
    }
    foreach {ax ay bx by} [dict get $segments $layer] {
        if {min($ax, $bx) <= $x1 && max($ax, $bx) >= $x0
            && min($ay, $by) <= $y1 && max($ay, $by) >= $y0} {
            return 1
        }
    }
    return 0
}

set unreached {}
foreach net [signal_nets $block] {
    if {[$net getTermCount] < 2} {
        continue
    }
    set wire [$net getWire]
    set segments [expr {$wire eq "NULL" ? [dict create] : [wire_segments $wire]}]
    foreach iterm [$net getITerms] {
        set reached 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[touches $segments [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend unreached [$iterm getName]
        }
    }
    foreach bterm [$net getBTerms] {
        set reached 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[touches $segments [[$box getTechLayer] getName] \
                         [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    set reached 1
                }
            }
        }
        if {!$reached} {
            lappend unreached [$bterm getName]
        }
    }
}

set still_unrouted [unrouted_nets $block]

# ------------------------------------------------------------------------------
# Hand-over to the timing report
# ------------------------------------------------------------------------------

write_db $::env(OBJECTS_DIR)/5_3_eco_routed.odb
file delete $resume_db $resume_state
eco_save_state $::env(OBJECTS_DIR)/5_3_eco_route.state {
    access_nets marker_nets reworked_rule_nets reworked_left route_rounds route_violations check_violations new_markers unreached
    mirrored_cells
    still_unrouted
}
