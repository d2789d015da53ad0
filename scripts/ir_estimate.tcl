set supply [expr {[info exists ::env(IR_SUPPLY)] ? $::env(IR_SUPPLY) : 0.63}]
set pad_pitch 50.0
set pad_size 20.0
set cell_mw [expr {[info exists ::env(IR_CELL_MW)] ? $::env(IR_CELL_MW) : 30.0}]
set platform [expr {[info exists ::env(IR_PLATFORM)] ? $::env(IR_PLATFORM) : "build/platform/asap7_7lm"}]
set limits_file [expr {[info exists ::env(IR_LIMITS)] ? $::env(IR_LIMITS) : "signoff/vtx.limits.toml"}]
set work [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/checks"}]/ir_estimate
file mkdir $work

foreach key {CHECK_DEF CHECK_LEFS} {
  if {![info exists ::env($key)]} {
    puts "FAIL ir_estimate: $key is not set"
    exit 1
  }
}

# LIMITS
# The macros' power and the drop limit are the sign-off limits' own figures.
if {[catch {open $limits_file} channel]} {
  puts "FAIL ir_estimate: can't read $limits_file"
  exit 1
}
set limits [read $channel]
close $channel
if {![regexp -line {^\s*macro_mw\s*=\s*\{([^\}]*)\}} $limits -> entries]
    || ![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  puts "FAIL ir_estimate: no macro_mw or ir_drop_pct in $limits_file"
  exit 1
}
set macro_mw [dict create]
foreach entry [split $entries ,] {
  if {[regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> name value]} {
    dict set macro_mw $name $value
  }
}

# READ
set tech_done 0
foreach lef $::env(CHECK_LEFS) {
  if {![file exists $lef]} {
    puts "FAIL ir_estimate: missing $lef"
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
  puts "FAIL ir_estimate: missing $::env(CHECK_DEF)"
  exit 1
}
read_def $::env(CHECK_DEF)

# The layer resistances need the kit's units, which come from a Liberty file
# of SRAM-threshold cells that no instance uses. So the solver sees no power
# but the figures set below.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SRAM_SS_nldm_220122.lib.gz
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# INSTANCE POWER
# Macros draw their limit figures. The cell estimate is spread over the cells
# in proportion to their area, which gives a uniform current density.
# IR_INSTANCE_POWER names the sign-off power check's instances.tsv instead.
# Each instance then draws its own figure, and a macro draws its limit figure
# on top, as sign-off counts it.
set measured [dict create]
if {[info exists ::env(IR_INSTANCE_POWER)]} {
  if {[catch {open $::env(IR_INSTANCE_POWER)} channel]} {
    puts "FAIL ir_estimate: can't read $::env(IR_INSTANCE_POWER)"
    exit 1
  }
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set measured [string map {\\ ""} [lindex $fields 0]] [lindex $fields end]
  }
  close $channel
}
set cells {}
set cell_area 0.0
set macros 0
set macro_total 0.0
set cell_total 0.0
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  set own 0.0
  if {[dict size $measured] > 0} {
    if {![dict exists $measured $name]} {
      incr unknown
      continue
    }
    set own [expr {[dict get $measured $name] * 1e3}]
  }
  if {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]]} {
      puts "FAIL ir_estimate: no power for macro [$master getName] in $limits_file"
      exit 1
    }
    set power [expr {[dict get $macro_mw [$master getName]] + $own}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set macro_total [expr {$macro_total + $power}]
    incr macros
  } elseif {[dict size $measured] > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own * 1e-3}]
    set cell_total [expr {$cell_total + $own}]
    lappend cells $name
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells [list [$inst getName] $area]
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$unknown > 0} {
  puts "FAIL ir_estimate: $unknown instances have no figure in $::env(IR_INSTANCE_POWER)"
  exit 1
}
if {[dict size $measured] == 0} {
  if {$cell_area == 0} {
    puts "FAIL ir_estimate: no placed cells in $::env(CHECK_DEF)"
    exit 1
  }
  foreach cell $cells {
    lassign $cell name area
    set_pdnsim_inst_power -inst $name -power [expr {$cell_mw * 1e-3 * $area / $cell_area}]
  }
  set cell_total $cell_mw
}
puts [format "Power: %d macros %.1f mW, %d cells %.1f mW" $macros $macro_total [llength $cells] $cell_total]

# Overlap of two boxes {x0 y0 x1 y1}, or "" where they only touch or miss.
proc box_overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return ""
  }
  return [list $x0 $y0 $x1 $y1]
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

# BUMP PADS
# Each rail has a pad every 50 um, and VSS sits half a pitch from VDD in both
# directions. A pad over no M7 strap of its rail (the notch, the die's edge)
# is left out, because the solver would tie it to the nearest node instead.
# The chip's bump array runs on across the block's edges, so a pad that
# overhangs the die feeds the straps under its overlap. IR_EDGE_PADS=0 counts
# only the pads that lie wholly on the die.
set edge [expr {[info exists ::env(IR_EDGE_PADS)] && !$::env(IR_EDGE_PADS) ? 0 : 1}]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set half [expr {round($pad_size / 2 * $dbu)}]
set pitch [expr {round($pad_pitch * $dbu)}]
set failed 0
set toml {}
foreach {net_name offset voltage} [list VDD 0.25 $supply VSS 0.75 0.0] {
  set net [$block findNet $net_name]
  set straps {M6 {} M7 {}}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] in [list $m6 $m7]} {
        dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  dict set straps M6 [lsort -integer -index 1 [dict get $straps M6]]
  dict set straps M7 [lsort -integer -index 0 [dict get $straps M7]]

  # Sign-off takes the feed points as power.sources, one on each M7 strap at
  # every V6 crossing under a pad, which is where the solver has its nodes.
  # A strap without a crossing under the pad gets the middle of its part there.
  set pads {}
  set points {}
  set start [expr {round($offset * $pitch) - $edge * $pitch}]
  set reach [expr {$edge ? -$half : $half}]
  for {set x [expr {[$die xMin] + $start}]} {$x + $reach <= [$die xMax]} {incr x $pitch} {
    for {set y [expr {[$die yMin] + $start}]} {$y + $reach <= [$die yMax]} {incr y $pitch} {
      set pad [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      set pad_points {}
      foreach strap [dict get $straps M7] {
        set under [box_overlap $strap $pad]
        if {$under eq ""} continue
        set strap_points {}
        foreach cross [dict get $straps M6] {
          set node [box_overlap $under $cross]
          if {$node ne ""} {
            lappend strap_points [box_centre $node]
          }
        }
        if {[llength $strap_points] == 0} {
          lappend strap_points [box_centre $under]
        }
        lappend pad_points $strap_points
      }
      if {[llength $pad_points] > 0} {
        lappend pads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        lappend points $pad_points
      }
    }
  }
  if {[llength $pads] == 0} {
    puts "FAIL ir_estimate $net_name: no pad lands on an M7 strap"
    set failed 1
    continue
  }
  set sources $work/$net_name.vsrc
  set channel [open $sources w]
  foreach pad $pads {
    puts $channel [format "%.3f, %.3f, %.1f, %.2f" {*}$pad $pad_size $voltage]
  }
  close $channel

  set count 0
  append toml "$net_name = \[\n"
  foreach pad $pads pad_points $points {
    append toml [format "    # pad at (%.1f, %.1f)\n" {*}$pad]
    foreach strap_points $pad_points {
      set entries [lmap point $strap_points {format {["M7", %.3f, %.3f]} {*}$point}]
      append toml "    [join $entries {, }],\n"
      incr count [llength $strap_points]
    }
  }
  append toml "\]\n"
  puts [format "%s: %d pads, %d feed points on M7" $net_name [llength $pads] $count]

  # SOLVE
  set voltages $work/$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  set worst 0.0
  set where ""
  set channel [open $voltages]
  while {[gets $channel line] >= 0} {
    # Instance, terminal, layer, x, y and voltage of each supply pin
    set fields [split [string map {" " ""} $line] ,]
    if {[llength $fields] < 6 || ![string is double -strict [lindex $fields end]]} continue
    lassign [lrange $fields end-5 end] inst terminal layer x y node_voltage
    set drop [expr {abs($voltage - $node_voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $channel
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s ir_estimate %s: worst drop %.1f mV, %.2f%% of %.2f V (limit %.1f%%), %d pads, at %s" \
    $verdict $net_name [expr {$worst * 1e3}] $pct $supply $limit_pct [llength $pads] $where]
}

set channel [open $work/sources.toml w]
puts -nonewline $channel "\[power.sources\]\n$toml"
close $channel
puts "Feed points for sign-off: $work/sources.toml"

exit $failed
