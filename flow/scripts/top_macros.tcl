# Slices either side of the spine, and the input buffer in the spine
source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]
set slice $::floorplan(slice)
set halo $::floorplan(halo)
set gap $::floorplan(slice_gap)
set spine_x0 [expr {$::floorplan(margin_west) + $slice + $halo}]
set spine_x1 [expr {$spine_x0 + $::floorplan(spine_width)}]
set south_y $::floorplan(margin_south)
set north_y [expr {$south_y + $slice + $gap}]

# Every slice's pins face the spine: the R0 master has them on its east edge.
set west_x $::floorplan(margin_west)
set east_x [expr {$spine_x1 + $halo}]
set slices [dict create \
  u_slice0 [list $west_x $south_y R0] \
  u_slice2 [list $west_x $north_y MX] \
  u_slice1 [list $east_x $south_y MY] \
  u_slice3 [list $east_x $north_y R180]]

set files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "nce_slice"} {
    if {![dict exists $slices [$inst getName]]} {
      utl::error FLW 931 "Top: unexpected slice [$inst getName]"
    }
    lassign [dict get $slices [$inst getName]] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend files $inst
  }
}
if {[llength $files] != 8} {
  utl::error FLW 932 "Top: expected 8 input-buffer register files, found [llength $files]"
}

# Register files: pair p in row p from the south, the two files of a pair
# facing each other across the central logic column
set files [lmap pair [lsort -dictionary -index 0 [lmap inst $files {list [$inst getName] $inst}]] {lindex $pair 1}]
set file_width [ord::dbu_to_microns [[[lindex $files 0] getMaster] getWidth]]
set file_height [ord::dbu_to_microns [[[lindex $files 0] getMaster] getHeight]]
set file_gap $::floorplan(file_gap)
set column_height [expr {4 * $file_height + 3 * $file_gap}]
set column_y [expr {$south_y + $slice + $gap / 2.0 - $column_height / 2.0}]
set west_column [expr {$spine_x0 + $::floorplan(file_setback)}]
set east_column [expr {$spine_x1 - $::floorplan(file_setback) - $file_width}]
foreach {west east} $files row {0 1 2 3} {
  set y [expr {$column_y + $row * ($file_height + $file_gap)}]
  place_macro -macro_name [$west getName] -location [list $west_column $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_column $y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro: %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
