# Power-aware netlist of the routed database, and the plain one to hold it against the flow's

if {[catch {
  source $::env(SCRIPTS_DIR)/util.tcl
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(HANDOFF_DATABASE)

  # Same cells as the flow's final netlist: fillers, tap and decap cells out
  set physical [find_physical_only_masters]
  write_verilog -remove_cells $physical $::env(HANDOFF_PLAIN)
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_POWERED)
} message]} {
  puts "Error: $message"
  exit 1
}
