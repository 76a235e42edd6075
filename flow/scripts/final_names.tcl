# Nets that share an instance's name, renamed ahead of the final netlist

# Verilog keeps nets and instances in one scope, and insert_buffer numbers
# both from one counter, so a buffer and another buffer's net could meet.
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] { dict set instances [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instances $name]} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL"} { append new _1 }
  $net rename $new
  incr renamed
}
puts "Final names: $renamed nets renamed apart from instances"
