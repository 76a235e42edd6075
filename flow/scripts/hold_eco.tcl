# Hold ECO on the routed top, on extracted parasitics at each corner
#
# The flow repairs hold on global-route estimates, and extraction reads some
# register inputs worse than that. This session runs after the fill step
# (route_eco.tcl), on the routed and filled database: it extracts the design, reads
# the parasitics for both corners, and puts a chain of NCE_HOLD_BUFFER in
# front of every data input (of a register, register file, clock gate or
# slice) whose hold slack is under
# NCE_ECO_HOLD_MARGIN_PS, one buffer per NCE_HOLD_STEP_PS that it lacks, as
# far as its setup slack allows three steps for each buffer (a buffer is
# about three times slower at SS than at FF). Only the new buffers are
# placed, every other cell is locked, and detailed route runs again on
# every net from the global route's guides. A design with no input under the
# margin passes through unchanged. Setup at SS and hold at FF are reported
# on a fresh extraction afterwards.
#
# The same session repairs slew on the extracted parasitics. Detailed route
# ran some long nets through the crowded spine on M3 at 2.7 times their
# length (run r26: the net from the south-edge buffer of s_axis_tdata[446] to
# its input buffer took 262 um for 95 um apart, 9.4 kOhm, 0.47 ns of slew
# against 0.32 ns), which no estimate before routing sees. Every pin whose
# slew is within NCE_ECO_SLEW_MARGIN_PS of its limit gets a buffer
# (NCE_ECO_SLEW_BUFFER) halfway between its net's driver and it, which takes
# that pin and the net's other such pins; where the driver's own output is
# over, the buffer takes the half of the loads that lies furthest from it.
# Clock nets are left to the clock steps and only listed.
#
# The same session moves the top's core_clk sinks into the window that flat
# timing's skew limit leaves beside the slices' sinks (clock_skew_eco.tcl):
# delay buffers in front of early leaf drivers, late groups' balancing
# buffers taken out, and late registers moved to a nearer leaf.

foreach var {RCX_RULES NCE_SLEW_LIMIT_PS NCE_SLEW_BLOCKS NCE_ECO_SLEW_MARGIN_PS NCE_ECO_SLEW_BUFFER NCE_ECO_CLOCK_SLEW_PS NCE_ECO_CLOCK_BUFFER NCE_ECO_HOLD_MARGIN_PS NCE_ECO_HOLD_BLOCK_MARGIN_PS NCE_HOLD_STEP_PS NCE_HOLD_BUFFER
  NCE_ECO_PORT_CELL_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER OR_SEED} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "hold_eco: $var is not set"
  }
}

source [file join [file dirname [info script]] hold_buffers.tcl]
source [file join [file dirname [info script]] port_cells_eco.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
set eco_block [ord::get_db_block]
set eco_margin $::env(NCE_ECO_HOLD_MARGIN_PS)
set eco_block_margin $::env(NCE_ECO_HOLD_BLOCK_MARGIN_PS)
set eco_step $::env(NCE_HOLD_STEP_PS)
set eco_buffer $::env(NCE_HOLD_BUFFER)
set_propagated_clock [all_clocks]

proc eco_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Worst over the corners: setup is the slow corner's, hold the fast one's
proc eco_report {label} {
  puts "Hold ECO $label:"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}

define_process_corner -ext_model_index 0 X
eco_extract 6_eco_before
eco_report before

# Inputs under the margin, read before any edit
set eco_short {}
set eco_skipped 0
# Path ends die at the next timing update, so they are read out first
set eco_ends {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {max($eco_margin, $eco_block_margin)}] \
  -group_path_count 5000 -endpoint_path_count 1] {
  lappend eco_ends [list [get_property $path endpoint] [get_property $path slack]]
}
foreach end $eco_ends {
  lassign $end pin slack
  # Inputs of a slice keep more, since flat timing reads them worse than
  # the slice's view does
  set margin $eco_margin
  if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set margin $eco_block_margin
  }
  if {$slack >= $margin} continue
  # A hold endpoint is a data input of a register, register file, clock gate
  # or slice; only output ports are left, since their delay is the budget's
  if {[$pin is_top_level_port]} {
    puts "Hold ECO: port [get_full_name $pin] at [format %.2f $slack] ps is left"
    incr eco_skipped
    continue
  }
  set need [expr {int(ceil(($margin - $slack) / double($eco_step)))}]
  set room [expr {int(floor([get_property $pin slack_max] / (3.0 * $eco_step)))}]
  set count [expr {min($need, $room)}]
  if {$count < $need} {
    puts "Hold ECO: [get_full_name $pin] at [format %.2f $slack] ps needs $need buffers,\
      setup slack [format %.2f [get_property $pin slack_max]] ps allows $room"
  }
  if {$count < 1} {
    incr eco_skipped
    continue
  }
  lappend eco_short [list $pin $count]
}
puts "Hold ECO: [llength $eco_short] inputs to buffer, $eco_skipped left as they are"

# Pins near or over their slew limit, read before any edit: the design's
# limit is lowered by the margin for the report, and set back afterwards
set eco_slew_report $::env(REPORTS_DIR)/6_eco_slew.rpt
set eco_slew_limit $::env(NCE_SLEW_LIMIT_PS)
set_max_transition [expr {$eco_slew_limit - $::env(NCE_ECO_SLEW_MARGIN_PS)}] [current_design]
sta::redirect_file_begin $eco_slew_report
report_check_types -max_slew -violators -digits 2
sta::redirect_file_end
set_max_transition $eco_slew_limit [current_design]
set eco_slew_pins {}
set eco_slew_file [open $eco_slew_report]
foreach line [split [read $eco_slew_file] \n] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
    error "hold_eco: unparsed line in $eco_slew_report: $line"
  }
  dict set eco_slew_pins $name $slew
}
close $eco_slew_file
# Violating loads by net; a driver over its limit gives its far half
set eco_slew_nets {}
set eco_slew_left 0
dict for {name slew} $eco_slew_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
    if {[llength $pin] == 1} {
      puts "Slew ECO: port $name at $slew ps is left"
      incr eco_slew_left
      continue
    }
    error "hold_eco: slew pin $name not found"
  }
  set db_pin [sta::sta_to_db_pin $pin]
  # The lowered limit is the design's: a register file's pin keeps its own
  # Liberty limit, which the lowered one would hide. The slice's views carry
  # the kit's limit on their inputs (NCE_SLEW_BLOCKS), so its pins are
  # buffered like a cell's.
  set eco_master [[$db_pin getInst] getMaster]
  if {[$eco_master isBlock] && [lsearch -exact $::env(NCE_SLEW_BLOCKS) [$eco_master getName]] < 0} {
    puts "Slew ECO: block pin $name at $slew ps is left to its own limit"
    incr eco_slew_left
    continue
  }
  set net [$db_pin getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [get_property $pin is_clock]} {
    puts "Slew ECO: clock pin $name at $slew ps is left to the clock steps"
    incr eco_slew_left
    continue
  }
  if {[$db_pin isOutputSignal]} {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    lassign [$db_pin getAvgXY] found dx dy
    set keyed [lmap load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      list $load [expr {abs($x - $dx) + abs($y - $dy)}]
    }]
    set sorted [lmap item [lsort -real -decreasing -index 1 $keyed] { lindex $item 0 }]
    set far [lrange $sorted 0 [expr {max(1, [llength $sorted] / 2) - 1}]]
    foreach load $far { dict set eco_slew_nets [$net getName] [get_full_name $load] $load }
  } else {
    dict set eco_slew_nets [$net getName] $name $pin
  }
}
puts "Slew ECO: [dict size $eco_slew_pins] pins within $::env(NCE_ECO_SLEW_MARGIN_PS) ps of the limit,\
  [dict size $eco_slew_nets] nets to buffer, $eco_slew_left left"

# Register clock pins over NCE_ECO_CLOCK_SLEW_PS at the slow corner. Detailed
# route took some short leaf nets of the dealer on M2 and M3 around the
# crowded spine (trial of run r28: a one-sink leaf 41 um from its BUFx12f
# driver routed with 2.9 kOhm and 22 fF, 105 ps of slew at TT against
# 60 ps). Each such net gets one NCE_ECO_CLOCK_BUFFER halfway between its
# driver and the pins over the limit, as the slew step does for data pins.
# Pins of slices and register files keep their own Liberty limits.
set eco_clock_limit $::env(NCE_ECO_CLOCK_SLEW_PS)
set eco_clock_nets {}
foreach pin [all_registers -clock_pins] {
  # Liberty time unit of the kit: ps
  set slew [get_property $pin slew_max]
  if {$slew <= $eco_clock_limit} continue
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[[$db_pin getInst] getMaster] isBlock]} {
    puts "Clock ECO: block pin [get_full_name $pin] at [format %.1f $slew] ps is left to its own limit"
    continue
  }
  set net [$db_pin getNet]
  puts "Clock ECO: [get_full_name $pin] at [format %.1f $slew] ps on [$net getName]"
  dict set eco_clock_nets [$net getName] [get_full_name $pin] $pin
}
puts "Clock ECO: [dict size $eco_clock_nets] clock nets to buffer"

# One buffer per net, halfway between the driver and the pins it takes
proc eco_slew_buffers {nets cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {net_name iterms} $nets {
    # iterms: STA pins by name
    set net [$block findNet $net_name]
    set driver_xy {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found dx dy; set driver_xy [list $dx $dy] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      lassign [$bterm getFirstPinLocation] found dx dy
      set driver_xy [list $dx $dy]
    }
    if {$driver_xy eq ""} { error "hold_eco: net $net_name has no driver" }
    set pins [dict values $iterms]
    set sx 0.0
    set sy 0.0
    foreach pin $pins { lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
    set x [expr {([lindex $driver_xy 0] + $sx / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {([lindex $driver_xy 1] + $sy / [llength $pins]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] -load_pins $pins \
      -location [list $x $y] -buffer_name slew_eco_ -net_name slew_eco_net_
    incr added
  }
  return $added
}

# Flat clock skew, read before any edit as well (clock_skew_eco.tcl)
source [file join [file dirname [info script]] clock_skew_eco.tcl]
set eco_skew_plan [skew_eco_plan]
set eco_skew_count [expr {[llength [dict get $eco_skew_plan early]] + [llength [dict get $eco_skew_plan late]] + [llength [dict get $eco_skew_plan moved]]}]
puts "Skew ECO: [llength [dict get $eco_skew_plan early]] early leaf drivers, [llength [dict get $eco_skew_plan late]] late gates, [llength [dict get $eco_skew_plan moved]] registers to a nearer leaf"

# Port cells further than NCE_ECO_PORT_CELL_UM from their pins, read before
# any edit; the ECO's own buffers are looked at again after its insertions
set eco_port_far [port_cells_far $eco_block $::env(NCE_ECO_PORT_CELL_UM)]
puts "Port ECO: [llength $eco_port_far] port cells further than $::env(NCE_ECO_PORT_CELL_UM) um from their pins"

if {[llength $eco_short] || [dict size $eco_slew_nets] || [dict size $eco_clock_nets] || $eco_skew_count ||
    [llength $eco_port_far]} {
  # Filler masters, to place the fill again afterwards
  set fill_masters {}
  foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set fill_masters [[$inst getMaster] getName] 1
    }
  }
  if {![dict size $fill_masters]} { error "hold_eco: no filler cells found" }
  set before {}
  foreach inst [$eco_block getInsts] { dict set before [$inst getName] 1 }

  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  # The placer's grid is set up with every cell locked, before the first
  # insertion: a buffer in front of a single pin is legalised at once, and
  # without that grid the placer stopped on a floating-point exception
  # (dry run on the routed top of r29)
  set held {}
  foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held $inst }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  set slew_added [eco_slew_buffers $eco_slew_nets $::env(NCE_ECO_SLEW_BUFFER)]
  set added [nce_buffer_pins $eco_short $eco_buffer hold_eco_]
  puts "Slew ECO: $slew_added buffers"
  set clock_added [eco_slew_buffers $eco_clock_nets $::env(NCE_ECO_CLOCK_BUFFER)]
  puts "Clock ECO: $clock_added buffers"
  lassign [skew_eco_apply $eco_skew_plan] skew_added skew_removed
  puts "Skew ECO: $skew_added buffers added, $skew_removed balancing buffers taken out"

  # Port cells onto their pins, then legalized with the new buffers
  set port_moved {}
  foreach name [port_cells_to_pins $eco_block [port_cells_far $eco_block $::env(NCE_ECO_PORT_CELL_UM)]] {
    dict set port_moved $name 1
  }

  # Only the new buffers and the port cells moved above may move
  set locked {}
  foreach inst [$eco_block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $port_moved [$inst getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set port_left [port_cells_far $eco_block $::env(NCE_ECO_PORT_CELL_UM)]
  puts "Port ECO: [dict size $port_moved] port cells moved to their pins, [llength $port_left] still further than $::env(NCE_ECO_PORT_CELL_UM) um"
  foreach entry $port_left {
    puts [format "Port ECO: %s of %s still %.2f um from its pin" [[lindex $entry 0] getName] [lindex $entry 2] [lindex $entry 1]]
  }

  set touched 0
  foreach inst [$eco_block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { incr touched }
      }
    }
  }
  puts "Hold ECO: $added buffers at [llength $eco_short] inputs, $touched pins on their nets"
  global_route -end_incremental
  # Detailed route keeps the guides and routes every net again. With only
  # the new buffers' nets stripped (the first trial on the routed slice), its
  # first pass laid new wires over the old ones and stood at 697,593
  # violations at 90%.
  set stripped 0
  foreach net [$eco_block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  puts "Hold ECO: wires of $stripped nets removed, guides kept"

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "hold_eco: unrouted nets after the ECO's detailed route"
  }
  filler_placement [dict keys $fill_masters]
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
