# ==============================================================================
# detail_place.tcl    Port buffers, design repair and legal placement
# ==============================================================================

source flow/common.tcl
load_design $::env(BUILD_DIR)/3_1_gplace.odb $::env(SDC_FUNC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Main reset synchronizer under s_axis_tready
# ------------------------------------------------------------------------------

# s_axis_tready is the synchronizer's own output, so both stages move to the
# row under its pin before legalization. The raw rst_n from the south pin is
# bounded as an asynchronous input, and the synchronous reset tree is
# buffered from here by repair_design.
set block [ord::get_db_block]
set tready_box [[lindex [[$block findBTerm s_axis_tready] getBPins] 0] getBBox]
set sync_x [expr {([$tready_box xMin] + [$tready_box xMax]) / 2}]
set sync_y [expr {[$tready_box yMin] - 4000}]
foreach name {u_reset_sync_main.u_stage_1 u_reset_sync_main.u_stage_2} {
    set inst [$block findInst $name]
    $inst setLocation $sync_x $sync_y
    $inst setPlacementStatus PLACED
    set sync_x [expr {$sync_x + [[$inst getMaster] getWidth]}]
}

# The tie cell of the first stage's set and D pins follows the stages. Left
# where global placement put it, its one weak output crossed the die and
# the constant net's slew broke the limit at the two stages (run r25).
set tie_net [[$block findITerm u_reset_sync_main.u_stage_1/SETN] getNet]
foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [string match "TIE*" [[$inst getMaster] getName]]} {
        $inst setLocation $sync_x $sync_y
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every port gets one buffer, so that the cascade flops see a fixed load at
# their pins. scan_en is held by case analysis and is skipped by buffer_ports.
buffer_ports -inputs -outputs
repair_design

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement

# Setup repair on the legal placement, then legalize what it added
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD_DIR)/3_2_dplace.odb

# ------------------------------------------------------------------------------
# Reports at SS
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report_timing.tcl
report_timing_by_class $::env(REPORTS_DIR)/3_2_dplace
