# Slice clock trunk from the root gate to the leaf gates, ahead of the tree builder

# The platform's clock wire figure (51 ohm/um) is for thin layers. Global
# routing put the slice's clock within 3% of an estimate on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_gate_root/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} { set root $inst }
}
set root_net [[$root findITerm GCLK] getNet]

# Clock gates in LVT, like the tree's buffers. A leaf gate drives one root
# buffer, or a register file's clock pin alone, so it takes x4 for the slew.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^ICG(x[0-9a-zA-Z]+)_ASAP7_75t_R$} $name -> drive]} continue
  if {$inst ne $root && $drive eq "x1"} { set drive x4 }
  $inst swapMaster [$db findMaster ICG${drive}_ASAP7_75t_L]
}

# Sinks of the root gate: leaf gates and the registers on the root clock
set gate_pins {}
set register_pins {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
  }
}

source [file join [file dirname [info script]] clock_groups.tcl]

# Leaf gates in groups by k-means on their pin positions
lassign [kmeans_groups $gate_pins $::env(NCE_TRUNK_FANOUT) {$x + $y}] members centres

# One trunk buffer for each group, and one for the registers
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach group $members centre $centres {
  if {![llength $group]} continue
  lassign $centre x y
  insert_buffer -buffer_cell $::env(NCE_TRUNK_BUFFER) -net [$root_net getName] \
    -load_pins $group -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name clk_trunk_$index -net_name clk_trunk_net_$index
  incr index
}
lassign [centroid $register_pins] x y
insert_buffer -buffer_cell $::env(NCE_TRUNK_BUFFER) -net [$root_net getName] \
  -load_pins $register_pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
  -buffer_name clk_trunk_registers -net_name clk_trunk_net_registers
global_connect
puts "Clock trunk: $index buffers for [llength $gate_pins] leaf gates, one for [llength $register_pins] registers"

# The tree builder takes the nets below the trunk only, so that the trunk and
# the port net keep no further buffers. It then balances none of them
# against each other, which the balancing step after the tree does.
set tree_nets {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] && $inst ne $root} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend tree_nets [$net getName] }
  }
}
foreach net $tree_nets {
  if {[[$block findNet $net] getITermCount] < 3} { set tree_nets [lsearch -all -inline -not -exact $tree_nets $net] }
}
lappend tree_nets [[[sta::sta_to_db_pin [lindex $register_pins 0]] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
