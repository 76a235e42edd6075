source [file join [file dirname [info script]] top_layer_rc.tcl]
source [file join [file dirname [info script]] hold_eco.tcl]
source [file join [file dirname [info script]] setup_swap.tcl]
source [file join [file dirname [info script]] final_names.tcl]
