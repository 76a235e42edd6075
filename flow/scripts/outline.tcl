# Die and core from the numbers that flow/floorplan.py derived
source $::env(FLOORPLAN_NUMBERS)

set width $::floorplan(die_width)
set height $::floorplan(die_height)
set margin $::floorplan(core_margin)
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
puts "Outline: die $width x $height um, core margin $margin um"
