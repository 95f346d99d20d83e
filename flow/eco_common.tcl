# ==============================================================================
# eco_common.tcl    Procedures shared by the three processes of the timing ECO
# ==============================================================================

# The ECO stage runs in three OpenROAD processes, one after the other: the
# repair (eco.tcl), with timing data and parasitics loaded; the detailed
# route of the changed nets and its checks (eco_route.tcl), which loads no
# timing data; and the timing after the route (eco_report.tcl). A routed
# database and a state file pass between them.

# A stage database at SS and FF with the functional constraints and the
# propagated clock, for the repair and for the timing after the route
proc eco_open_timing {database} {
    set ::clock_tree_built 1
    load_corners $database $::env(SDC_FUNC)
    set_thread_count $::env(ROUTE_THREADS)
    set_propagated_clock [all_clocks]
    return [ord::get_db_block]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Extraction rewrites every wire it reads, in an order the detailed router
# can no longer follow: an incremental route over such wires ran into
# thousands of violations and broke off in its connectivity check. Each wire
# is therefore copied ahead of the extraction and put back after it. The
# SPEF is read once for each corner, since a single read leaves the fast
# corner with the slow corner's annotation.
proc read_routed_parasitics {block spef} {
    set copies [dict create]
    foreach net [signal_nets $block] {
        if {[$net getWire] ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append [$net getWire]
            dict set copies $net $copy
        }
    }

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }

    dict for {net copy} $copies {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
    }
}

# Setup and hold of one mode in ps, with the failing endpoint counts. The
# functional constraints are read last, so that they stay in force.
proc mode_timing {sdc} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    return [list \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min]]
}

# Nets with two terminals or more and no wire are the router's work
proc unrouted_nets {block} {
    set nets {}
    foreach net [signal_nets $block] {
        if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

proc marker_list {text} {
    set markers {}
    foreach {match type sources box} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        lappend markers [list $type $box $sources]
    }
    return $markers
}

# Nets whose pins the extracted resistor network does not join into one
# piece, read from a SPEF: an open left by a route. The check on pins
# reached by their own net's wires (eco_route.tcl) cannot see a net cut in
# two between pins that each keep a wire. Returns the names of such nets.
proc spef_open_nets {path} {
    set handle [open $path]
    set names [dict create]
    set opens {}
    set section ""
    set net ""
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        set first [lindex $fields 0]
        switch -exact -- $first {
            *NAME_MAP { set section map; continue }
            *PORTS - *POWER_NETS - *GROUND_NETS { set section ""; continue }
            *D_NET {
                set net [lindex $fields 1]
                set pins {}
                array unset parent
                set section net
                continue
            }
            *CONN { set section conn; continue }
            *CAP { set section cap; continue }
            *RES { set section res; continue }
            *END {
                set roots {}
                foreach pin $pins {
                    set node $pin
                    while {[info exists parent($node)] && $parent($node) ne $node} {
                        set node $parent($node)
                    }
                    if {$node ni $roots} {
                        lappend roots $node
                    }
                }
                if {[llength $roots] > 1} {
                    lappend opens [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
                }
                set net ""
                set section ""
                continue
            }
        }
        if {$section eq "map" && [llength $fields] == 2} {
            dict set names $first [lindex $fields 1]
        } elseif {$section eq "conn" && $first in {*I *P}} {
            lappend pins [lindex $fields 1]
        } elseif {$section eq "res" && [llength $fields] >= 4} {
            set ends {}
            foreach node [lrange $fields 1 2] {
                while {[info exists parent($node)] && $parent($node) ne $node} {
                    set node $parent($node)
                }
                lappend ends $node
            }
            lassign $ends a b
            set parent($a) $b
            if {![info exists parent($b)]} {
                set parent($b) $b
            }
        }
    }
    close $handle
    if {$net ne ""} {
        error "SPEF $path ends inside net $net"
    }
    return $opens
}

# Variables written by one ECO process and read by the next, as a Tcl file
proc eco_save_state {path names} {
    set handle [open $path w]
    foreach name $names {
        puts $handle [list set ::$name [set ::$name]]
    }
    close $handle
}

proc eco_load_state {path} {
    if {![file exists $path]} {
        error "ECO: state file $path is missing"
    }
    uplevel #0 [list source $path]
}
