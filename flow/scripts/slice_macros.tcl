# Register files of the slice, drawn for the R0 master with the spine to the east
source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

set staging {}
set packet {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend staging $inst }
    fakeregfile_64x64 { lappend packet $inst }
  }
}
if {[llength $staging] != 2 || [llength $packet] != 4} {
  utl::error FLW 921 "Slice: expected 2 staging and 4 packet register files"
}
set staging [lmap pair [lsort -dictionary -index 0 [lmap inst $staging {list [$inst getName] $inst}]] {lindex $pair 1}]
set packet [lmap pair [lsort -dictionary -index 0 [lmap inst $packet {list [$inst getName] $inst}]] {lindex $pair 1}]

# Signal pins are on the west edge of the register-file LEFs, so R0 faces
# west and MY faces east.
set packet_width [ord::dbu_to_microns [[[lindex $packet 0] getMaster] getWidth]]
set packet_height [ord::dbu_to_microns [[[lindex $packet 0] getMaster] getHeight]]
set staging_width [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getWidth]]
set staging_height [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getHeight]]
set gap $::floorplan(file_gap)

# Packet files: two columns of two behind the pin-access strip, pin edges
# facing the channel between the columns
set east_x [expr {$core_x1 - $::floorplan(pin_strip) - $packet_width}]
set west_x [expr {$east_x - $::floorplan(packet_channel) - $packet_width}]
set lower_y [expr {$middle_y - $gap / 2.0 - $packet_height}]
set upper_y [expr {$middle_y + $gap / 2.0}]
set places [list \
  [list $west_x $lower_y MY] \
  [list $west_x $upper_y MY] \
  [list $east_x $lower_y R0] \
  [list $east_x $upper_y R0]]
foreach inst $packet place $places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Staging files: back to back near the centre, one pin edge toward the
# scaler and sizer, the other toward the coder
set staging_east [expr {$west_x - $::floorplan(coder_region)}]
set staging_y [expr {$middle_y - $staging_height / 2.0}]
place_macro -macro_name [[lindex $staging 0] getName] \
  -location [list [expr {$staging_east - 2 * $staging_width}] $staging_y] -orientation R0
place_macro -macro_name [[lindex $staging 1] getName] \
  -location [list [expr {$staging_east - $staging_width}] $staging_y] -orientation MY

foreach inst [concat $packet $staging] {
  set box [$inst getBBox]
  puts [format "Macro: %-48s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
