# Netlist and scan chain table of a stage database, for the scan shift simulation
read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
set block [ord::get_db_block]
set level [$block getName]

# Chains of the slice, by chain index, when tracing the top
set slice_chains [dict create]
if {[info exists ::env(SCAN_SLICE_TABLE)]} {
  set table [open $::env(SCAN_SLICE_TABLE)]
  foreach line [split [read $table] "\n"] {
    if {[regexp {^\s*(\d+)\s+\S+\s+(\d+)\s+(\d+)\s+(\d+)\s+(-?\d+)} $line -> chain flops inversions own start]} {
      dict set slice_chains $chain [list $flops $inversions $start]
    }
  }
  close $table
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port of a clock pin, back through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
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

# Every flop and latch of the level must be a scan flop on a chain, but
# for the synchronizers' flops with asynchronous set or reset, which the
# kit has no scan flop for
set scan_flops 0
set synchronizers 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFASR* $master]} {
    incr synchronizers
  } elseif {[regexp {^(ASYNC_)?DFF|^SDF|^DHL|^DLL} $master]} {
    lappend unscanned "[$inst getName] ($master)"
  }
}

# Each chain is walked from its scan_out port back to a scan_in port. Every
# SDFH inverts, since the kit's scan flop has only QN, and so does every
# inverter that repair put in the chain.
set failures 0
set chained 0
set longest 0
set lines {}
set chain 0
while {[set scan_out [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$scan_out getNet]
  set flops 0
  set own 0
  set inversions 0
  set clocks {}
  set start -1
  set stop "an unconnected pin"
  set seen [dict create]
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} {
      set stop "port $port"
      regexp {^scan_in\[(\d+)\]$} $port -> start
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set stop "the undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen [$inst getName]]} {
      set stop "a loop through [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    if {[string match SDFH* $master]} {
      incr flops
      incr own
      incr inversions
      lappend clocks [clock_port [$inst findITerm CLK]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "nce_slice" && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> index]} {
      if {![dict exists $slice_chains $index]} {
        set stop "[$inst getName], with no slice table for chain $index"
        break
      }
      lassign [dict get $slice_chains $index] slice_flops slice_inversions slice_start
      incr flops $slice_flops
      incr inversions $slice_inversions
      lappend clocks [clock_port [$inst findITerm core_clk]]
      if {$slice_start < 0} {
        set stop "[$inst getName], whose chain $index is broken"
        break
      }
      set net [[$inst findITerm "scan_in\[$slice_start\]"] getNet]
    } else {
      set stop "[$inst getName] ($master)"
      break
    }
  }

  set clocks [lsort -unique $clocks]
  set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "none"}]
  incr chained $own
  set longest [expr {max($longest, $flops)}]
  if {$start != $chain || $flops == 0 || $flops > 700 || [llength $clocks] != 1} {
    puts "FAIL  $level chain $chain: $flops flops on [join $clocks {, }], starts at $stop"
    incr failures
  }
  lappend lines [format "%-5d %-9s %5d %5d %5d %5d" $chain $clock $flops $inversions $own $start]
  incr chain
}

if {[llength $unscanned] > 0} {
  puts "FAIL  $level holds [llength $unscanned] flops or latches that are no scan flop: [join [lrange $unscanned 0 9] {, }]"
  incr failures
}
if {$chained != $scan_flops} {
  puts "FAIL  $level chains hold $chained of its $scan_flops scan flops"
  incr failures
}
puts "Scan: $level, $chain chains, $chained of $scan_flops own scan flops chained, longest $longest, [llength $unscanned] other flops, $synchronizers synchronizer flops"

set table [open $::env(SCAN_TABLE) w]
puts $table "# chain clock flops inversions own start"
puts $table [join $lines "\n"]
close $table

if {$failures > 0} {
  exit 1
}
exit 0
