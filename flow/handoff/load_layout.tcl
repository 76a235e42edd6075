# Routed database of one level at one corner, with the flow's libraries and the handed parasitics

set corner $::env(HANDOFF_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# Every master with signal pins needs a timing model.
set unmodelled {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {POWER|GROUND}]
    if {[llength $signals] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend unmodelled [$master getName]
    }
  }
}
if {[llength $unmodelled]} {
  error "no Liberty cell at $corner for [join $unmodelled {, }]"
}

# The clock tree builder escapes the slash in names under a kept module
# (clkbuf_0_u_coder\/clk_chunk), while the netlist and the sign-off
# parasitics carry a plain slash. The names are made plain to match them.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# The sign-off parasitics name their divider in the header, which the reader
# only takes from the session.
set spef $::env(HANDOFF_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Every driven net with a load must be annotated, or the parasitics are of
# another layout. Dummy clock loads, tie cells and unread macro outputs drive
# no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unreadable parasitic annotation report: $annotation"
}
set missing {}
set lines [split $annotation \n]
set first [expr {[lsearch -regexp $lines {^Found \d+ unannotated}] + 1}]
set last [expr {[lsearch -regexp $lines {^Found \d+ partially}] - 1}]
set listing [lsearch -all -inline -not [lrange $lines $first $last] {}]
foreach name [lmap line $listing { string trim $line }] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    error "unannotated driver $name not found"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                   [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial} {
  error "$spef leaves [llength $missing] loaded drivers unannotated ([lrange $missing 0 4]) and $partial partly annotated"
}

# Slack of every port and register or macro data pin, and the worst and total
# at both sides, in an order that the same layout repeats. A pin that case
# analysis holds constant starts no path, and its own slack depends on the
# order of the commands, so it is only marked.
proc slack_rows {} {
  set rows {}
  set objects {}
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend objects $port [sta::get_port_pin $port]
  }
  foreach pin [all_registers -data_pins] {
    lappend objects $pin $pin
  }
  foreach {object pin} $objects {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend rows [list [get_full_name $object] constant constant]
    } else {
      lappend rows [list [get_full_name $object] [get_property $object slack_max] [get_property $object slack_min]]
    }
  }
  foreach side {max min} {
    lappend rows [list worst_$side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  return $rows
}
