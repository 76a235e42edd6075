# Chains of delay buffers in front of register inputs, shared by the hold
# steps after global route (hold_fix.tcl) and after detailed route
# (hold_eco.tcl)

# entries: list of {pin count}, pin an STA pin; each gets count buffers of cell,
# placed at the pin and named PREFIX<pin>. Returns the number added.
proc nce_buffer_pins {entries cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  foreach entry $entries {
    lassign $entry pin count
    set name [string map {/ _ [ _ ] _ . _ $ _} [get_full_name $pin]]
    for {set index 0} {$index < $count} {incr index} {
      set net [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $prefix$name -net_name $prefix${name}_net
      incr added
    }
  }
  return $added
}
