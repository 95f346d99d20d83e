# ==============================================================================
# final.tcl    Filler cells, supply connections and the final DEF
# ==============================================================================

read_db $::env(BUILD_DIR)/5_4_cascade.odb

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# The power grid stage's connection rules are kept in the database
global_connect

write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(OBJECTS_DIR)/6_final.def
