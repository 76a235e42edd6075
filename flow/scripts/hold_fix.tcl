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
set buffer_cell $::env(NCE_HOLD_BUFFER)
source [file join [file dirname [info script]] hold_buffers.tcl]

global_route -start_incremental
set added 0
set pins_fixed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  # Path ends die at the next timing update, so they are read out first
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set short {}
  foreach end $ends {
    lassign $end pin slack
    if {[get_property $pin lib_pin_name] ni {SI D}} continue
    set count [expr {int(ceil(($margin_ps - $slack) / double($step_ps)))}]
    # A data input keeps three steps of setup slack for each buffer
    if {[get_property $pin slack_max] < 3 * $count * $step_ps} continue
    lappend short [list $pin $count]
  }
  if {![llength $short]} break
  incr added [nce_buffer_pins $short $buffer_cell hold_pin_]
  incr pins_fixed [llength $short]
  puts "Hold at the pin, round $round: [llength $short] inputs under $margin_ps ps, $added buffers in all"
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "Hold at the pin: $pins_fixed pins, $added buffers"
report_worst_slack -min
