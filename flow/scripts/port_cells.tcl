# Port buffers at their pins, fixed for global placement
#
# The flow's own port buffering lets global placement pull each buffer
# towards its logic, up to 160 um from the pin (r33), so the output pins
# were driven over long wires. We buffer the ports here instead, put each
# buffer on the free sites nearest its pin, and hold it FIRM until resizing
# (port_cells_release.tcl). FIRM also keeps remove_buffers off it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -outputs

# The ring clock gets its buffer here too, since the tree builder puts the
# driver of its net at the middle of the ring's registers. A second buffer,
# ring_clk_root, is left for it to move; it too stands by the pin until
# resizing, since remove_buffers would take it out. The core clock's first
# cell is the trunk's port buffer and test_mode's the root of its control
# tree, both placed by the pin in their own steps.
insert_buffer -net ring_clk -buffer_cell $::env(NCE_RING_CLOCK_PORT_BUFFER) -buffer_name ring_clk_port
set ring_port_buffer [[lindex [[$block findNet ring_clk] getITerms] 0] getInst]
insert_buffer -net [[[$ring_port_buffer findITerm Y] getNet] getName] \
  -buffer_cell $::env(NCE_RING_CLOCK_PORT_BUFFER) -buffer_name ring_clk_root

# Port cells: the one buffer on a port's net
proc port_cell {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Free intervals by row: rows sorted by height, taps and blocks taken out
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$row getName]]
}
set rows [lsort -integer -index 0 $rows]
set ::port_taken [dict create]
set row_names [dict create]
foreach row $rows {
  dict lappend row_names [lindex $row 0] [lindex $row 6]
  dict set ::port_taken [lindex $row 6] {}
}
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set row_base [lindex $rows 0 0]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {([$box yMax] - 1 - $row_base) / $row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$row_base + $k * $row_height}]
    if {[dict exists $row_names $y]} {
      foreach name [dict get $row_names $y] {
        dict lappend ::port_taken $name [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Nearest legal x to want in a row, or "" when the row has no room
proc row_fit {row want width} {
  lassign $row y0 y1 x0 x1 site
  set spans [lsort -integer -index 0 [dict get $::port_taken [lindex $row 6]]]
  set best ""
  set gap_start $x0
  foreach span [concat $spans [list [list $x1 $x1]]] {
    lassign $span s0 s1
    set gap_end $s0
    if {$gap_end - $gap_start >= $width} {
      set lo [expr {$x0 + int(ceil(double($gap_start - $x0) / $site)) * $site}]
      set hi [expr {$x0 + int(floor(double($gap_end - $width - $x0) / $site)) * $site}]
      if {$lo <= $hi} {
        set x [expr {$x0 + int(round(double($want - $x0) / $site)) * $site}]
        set x [expr {min(max($x, $lo), $hi)}]
        if {$best eq "" || abs($x - $want) < abs($best - $want)} {
          set best $x
        }
      }
    }
    set gap_start [expr {max($gap_start, $s1)}]
  }
  return $best
}

# Ports in order along the die edge, each cell on the free site nearest
# its pin centre
set ports {}
foreach bterm [$block getBTerms] {
  set inst [port_cell $bterm]
  if {$inst eq ""} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend ports [list [expr {$px + $py}] $px $py $inst [$bterm getName]]
}

# The ring clock's root buffer goes beside its port buffer
set ring_root ""
foreach iterm [[[$ring_port_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set ring_root [$iterm getInst]
  }
}
if {$ring_root eq ""} {
  utl::error FLW 903 "no root buffer after ring_clk_port"
}
set box [[$block findBTerm ring_clk] getBBox]
set px [expr {([$box xMin] + [$box xMax]) / 2}]
set py [expr {([$box yMin] + [$box yMax]) / 2}]
lappend ports [list [expr {$px + $py + 1}] $px $py $ring_root ring_clk_root]
set ports [lsort -integer -index 0 $ports]

set worst 0
foreach port $ports {
  lassign $port key px py inst name
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    lassign $row y0 y1 x0 x1
    set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set x [row_fit $row [expr {$px - $width / 2}] $width]
    if {$x eq ""} {
      continue
    }
    set dx [expr {abs($x + $width / 2 - $px)}]
    set dx [expr {max(0, $dx - $width / 2)}]
    if {$best eq "" || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] $x $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 901 "no free site for the port cell of $name"
  }
  lassign $best distance x row
  $inst setOrient [lindex $row 5]
  $inst setLocation $x [lindex $row 0]
  $inst setPlacementStatus FIRM
  dict lappend ::port_taken [lindex $row 6] [list $x [expr {$x + $width}]]
  set worst [expr {max($worst, $distance)}]
}
puts [format "Port cells: %d placed at their pins, farthest %.2f um from its pin" \
  [llength $ports] [expr {double($worst) / $dbu}]]
