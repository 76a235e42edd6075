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
set leaf_dbu [$leaf_block getDbUnitsPerMicron]

# A leaf buffer that drives only registers, or "" for any other net
proc leaf_sinks {net} {
  if {[$net getSigType] ne "CLOCK"} { return "" }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $sinks] < 2} { return "" }
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} { return "" }
  }
  return [list $driver $sinks]
}

# Split leaves whose registers spread along a register-file column. The
# write address and data registers of u_ingress feed several files and are
# placed along the column, and two leaves of one gate spanned 62 and 84 um:
# their far registers saw 111 ps of clock slew at TT and one came 54 ps
# after the port registers' mean (r24). A copy of the leaf buffer, on the
# same input net, takes the far half of the registers, so the depth of the
# tree stays the same.
set leaf_span [expr {$::env(NCE_LEAF_SPLIT_UM) * $leaf_dbu}]
set leaf_split {}
foreach net [$leaf_block getNets] {
  set found [leaf_sinks $net]
  if {$found eq ""} continue
  set xs {}
  set ys {}
  foreach iterm [lindex $found 1] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) > $leaf_span} {
    lappend leaf_split [list $net [expr {$width >= $height ? 1 : 2}]]
  }
}
foreach entry $leaf_split {
  lassign $entry net axis
  lassign [leaf_sinks $net] driver sinks
  set keyed [lmap iterm $sinks { list $iterm [lindex [$iterm getAvgXY] $axis] }]
  set sorted [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]

  set copy [odb::dbInst_create $leaf_block [$driver getMaster] "[$driver getName]_split"]
  set copy_net [odb::dbNet_create $leaf_block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $copy_iterm connect $copy_net
    } else {
      $copy_iterm connect $pin_net
    }
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  set far_x [tcl::mathop::+ {*}[lmap iterm $far { lindex [$iterm getAvgXY] 1 }]]
  set far_y [tcl::mathop::+ {*}[lmap iterm $far { lindex [$iterm getAvgXY] 2 }]]
  $copy setLocation [expr {round($far_x / [llength $far])}] [expr {round($far_y / [llength $far])}]
  $copy setPlacementStatus PLACED
  puts "Leaf [$net getName] split: [llength $far] of [llength $sinks] registers to [$copy getName]"
}
global_connect

set leaf_moved 0
foreach net [$leaf_block getNets] {
  set found [leaf_sinks $net]
  if {$found eq ""} continue
  lassign $found driver sinks
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $sinks {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue

  set box [$driver getBBox]
  set x [expr {round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
  $driver setLocation $x $y
  incr leaf_moved
}
puts "Leaf clock buffers moved to their sinks: $leaf_moved"
detailed_placement
