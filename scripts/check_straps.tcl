set limits {M6 20.0 M7 30.0}

foreach key {CHECK_DEF CHECK_LEFS} {
  if {![info exists ::env($key)]} {
    puts "FAIL straps: $key is not set"
    exit 1
  }
}

# READ
set tech_done 0
foreach lef $::env(CHECK_LEFS) {
  if {![file exists $lef]} {
    puts "FAIL straps: missing $lef"
    exit 1
  }
  if {!$tech_done} {
    read_lef -tech $lef
    set tech_done 1
  } else {
    read_lef -library $lef
  }
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL straps: missing $::env(CHECK_DEF)"
  exit 1
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Length of the union of intervals {low high}, each clipped to {from to}.
proc covered_length {intervals from to} {
  set total 0
  set reach $from
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    set low [expr {max($low, $reach)}]
    set high [expr {min($high, $to)}]
    if {$high > $low} {
      incr total [expr {$high - $low}]
      set reach $high
    }
  }
  return $total
}

# Boxes {x0 y0 x1 y1} that a track at position crosses, as intervals along it.
proc crossing {boxes horizontal position} {
  set intervals {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$horizontal && $position >= $y0 && $position < $y1} {
      lappend intervals [list $x0 $x1]
    } elseif {!$horizontal && $position >= $x0 && $position < $x1} {
      lappend intervals [list $y0 $y1]
    }
  }
  return $intervals
}

set failed 0
foreach {name limit} $limits {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$layer eq "NULL" || $grid eq "NULL"} {
    puts "FAIL $name: no layer or no routing tracks in the layout"
    set failed 1
    continue
  }

  # SUPPLY STRAPS
  set straps {}
  set counts {horizontal 0 vertical 0}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        dict incr counts [expr {[$wire getDX] >= [$wire getDY] ? "horizontal" : "vertical"}]
      }
    }
  }
  if {[llength $straps] == 0} {
    puts "FAIL $name: no supply straps in the layout"
    set failed 1
    continue
  }

  puts "$name: [dict get $counts horizontal] horizontal and [dict get $counts vertical] vertical supply straps"

  # The notch and any other obstruction on the layer hold no tracks. The
  # final DEF has lost the notch's routing obstructions, so its hard placement
  # blockage stands in for them.
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # A strap also blocks the tracks within a minimum spacing and half a minimum
  # width of its edges. That share is printed beside the judged one.
  set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set keepouts [lmap strap $straps {
    lassign $strap x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }]

  # TRACK COVERAGE
  # Every track inside the core counts, in both directions. A strap covers the
  # length of each track whose centre line it spans, so the share comes to the
  # straps' summed width over the track pitch, over the number of tracks.
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  foreach direction {horizontal vertical} {
    set horizontal [expr {$direction eq "horizontal"}]
    if {$horizontal} {
      set positions [$grid getGridY]
      set from $core_x0
      set to $core_x1
      set low $core_y0
      set high $core_y1
    } else {
      set positions [$grid getGridX]
      set from $core_y0
      set to $core_y1
      set low $core_x0
      set high $core_x1
    }
    set track_length 0
    set strap_length 0
    set keepout_length 0
    set tracks 0
    foreach position $positions {
      if {$position < $low || $position >= $high} continue
      set blocked [covered_length [crossing $obstructions $horizontal $position] $from $to]
      set free_length [expr {$to - $from - $blocked}]
      if {$free_length <= 0} continue
      incr tracks
      incr track_length $free_length
      set both [covered_length [crossing [concat $straps $obstructions] $horizontal $position] $from $to]
      incr strap_length [expr {$both - $blocked}]
      set both [covered_length [crossing [concat $keepouts $obstructions] $horizontal $position] $from $to]
      incr keepout_length [expr {$both - $blocked}]
    }
    if {$tracks < 2} {
      puts "FAIL $name $direction: no tracks inside the core"
      set failed 1
      continue
    }
    set pitch [expr {double([lindex $positions 1] - [lindex $positions 0]) / $dbu}]
    set span [expr {double($to - $from)}]
    set share [expr {100.0 * $strap_length / $track_length}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s %s %s tracks: %.1f of %.1f covered (pitch %.3f um), %.1f%% (limit %.0f%%), %.1f%% blocked with spacing" \
      $verdict $name $direction [expr {$strap_length / $span}] [expr {$track_length / $span}] \
      $pitch $share $limit [expr {100.0 * $keepout_length / $track_length}]]
  }
}

puts "[expr {$failed ? "FAIL" : "PASS"}] straps: $::env(CHECK_DEF)"
exit $failed
