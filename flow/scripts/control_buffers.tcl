# Buffer trees on the static control inputs, ahead of the clock tree
#
# The flow constraints hold test_mode at 0 by case analysis, so neither
# buffer_ports nor repair_design touches its net, which reaches every clock
# gate's SE pin straight from the port. Any control port whose net still has
# more than NCE_CONTROL_FANOUT loads here gets a two-level tree: one buffer
# near the port and one for each k-means group of loads. The other control
# ports are free in the flow constraints and were buffered by repair.

source [file join [file dirname [info script]] clock_groups.tcl]

set control_block [ord::get_db_block]
set control_dbu [$control_block getDbUnitsPerMicron]
set control_fanout $::env(NCE_CONTROL_FANOUT)

foreach port_name {test_mode scan_en core_rst_n ring_rst_n} {
  set port_net [$control_block findNet $port_name]
  set loads [get_pins -of_objects [get_nets $port_name] -filter "direction == input"]
  if {[llength $loads] <= $control_fanout} {
    puts "Control net $port_name: [llength $loads] loads, left to repair"
    continue
  }

  # Leaf buffers at the centres of their groups
  lassign [kmeans_groups $loads $control_fanout {$x}] members centres
  set leaf_inputs {}
  foreach group $members centre $centres {
    if {![llength $group]} continue
    lassign $centre x y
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
  insert_buffer -buffer_cell $::env(NCE_CONTROL_ROOT_BUFFER) -net $port_name -load_pins $leaf_inputs \
    -location [list [expr {$root_x / double($control_dbu)}] [expr {$root_y / double($control_dbu)}]] \
    -buffer_name ${port_name}_root -net_name ${port_name}_root_net
  puts "Control net $port_name: [llength $loads] loads behind [llength $leaf_inputs] leaf buffers and a root buffer"
}
