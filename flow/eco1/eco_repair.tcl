# Repair of the functional ECO on extracted parasitics, limited to the paths
# through its new cells: RVT cells of the ECO on a setup path under the
# margin take their LVT twin. Only the swap list 6_1_swaps.tcl and the
# parasitics are written, which the final report reads (its slew swaps
# too), since extraction drops the router's patches from the database in
# memory.
foreach var {NCE_ECO_PLAN NCE_ECO_SETUP_MARGIN_PS RCX_RULES} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "eco_repair: $var is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] .. scripts top_layer_rc.tcl]
source $::env(NCE_ECO_PLAN)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_swaps.spef
read_spef $::env(RESULTS_DIR)/6_1_swaps.spef

set db [ord::get_db]
set block [ord::get_db_block]
set eco_names {}
foreach cell $eco_cells { dict set eco_names [lindex $cell 0] 1 }
set margin $::env(NCE_ECO_SETUP_MARGIN_PS)
set swaps {}
puts "ECO repair before:"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

proc eco_twin {inst} {
  set cell [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] || ![string match *_ASAP7_75t_R $cell]} { return {} }
  set twin [string range $cell 0 end-1]L
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return {} }
  return $twin
}

# Setup paths through the new cells
for {set round 0} {$round < 3} {incr round} {
  set cells {}
  set ends 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    set on_path {}
    set touched 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $eco_names [$inst getName]]} { set touched 1 }
      dict set on_path [$inst getName] $inst
    }
    if {!$touched} continue
    incr ends
    dict for {name inst} $on_path {
      if {[dict exists $eco_names $name]} { dict set cells $name $inst }
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    set twin [eco_twin $inst]
    if {$twin eq ""} continue
    replace_cell $name $twin
    lappend swaps [list $name $twin]
    incr swapped
  }
  puts "ECO repair, setup round $round: $ends endpoints through new cells under $margin ps, $swapped cells to LVT"
  if {!$swapped} break
}

puts "ECO repair after:"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Hold at the new registers and the pins the new cells drive
set holds 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    if {[dict exists $eco_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      incr holds
      puts "ECO repair: hold path through new cells at [get_property $path slack]"
      break
    }
  }
}
if {$holds} { error "eco_repair: $holds hold paths through new cells under 0" }

set out [open $::env(RESULTS_DIR)/6_1_swaps.tcl w]
puts $out "# Written by flow/eco1/eco_repair.tcl: LVT swaps of new cells"
foreach swap $swaps { puts $out "replace_cell [list [lindex $swap 0]] [lindex $swap 1]" }
close $out
puts "ECO repair: [llength $swaps] swaps to 6_1_swaps.tcl"
