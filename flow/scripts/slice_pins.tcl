# Slice pins, all on the spine-facing (east) edge on M4 and M6
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set middle_y [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]

place_pin -pin_name core_clk -layer M4 -location [list $width $middle_y] \
  -pin_size {0.2 0.024} -force_to_die_boundary

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "core_clk"} {
    lappend signals [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signals -region right:*
