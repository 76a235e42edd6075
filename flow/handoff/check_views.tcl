# The hand-off LEF and Liberty read back, with the same ports

if {[catch {
  set design $::env(DESIGN_NAME)
  read_lef $::env(TECH_LEF)
  read_lef $::env(HANDOFF_LEF)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$::env(HANDOFF_LEF) holds no $design"
  }
  set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
  set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS)$}]

  foreach file $::env(HANDOFF_LIBS) {
    set before [get_libs -quiet *]
    read_liberty $file
    set library [lmap one [get_libs -quiet *] { if {$one in $before} continue; set one }]
    if {[llength $library] != 1} {
      error "$file does not read as one library"
    }
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL"} {
      error "$file holds no cell $design"
    }
    set lib_pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend lib_pins [get_name [$members next]]
        }
        $members finish
      } else {
        lappend lib_pins [get_name $port]
      }
    }
    $iterator finish
    set lib_pins [lsearch -all -inline -not -regexp $lib_pins {^(VDD|VSS)$}]
    if {[lsort $lib_pins] ne $signal_pins} {
      set only_lib [lmap pin $lib_pins { if {$pin in $signal_pins} continue; set pin }]
      set only_lef [lmap pin $signal_pins { if {$pin in $lib_pins} continue; set pin }]
      error "$file and $::env(HANDOFF_LEF) differ in their ports, Liberty alone [lrange $only_lib 0 4], LEF alone [lrange $only_lef 0 4]"
    }
    puts "[file tail $file]: [llength $lib_pins] ports as in the LEF"
  }
} message]} {
  puts "Error: $message"
  exit 1
}
