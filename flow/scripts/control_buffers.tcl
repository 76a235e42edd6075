# Buffer trees on the static control inputs, ahead of the clock tree
#
# The flow constraints hold test_mode at 0 by case analysis, so neither
# buffer_ports nor repair_design touches its net, which reaches every clock
# gate's SE pin straight from the port. Any control port whose net still has
# more than NCE_CONTROL_FANOUT loads here gets a two-level tree: one buffer
# near the port and one for each k-means group of loads. The other control
# ports are free in the flow constraints and were buffered by repair. Leaves
# far from the root are reached through repeaters.

source [file join [file dirname [info script]] clock_groups.tcl]

set control_block [ord::get_db_block]
set control_dbu [$control_block getDbUnitsPerMicron]
set control_fanout $::env(NCE_CONTROL_FANOUT)
set control_span [expr {$::env(NCE_CONTROL_SPAN_UM) * $control_dbu}]

# A group wider than the span is halved along its longer side, again until
# it fits. The k-means groups alone put 24 clock-gate SE pins over 107 um
# behind one leaf buffer, at 0.51 ns of slew (trial r25).
proc control_split {pins span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || max($width, $height) <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap pin $pins { list $pin [lindex [pin_location $pin] $axis] }]
  set sorted [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [control_split [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [control_split [lrange $sorted $half end] $span]]
}

foreach port_name {test_mode scan_en core_rst_n ring_rst_n} {
  set port_net [$control_block findNet $port_name]
  set loads [get_pins -of_objects [get_nets $port_name] -filter "direction == input"]
  if {[llength $loads] <= $control_fanout} {
    puts "Control net $port_name: [llength $loads] loads, left to repair"
    continue
  }

  # Leaf buffers at the centres of their groups
  set members {}
  foreach group [lindex [kmeans_groups $loads $control_fanout {$x}] 0] {
    if {[llength $group]} { lappend members {*}[control_split $group $control_span] }
  }
  set leaf_inputs {}
  foreach group $members {
    lassign [centroid $group] x y
    set leaf [insert_buffer -buffer_cell $::env(NCE_CONTROL_LEAF_BUFFER) -net $port_name -load_pins $group \
      -location [list [expr {$x / $control_dbu}] [expr {$y / $control_dbu}]] \
      -buffer_name ${port_name}_leaf -net_name ${port_name}_leaf_net]
    lappend leaf_inputs [get_pins -of_objects $leaf -filter "direction == input"]
  }

  # Root buffer just inside the port
  set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set core [$control_block getCoreArea]
  set root_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + 2 * $control_dbu), [$core xMax] - 2 * $control_dbu)}]
  set root_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + 2 * $control_dbu), [$core yMax] - 2 * $control_dbu)}]

  # Repeaters toward far leaves. The root alone drove leaves up to 210 um
  # away over 52 fF of wire, whose far ends saw 0.445 ns of slew (r24), so
  # a leaf beyond NCE_CONTROL_REACH_UM gets a repeater every that distance
  # on the straight line from the root.
  set reach [expr {$::env(NCE_CONTROL_REACH_UM) * $control_dbu}]
  set repeaters 0
  foreach input $leaf_inputs {
    lassign [pin_location $input] x y
    set steps [expr {int(ceil((abs($x - $root_x) + abs($y - $root_y)) / double($reach)))}]
    set target $input
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
      set repeat_x [expr {($root_x + ($x - $root_x) * $step / double($steps)) / $control_dbu}]
      set repeat_y [expr {($root_y + ($y - $root_y) * $step / double($steps)) / $control_dbu}]
      set repeater [insert_buffer -buffer_cell $::env(NCE_CONTROL_ROOT_BUFFER) -net $port_name -load_pins $target \
        -location [list $repeat_x $repeat_y] -buffer_name ${port_name}_repeat -net_name ${port_name}_repeat_net]
      set target [get_pins -of_objects $repeater -filter "direction == input"]
      incr repeaters
    }
    lset leaf_inputs [lsearch -exact $leaf_inputs $input] $target
  }

  insert_buffer -buffer_cell $::env(NCE_CONTROL_ROOT_BUFFER) -net $port_name -load_pins $leaf_inputs \
    -location [list [expr {$root_x / double($control_dbu)}] [expr {$root_y / double($control_dbu)}]] \
    -buffer_name ${port_name}_root -net_name ${port_name}_root_net
  puts "Control net $port_name: [llength $loads] loads behind [llength $leaf_inputs] leaf buffers, $repeaters repeaters and a root buffer"
}
