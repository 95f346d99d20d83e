# ==============================================================================
# east_probe.tcl    Probe of run r21: the cascade's east side with the casc_out
#                   chains one Vt step faster, in memory only
# ==============================================================================
# Run from a checkout whose flow matches the build (the r21 build), with the
# flow's variables in the environment, e.g. through a makefile that includes
# flow/flow.mk and calls: $(OPENROAD) -exit -no_init -threads 4 THIS_FILE
# It reads the final database and the views' SS parasitics in the func mode,
# swaps the flop of each casc_out port over 200 ps back to LVT (where the
# ECO's hold repair made it RVT) and its inverter and output buffer from RVT
# to SLVT, and prints how much each port's path got faster. Nothing is
# written; hold is not checked here. Its output is east_probe.txt.

foreach lib $::env(LIBS_SS) { read_liberty $lib }
read_db build/opd/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef build/opd/views/skagway_opd_ss.spef
set_propagated_clock [all_clocks]
set ports {5 14 24 25 26 27 66 69 96}
proc arrival {p} {
  set path [find_timing_paths -to [get_ports "casc_out\[$p\]"] -path_delay max]
  return [expr {-[get_property $path slack]}]
}
proc vt_master {name vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" new
  return [[ord::get_db] findMaster $new]
}
set before {}
foreach p $ports { dict set before $p [arrival $p] }
set block [ord::get_db_block]
foreach p $ports {
  set flop [$block findInst "u_cascade.casc_out\\\[$p\\\]\$_DFF_P_"]
  if {$flop eq "NULL"} { set flop [$block findInst "u_cascade.casc_out\[$p\]\$_DFF_P_"] }
  if {$flop eq "NULL"} { puts "no flop for $p"; continue }
  set cells [list $flop]
  set net [[$flop findITerm QN] getNet]
  foreach it [$net getITerms] { if {[$it isInputSignal] && [string match INV* [[[$it getInst] getMaster] getName]]} { set inv [$it getInst]; lappend cells $inv
      set n2 [[$inv findITerm Y] getNet]
      foreach it2 [$n2 getITerms] { if {[$it2 isInputSignal] && [string match output* [[$it2 getInst] getName]]} { lappend cells [$it2 getInst] } } } }
  foreach c $cells {
    set m [$c getMaster]; set name [$m getName]
    set vt [expr {[string match "SDFH*" $name] ? "L" : "SL"}]
    set new [vt_master $name $vt]
    if {$new ne "NULL" && $new ne $m} { puts "casc_out\[$p\]: [$c getName] $name -> [$new getName]"; $c swapMaster $new }
  }
}
foreach p $ports {
  set a [arrival $p]
  puts [format "casc_out\[%d\]  delay change %+.1f ps" $p [expr {$a - [dict get $before $p]}]]
}
