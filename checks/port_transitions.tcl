# Output transitions at the ports of the routed top, at SS under the SDC's load

proc fail {message} {
  puts "PORT SLEW FAIL: $message"
  exit 1
}

# Inputs
foreach name {PORT_DATABASE PORT_SPEF PORT_SDC PORT_SLICE_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

set limit 320
if {[info exists ::env(NCE_PORT_SLEW_LIMIT_PS)] && $::env(NCE_PORT_SLEW_LIMIT_PS) ne ""} {
  set limit $::env(NCE_PORT_SLEW_LIMIT_PS)
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit '$limit' ps is not a positive number"
}

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM

set liberty_files {}
foreach vt {RVT LVT} {
  foreach name {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    lappend liberty_files $lib_dir/asap7sc7p5t_[string map [list % ${vt}_SS] $name]
  }
}
lappend liberty_files $lib_dir/fakeregfile_128x64.lib $::env(PORT_SLICE_LIB)

foreach file [list {*}$liberty_files $::env(PORT_DATABASE) $::env(PORT_SPEF) $::env(PORT_SDC)] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

# Design
foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(PORT_DATABASE)

# A cell with signal pins but no timing model passes an ideal slew downstream,
# which would hide the slew at the ports behind it, so it fails the check.
set masters [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  dict set masters [[$instance getMaster] getName] [$instance getMaster]
}
dict for {name master} $masters {
  if {[llength [get_lib_cells -quiet $name]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      fail "$name has no Liberty cell"
    }
  }
}

# The port budgets have no bearing on slew, so the SDC is read with the clocks
# still ideal and its budgets count from the clock source. The parasitics go
# in after it, because a port load set after them is left out of the delay
# calculation until they are read again.
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# Drivers left out of the SPEF
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unannotated $name
  }
}

# Transition at each output
# A driver without parasitics would give its port the slew without the wire,
# so it fails the port. Rise and fall are read apart on the port's own pin,
# because slew_max of a port object gives its fall slew only.
set ports [all_outputs]
if {![llength $ports]} {
  fail "$::env(PORT_DATABASE) has no output port"
}
set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]
set slews [dict create]
foreach port $ports {
  set name [get_full_name $port]
  if {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max] <= 0} {
    fail "$name has no load in $::env(PORT_SDC)"
  }

  set pin [sta::get_port_pin_error port $port]
  set drivers {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    lappend drivers [[$edges next] from_pin]
  }
  $edges finish
  if {![llength $drivers]} {
    fail "$name has no driver"
  }
  foreach driver $drivers {
    set driver_name [get_full_name $driver]
    if {$driver_name in $unannotated} {
      fail "$name: driver $driver_name has no parasitics in $::env(PORT_SPEF)"
    }
  }

  set worst {}
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {![string is double -strict $slew] || $slew < 0 || $slew > 1e9} {
      fail "$name: $property reads '$slew'"
    }
    lappend worst [expr {$slew * $ps_per_unit}]
  }
  dict set slews $name [tcl::mathfunc::max {*}$worst]
}

# Report
set over {}
dict for {name slew} $slews {
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
foreach entry [lsort -real -decreasing -index 1 $over] {
  lassign $entry name slew
  puts [format "FAIL  %s: %.1f ps at SS, limit %g ps" $name $slew $limit]
}

set worst_name [lindex [lsort -stride 2 -index 1 -real -decreasing $slews] 0]
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "PORT SLEW %s: %d outputs read, worst %s at %.1f ps" \
  $verdict [dict size $slews] $worst_name [dict get $slews $worst_name]]
exit [expr {[llength $over] ? 1 : 0}]
