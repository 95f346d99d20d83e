# ==============================================================================
# scan_netlist.tcl    Gate netlist of a placed database
# ==============================================================================

# Reads SCAN_DB and writes SCAN_NETLIST without the physical-only cells

read_db $::env(SCAN_DB)

# Taps, fillers and end caps
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|ENDCAP)} $master]} {
        lappend physical $master
    }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_NETLIST)
