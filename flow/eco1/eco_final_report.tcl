# Final report hook of the functional ECO: the released top's layer
# resistances, the ECO's setup swaps, the slew swaps and the final names
set released [file join [file dirname [info script]] .. scripts]
source [file join $released top_layer_rc.tcl]
if {![file exists $::env(RESULTS_DIR)/6_1_swaps.tcl]} {
  error "eco_final_report: no 6_1_swaps.tcl from the ECO's repair"
}
source $::env(RESULTS_DIR)/6_1_swaps.tcl
source [file join $released slew_swap.tcl]
source [file join $released final_names.tcl]
