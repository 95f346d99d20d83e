# ==============================================================================
# global_place.tcl    Timing-driven global placement
# ==============================================================================

source flow/common.tcl
load_design $::env(BUILD_DIR)/2_2_pdn.odb $::env(SDC_FUNC)

set timing [expr {$::env(GPL_TIMING_DRIVEN) ? [list -timing_driven \
    -keep_resize_below_overflow $::env(GPL_KEEP_RESIZE)] : {}}]

global_placement {*}$timing -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OBJECTS_DIR)/3_1_gplace_unstitched.odb
