# ==============================================================================
# check_place.tcl    Constraint, macro and supply checks on a placed database
# ==============================================================================

set database $::env(CHECK_DB)
set faults {}

foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
read_db $database

# ------------------------------------------------------------------------------
# Constraints: every name matches, every endpoint is constrained
# ------------------------------------------------------------------------------

# One mode a session, so that no setting of the other mode lingers
set sdc $::env(CHECK_SDC)
tee -variable sdc_log -quiet {read_sdc $sdc}
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend faults "$sdc: $line"
    }
}

tee -variable setup_log -quiet {check_setup -verbose}
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        lappend faults "$sdc: check_setup: $line"
    }
}

# ------------------------------------------------------------------------------
# Macros: placed and fixed, inside the core, apart
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies: every supply pin on its net, every net on the grid
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach fault [lrange $faults 0 49] {
    puts "CHECK: $fault"
}
if {[llength $faults]} {
    puts "CHECK FAIL: [llength $faults] faults in $database"
    exit 1
}
puts "CHECK PASS: $database"
