# Slew swaps of the top's final report, after the setup swaps
#
# Every pin whose slew at SS is within NCE_FINAL_SLEW_MARGIN_PS of the
# library's limit (NCE_SLEW_LIMIT_PS), on the parasitics that the setup swap
# session extracted after the route ECO (6_1_swaps.spef; a threshold-flavour
# swap keeps every wire), has the standard cell that drives its net swapped
# to its LVT twin,
# which keeps the footprint and the pins, so nothing moves and no wire
# changes. Ports, pins of register files (their own Liberty limits), clock
# nets, nets driven by a port or a macro, and drivers that
# are LVT already are listed and left.
#
# Run r31: the output buffer of scan_out[23] (BUFx2_ASAP7_75t_R, placed
# 115 um from its port on the south edge) read 361 ps at SS against 320 ps
# after the route ECO, whose slew step buffers a driver's far loads and so
# had nothing to buffer on a net whose only load is a port. Its LVT twin
# reads 294 ps on the same parasitics.

foreach var {NCE_SLEW_LIMIT_PS NCE_SLEW_BLOCKS NCE_FINAL_SLEW_MARGIN_PS RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "slew_swap: $var is not set"
  }
}
set slew_spef $::env(RESULTS_DIR)/6_1_swaps.spef
if {![file exists $slew_spef]} { error "slew_swap: no $slew_spef from the setup swap session" }
read_spef $slew_spef
set_propagated_clock [all_clocks]

# Pins over the lowered limit, read from the report; the design's limit is
# set back afterwards
proc slew_swap_pins {limit margin report} {
  set_max_transition [expr {$limit - $margin}] [current_design]
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators -digits 2
  sta::redirect_file_end
  set_max_transition $limit [current_design]
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> name lim slew slack]} {
      error "slew_swap: unparsed line in $report: $line"
    }
    dict set pins $name $slew
  }
  close $file
  return $pins
}

# The library's limit, in the kit's time unit (ps)
set slew_limit $::env(NCE_SLEW_LIMIT_PS)
set slew_margin $::env(NCE_FINAL_SLEW_MARGIN_PS)
set slew_db [ord::get_db]
set slew_pins [slew_swap_pins $slew_limit $slew_margin $::env(REPORTS_DIR)/6_final_slew_swap.rpt]
set swapped {}
set left 0
dict for {name slew} $slew_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    if {[llength [get_ports -quiet $name]] == 1} {
      puts "Slew swap: port $name at $slew ps is left"
      incr left
      continue
    }
    error "slew_swap: pin $name not found"
  }
  # A register file's pin keeps its own Liberty limit, which the lowered one
  # would hide; a slice's pin has the kit's limit in its view
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] && [lsearch -exact $::env(NCE_SLEW_BLOCKS) [$master getName]] < 0} {
    puts "Slew swap: block pin $name at $slew ps is left to its own limit"
    incr left
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [get_property $pin is_clock]} {
    puts "Slew swap: clock pin $name at $slew ps is left"
    incr left
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "Slew swap: $name at $slew ps has no cell driver, left"
    incr left
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set cell [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![string match *_ASAP7_75t_R $cell]} {
    puts "Slew swap: $name at $slew ps, driver [$inst getName] ($cell) is left"
    incr left
    continue
  }
  set twin [string range $cell 0 end-1]L
  if {[$slew_db findMaster $twin] eq "NULL"} {
    puts "Slew swap: $name at $slew ps, no twin $twin, left"
    incr left
    continue
  }
  if {[dict exists $swapped [$inst getName]]} continue
  replace_cell [$inst getName] $twin
  dict set swapped [$inst getName] $twin
  puts "Slew swap: $name at $slew ps, driver [$inst getName] to $twin"
}
set after [slew_swap_pins $slew_limit 0 $::env(REPORTS_DIR)/6_final_slew_after.rpt]
puts "Slew swap: [dict size $slew_pins] pins within $slew_margin ps of $slew_limit ps, [dict size $swapped] drivers swapped,\
  $left left; [dict size $after] pins over the limit after"
dict for {name slew} $after { puts "Slew swap: over the limit after: $name at $slew ps" }
