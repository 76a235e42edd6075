# Top pins: streams on the south edge under the spine, ring on the west edge
source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]
set slice $::floorplan(slice)
set spine_x0 [expr {$::floorplan(margin_west) + $slice + $::floorplan(halo)}]
set spine_x1 [expr {$spine_x0 + $::floorplan(spine_width)}]

proc top_pin_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The core clock enters at the south-west corner from the controller's spine
place_pin -pin_name core_clk -layer M5 \
  -location [list [expr {$::floorplan(margin_west) / 2.0}] 0] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# Streams: 10 um either side of the spine, split in proportion to the pin
# counts with s_axis to the west
set inputs [top_pin_names $block {s_axis_*}]
set outputs [top_pin_names $block {m_axis_*}]
set stream_x0 [expr {$spine_x0 - 10.0}]
set stream_x1 [expr {$spine_x1 + 10.0}]
set split [expr {$stream_x0 + ($stream_x1 - $stream_x0) * [llength $inputs] \
  / double([llength $inputs] + [llength $outputs])}]
set_io_pin_constraint -pin_names $inputs -region bottom:$stream_x0-$split
set_io_pin_constraint -pin_names $outputs -region bottom:$split-$stream_x1

# Scan and test either side of the streams
set_io_pin_constraint -pin_names [top_pin_names $block {scan_in* scan_en test_mode core_rst_n}] \
  -region bottom:[expr {$stream_x0 - 20.0}]-$stream_x0
set_io_pin_constraint -pin_names [top_pin_names $block {scan_out*}] \
  -region bottom:$stream_x1-[expr {$stream_x1 + 20.0}]

# Ring on the west edge, at the gap between u_slice0 and u_slice2
set gap_y0 [expr {$::floorplan(margin_south) + $slice}]
set gap_y1 [expr {$gap_y0 + $::floorplan(slice_gap)}]
set_io_pin_constraint -pin_names [top_pin_names $block {ring_*}] -region left:$gap_y0-$gap_y1
