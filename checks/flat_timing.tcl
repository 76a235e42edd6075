# Flat timing of nce_top with the slice netlist in place of each nce_slice, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$::env(FLAT_LABEL) $mode $corner"

proc figure {name value {detail ""}} {
  puts [string trimright "$::label $name $value $detail"]
}

proc miss {text} {
  puts "$::label miss $text"
}

proc ns {ps} {
  format %.3f [expr {$ps / 1000.0}]
}

# top, or the slice instance that holds a pin or instance of this name
proc level {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice] && $slice in $::slices} {
    return $slice
  }
  return top
}

# Least and greatest arrival of a list of {arrival pin} pairs
proc extremes {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

if {[catch {
  set start [clock seconds]

  # Cell libraries, the flow's list for each of the three Vt flavours
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach name {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $name]
    }
  }

  # Register files have a typical view only, which the SDC derates.
  set regfile_cells {fakeregfile_128x64 fakeregfile_64x64}
  foreach cell $regfile_cells {
    read_liberty $lib_dir/$cell.lib
  }

  # Netlists
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_SLICE_NETLIST)
  if {![link_design -no_black_boxes nce_top]} {
    error "nce_top does not link, a module or cell is missing (warnings above)"
  }

  # Every slice must be the slice netlist's module, not a leaf or a stub
  set slices {}
  foreach instance [get_cells * -filter "ref_name == nce_slice"] {
    set slice [get_full_name $instance]
    lappend slices $slice
    set cells [expr {[$instance is_leaf] ? 0 : [llength [get_cells -quiet $slice/*]]}]
    figure cells_$slice $cells
    if {!$cells} {
      miss "$slice is not linked to a slice netlist with cells"
    }
  }
  set slices [lsort $slices]
  if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    miss "slice instances are {$slices}, not u_slice0 to u_slice3"
  }
  figure slice_instances [llength $slices]
  figure cells [llength [get_cells -hierarchical * -filter "is_hierarchical == 0"]]

  # Parasitics, the slice's once for each instance
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }

  # A driver without parasitics, or with loads missing from its network, is
  # timed as if its wire were ideal. Drivers without loads (dummy clock loads,
  # unused register-file outputs) are left out.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set levels [linsert $slices 0 top]
  set unannotated [dict create]
  foreach level $levels { dict set unannotated $level {} }
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "report_parasitic_annotation names $name, which is not a pin"
    }
    if {$section eq "unannotated"} {
      set net [$pin net]
      if {$net eq "NULL"} continue
      set loads 0
      set connected [$net connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other is_load]} { incr loads }
      }
      $connected finish
      if {!$loads} continue
    }
    dict lappend unannotated [level [get_full_name $pin]] "[get_full_name $pin] ($section)"
  }
  set short {}
  foreach level $levels {
    set drivers [dict get $unannotated $level]
    figure unannotated_drivers_$level [llength $drivers] [join [lrange $drivers 0 2] ", "]
    if {[llength $drivers]} { lappend short "$level [llength $drivers]" }
  }
  if {[llength $short]} {
    miss "loaded drivers without full parasitics ([join $short {, }])"
  }
  figure load_s [expr {[clock seconds] - $start}]

  # OpenSTA drops the unconditional CLK to GCLK arc of an ICG whose enable is
  # constant, which leaves the rising edge, and every register behind the
  # gate, untimed in shift, where test mode holds each gate open. Taking the
  # enables as unknown keeps that arc, so those registers are timed.
  set enables {}
  foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    lappend enables [$gate find_pin ENA] [$gate find_pin SE]
  }
  set_logic_dc $enables

  # Constraints, read from the project's root with the tree taken as built.
  # Port budgets count from the mean clock arrival at the registers. At the
  # top's own sign-off each slice and register file is a macro and stays out
  # of that mean, so the SDC's mean-arrival procedure sees the top's own
  # registers only while the SDC is read.
  set ::clock_tree_built 1
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set kept {}
    set cells [expr {"-cells" in $args}]
    foreach object [::sta::all_registers_flat {*}$args] {
      set instance [expr {$cells ? $object : [$object instance]}]
      if {[get_property $instance ref_name] ni $::regfile_cells && [level [get_full_name $instance]] eq "top"} {
        lappend kept $object
      }
    }
    return $kept
  }
  cd $::env(FLAT_ROOT)
  set sdc_status [catch {read_sdc $::env(FLAT_SDC)} sdc_message]
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
  if {$sdc_status} {
    error $sdc_message
  }
  set_propagated_clock [all_clocks]
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    figure port_reference_[lindex [split $name ,] 0] [lindex [split $name ,] 1]
  }

  # Setup and hold
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    if {$worst > 1e20} {
      miss "no $check check is timed"
      continue
    }
    figure ${check}_wns_ns [ns $worst]
    figure ${check}_tns_ns [ns [sta::total_negative_slack -$side]]
    figure ${check}_failing_endpoints [sta::endpoint_violation_count $side]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set clocks [lmap property {startpoint_clock endpoint_clock} {
        set clock [get_property $end $property]
        expr {$clock eq "" ? "none" : [get_name $clock]}
      }]
      figure ${check}_worst_path [get_full_name [get_property $end startpoint]] \
        "-> [get_full_name [get_property $end endpoint]] ([join $clocks { to }])"
    }
    if {$worst < 0} {
      miss "$check slack [ns $worst] ns"
    }
  }
  report_checks -path_delay max -fields {slew cap input_pins} -digits 1
  report_checks -path_delay min -fields {slew cap input_pins} -digits 1

  # Clock sinks: register clock pins and every clock pin of the register files
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $regfile_cells} { lappend sinks $pin }
  }
  foreach cell $regfile_cells {
    set ports [get_lib_pins -quiet */$cell/* -filter "is_clock == 1"]
    set port_names [lsort -unique [lmap port $ports { get_name $port }]]
    foreach instance [get_cells -quiet -hierarchical * -filter "ref_name == $cell"] {
      foreach port $port_names { lappend sinks [$instance find_pin $port] }
    }
  }
  figure clock_sinks [llength $sinks]

  # A sink that no rising clock edge reaches has no checks at all
  set untimed {}
  foreach pin $sinks {
    set rise [get_property $pin arrival_max_rise]
    if {![string is double -strict $rise] || abs($rise) > 1e9} { lappend untimed [get_full_name $pin] }
  }
  figure untimed_sinks [llength $untimed] [join [lrange $untimed 0 2] ", "]
  if {[llength $untimed]} {
    miss "[llength $untimed] register or register-file clock pins without a rising clock edge"
  }

  # Insertion delay and skew, as the late rising arrival at each sink
  if {$mode eq "func" && $corner eq "SS"} {
    set insertion_limit $::env(FLAT_INSERTION_LIMIT_NS)
    set skew_limit $::env(FLAT_SKEW_LIMIT_NS)
    set shared {}
    foreach pin $sinks {
      set clocks [get_property $pin clocks]
      set name [get_full_name $pin]
      if {[llength $clocks] != 1} {
        lappend shared $name
        continue
      }
      lappend arrivals([get_name [lindex $clocks 0]],[level $name]) [list [get_property $pin arrival_max_rise] $name]
    }
    if {[llength $shared]} {
      miss "[llength $shared] sinks without exactly one clock ([join [lrange $shared 0 2] {, }])"
    }
    foreach clock {core_clk ring_clk} {
      set every {}
      foreach level $levels {
        if {![info exists arrivals($clock,$level)]} continue
        set group $arrivals($clock,$level)
        lappend every {*}$group
        lassign [extremes $group] least greatest
        figure ${clock}_${level}_sinks [llength $group]
        figure ${clock}_${level}_insertion_min_ns [ns [lindex $least 0]] [lindex $least 1]
        figure ${clock}_${level}_insertion_max_ns [ns [lindex $greatest 0]] [lindex $greatest 1]
        figure ${clock}_${level}_skew_ns [ns [expr {[lindex $greatest 0] - [lindex $least 0]}]]
      }
      if {![llength $every]} {
        miss "$clock reaches no sink"
        continue
      }
      lassign [extremes $every] least greatest
      set insertion [ns [lindex $greatest 0]]
      set skew [ns [expr {[lindex $greatest 0] - [lindex $least 0]}]]
      figure ${clock}_sinks [llength $every]
      figure ${clock}_insertion_min_ns [ns [lindex $least 0]] [lindex $least 1]
      figure ${clock}_insertion_max_ns $insertion [lindex $greatest 1]
      figure ${clock}_skew_ns $skew
      if {$insertion > $insertion_limit} {
        miss "$clock insertion $insertion ns over $insertion_limit ns"
      }
      if {$skew > $skew_limit} {
        miss "$clock skew $skew ns over $skew_limit ns"
      }
    }

    # OpenSTA's own skew between launch and capture, for information
    foreach check {setup hold} {
      with_output_to_variable report [list report_clock_skew -$check -digits 1]
      puts $report
      foreach line [split $report \n] {
        regexp {^Clock (\S+)} $line -> clock
        if {[regexp [format {^\s*(-?[0-9.]+) %s skew} $check] $line -> skew]} {
          figure ${clock}_sta_${check}_skew_ns [ns $skew]
        }
      }
    }
  }

  figure session_s [expr {[clock seconds] - $start}]
} message]} {
  miss "Tcl error: [lindex [split $message \n] 0]"
  puts $::errorInfo
  exit 1
}

puts "$label complete"
