# Setup ECO on the routed top: threshold-flavour swaps, decided on extracted
# parasitics and applied in the final report
#
# This session runs after the hold ECO (route_eco.tcl). It loads the routed
# and filled database, extracts it, and decides the swaps; it writes only
# the list 6_1_swaps.tcl, which the final report sources before it writes
# the database (extraction drops the router's patches from the database in
# memory, so this session never writes it). A swap keeps the footprint and
# the pins, so nothing moves and no wire changes.
#
# Every RVT cell on a path whose setup slack is under NCE_ECO_SETUP_MARGIN_PS
# takes its LVT twin; registers and the clock tree keep their cells. Up to
# three rounds. A clock-gating check still under the margin, at a gate's
# enable, has the gate's own clock delayed instead: the balancing buffers
# that feed only that gate (single-fanout buffers ahead of its clock pin)
# take their RVT twin one at a time, from the gate outward, until the check
# meets the margin. The gate's registers move with it, so as few as serve
# are swapped. Run r24 ended detailed route at -5.52 ps from s_axis_tvalid
# to the enable of one ingress beat gate, whose data path was LVT already.

foreach var {NCE_ECO_SETUP_MARGIN_PS NCE_ECO_PORT_HOLD_MARGIN_PS RCX_RULES} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "setup_swap: $var is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
source [file join [file dirname [info script]] top_layer_rc.tcl]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_swaps.spef
read_spef $::env(RESULTS_DIR)/6_1_swaps.spef

set swap_margin $::env(NCE_ECO_SETUP_MARGIN_PS)
set swap_db [ord::get_db]
set swaps {}
puts "Setup swap before:"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

proc swap_cell {inst cell} {
  upvar swaps swaps
  replace_cell [$inst getName] $cell
  lappend swaps [list [$inst getName] $cell]
}

for {set round 0} {$round < 3} {incr round} {
  # Cells of the failing paths, read out before any edit
  set cells {}
  set ends 0
  foreach path [find_timing_paths -path_delay max -slack_max $swap_margin \
    -group_path_count 2000 -endpoint_path_count 1] {
    incr ends
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set cells [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isSequential] || [string match clk* $name]} continue
    if {![string match *_ASAP7_75t_R $cell]} continue
    set twin [string range $cell 0 end-1]L
    if {[$swap_db findMaster $twin] eq "NULL"} continue
    swap_cell $inst $twin
    incr swapped
  }
  puts "Setup swap, round $round: $ends endpoints under $swap_margin ps, $swapped cells to LVT"
  if {!$swapped} break
}

# Gates' own clock buffers, for the clock-gating checks still under the margin
set gates {}
foreach path [find_timing_paths -path_delay max -slack_max $swap_margin \
  -group_path_count 2000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] ne "ENA"} continue
  dict set gates [[$iterm getInst] getName] [list [$iterm getInst] $pin]
}
dict for {name entry} $gates {
  lassign $entry gate enable
  set chain {}
  set iterm [$gate findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match BUF*_ASAP7_75t_L [[$buffer getMaster] getName]]} break
    lappend chain $buffer
    set iterm [$buffer findITerm A]
  }
  set slowed 0
  foreach buffer $chain {
    set slack [get_property $enable slack_max]
    if {$slack >= $swap_margin} break
    set cell [[$buffer getMaster] getName]
    swap_cell $buffer [string range $cell 0 end-1]R
    incr slowed
  }
  puts "Gate clock: $name, $slowed of [llength $chain] own clock buffers to RVT,\
    enable slack [format %.2f [get_property $enable slack_max]] ps"
}

# Hold at input ports. The SDC's port budgets count from the register
# nearest the mean clock arrival, which the SDC chose on placement
# parasitics and sign-off chooses on the final ones: sign-off read
# s_axis_tdata[107] at -0.8 ps of hold at FF where this session read
# +19.0 ps (run r29). The stream inputs' budgets are set again here from the
# register that is nearest the mean on the extracted parasitics (the same
# rule), which read the same input at +8.4 ps; the 9 ps left between that and
# sign-off (its own extraction and its typical corner in the choice) is what
# NCE_ECO_PORT_HOLD_MARGIN_PS covers. Every endpoint whose worst hold path
# starts at an input port and is under the margin gets the LVT data cells of
# that path swapped to their RVT twin, from the endpoint back, one a round,
# as long as its setup slack stays at NCE_ECO_SETUP_MARGIN_PS; a swap that
# takes setup under it is undone.
source /opt/signoff/sdc.tcl
set port_reference [at_mean_arrival core_clk]
puts "Port hold: budgets of the stream inputs from [get_full_name [lindex $port_reference end]]"
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$port_reference -max 410 $stream_inputs
set_input_delay {*}$port_reference -min 0 $stream_inputs
set port_hold_margin $::env(NCE_ECO_PORT_HOLD_MARGIN_PS)
set port_hold_done {}
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $port_hold_margin \
    -group_path_count 2000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} continue
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} continue
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name [$inst getName]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    lappend short [list $end [get_property $path slack] [lreverse $cells]]
  }
  set swapped 0
  foreach entry $short {
    lassign $entry end slack cells
    foreach inst $cells {
      set cell [[$inst getMaster] getName]
      if {[dict exists $port_hold_done [$inst getName]] || ![string match *_ASAP7_75t_L $cell]} continue
      set twin [string range $cell 0 end-1]R
      if {[$swap_db findMaster $twin] eq "NULL"} continue
      dict set port_hold_done [$inst getName] 1
      replace_cell [$inst getName] $twin
      if {[get_property $end slack_max] < $swap_margin} {
        replace_cell [$inst getName] $cell
        puts "Port hold: [get_full_name $end], [$inst getName] kept, setup would fall under $swap_margin ps"
        continue
      }
      lappend swaps [list [$inst getName] $twin]
      incr swapped
      break
    }
  }
  puts "Port hold, round $round: [llength $short] endpoints under $port_hold_margin ps, $swapped cells to RVT"
  if {!$swapped} break
}

puts "Setup swap after, [llength $swaps] cells swapped:"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set out [open $::env(RESULTS_DIR)/6_1_swaps.tcl w]
puts $out "# Written by flow/scripts/setup_swap.tcl: threshold-flavour swaps"
puts $out "# decided on extracted parasitics, sourced by the final report"
foreach swap $swaps {
  lassign $swap name cell
  puts $out [list replace_cell $name $cell]
}
close $out
