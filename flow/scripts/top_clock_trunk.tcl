# Top clock trunk from the core_clk port to the slices' clock pins and the
# spine's leaf groups, ahead of the tree builder

set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] control_buffers.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_net [$block findNet core_clk]

# Leaf clock gates in LVT at x4, as in the slice
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^ICG(x[0-9a-zA-Z]+)_ASAP7_75t_R$} $name -> drive]} continue
  if {$drive eq "x1"} { set drive x4 }
  $inst swapMaster [$db findMaster ICG${drive}_ASAP7_75t_L]
}

# Sinks of the port: slice clock pins, leaf gates and ungated registers
set slice_pins {}
set gate_pins {}
set register_pins {}
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master getName] eq "nce_slice"} {
    lappend slice_pins $pin
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
  }
}

source [file join [file dirname [info script]] clock_groups.tcl]

# insert_buffer appends a number to the names, so buffers are kept by handle
proc trunk_buffer {net pins x y name {cell ""}} {
  if {$cell eq ""} { set cell $::env(NCE_TRUNK_BUFFER) }
  return [insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
}

proc input_pin {buffer} { return [get_pins -of_objects $buffer -filter "direction == input"] }
proc output_net {buffer} { return [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]] }

# Spine centre line, south margin and the gap between the slice rows
set spine_x 0.0
set slice_ys {}
foreach pin $slice_pins {
  lassign [pin_location $pin] x y
  set spine_x [expr {$spine_x + $x / double($dbu) / [llength $slice_pins]}]
  lappend slice_ys [expr {$y / double($dbu)}]
}
set south_y [tcl::mathfunc::min {*}$slice_ys]
set north_y [tcl::mathfunc::max {*}$slice_ys]
set middle_y [expr {($south_y + $north_y) / 2}]
set margin_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 3.0}]

# Branches to the slice pins, one buffer for each slice row on the spine's
# centre line, so that all four pins see the same wire
set south_pins {}
set north_pins {}
foreach pin $slice_pins {
  lassign [pin_location $pin] x y
  if {$y / double($dbu) < $middle_y} { lappend south_pins $pin } else { lappend north_pins $pin }
}
trunk_buffer core_clk $south_pins $spine_x $south_y clk_trunk_south
trunk_buffer core_clk $north_pins $spine_x $north_y clk_trunk_north

# The spine's own sinks sit behind a delay chain at the middle. The slices
# add their own tree (about 300 ps) behind their pins, and the chain brings
# the spine's registers close to that before the balancing step.
set chain_net core_clk
if {$::env(NCE_TOP_DELAY_BUFFERS) > 0} {
  set stage_buffer [trunk_buffer core_clk [concat $gate_pins $register_pins] $spine_x $middle_y clk_delay]
  set chain_net [output_net $stage_buffer]
  for {set stage 1} {$stage < $::env(NCE_TOP_DELAY_BUFFERS)} {incr stage} {
    set stage_buffer [trunk_buffer core_clk [input_pin $stage_buffer] $spine_x $middle_y clk_delay $::env(NCE_TOP_DELAY_CELL)]
  }
}

# Leaf gates in groups by k-means on their positions, one buffer each
lassign [kmeans_groups $gate_pins $::env(NCE_TRUNK_FANOUT) {$y}] members centres

set index 0
foreach group $members centre $centres {
  if {![llength $group]} continue
  lassign $centre x y
  trunk_buffer $chain_net $group [expr {$x / $dbu}] [expr {$y / $dbu}] clk_trunk_$index
  incr index
}
lassign [centroid $register_pins] x y
trunk_buffer $chain_net $register_pins [expr {$x / $dbu}] [expr {$y / $dbu}] clk_trunk_registers

# Up the spine from the south margin, and from the port along the margin
set middle [trunk_buffer core_clk [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] $spine_x $middle_y clk_trunk_middle]
set foot [trunk_buffer core_clk [input_pin $middle] $spine_x $margin_y clk_trunk_foot]
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
trunk_buffer core_clk [input_pin $foot] [expr {[$port_box xMin] / double($dbu) + 2.0}] $margin_y clk_trunk_port
global_connect
puts "Clock trunk: [llength $slice_pins] slice pins, $index group buffers for [llength $gate_pins] leaf gates, [llength $register_pins] ungated registers, $::env(NCE_TOP_DELAY_BUFFERS) delay stages"

# The tree builder works below the trunk only, and on the ring clock
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [$net getITermCount] >= 3} { lappend tree_nets [$net getName] }
  }
}
lappend tree_nets [[[sta::sta_to_db_pin [lindex $register_pins 0]] getNet] getName]

# The ring clock's tree hangs below the buffers from its pin (port_cells.tcl),
# since the tree builder skips a net that already drives a clock buffer
set ring_net [$block findNet ring_clk]
set ring_buffers 0
while 1 {
  set loads {}
  foreach iterm [$ring_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set ring_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  incr ring_buffers
}
if {$ring_buffers != 2} {
  utl::error FLW 902 "ring_clk passes $ring_buffers buffers before its tree, not its port and root buffers"
}
lappend tree_nets [$ring_net getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
