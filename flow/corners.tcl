# ==============================================================================
# corners.tcl    Loading a stage database at SS and FF
# ==============================================================================

# Set ::clock_tree_built to 1 ahead of this from the clock tree on, so that
# the port budgets count from the tree's mean arrival.
proc load_corners {database sdc} {
    define_corners ss ff
    foreach lib $::env(LIBS_SS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(LIBS_FF) {
        read_liberty -corner ff $lib
    }
    read_db $database
    set_thread_count $::env(NUM_THREADS)

    read_sdc $sdc

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    source $::env(PLATFORM_DIR)/fastroute.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}
