# Hold of the last register inputs, by delay buffers at the pin, after
# global route
#
# Scan chains run between clock groups that the balancing step aligned at
# SS. At FF the groups that were balanced by buffers arrive earlier than
# those balanced by wire, and repair_timing stopped with scan inputs still
# 55 ps short (RSZ-0064, run r22). Each register input that is still under
# the margin gets a chain of buffers in front of it, one per step of delay
# that it lacks, if its setup slack is at least three steps for each buffer.

set step_ps $::env(NCE_HOLD_STEP_PS)
set margin_ps $::env(NCE_HOLD_PIN_MARGIN_PS)
# Slice inputs keep more, since flat timing read one 5 ps worse than the
# slice's view (r24)
set block_margin_ps $::env(NCE_HOLD_PIN_BLOCK_MARGIN_PS)
set buffer_cell $::env(NCE_HOLD_BUFFER)
source [file join [file dirname [info script]] hold_buffers.tcl]

global_route -start_incremental
set added 0
set pins_fixed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  # Path ends die at the next timing update, so they are read out first
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {max($margin_ps, $block_margin_ps)}] \
    -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set short {}
  foreach end $ends {
    lassign $end pin slack
    if {[$pin is_top_level_port]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set pin_margin $block_margin_ps
    } elseif {[get_property $pin lib_pin_name] in {SI D}} {
      set pin_margin $margin_ps
    } else {
      continue
    }
    if {$slack >= $pin_margin} continue
    set count [expr {int(ceil(($pin_margin - $slack) / double($step_ps)))}]
    # A data input keeps three steps of setup slack for each buffer
    if {[get_property $pin slack_max] < 3 * $count * $step_ps} continue
    lappend short [list $pin $count]
  }
  if {![llength $short]} break
  incr added [nce_buffer_pins $short $buffer_cell hold_pin_]
  incr pins_fixed [llength $short]
  puts "Hold at the pin, round $round: [llength $short] inputs under their margin, $added buffers in all"
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "Hold at the pin: $pins_fixed pins, $added buffers"
report_worst_slack -min
