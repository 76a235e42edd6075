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
# - Late sinks, past the window or, for port registers, past the band that
#   sign-off's port skew limit (NCE_PORT_SKEW_LIMIT_PS, less
#   NCE_ECO_PORT_SKEW_MARGIN_PS) leaves about the port registers' mean
#   (skew_late_plan): a late gate group loses balancing buffers ahead of its
#   gate, and a late register on a far leaf moves to a nearer leaf of its
#   gate. Paths they launch whose hold at FF would drop under the margin get
#   the hold step's buffers at their endpoint; a move whose captured paths
#   would lose their setup at SS is left.
#
# Until run r36 late sinks got a buffer halfway along long clock wires on
# their path. In r36 that step put a BUFx12f halfway to eleven leaf buffers
# spread over the egress skid gate's far leaves: the net stayed long (54 fF,
# 68 to 107 ps of slew), and the late end went from 579.5 to 585.8 ps where
# the step had reckoned 36 ps of gain. Half a wire's delay returns as the
# buffer's own, so the step was dropped.
#
# skew_eco_plan reads the design before any edit and returns a dict with
# the keys early (list of {driver_pin count}), late (list of {gate count}),
# moved (list of {clock_pin leaf_driver_pin}) and hold (list of {endpoint
# count}), which skew_eco_apply then applies.

foreach var {NCE_ECO_SLICE_SINK_MIN_PS NCE_ECO_SLICE_SINK_MAX_PS NCE_ECO_SKEW_MARGIN_PS NCE_ECO_SKEW_HOLD_MARGIN_PS NCE_FLAT_SKEW_LIMIT_PS
  NCE_BALANCE_BUFFER NCE_PORT_SKEW_LIMIT_PS NCE_ECO_PORT_SKEW_MARGIN_PS NCE_ECO_PORT_SKEW_SKIP NCE_ECO_GATE_SETUP_ALLOWANCE_PS NCE_HOLD_STEP_PS NCE_HOLD_BUFFER NCE_ECO_HOLD_MARGIN_PS NCE_ECO_SETUP_MARGIN_PS} {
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
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "nce_slice"} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clocks ne "core_clk"} continue
    set at [get_property $pin arrival_max_rise]
    if {![string is double -strict $at]} continue
    set top_lo [expr {min($top_lo, $at)}]
    set top_hi [expr {max($top_hi, $at)}]
    dict set sink_at [get_full_name $pin] $at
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

  # Late groups: balancing buffers ahead of their gate come out
  set late_plan [skew_late_plan $sink_at $lo $hi]
  return [dict create early $early late [dict get $late_plan late] moved [dict get $late_plan moved] hold [dict get $late_plan hold]]
}

# Balancing buffers right ahead of a gate's clock pin, nearest the gate
# first, each with the gain at SS and at FF of taking it and every buffer
# between it and the gate out: the gate's clock pin then sits where the
# buffer's input was, so the gain is the arrival at the gate's clock pin less
# the arrival at that input
proc skew_balance_chain {gate} {
  set clk [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  if {[llength $clk] != 1} { return {} }
  set at_ss [get_property $clk arrival_max_rise]
  set at_ff [get_property $clk arrival_min_rise]
  set chain {}
  set pin $clk
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [skew_driver $net]
    if {$driver eq ""} break
    set inst [$driver instance]
    if {![string match *clk_balance* [get_full_name $inst]] || [get_property $inst ref_name] ne $::env(NCE_BALANCE_BUFFER)} break
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
    set input [get_pins -of_objects $inst -filter "direction == input"]
    lappend chain [list [get_full_name $inst] [expr {$at_ss - [get_property $input arrival_max_rise]}] \
      [expr {$at_ff - [get_property $input arrival_min_rise]}]]
    set pin $input
  }
  return $chain
}

# Registers at the ends of the func mode's port paths: setup paths from input
# ports and to output ports, other than those named in
# NCE_ECO_PORT_SKEW_SKIP (clocks, scan and test ports), and other than scan
# inputs of registers. Sign-off's port skew limit holds these registers
# within a band about their mean arrival.
proc skew_port_registers {sink_at} {
  set skip $::env(NCE_ECO_PORT_SKEW_SKIP)
  set inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    set hit 0
    foreach pattern $skip { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    set hit 0
    foreach pattern $skip { if {[string match $pattern [get_name $port]]} { set hit 1 } }
    if {!$hit} { lappend outputs $port }
  }
  set found {}
  set ends {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $path endpoint]
  }
  foreach end $ends {
    if {[$end is_top_level_port]} continue
    if {[regexp {/(SI|SE)$} [get_full_name $end]]} continue
    dict set found [get_full_name [$end instance]] 1
  }
  set starts {}
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend starts [get_property $path startpoint]
  }
  foreach start $starts {
    if {[$start is_top_level_port]} continue
    dict set found [get_full_name [$start instance]] 1
  }
  set registers {}
  dict for {name at} $sink_at {
    set inst [get_full_name [[get_pins $name] instance]]
    if {[dict exists $found $inst]} { dict set registers $inst $at }
  }
  return $registers
}

# Late sinks, past the window's late end or, for port registers, past the
# port band's late end, are moved earlier in two ways:
#
# - A late gate group loses balancing buffers ahead of its gate: as few as
#   bring it inside, as far as its earliest sink stays inside the window and
#   its earliest port register inside the band, and as far as the gate's own
#   enable keeps NCE_ECO_SETUP_MARGIN_PS of setup after the gain and
#   NCE_ECO_GATE_SETUP_ALLOWANCE_PS: the gate's clock pin then takes the
#   slower edge of the net above (run r37: the ingress beat 0 gate's setup
#   time rose by 4.9 ps and its enable's arrival by 5.7 ps after routing,
#   against a 35.8 ps gain). The balancing step matched the groups' means on
#   estimates before routing; run r36 put the egress skid gate's group of
#   pair 1 at 524 to 580 ps at SS behind a 43 ps balancing buffer, against
#   slices' sinks up to 530 ps.
# - A late register on a leaf net whose driver is far from it moves to the
#   nearest leaf net of the same gate, when that leaf's driver is less than
#   half as far and its registers arrive inside the window and the band; its
#   arrival is then reckoned as theirs. Run r36's tree put
#   u_ingress/write_data[6] on a leaf 57 um away with two write_addr
#   registers, 50 ps after the port registers' mean, while a leaf of the same
#   gate 25 um from it clocks its neighbours 38 ps earlier.
#
# Paths between registers that move are judged with both moves. A move is
# left when a path its registers capture would keep less than
# NCE_ECO_SETUP_MARGIN_PS of setup at SS, or a path they launch to an output
# port would drop under NCE_ECO_SKEW_HOLD_MARGIN_PS of hold at FF; other ends
# of such hold paths get the hold step's buffers (one per NCE_HOLD_STEP_PS,
# as far as setup allows three steps a buffer), or the move is left.
proc skew_late_plan {sink_at lo hi} {
  set setup_margin $::env(NCE_ECO_SETUP_MARGIN_PS)
  set gate_allowance $::env(NCE_ECO_GATE_SETUP_ALLOWANCE_PS)
  set hold_margin $::env(NCE_ECO_SKEW_HOLD_MARGIN_PS)
  set band [expr {$::env(NCE_PORT_SKEW_LIMIT_PS) - $::env(NCE_ECO_PORT_SKEW_MARGIN_PS)}]
  set step $::env(NCE_HOLD_STEP_PS)

  set ports [skew_port_registers $sink_at]
  if {![dict size $ports]} { error "clock_skew_eco: no port registers found" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $ports]] / [dict size $ports]}]
  set times [dict values $ports]
  puts [format "Skew ECO: %d port registers, mean %.1f ps, %.1f to %.1f ps at SS; band %.1f to %.1f ps" \
    [dict size $ports] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {$mean - $band}] [expr {$mean + $band}]]
  set port_lo [expr {$mean - $band}]
  set port_hi [expr {$mean + $band}]

  # Sinks by gate: the first clock gate above each sink through buffers
  set groups {}
  dict for {name at} $sink_at {
    set driver [skew_driver [get_nets -of_objects [get_pins $name]]]
    while {$driver ne "" && [skew_is_buffer $driver]} {
      set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
      set driver [skew_driver [get_nets -of_objects $input]]
    }
    if {$driver eq "" || ![string match ICG* [get_property [$driver instance] ref_name]]} continue
    dict lappend groups [get_full_name [$driver instance]] $name
  }

  # Moves: name -> {registers gain_ss gain_ff}; gates: gate -> count;
  # sinks: clock pin name -> leaf driver pin name
  set moves {}
  set gates {}
  set sinks {}
  dict for {gate pins} $groups {
    set all {}
    set port_times {}
    foreach name $pins {
      set at [dict get $sink_at $name]
      lappend all $at
      set inst [get_full_name [[get_pins $name] instance]]
      if {[dict exists $ports $inst]} { lappend port_times $at }
    }
    set first [tcl::mathfunc::min {*}$all]
    set last [tcl::mathfunc::max {*}$all]
    set port_first [expr {[llength $port_times] ? [tcl::mathfunc::min {*}$port_times] : 1e9}]
    set port_last [expr {[llength $port_times] ? [tcl::mathfunc::max {*}$port_times] : -1e9}]
    set over [expr {max($last - $hi, $port_last - $port_hi)}]
    if {$over <= 0} continue
    set gate_setup 1e9
    foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} continue
      set s [get_property $pin slack_max]
      if {[string is double -strict $s]} { set gate_setup [expr {min($gate_setup, $s)}] }
    }
    set chain [skew_balance_chain [get_cells $gate]]
    set count 0
    set gain_ss 0
    set gain_ff 0
    set stop ""
    foreach link $chain {
      lassign $link name g_ss g_ff
      if {$first - $g_ss < $lo || $port_first - $g_ss < $port_lo} { set stop ", early end"; break }
      if {$gate_setup - $g_ss - $gate_allowance < $setup_margin} { set stop ", gate enable setup"; break }
      incr count
      set gain_ss $g_ss
      set gain_ff $g_ff
      if {$g_ss >= $over} break
    }
    puts [format "Skew ECO: %s, %d sinks %.1f to %.1f ps (port registers %s), %.1f ps late, gate enable setup %.1f ps, %d balancing buffers ahead; %d out%s, %.1f ps earlier at SS, %.1f at FF" \
      $gate [llength $pins] $first $last \
      [expr {[llength $port_times] ? [format "%d, %.1f to %.1f" [llength $port_times] $port_first $port_last] : "none"}] \
      $over $gate_setup [llength $chain] $count $stop $gain_ss $gain_ff]
    if {!$count} continue
    dict set gates $gate $count
    dict set moves $gate [list [skew_sinks_below [get_cells $gate]] $gain_ss $gain_ff]
  }

  # Late registers on far leaves, in groups that keep their buffers
  dict for {gate pins} $groups {
    if {[dict exists $gates $gate]} continue
    set leaves [skew_leaf_drivers [get_cells $gate]]
    foreach name $pins {
      set at [dict get $sink_at $name]
      set pin [get_pins $name]
      set reg [$pin instance]
      set is_port [dict exists $ports [get_full_name $reg]]
      if {$at <= $hi && (!$is_port || $at <= $port_hi)} continue
      set own [skew_driver [get_nets -of_objects $pin]]
      if {$own eq ""} continue
      set own_distance [skew_distance $own $pin]
      set best ""
      set best_distance 1e9
      foreach leaf $leaves {
        lassign $leaf driver late_ss late_ff
        if {[get_full_name $driver] eq [get_full_name $own]} continue
        set distance [skew_distance $driver $pin]
        if {$distance >= $own_distance / 2.0 || $distance >= $best_distance} continue
        if {$late_ss > $hi || $late_ss < $lo} continue
        if {$is_port && ($late_ss > $port_hi || $late_ss < $port_lo)} continue
        set best $leaf
        set best_distance $distance
      }
      if {$best eq ""} {
        puts [format "Skew ECO: %s at %.1f ps, %.1f um from its leaf driver, no nearer leaf of its gate inside" \
          $name $at $own_distance]
        continue
      }
      lassign $best driver late_ss late_ff
      set g_ss [expr {$at - $late_ss}]
      set g_ff [expr {[get_property $pin arrival_min_rise] - $late_ff}]
      puts [format "Skew ECO: %s at %.1f ps, %.1f um from %s; %s %.1f um away clocks its registers by %.1f ps: %.1f ps earlier at SS, %.1f at FF" \
        $name $at $own_distance [get_full_name [$own instance]] [get_full_name [$driver instance]] $best_distance \
        $late_ss $g_ss $g_ff]
      if {$g_ss <= 0} continue
      dict set sinks $name [get_full_name $driver]
      dict set moves $name [list [list $reg] $g_ss $g_ff]
    }
  }

  # Drop moves whose paths can't take them until the rest hold
  while 1 {
    set gains {}
    dict for {key item} $moves {
      lassign $item registers g_ss g_ff
      foreach reg $registers { dict set gains [get_full_name $reg] [list $g_ss $g_ff] }
    }
    set fixes {}
    set failed {}
    dict for {key item} $moves {
      lassign $item registers g_ss g_ff
      set ok 1
      foreach reg $registers {
        # Path ends die at the next timing update, which a slack read
        # starts, so each search is read out first
        set ends {}
        foreach path [find_timing_paths -from $reg -path_delay min -slack_max [expr {$g_ff + $hold_margin}] \
          -group_path_count 100 -endpoint_path_count 1] {
          lappend ends [list [get_property $path endpoint] [get_property $path slack]]
        }
        foreach item $ends {
          lassign $item end slack
          set e_ss 0
          set e_ff 0
          if {![$end is_top_level_port] && [dict exists $gains [get_full_name [$end instance]]]} {
            lassign [dict get $gains [get_full_name [$end instance]]] e_ss e_ff
          }
          set after [expr {$slack - $g_ff + $e_ff}]
          if {$after >= $hold_margin} continue
          if {[$end is_top_level_port]} {
            puts [format "Skew ECO: %s: hold to port %s would be %.1f ps" $key [get_full_name $end] $after]
            set ok 0
            continue
          }
          set need [expr {int(ceil(($hold_margin - $after) / double($step)))}]
          set room [expr {int(floor(([get_property $end slack_max] - $e_ss) / (3.0 * $step)))}]
          if {$room < $need} {
            puts [format "Skew ECO: %s: hold at %s would be %.1f ps, needs %d buffers, setup allows %d" \
              $key [get_full_name $end] $after $need $room]
            set ok 0
          }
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
        foreach path [find_timing_paths -to $data -path_delay max -slack_max [expr {$g_ss + $setup_margin}] \
          -group_path_count 100 -endpoint_path_count 1] {
          lappend starts [list [get_property $path startpoint] [get_property $path slack]]
        }
        foreach item $starts {
          lassign $item start slack
          set s_ss 0
          if {![$start is_top_level_port] && [dict exists $gains [get_full_name [$start instance]]]} {
            set s_ss [lindex [dict get $gains [get_full_name [$start instance]]] 0]
          }
          set after [expr {$slack - $g_ss + $s_ss}]
          if {$after < $setup_margin} {
            puts [format "Skew ECO: %s: setup from %s would be %.1f ps" $key [get_full_name $start] $after]
            set ok 0
          }
        }
      }
      if {!$ok} { lappend failed $key }
    }
    if {![llength $failed]} break
    foreach key $failed {
      puts "Skew ECO: $key left"
      dict unset moves $key
      dict unset gates $key
      dict unset sinks $key
    }
  }
  set late {}
  dict for {gate count} $gates { lappend late [list $gate $count] }
  set moved {}
  dict for {name driver} $sinks { lappend moved [list $name $driver] }
  set hold {}
  dict for {name fix} $fixes {
    puts "Skew ECO: hold buffers at $name: [lindex $fix 1]"
    lappend hold $fix
  }
  puts "Skew ECO: [llength $late] gates lose balancing buffers, [llength $moved] registers change leaf, [llength $hold] inputs get hold buffers"
  return [dict create late $late moved $moved hold $hold]
}

# Manhattan distance in um between two pins' locations
proc skew_distance {a b} {
  lassign [[sta::sta_to_db_pin $a] getAvgXY] found ax ay
  lassign [[sta::sta_to_db_pin $b] getAvgXY] found bx by
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Leaf drivers below a gate: buffer outputs that drive registers, each with
# the latest arrival at SS and at FF among those registers' clock pins
proc skew_leaf_drivers {gate} {
  set leaves {}
  set frontier [list $gate]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set late_ss -1e9
        set late_ff -1e9
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
          if {[skew_is_buffer $load]} {
            lappend next [$load instance]
          } else {
            set late_ss [expr {max($late_ss, [get_property $load arrival_max_rise])}]
            set late_ff [expr {max($late_ff, [get_property $load arrival_min_rise])}]
          }
        }
        if {$late_ss > -1e9 && [skew_is_buffer $out]} { lappend leaves [list $out $late_ss $late_ff] }
      }
    }
    set frontier $next
  }
  return $leaves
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

# Applies the plan; returns the numbers of buffers added and taken out
proc skew_eco_apply {plan} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  set removed 0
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
  # Balancing buffers out, nearest the gate first: the gate's clock pin
  # goes onto the buffer's input net, and the buffer and its output net go
  set block [ord::get_db_block]
  foreach item [dict get $plan late] {
    lassign $item gate_name count
    for {set index 0} {$index < $count} {incr index} {
      set clk [get_pins -of_objects [get_cells $gate_name] -filter "lib_pin_name == CLK"]
      set buffer [sta::sta_to_db_inst [[skew_driver [get_nets -of_objects $clk]] instance]]
      set input_net ""
      set output_net ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
      }
      if {$input_net eq "" || $output_net eq ""} { error "clock_skew_eco: [$buffer getName] has no input or output net" }
      set clk_iterm [sta::sta_to_db_pin $clk]
      $clk_iterm disconnect
      $clk_iterm connect $input_net
      puts "Skew ECO: [$buffer getName] out, $gate_name on [$input_net getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      incr removed
    }
  }
  # Registers onto a nearer leaf of their gate
  foreach item [dict get $plan moved] {
    lassign $item name driver_name
    set clk_iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [[sta::sta_to_db_pin [get_pins $driver_name]] getNet]
    $clk_iterm disconnect
    $clk_iterm connect $net
    puts "Skew ECO: $name onto [$net getName]"
  }
  incr added [nce_buffer_pins [dict get $plan hold] $::env(NCE_HOLD_BUFFER) skew_hold_]
  return [list $added $removed]
}
