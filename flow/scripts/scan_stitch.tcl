# Scan chains by location, from scan_in[i] to scan_out[i]
set block [ord::get_db_block]

# Clock port of a clock pin, traced back through buffers, inverters and gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 911 "Scan: no clock port found for [$inst getName]"
  }
  dict lappend flops $port $inst
}

# Each clock's flops are put in a serpentine order over bands a few rows
# high, and the order is cut into equal chains, so every chain stays local.
set band [expr {int(3.0 * [$block getDbUnitsPerMicron])}]
set chain 0
set longest 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    utl::error FLW 912 "Scan: no scan flops on $clock"
  }
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [scan_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    set longest [expr {max($longest, [llength $members])}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 913 "Scan: no scan_in/scan_out port for chain $chain"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low; its tie cell goes once the port is driven.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach term [$tied getITerms] {
        incr loads [$term isInputSignal]
      }
      if {$loads == 0} {
        foreach term [$tied getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous

    puts "Scan: chain $chain on $clock, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr chain
  }
}

if {$longest > 700} {
  utl::error FLW 914 "Scan: longest chain has $longest flops, more than 700"
}
puts "Scan: $chain chains, longest $longest flops"
