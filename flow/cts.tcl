# ==============================================================================
# cts.tcl    Clock trees, port budgets and repair at SS and FF
# ==============================================================================

source flow/corners.tcl
source flow/report_timing.tcl
load_corners $::env(BUILD_DIR)/3_2_dplace.odb $::env(SDC_FUNC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, so placement repair left
# its 15,400 pins on the port alone. The case analysis is lifted in this
# session for one repair_design, which buffers the net as a tree, and comes
# back when the SDC is read again after the clock tree.
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins off the clock net
# ------------------------------------------------------------------------------

# The tree builder gives SRAM clock pins a macro tree of their own, which
# clocks them well ahead of the flops. They are taken off their net here and
# hung on the register tree below the same net once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict lappend sram_clocks $inst $iterm
            set sram_net($inst) [$net getName]
            $iterm disconnect
        }
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# One tree for each clock net: clk from its south pin with the clock gates'
# branches, and a small one for ring_clk
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -balance_levels

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Leaf buffers by the net at the head of their chain of tree buffers, which is
# the clock port's net or a clock gate's output. Level balancing puts delay
# buffers of other names into the chain, so the walk goes by master.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set root [[$inst findITerm A] getNet]
    while {1} {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set root [[[$driver getInst] findITerm A] getNet]
    }
    lappend leaves [list $inst [$root getName]]
}

# Each SRAM gets a leaf buffer of its own, fed beside the nearest leaf buffer
# of its net. An SRAM clock pin loads 25 fF, as much as 40 flops, and would
# make every flop on a shared leaf late.
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {sram iterms} $sram_clocks {
    set pin_box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set nearest ""
    foreach leaf $leaves {
        lassign $leaf buffer root
        if {$root ne $sram_net($sram)} {
            continue
        }
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf of $sram_net($sram) for [$sram getName]"
    }

    set name sram_clock_[incr index]
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock %s from %s beside %s, %.1f um from its pin" [$sram getName] \
        $name [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
global_connect

detailed_placement

# ------------------------------------------------------------------------------
# Port budgets from the tree
# ------------------------------------------------------------------------------

# The SDC is read again with the tree built, so that every port delay counts
# from the register nearest the mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Setup and hold repair at SS and FF
# ------------------------------------------------------------------------------

repair_timing -setup -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD_DIR)/4_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -format end
    report_checks -path_delay min -corner $corner -format end
}
report_tns
report_timing_by_class $::env(REPORTS_DIR)/4_cts
