# Port buffers back to placed
#
# Global placement has kept them at their pins; from here on repair may size
# them and legalization may shift them by a few sites.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Port cells: $released released to placed"
