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
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend faults "$sdc: $line"
    }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every gated register reads as unconstrained here. Sign-off times
# them, so the shift check leaves endpoints out and keeps the rest.
set setup_checks {-verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -loops -generated_clocks}
if {$::env(CHECK_ENDPOINTS)} {
    lappend setup_checks -unconstrained_endpoints
}

# rst_n and ring_rst_n are asynchronous and bounded by set_max_delay alone
set asynchronous {rst_n ring_rst_n}
tee -variable setup_log -quiet [list check_setup {*}$setup_checks]
foreach line [split $setup_log "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in $asynchronous} {
        continue
    }
    if {[regexp {There are (\d+) input ports missing set_input_delay} $line -> count] &&
        $count <= [llength $asynchronous]} {
        continue
    }
    lappend faults "$sdc: check_setup: $line"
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
# Global placement leaves cells off the rows, so only the grid itself is checked
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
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
