source [file join [file dirname [info script]] top_layer_rc.tcl]
# Setup swaps decided after the fill step (setup_swap.tcl)
if {![file exists $::env(RESULTS_DIR)/6_1_swaps.tcl]} {
  error "top_final_report: no 6_1_swaps.tcl from the route ECO"
}
source $::env(RESULTS_DIR)/6_1_swaps.tcl
# Slew swaps on the swap session's parasitics (slew_swap.tcl)
source [file join [file dirname [info script]] slew_swap.tcl]
source [file join [file dirname [info script]] final_names.tcl]
