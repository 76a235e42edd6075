# Flat clock skew step of the route ECO (hold_eco.tcl), on extracted
# parasitics with both corners loaded
#
# Flat timing reads core_clk at every register of the top and of the four
# slices, and its 100 ps skew limit spans both. The slices' sinks lie in a
# window that the top sees as the arrival at each slice's clock pin plus the
# slice's own least and greatest insertion (NCE_ECO_SLICE_SINK_MIN_PS and
# NCE_ECO_SLICE_SINK_MAX_PS). The top's own sinks must then lie between the
# slices' latest sink less the limit and that latest sink, with
# NCE_ECO_SKEW_MARGIN_PS kept at the early end.
#
# In the routed top of run r29 the two ends were set by long clock wires:
# the late end by 14 registers below two leaf buffers of the egress head
# gate, whose feeding net took 67 ps of wire delay at SS to them (slew 208 ps
# at their inputs), and the early end by the leaf nets of the trunk-register
# tree's short branch, 440 ps against 480 to 539 ps at the slices.
#
# - Early leaf drivers, whose first sink arrives before the window: a chain
#   of NCE_BALANCE_BUFFER right after the driver, taking all its loads (the
#   net above keeps its load, so the neighbouring leaves keep their
#   arrival), as many as the shortfall needs at the buffer's delay measured
#   on the tree's own balancing buffers, as far as the window's late end,
#   the sinks' hold slack at FF (less NCE_ECO_SKEW_HOLD_MARGIN_PS) and
#   their outputs' setup slack at SS allow.
# - Late sinks, after the window: the clock buffer inputs on their path whose
#   wire delay from their driver is at least NCE_ECO_CLOCK_WIRE_PS get one
#   NCE_ECO_CLOCK_WIRE_BUFFER halfway along (the slew step's placement), as
#   far as the registers below the net keep the setup slack at SS of the
#   paths they capture from registers elsewhere; paths they launch to
#   registers elsewhere whose hold at FF would drop under the margin get the
#   hold step's buffers at their endpoint.
#
# skew_eco_plan reads the design before any edit and returns a dict with
# the keys early (list of {driver_pin count}), late (dict net -> load pins
# by name) and hold (list of {endpoint count}), which skew_eco_apply then
# inserts.

foreach var {NCE_ECO_SLICE_SINK_MIN_PS NCE_ECO_SLICE_SINK_MAX_PS NCE_ECO_SKEW_MARGIN_PS NCE_ECO_SKEW_HOLD_MARGIN_PS NCE_FLAT_SKEW_LIMIT_PS
  NCE_BALANCE_BUFFER NCE_ECO_CLOCK_WIRE_PS NCE_ECO_CLOCK_WIRE_GAIN NCE_ECO_CLOCK_WIRE_BUFFER NCE_HOLD_STEP_PS NCE_HOLD_BUFFER NCE_ECO_HOLD_MARGIN_PS NCE_ECO_SETUP_MARGIN_PS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "clock_skew_eco: $var is not set"
  }
}

# Driver pin of a net, or "" when a port drives it
proc skew_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $pin
  }
  return ""
}

proc skew_is_buffer {pin} {
  return [string match BUF* [get_property [$pin instance] ref_name]]
}

# Worst hold slack (FF) at a cell's data inputs and setup slack (SS) at its
# outputs; timing units of the kit are ps
proc skew_cell_slacks {inst} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -of_objects $inst] {
    set dir [get_property $pin direction]
    if {$dir eq "input" && ![llength [get_property $pin clocks]]} {
      set s [get_property $pin slack_min]
      if {[string is double -strict $s] && $s < $hold} { set hold $s }
    } elseif {$dir eq "output"} {
      set s [get_property $pin slack_max]
      if {[string is double -strict $s] && $s < $setup} { set setup $s }
    }
  }
  return [list $hold $setup]
}

# Delay of the balancing buffer in the design: mean of A to Y at SS (late)
# and at FF (early) over the tree's clk_balance cells
proc skew_buffer_delay {} {
  set ss {}
  set ff {}
  foreach inst [get_cells -hierarchical *clk_balance* -filter "ref_name == $::env(NCE_BALANCE_BUFFER)"] {
    set a [get_pins -of_objects $inst -filter "direction == input"]
    set y [get_pins -of_objects $inst -filter "direction == output"]
    lappend ss [expr {[get_property $y arrival_max_rise] - [get_property $a arrival_max_rise]}]
    lappend ff [expr {[get_property $y arrival_min_rise] - [get_property $a arrival_min_rise]}]
  }
  if {![llength $ss]} { error "clock_skew_eco: no $::env(NCE_BALANCE_BUFFER) balancing buffers to measure" }
  return [list [expr {[tcl::mathop::+ {*}$ss] / [llength $ss]}] [expr {[tcl::mathop::+ {*}$ff] / [llength $ff]}]]
}

proc skew_eco_plan {} {
  set limit $::env(NCE_FLAT_SKEW_LIMIT_PS)
  set margin $::env(NCE_ECO_SKEW_MARGIN_PS)
  set wire_min $::env(NCE_ECO_CLOCK_WIRE_PS)
  set hold_margin $::env(NCE_ECO_HOLD_MARGIN_PS)
  set setup_margin $::env(NCE_ECO_SETUP_MARGIN_PS)
  set skew_hold_margin $::env(NCE_ECO_SKEW_HOLD_MARGIN_PS)

  # The slices' window, from their clock pins
  set slice_hi -1e9
  set slice_lo 1e9
  foreach inst [get_cells -filter "ref_name == nce_slice"] {
    set pin [get_pins [get_full_name $inst]/core_clk]
    set at [get_property $pin arrival_max_rise]
    puts [format "Skew ECO: %s at %.1f ps" [get_full_name $pin] $at]
    set slice_hi [expr {max($slice_hi, $at + $::env(NCE_ECO_SLICE_SINK_MAX_PS))}]
    set slice_lo [expr {min($slice_lo, $at + $::env(NCE_ECO_SLICE_SINK_MIN_PS))}]
  }
  if {$slice_hi < 0} { error "clock_skew_eco: no nce_slice instances" }
  set lo [expr {$slice_hi - $limit + $margin}]
  set hi $slice_hi

  # The top's core_clk sinks: register and register-file clock pins
  set top_lo 1e9
  set top_hi -1e9
  set sink_at {}
  set late {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "nce_slice"} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clocks ne "core_clk"} continue
    set at [get_property $pin arrival_max_rise]
    if {![string is double -strict $at]} continue
    set top_lo [expr {min($top_lo, $at)}]
    set top_hi [expr {max($top_hi, $at)}]
    dict set sink_at [get_full_name $pin] $at
    if {$at > $hi} { lappend late [list $pin $at] }
  }
  puts [format "Skew ECO: slices' sinks %.1f to %.1f ps, top's %.1f to %.1f ps at SS; window %.1f to %.1f ps" \
    $slice_lo $slice_hi $top_lo $top_hi $lo $hi]

  lassign [skew_buffer_delay] d_ss d_ff
  puts [format "Skew ECO: %s delays %.1f ps at SS, %.1f ps at FF" $::env(NCE_BALANCE_BUFFER) $d_ss $d_ff]

  # Early leaf drivers: the driver of each net that holds a sink, judged by
  # every register below it (through clock buffers)
  set drivers {}
  dict for {name at} $sink_at {
    set driver [skew_driver [get_nets -of_objects [get_pins $name]]]
    if {$driver ne ""} { dict set drivers [get_full_name $driver] $driver }
  }
  set chosen {}
  dict for {driver_name driver} $drivers {
    set times {}
    set hold 1e9
    set setup 1e9
    set other 0
    foreach cell [skew_sinks_below [$driver instance]] {
      set found 0
      foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $sink_at [get_full_name $pin]]} {
          lappend times [dict get $sink_at [get_full_name $pin]]
          set found 1
        }
      }
      if {!$found} { incr other; continue }
      lassign [skew_cell_slacks $cell] h s
      set hold [expr {min($hold, $h)}]
      set setup [expr {min($setup, $s)}]
    }
    if {![llength $times]} continue
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    if {$first >= $lo} continue
    if {$other} {
      puts "Skew ECO: $driver_name at [format %.1f $first] ps also clocks $other cells that are not core_clk registers, left"
      continue
    }
    set need [expr {int(ceil(($lo - $first) / $d_ss))}]
    set room_late [expr {int(floor(($hi - $last) / $d_ss))}]
    set room_hold [expr {int(floor(($hold - $skew_hold_margin) / $d_ff))}]
    set room_setup [expr {int(floor(($setup - $setup_margin) / $d_ss))}]
    set count [expr {min($need, $room_late, $room_hold, $room_setup)}]
    puts [format "Skew ECO: %s %.1f to %.1f ps, %d sinks, needs %d, room %d late %d hold (%.1f ps) %d setup (%.1f ps)" \
      $driver_name $first $last [llength $times] $need $room_late $room_hold $hold $room_setup $setup]
    if {$count >= 1} { dict set chosen $driver_name $count }
  }
  # A driver below a chosen one is delayed with it
  set early {}
  dict for {driver_name item} $chosen {
    set driver [dict get $drivers $driver_name]
    set covered 0
    while {[skew_is_buffer $driver]} {
      set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
      set driver [skew_driver [get_nets -of_objects $input]]
      if {$driver eq ""} break
      if {[dict exists $chosen [get_full_name $driver]]} { set covered 1; break }
    }
    if {$covered} continue
    lappend early [list $driver_name $item]
  }

  # Late sinks: long clock wires on their path
  set wires {}
  foreach e $late {
    lassign $e pin at
    set net [get_nets -of_objects $pin]
    set driver [skew_driver $net]
    while {$driver ne "" && [skew_is_buffer $driver]} {
      set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
      set up_net [get_nets -of_objects $input]
      set up_driver [skew_driver $up_net]
      if {$up_driver eq ""} break
      set wire [expr {[get_property $input arrival_max_rise] - [get_property $up_driver arrival_max_rise]}]
      if {$wire >= $wire_min} {
        dict set wires [get_full_name $input] [list $input $wire [[[sta::sta_to_db_pin $input] getNet] getName]]
      }
      set driver $up_driver
    }
  }
  # Splitting a net speeds up every load on it, since the far wire's load
  # leaves the driver, so each net is judged as a whole: every register
  # below any of its loads may be clocked earlier by up to
  # NCE_ECO_CLOCK_WIRE_GAIN of the net's longest wire delay at SS, taken as
  # the bound at FF too. Paths they capture from registers outside keep
  # their setup at SS, or the net is left; paths they launch to registers
  # outside that would drop under NCE_ECO_SKEW_HOLD_MARGIN_PS of hold at FF
  # get the hold step's buffers at their endpoint (one per NCE_HOLD_STEP_PS,
  # as far as setup allows three steps a buffer), or the net is left.
  set step $::env(NCE_HOLD_STEP_PS)
  set by_net {}
  dict for {name item} $wires {
    lassign $item input wire net_name
    dict lappend by_net $net_name [list $name $input $wire]
  }
  set late_nets {}
  set hold_pins {}
  dict for {net_name items} $by_net {
    set wire [tcl::mathfunc::max {*}[lmap item $items { lindex $item 2 }]]
    set gain [expr {$::env(NCE_ECO_CLOCK_WIRE_GAIN) * $wire}]
    set net [get_nets -of_objects [lindex [lindex $items 0] 1]]
    set below {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[skew_is_buffer $load]} {
        lappend below {*}[skew_sinks_below [$load instance]]
      } else {
        lappend below [$load instance]
      }
    }
    set inside {}
    foreach reg $below { dict set inside [get_full_name $reg] 1 }
    set worst_setup 1e9
    set fixes {}
    set ok 1
    foreach reg $below {
      # Path ends die at the next timing update, which the setup slack read
      # below starts, so they are read out first (a dead one aborted the
      # tool in run r36)
      set ends {}
      foreach path [find_timing_paths -from $reg -path_delay min -slack_max [expr {$gain + $skew_hold_margin}] \
        -group_path_count 100 -endpoint_path_count 1] {
        lappend ends [list [get_property $path endpoint] [get_property $path slack]]
      }
      foreach item $ends {
        lassign $item end slack
        if {[$end is_top_level_port]} { set ok 0; continue }
        if {[dict exists $inside [get_full_name [$end instance]]]} continue
        set need [expr {int(ceil(($gain + $skew_hold_margin - $slack) / double($step)))}]
        set room [expr {int(floor([get_property $end slack_max] / (3.0 * $step)))}]
        if {$room < $need} { set ok 0 }
        set name [get_full_name $end]
        if {![dict exists $fixes $name] || [lindex [dict get $fixes $name] 1] < $need} {
          dict set fixes $name [list $end $need]
        }
      }
      set data {}
      foreach pin [get_pins -of_objects $reg -filter "direction == input"] {
        if {![llength [get_property $pin clocks]]} { lappend data $pin }
      }
      if {![llength $data]} continue
      set starts {}
      foreach path [find_timing_paths -to $data -path_delay max -slack_max [expr {$gain + $setup_margin}] \
        -group_path_count 100 -endpoint_path_count 1] {
        lappend starts [list [get_property $path startpoint] [get_property $path slack]]
      }
      foreach item $starts {
        lassign $item start slack
        if {[$start is_top_level_port] == 0 && [dict exists $inside [get_full_name [$start instance]]]} continue
        set worst_setup [expr {min($worst_setup, $slack)}]
      }
    }
    if {$worst_setup - $gain < $setup_margin} { set ok 0 }
    puts [format "Skew ECO: %s, %d far loads, longest wire %.1f ps, %d registers below, at most %.1f ps earlier; setup %s, %d endpoints outside for hold buffers%s" \
      $net_name [llength $items] $wire [llength $below] $gain \
      [expr {$worst_setup < 1e9 ? [format %.1f $worst_setup] : "none under that"}] [dict size $fixes] \
      [expr {$ok ? "" : ", left"}]]
    if {!$ok} continue
    foreach item $items {
      lassign $item name input
      dict set late_nets $net_name $name $input
    }
    dict for {name fix} $fixes {
      puts "Skew ECO: hold buffers at $name: [lindex $fix 1]"
      lappend hold_pins $fix
    }
  }
  return [dict create early $early late $late_nets hold $hold_pins]
}

# Register and register-file cells clocked through a clock buffer
proc skew_sinks_below {inst} {
  set found {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
          set load_cell [$load instance]
          if {[skew_is_buffer $load]} {
            lappend next $load_cell
          } else {
            lappend found $load_cell
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Inserts the plan; returns the number of buffers. eco_slew_buffers is the
# route ECO's halfway placement (hold_eco.tcl).
proc skew_eco_apply {plan} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  foreach item [dict get $plan early] {
    lassign $item driver_name count
    set driver [get_pins $driver_name]
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set index 0} {$index < $count} {incr index} {
      # After the driver, taking every load: the net above keeps its load,
      # so the driver's neighbours keep their arrival
      set net [get_nets -of_objects $driver]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell $::env(NCE_BALANCE_BUFFER) -net [get_full_name $net] \
        -load_pins $loads -location $location -buffer_name skew_eco_ -net_name skew_eco_net_
      # The next buffer of a chain goes after this one
      set driver [skew_driver [get_nets -of_objects [lindex $loads 0]]]
      incr added
    }
  }
  incr added [eco_slew_buffers [dict get $plan late] $::env(NCE_ECO_CLOCK_WIRE_BUFFER)]
  incr added [nce_buffer_pins [dict get $plan hold] $::env(NCE_HOLD_BUFFER) skew_hold_]
  return $added
}
