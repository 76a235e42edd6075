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

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $pins]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Leaf gates in groups by k-means on their pin positions
set group_count [expr {max(1, int(ceil([llength $gate_pins] / double($::env(NCE_TRUNK_FANOUT)))))}]
set centres {}
set sorted [lsort -command {apply {{a b} {
  lassign [pin_location $a] ax ay
  lassign [pin_location $b] bx by
  expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
}}} $gate_pins]
for {set k 0} {$k < $group_count} {incr k} {
  lappend centres [pin_location [lindex $sorted [expr {$k * [llength $sorted] / $group_count}]]]
}
for {set round 0} {$round < 20} {incr round} {
  set members [lrepeat $group_count {}]
  foreach pin $gate_pins {
    lassign [pin_location $pin] x y
    set best 0
    set best_distance 1e30
    for {set k 0} {$k < $group_count} {incr k} {
      lassign [lindex $centres $k] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    lset members $best [concat [lindex $members $best] [list $pin]]
  }
  set centres {}
  foreach group $members {
    if {[llength $group]} { lappend centres [centroid $group] } else { lappend centres {0 0} }
  }
}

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
