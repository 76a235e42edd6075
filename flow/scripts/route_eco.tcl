# Hold repair on extracted parasitics after detailed routing, as an ECO on
# the routed database
#
# The flow repairs hold on global-route estimates, and the fast corner with
# extracted parasitics came out up to 27 ps worse than that (run r17). Here
# the routed design is extracted, hold is repaired at every corner with the
# NCE_ECO_HOLD_MARGIN_PS of margin, and only the nets whose pins
# changed or moved are routed again. The database is written back as the
# fill stage's result, so the rest of the flow runs unchanged.

if {[ord::get_db_block] eq "NULL"} {
  load_design 5_2_route.odb 5_1_grt.sdc
}
set eco_block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_slacks {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

eco_extract 5_3_eco_before
eco_slacks before

# Placement before the repair, to find what it adds or moves
set placed {}
foreach inst [$eco_block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing -hold -hold_margin $::env(NCE_ECO_HOLD_MARGIN_PS) \
  -setup_margin 0 -verbose
detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [expr {[llength [$eco_block getInsts]] - [dict size $placed]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 0]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets after the ECO's detailed route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract 5_3_eco_after
eco_slacks after
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
