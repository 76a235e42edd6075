# Scan flops in place of the plain ones
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 901 "Scan: no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# The SDFH of the same drive takes over D, CLK and QN. Flops with an
# asynchronous reset (the synchronizers) have no scan twin and stay as they are.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}${flavor}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "Scan: no SDFHx${drive}${flavor} for [$inst getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped $master_name
}

dict for {master count} $swapped {
  puts "Scan: $count x $master swapped"
}
puts "Scan: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops swapped"
