# Clock insertion of one level at one corner, from each clock port to every
# register, register file and slice sink, under the abstract's own SDC

if {[catch {
  source [file dirname [info script]]/load_layout.tcl
  read_sdc $::env(HANDOFF_VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # A hardened block adds its own insertion behind its clock pin, as measured
  # for its own hand-off: {cell clock {rise_min rise_max fall_min fall_max}}
  set inner {}
  if {[info exists ::env(HANDOFF_BLOCK_INSERTION)]} {
    lassign $::env(HANDOFF_BLOCK_INSERTION) cell file
    set source [open $file]
    foreach line [split [string trim [read $source]] \n] {
      dict set inner $cell [lindex $line 0] [lrange $line 1 4]
    }
    close $source
  }

  set output [open $::env(HANDOFF_INSERTION) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set found {}
    foreach pin [all_registers -clock_pins -clock $name] {
      set cell [get_property [$pin instance] ref_name]
      set behind {0 0 0 0}
      if {[dict exists $inner $cell]} {
        set port [get_property $pin lib_pin_name]
        if {![dict exists $inner $cell $port]} {
          error "no insertion of $cell behind its pin $port"
        }
        set behind [dict get $inner $cell $port]
      }
      lassign $behind rise_min rise_max fall_min fall_max
      lappend found [list \
        [expr {[get_property $pin arrival_min_rise] + $rise_min}] \
        [expr {[get_property $pin arrival_max_rise] + $rise_max}] \
        [expr {[get_property $pin arrival_min_fall] - $fall_edge + $fall_min}] \
        [expr {[get_property $pin arrival_max_fall] - $fall_edge + $fall_max}]]
    }
    if {![llength $found]} {
      error "$name reaches no register"
    }
    set row [list $name]
    foreach column {0 1 2 3} side {min max min max} {
      lappend row [format %.4f [tcl::mathfunc::$side {*}[lmap sink $found { lindex $sink $column }]]]
    }
    puts $output [join $row " "]
    puts "$name: [llength $found] sinks, insertion [lrange $row 1 end]"
  }
  close $output
} message]} {
  puts "Error: $message"
  exit 1
}
