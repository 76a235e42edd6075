# Leaf clock buffers onto their sinks
#
# The tree builder leaves a leaf buffer at its branch point of the H-tree. In
# the narrow spine a hundred of them stood more than 10 um from the registers
# they drive, the worst 53 um, and those leaf nets, which global routing keeps
# on M2 and M3, reached 147 ps of slew at SS and made the registers' clock
# late enough to break hold on scan inputs (run r20). Each buffer that drives
# only registers is moved to the centre of its sinks, and the legalizer then
# finds it a site nearby.

set leaf_block [ord::get_db_block]
set leaf_moved 0
foreach net [$leaf_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $sinks] < 2} continue

  # Leaves only: no sink is another buffer of the tree
  set leaf 1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    if {[string match INV* [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$leaf || $count == 0} continue

  set box [$driver getBBox]
  set x [expr {round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
  $driver setLocation $x $y
  incr leaf_moved
}
puts "Leaf clock buffers moved to their sinks: $leaf_moved"
detailed_placement
