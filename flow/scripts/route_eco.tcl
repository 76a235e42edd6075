# Route ECOs of the top, after the fill step, each in an openroad session of
# its own: the hold ECO (hold_eco.tcl), which may rewrite 6_1_fill.odb with
# new buffers and a new detailed route, and the setup swaps
# (setup_swap.tcl), which write the list that the final report applies.
# Extraction drops the router's patches from the database in memory, and a
# database written after it broke the routing rules and lost wires from the
# GDS (run r24), so no session that extracts writes the database after it.

foreach var {OPENROAD_EXE NUM_CORES} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "route_eco: $var is not set"
  }
}
foreach script {hold_eco.tcl setup_swap.tcl} {
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] $script] >@ stdout 2>@ stderr
}
