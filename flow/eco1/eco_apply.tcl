# Functional ECO on the routed top: the plan of cones.py applied to a copy of
# the released 6_final.odb (NCE_ECO_START, relative to the results folder as
# the flow loads it), written as this variant's 6_1_fill.odb
foreach var {NCE_ECO_START NCE_ECO_PLAN NCE_ECO_DRIVE_SPAN_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER OR_SEED} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "eco_apply: $var is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NCE_ECO_START) [file rootname $::env(NCE_ECO_START)].sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(NCE_ECO_PLAN)

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco_apply: cell $name not found" }
  return $inst
}
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco_apply: net $name not found" }
  return $net
}

# Fill comes out and goes back after the route
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
if {![dict size $fill_masters]} { error "eco_apply: no filler cells found" }
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Placer grid set up with every cell locked, ahead of any edit (a
# floating-point exception otherwise, route ECO trial of r31)
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement

# Dead logic
foreach name $eco_remove_cells { odb::dbInst_destroy [eco_inst $name] }
foreach name $eco_remove_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# New cells, nets and connections
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { error "eco_apply: net $name exists already" }
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco_apply: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco_apply: cell $name exists already" }
  dict set added $name [odb::dbInst_create $block $master $name]
}
foreach item $eco_connect {
  lassign $item name pin net_name
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_apply: no pin $name/$pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [eco_net $net_name]
}

# Where a new cell's pin pulls it: to the driver for an input, to the
# loads for an output; new cells count at their current estimate
proc eco_pull {iterm place} {
  set net [$iterm getNet]
  set input [expr {[$iterm getIoType] eq "INPUT"}]
  set xs 0.0
  set ys 0.0
  set count 0
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    if {$input != ([$other getIoType] eq "OUTPUT")} continue
    set name [[$other getInst] getName]
    if {[dict exists $place $name]} {
      set estimate [dict get $place $name]
      if {$estimate eq ""} continue
      lassign $estimate x y
    } else {
      lassign [$other getAvgXY] found x y
      if {!$found} { lassign [[$other getInst] getLocation] x y }
    }
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    if {$input != ([$bterm getIoType] eq "INPUT")} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {!$count} { return {} }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Centroid of a net's pins, new cells left out
proc eco_anchor {net skip} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[dict exists $skip [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {!$count} { return {} }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Logic places by repeated averaging of the pulls
set place {}
foreach name [dict keys $added] { dict set place $name {} }
for {set pass 0} {$pass < 40} {incr pass} {
  dict for {name inst} $added {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set pull [eco_pull $iterm $place]
      if {$pull eq ""} continue
      set xs [expr {$xs + [lindex $pull 0]}]
      set ys [expr {$ys + [lindex $pull 1]}]
      incr count
    }
    if {$count} { dict set place $name [list [expr {$xs / $count}] [expr {$ys / $count}]] }
  }
}

# Each new register joins the leaf clock net, among those of the registers
# that share its clock gate, whose registers lie nearest its data, and is
# placed among them, so the leaf's wire and skew barely change,
# and a leaf takes a third new register only where every leaf has two, to
# keep its slew
set clock_report {}
set joined {}
foreach entry $eco_clocks {
  lassign $entry name siblings
  set inst [dict get $added $name]
  set data [dict get $place $name]
  if {$data eq ""} { error "eco_apply: register $name has no placed neighbour" }
  set best {}
  foreach limit {2 1000} {
    foreach sibling $siblings {
      set net [[[eco_inst $sibling] findITerm CLK] getNet]
      if {$net eq "NULL"} { error "eco_apply: register $sibling has no clock net" }
      if {[dict exists $joined [$net getName]] && [dict get $joined [$net getName]] >= $limit} continue
      set anchor [eco_anchor $net $added]
      set distance [expr {abs([lindex $anchor 0] - [lindex $data 0]) + abs([lindex $anchor 1] - [lindex $data 1])}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $anchor] }
    }
    if {$best ne ""} break
  }
  dict incr joined [[lindex $best 0] getName]
  lassign $best net distance anchor
  [$inst findITerm CLK] connect $net
  dict set place $name $anchor
  lappend clock_report [list $name [$net getName] [expr {$distance / $dbu}]]
}
foreach item $clock_report {
  puts [format "ECO clock: %s on %s, %.1f um from its data" {*}$item]
}

# Drive of the new cells. Synthesis sized them for no wire, and on the
# first ECO run of r32 the count registers (DFFHQNx1, 65 to 87 um from their
# cone among the status gate's leaves) and the inverters towards the
# snapshot register drove up to 418 ps at SS against the 320 ps limit. A
# new cell whose output net spans more than NCE_ECO_DRIVE_SPAN_UM takes the
# smallest twin of the same function and flavour with a drive of 3 or
# more, or the strongest there is.
proc eco_drive {name} {
  if {![regexp {^(.+?)x(p?)([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> stem fraction digits fast flavour]} {
    return {}
  }
  set drive [expr {$fraction eq "p" ? "0.$digits" : $digits}]
  return [list $stem $flavour $drive]
}
set span_limit [expr {$::env(NCE_ECO_DRIVE_SPAN_UM) * $dbu}]
set twins {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set drive [eco_drive [$master getName]]
    if {$drive eq "" || [string match "*p*" [lindex $drive 2]] || [lindex $drive 2] < 1} continue
    dict lappend twins "[lindex $drive 0] [lindex $drive 1]" [list [lindex $drive 2] $master]
  }
}
set upsized {}
dict for {name inst} $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [dict get $place $name] x0 y0
    set xs [list $x0]
    set ys [list $y0]
    foreach other [[$iterm getNet] getITerms] {
      if {$other eq $iterm} continue
      set other_name [[$other getInst] getName]
      if {[dict exists $place $other_name]} {
        lassign [dict get $place $other_name] x y
      } else {
        lassign [$other getAvgXY] found x y
      }
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $span_limit} continue
    set drive [eco_drive [[$inst getMaster] getName]]
    if {$drive eq "" || [lindex $drive 2] >= 3} continue
    set choices [lsort -real -index 0 [dict get $twins "[lindex $drive 0] [lindex $drive 1]"]]
    set pick [lindex $choices end]
    foreach choice $choices {
      if {[lindex $choice 0] >= 3} { set pick $choice; break }
    }
    if {[lindex $pick 0] <= [lindex $drive 2]} continue
    lappend upsized [list $name [[$inst getMaster] getName] [[lindex $pick 1] getName] [expr {$span / $dbu}]]
    $inst swapMaster [lindex $pick 1]
  }
}
foreach item $upsized {
  puts [format "ECO drive: %s from %s to %s, its net spans %.1f um" {*}$item]
}

# Cells of the released top that take a slower twin in place, for hold
# (NCE_ECO_RESIZE: lines of cell, new master and reason). The twin may be
# no wider than the cell, so that nothing moves; its nets are routed again.
set resized {}
if {[info exists ::env(NCE_ECO_RESIZE)] && $::env(NCE_ECO_RESIZE) ne ""} {
  set resize_file [open $::env(NCE_ECO_RESIZE)]
  foreach line [split [read $resize_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line name master_name
    set inst [eco_inst $name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco_apply: no master $master_name for $name" }
    set old [$inst getMaster]
    if {[$master getWidth] > [$old getWidth] || [$master getHeight] != [$old getHeight]} {
      error "eco_apply: $master_name is wider or taller than [$old getName] of $name"
    }
    set before [$inst getLocation]
    if {![$inst swapMaster $master]} { error "eco_apply: $name does not take $master_name" }
    if {[$inst getLocation] ne $before} { error "eco_apply: $name moved when it took $master_name" }
    lappend resized [list $name [$old getName] $master_name]
  }
  close $resize_file
}
foreach item $resized {
  puts [format "ECO resize: %s from %s to %s, in place" {*}$item]
}

# Only the new cells move
global_connect
set core [$block getCoreArea]
dict for {name inst} $added {
  lassign [dict get $place $name] x y
  if {$x eq ""} { error "eco_apply: cell $name has no placed neighbour" }
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
check_placement

set moved 0.0
dict for {name inst} $added {
  lassign [$inst getLocation] x y
  lassign [dict get $place $name] px py
  set moved [expr {max($moved, (abs($x - $px) + abs($y - $py)) / $dbu)}]
}
puts [format "ECO placement: %d cells, farthest %.1f um from its target" [dict size $added] $moved]
global_route -end_incremental

# Nets routed again: those on the new cells and the rewired pins, and those
# of the cells that abut a new one, whose access points the new cell may
# take (DRT-1231 on a neighbour in the route ECO trial of r31). Pins that
# stopped an earlier attempt or a trial (NCE_ECO_EXTRA_PINS) add their
# nets. Widening the first set to every cell within 1.5 um and two rows of
# a new one (2,032 nets in the trial of r32) would still have missed the
# pin that stopped that trial, 8 um from the nearest new cell.
set strip {}
proc eco_strip_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::strip [$net getName] $net }
}
# A neighbour's clock net keeps its wires
proc eco_strip_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" || [$iterm getSigType] eq "CLOCK"} continue
    eco_strip_net [$iterm getNet]
  }
}
foreach item $eco_connect {
  eco_strip_net [[[eco_inst [lindex $item 0]] findITerm [lindex $item 1]] getNet]
}
foreach item $resized {
  foreach iterm [[eco_inst [lindex $item 0]] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { eco_strip_net [$iterm getNet] }
  }
}
dict for {name inst} $added {
  foreach iterm [$inst getITerms] { eco_strip_net [$iterm getNet] }
}
set rows {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {name inst} $added {
  set row [lsort -integer -index 0 [dict get $rows [[$inst getBBox] yMin]]]
  set at [lsearch -exact -index 2 $row $inst]
  set first $at
  if {$first > 0 && [lindex $row $first-1 1] == [lindex $row $first 0]} { incr first -1 }
  set last $at
  if {$last < [llength $row] - 1 && [lindex $row $last 1] == [lindex $row $last+1 0]} { incr last }
  foreach item [lrange $row $first $last] { eco_strip_inst [lindex $item 2] }
}
if {[info exists ::env(NCE_ECO_EXTRA_PINS)] && [file exists $::env(NCE_ECO_EXTRA_PINS)]} {
  set pins_file [open $::env(NCE_ECO_EXTRA_PINS)]
  foreach name [split [string trim [read $pins_file]] \n] {
    if {$name eq "" || [string match "#*" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "eco_apply: pin $name of NCE_ECO_EXTRA_PINS not found" }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set strip [$net getName] $net }
  }
  close $pins_file
}
# A full route, the last attempt, lays every net again from its guide
if {[info exists ::env(NCE_ECO_FULL_ROUTE)] && $::env(NCE_ECO_FULL_ROUTE)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set strip [$net getName] $net }
  }
}
set stripped 0
dict for {name net} $strip {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "ECO route: [dict size $strip] nets to route, wires of $stripped removed"

set drc_report $::env(REPORTS_DIR)/5_eco1_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set start [clock seconds]
detailed_route {*}$route_args
puts "ECO route: detailed route took [expr {[clock seconds] - $start}] s"
if {![design_is_routed]} { error "eco_apply: unrouted nets after the detailed route" }
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $report
}
puts "ECO route: $violations routing violations left"
if {$violations} { error "eco_apply: the route left $violations violations" }

# Antennas of the rerouted nets
set antennas [check_antennas]
puts "ECO route: $antennas antenna violations"
if {$antennas} { error "eco_apply: $antennas antenna violations after the route" }

filler_placement [dict keys $fill_masters]
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $::env(RESULTS_DIR) [file rootname $::env(NCE_ECO_START)].sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
