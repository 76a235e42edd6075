# Flat netlist of a synthesized netlist or a database, for the ECO's cone
# comparison (cones.py): one line a cell, a pin or a port
foreach var {NCE_DUMP_DESIGN NCE_DUMP_OUT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "netlist_dump: $var is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(NCE_DUMP_DESIGN)
load_design $design [file rootname $design].sdc

set block [ord::get_db_block]
set out [open $::env(NCE_DUMP_OUT).partial w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[$master isSequential]} {
    set kind sequential
  } else {
    set kind logic
  }
  lassign [$inst getLocation] x y
  puts $out "cell [$inst getName] [$master getName] $kind $x $y [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] $net_name"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
}
close $out
file rename -force $::env(NCE_DUMP_OUT).partial $::env(NCE_DUMP_OUT)
puts "Netlist dump: [llength [$block getInsts]] cells to $::env(NCE_DUMP_OUT)"
