# Pin positions and k-means groups of clock sinks, for the trunk scripts

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $pins]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Groups of about fanout pins each, seeded in the order of key (an
# expression in x and y), as {members centres}
proc kmeans_groups {pins fanout key} {
  set group_count [expr {max(1, int(ceil([llength $pins] / double($fanout))))}]
  set keyed [lmap pin $pins {
    lassign [pin_location $pin] x y
    list $pin [expr $key]
  }]
  set sorted [lmap entry [lsort -real -index 1 $keyed] { lindex $entry 0 }]
  set centres {}
  for {set k 0} {$k < $group_count} {incr k} {
    lappend centres [pin_location [lindex $sorted [expr {$k * [llength $sorted] / $group_count}]]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $group_count {}]
    foreach pin $pins {
      lassign [pin_location $pin] x y
      set best 0
      set best_distance 1e30
      for {set k 0} {$k < $group_count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $pin]]
    }
    set centres {}
    foreach group $members {
      if {[llength $group]} { lappend centres [centroid $group] } else { lappend centres {0 0} }
    }
  }
  return [list $members $centres]
}
