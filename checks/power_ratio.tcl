# Standard-cell power of nce_top over one run's activity, at SS
set run $::env(POWER_RUN)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $libraries/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeregfile_64x64.lib

# Netlists
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design nce_top
set slices {}
foreach slice [get_cells u_slice*] {
  lappend slices [get_full_name $slice]
}
if {[llength $slices] != 4} {
  puts "POWER ERROR: [llength $slices] slice instances in the top netlist"
  exit 1
}

# Parasitics
if {$::env(POWER_SLICE_SPEF) ne ""} {
  foreach slice $slices {
    read_spef -path $slice $::env(POWER_SLICE_SPEF)
  }
}
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}

read_sdc $::env(POWER_SDC)

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set from_vcd 0
set pins 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "vcd"} {
      incr from_vcd $count
    }
  }
}
puts "annotation $run $from_vcd $pins"

# Power by level
# Anything outside the kit's standard-cell libraries is a macro, which the
# ratio leaves out.
set scene [sta::cmd_scene]
set groups [concat top $slices macros]
foreach group $groups {
  set power($group) 0.0
  set cells($group) 0
}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    puts "POWER ERROR: [get_full_name $instance] has no Liberty cell"
    exit 1
  }
  set name [get_full_name $instance]
  if {![string match asap7sc7p5t_* [[$cell liberty_library] name]]} {
    set group macros
  } elseif {[regexp {^(u_slice\d+)/} $name -> slice]} {
    set group $slice
  } else {
    set group top
  }
  set power($group) [expr {$power($group) + [lindex [sta::instance_power $instance $scene] 3]}]
  incr cells($group)
}
foreach group $groups {
  puts [format "power %s %s %d %.6f" $run $group $cells($group) [expr {$power($group) * 1e3}]]
}
