# ==============================================================================
# pdn.tcl    Power grid from M1 followpins to M9 supply pins
# ==============================================================================

source flow/common.tcl
load_design $::env(BUILD_DIR)/2_1_floorplan.odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M6 and M8 are both horizontal, so M8 meets the grid at the M5 crossings. The
# M8 pairs sit in the 4.7 um gap between M6 pairs to keep the stacked vias'
# M6 landing pads clear of the other net's M6 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM rails
# ------------------------------------------------------------------------------

# The macros' VDD and VSS run on M4 across their width; the M5 straps of the
# core grid pass over them and drop vias onto every rail.
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_2_pdn.odb
