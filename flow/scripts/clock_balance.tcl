# Latency balancing of the clock groups after the tree, then timing repair

# A group is every register and register file that one clock gate (or the
# port, for the ungated registers) reaches through buffers alone. The tree
# builder balanced the registers inside each group, and the groups are
# brought to the latest group's mean by buffers at their heads. At the top,
# the target is instead the slices' clock pins plus the slices' own mean
# insertion (NCE_BALANCE_BLOCK_PINS, NCE_BALANCE_BLOCK_INSERTION_PS), and the
# slices' pins are no group.
if {[info exists ::env(NCE_LEAF_BUFFERS_TO_SINKS)] && $::env(NCE_LEAF_BUFFERS_TO_SINKS)} {
  source [file join [file dirname [info script]] leaf_buffers.tcl]
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(NCE_SDC_FILE)
set_propagated_clock [all_clocks]

# Group (gate or port), head pin and head net of a register's clock pin.
# The walk uses timing objects, since the tree builder's buffer names hold a
# slash.
proc clock_source {pin} {
  set entry $pin
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { return [list PORT $entry $net] }
    set inst [[lindex $driver 0] instance]
    # A trunk buffer heads its group, or every group would be delayed at the port
    if {[string match clk_trunk* [get_full_name $inst]]} { return [list [get_full_name $inst] $entry $net] }
    if {[string match BUF* [get_property $inst ref_name]] && ![string match clk_delay* [get_full_name $inst]]} {
      set pin [get_pins -of_objects $inst -filter "direction == input"]
      set entry $pin
      continue
    }
    # A leaf gate's group is delayed ahead of the gate, which keeps its own
    # load unchanged.
    if {[string match ICG* [get_property $inst ref_name]] && ![string match u_gate_root/* [get_full_name $inst]]} {
      set entry [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
      set net [get_nets -of_objects $entry]
    }
    return [list [get_full_name $inst] $entry $net]
  }
}

set margin [expr {$::env(NCE_BALANCE_STEP_PS) * 1e-12}]
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set blocks [expr {[info exists ::env(NCE_BALANCE_BLOCK_PINS)] ? $::env(NCE_BALANCE_BLOCK_PINS) : ""}]
  set arrivals [dict get [::clock_arrival::latencies [lmap pin [get_pins -quiet $blocks] { get_property [get_cells -of_objects $pin] ref_name }]] core_clk]

  # The register files' Liberty makes only rclk a register clock, so their
  # write clocks join by name.
  foreach pin [get_pins -hierarchical $::env(NCE_BALANCE_EXTRA_PINS)] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if {$clock eq "core_clk"} { dict set arrivals $pin $corners }
    }
  }

  # Mean latency, head pins and source net of each group
  set groups {}
  dict for {pin corners} $arrivals {
    set time [tcl::mathfunc::max {*}[dict values $corners]]
    lassign [clock_source $pin] source entry net
    dict lappend groups $source $time
    dict set heads $source [get_full_name $entry] $entry
    dict set nets $source $net
  }
  set means {}
  dict for {source times} $groups {
    dict set means $source [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  # The target stays the latest group of the first round, because padding
  # one group changes its neighbours' trunk loads and would chase the maximum.
  if {!$round && $blocks eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
  if {!$round && $blocks ne ""} {
    set times {}
    foreach pin [get_pins $blocks] {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {$clock eq "core_clk"} { lappend times [tcl::mathfunc::max {*}[dict values $corners]] }
      }
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $::env(NCE_BALANCE_BLOCK_INSERTION_PS) * 1e-12}]
    puts [format "Clock balance: block pins at %s ps" [join [lmap time $times { format %.1f [expr {$time * 1e12}] }] " "]]
  }

  # One buffer ahead of every group that is more than half a step early
  set inserted 0
  dict for {source mean} $means {
    if {$target - $mean < $margin / 2} continue
    set pins [dict values [dict get $heads $source]]
    lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(NCE_BALANCE_BUFFER) -net [dict get $nets $source] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_balance -net_name clk_balance_net
    incr inserted
  }
  unset heads
  set late [llength [lmap mean [dict values $means] { if {$mean <= $target + $margin / 2} continue; set mean }]]
  puts [format "Clock balance round %d: target %.1f ps, %d groups, %d buffers, %d groups late" \
    $round [expr {$target * 1e12}] [dict size $means] $inserted $late]
  if {!$inserted} break
}
global_connect
detailed_placement

source [file join [file dirname [info script]] post_cts.tcl]
