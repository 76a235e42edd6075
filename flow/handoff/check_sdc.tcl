# The standalone SDC must time every port, and the design, as the project SDC did

if {[catch {
  source [file dirname [info script]]/load_layout.tcl
  read_sdc $::env(HANDOFF_OUT)

  set source [open $::env(HANDOFF_SLACKS)]
  set expected [lsearch -all -inline -not [split [read $source] \n] {}]
  close $source
  if {![llength $expected]} {
    error "$::env(HANDOFF_SLACKS) holds no slacks"
  }

  # Equal to the written digits; an unconstrained side must stay so.
  set found [slack_rows]
  if {[llength $found] != [llength $expected]} {
    error "[llength $found] slack rows against [llength $expected]"
  }
  set differences {}
  foreach line $expected row $found {
    lassign [split $line \t] name first second
    if {[lindex $row 0] ne $name} {
      error "slack row [lindex $row 0] where $name was"
    }
    foreach want [list $first $second] have [lrange $row 1 2] {
      if {[string is double -strict $want] && [string is double -strict $have] && abs($want) < 1e20} {
        set same [expr {abs($want - $have) <= 0.001}]
      } else {
        set same [expr {$want eq $have}]
      }
      if {!$same} {
        lappend differences "$name $want -> $have"
      }
    }
  }

  puts "[llength $expected] slack rows compared, [llength $differences] differ"
  if {[llength $differences]} {
    error "[file tail $::env(HANDOFF_OUT)] times differently from the project SDC: [join [lrange $differences 0 9] {; }]"
  }
} message]} {
  puts "Error: $message"
  exit 1
}
