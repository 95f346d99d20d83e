# ==============================================================================
# detail_place.tcl    Port buffers, design repair and legal placement
# ==============================================================================

source flow/common.tcl
load_design $::env(BUILD_DIR)/3_1_gplace.odb $::env(SDC_FUNC)
estimate_parasitics -placement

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
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD_DIR)/3_2_dplace.odb

# ------------------------------------------------------------------------------
# Reports at SS
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report_timing.tcl
report_timing_by_class $::env(REPORTS_DIR)/3_2_dplace
