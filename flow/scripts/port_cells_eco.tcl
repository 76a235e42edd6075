# Port cells in the route ECO (hold_eco.tcl)
#
# Every port's first cell (each load of an input's net) and last cell (an
# output's driver) must stand within 10 um of its pin (the specification,
# Floorplan; checks/port_cells.py measures it the same way, from the pin's
# centre to the cell's outline, dx plus dy). port_cells.tcl puts the port buffers there
# before global placement, but later steps can leave a port's cell further
# out: hold repair after the tree puts its buffer first on an input's net,
# and legalization shifts released port buffers (run r38: seven hold buffers
# and three port buffers at 10.1 to 11.25 um). This step, run after the
# ECO's own insertions, takes every such cell further than
# NCE_ECO_PORT_CELL_UM from its pin, puts it on the pin's point inside the
# core and leaves it unlocked, so that the ECO's detailed placement, which
# moves only new cells, legalizes it beside the pin.

# Port cells further than limit_um from their pin, as {inst distance_um port}
proc port_cells_far {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set pins [$bterm getBPins]
    if {$net eq "NULL" || ![llength $pins]} continue
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [$inst getBBox]
      set dx [expr {max([$cell xMin] - $x, 0, $x - [$cell xMax])}]
      set dy [expr {max([$cell yMin] - $y, 0, $y - [$cell yMax])}]
      set distance [expr {($dx + $dy) / $dbu}]
      if {$distance > $limit_um} {
        lappend far [list $inst $distance [$bterm getName] [expr {round($x)}] [expr {round($y)}]]
      }
    }
  }
  return $far
}

# Each far cell onto its pin's point, clamped into the core; returns the
# names of the cells moved
proc port_cells_to_pins {block far} {
  set core [$block getCoreArea]
  set moved {}
  foreach entry $far {
    lassign $entry inst distance port x y
    if {[$inst isBlock] || [$inst isFixed]} {
      puts [format "Port ECO: %s of %s at %.2f um is fixed or a block, left" [$inst getName] $port $distance]
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set lx [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set ly [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
    puts [format "Port ECO: %s of %s at %.2f um from its pin, to the pin" [$inst getName] $port $distance]
    lappend moved [$inst getName]
  }
  return $moved
}
