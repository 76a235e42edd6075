# Setup ECO on the routed top: faster threshold flavour on the failing paths
#
# Runs in the final report after the hold ECO, on the same extracted
# parasitics. Every RVT cell on a path whose setup slack is under
# NCE_ECO_SETUP_MARGIN_PS is swapped for its LVT twin, which has the same
# footprint and pins, so that nothing moves and no wire changes. Registers
# and the clock tree keep their cells, so that hold and the tree's balance
# stay as they are. Up to three rounds; setup and hold are reported after
# each.
#
# A clock-gating check still under the margin, at a gate's enable, has the gate's
# own clock delayed instead: the balancing buffers that feed only that gate
# (a chain of single-fanout buffers ahead of its clock pin) take their RVT
# twin, which delays the gate and its registers by the difference. Run r24
# ended detailed route at -5.52 ps from s_axis_tvalid to the enable of one
# ingress beat gate, whose data path was LVT already.

foreach var {NCE_ECO_SETUP_MARGIN_PS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "setup_swap: $var is not set"
  }
}
set swap_margin $::env(NCE_ECO_SETUP_MARGIN_PS)
set swap_db [ord::get_db]
set swap_total 0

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
    set twin [$swap_db findMaster [string range $cell 0 end-1]L]
    if {$twin eq "NULL"} continue
    replace_cell $name [$twin getName]
    incr swapped
  }
  incr swap_total $swapped
  puts "Setup swap, round $round: $ends endpoints under $swap_margin ps, $swapped cells to LVT"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  if {!$swapped} break
}
puts "Setup swap: $swap_total cells to LVT in all"

# Gates' own clock buffers, for the clock-gating checks that still fail
set gates {}
foreach path [find_timing_paths -path_delay max -slack_max $swap_margin \
  -group_path_count 2000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] ne "ENA"} continue
  dict set gates [[$iterm getInst] getName] [$iterm getInst]
}
set slowed 0
dict for {name gate} $gates {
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
    set cell [[$buffer getMaster] getName]
    if {![string match BUF*_ASAP7_75t_L $cell]} break
    lappend chain $buffer
    set iterm [$buffer findITerm A]
  }
  foreach buffer $chain {
    set cell [[$buffer getMaster] getName]
    replace_cell [$buffer getName] [string range $cell 0 end-1]R
    incr slowed
  }
  puts "Gate clock: $name, [llength $chain] own clock buffers to RVT"
}
if {$slowed} {
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}
