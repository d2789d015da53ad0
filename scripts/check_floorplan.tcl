set failures 0
set checks 0

proc verdict {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# A miss that signoff/pending lists under KEY is printed and not counted.
proc listed_verdict {name key ok detail} {
  global failures checks
  set listed 0
  if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
      if {[lindex [split $line] 0] eq $key} {
        set listed 1
      }
    }
    close $channel
  }
  if {$ok || !$listed} {
    verdict $name $ok $detail
  } else {
    incr checks
    puts "MISS $name: $detail (listed in signoff/pending as $key)"
  }
}

foreach key {CHECK_DEF CHECK_LEFS CHECK_STAGE CHECK_CONFIG CHECK_LANES CHECK_SETTINGS CHECK_LIMITS} {
  if {![info exists ::env($key)]} {
    puts "FAIL setup: $key is not set"
    exit 1
  }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed routed final}} {
  puts "FAIL setup: stage $stage is none of floorplan, placed, routed, final"
  exit 1
}
set routed [expr {$stage in {routed final}}]

# READ
set tech_done 0
foreach lef $::env(CHECK_LEFS) {
  if {![file exists $lef]} {
    puts "FAIL setup: missing $lef"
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
  puts "FAIL setup: missing $::env(CHECK_DEF)"
  exit 1
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
puts "$stage layout [$block getName] from $::env(CHECK_DEF)"

# OUTLINE
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_w [expr {[$die xMax] - $die_x0}]
set die_h [expr {[$die yMax] - $die_y0}]
set ratio [expr {double($die_w) / $die_h}]
verdict outline_ratio [expr {abs($ratio - 2.0) < 0.02}] \
  [format "%.2f x %.2f um, ratio %.3f" [expr {double($die_w) / $dbu}] [expr {double($die_h) / $dbu}] $ratio]

# The outline is fixed at the design's DIE_WIDTH, and the die may take no
# more than the outline goal of the design's limits. A design whose limits
# carry no outline goal yet is held to its fixed width alone.
set fixed_width ""
set channel [open $::env(CHECK_SETTINGS)]
regexp -line {^\s*export\s+DIE_WIDTH\s*\??=\s*([0-9.]+)\s*$} [read $channel] -> fixed_width
close $channel
set area_goal ""
set channel [open $::env(CHECK_LIMITS)]
regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} [read $channel] -> area_goal
close $channel
set die_area [expr {double($die_w) * $die_h / $dbu / $dbu}]
if {$fixed_width eq ""} {
  verdict outline_fixed 0 "no DIE_WIDTH in $::env(CHECK_SETTINGS)"
} else {
  set fixed_height [expr {$fixed_width / 2.0}]
  set fixed [expr {$die_w == round($fixed_width * $dbu) && $die_h == round($fixed_height * $dbu)}]
  set detail [format "die %.2f x %.2f um, %.0f um2, fixed at %.2f x %.2f um" \
                [expr {double($die_w) / $dbu}] [expr {double($die_h) / $dbu}] $die_area $fixed_width $fixed_height]
  if {$area_goal eq ""} {
    verdict outline_fixed $fixed "$detail, no outline goal in $::env(CHECK_LIMITS)"
  } else {
    verdict outline_fixed [expr {$fixed && $die_area <= $area_goal}] [format "%s and at most %.0f um2" $detail $area_goal]
  }
}

set notch_x [expr {$die_x0 + round(0.6 * $die_w)}]
set notch_y [expr {$die_y0 + round(0.5 * $die_h)}]

# A shape that only touches the notch edges stays outside it.
proc in_notch {x0 y0 x1 y1} {
  global notch_x notch_y
  return [expr {$x1 > $notch_x && $y1 > $notch_y}]
}

# CELLS
# Taps, fill and decaps are left out of the cell counts and the utilization,
# because the starting utilization counts synthesized cells only.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set insts_in_notch {}
set cell_area 0.0
set cells 0
set slvt 0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst isPlaced] && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend insts_in_notch [$inst getName]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni $physical_types && ![string match DECAP* $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}

# NOTCH KEEP-OUT
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr rows_in_notch
  }
}
verdict notch_rows [expr {$rows_in_notch == 0}] "$rows_in_notch rows reach into the notch"
verdict notch_cells [expr {[llength $insts_in_notch] == 0}] \
  "[llength $insts_in_notch] instances reach into the notch [lrange $insts_in_notch 0 4]"

set straps_in_notch 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
        incr straps_in_notch
      }
    }
  }
}
verdict notch_straps [expr {$straps_in_notch == 0}] "$straps_in_notch supply shapes reach into the notch"

# MACROS
# Every macro has its pins on its west edge, so it stays in R0 or MY. The
# staging, window, context, shadow and commit macros stand in pairs, MY on the
# left and R0 on the right of a shared pin channel of 8 to 10 um. The avail
# and dirty macros stand alone.
set lanes $::env(CHECK_LANES)
set expected_macros [expr {14 + 6 * $lanes}]
set expected_pairs [expr {6 + 3 * $lanes}]
verdict macro_count [expr {[llength $macros] == $expected_macros}] \
  "[llength $macros] macros, $expected_macros expected at $lanes lanes"

set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_orientation [expr {[llength $turned] == 0}] \
  "[llength $turned] macros not in R0 or MY [lrange $turned 0 3]"

set pairs 0
set channels {}
foreach left $macros {
  if {[$left getOrient] ne "MY"} {
    continue
  }
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    set channel [expr {double([$right_box xMin] - [$left_box xMax]) / $dbu}]
    if {[$right getOrient] eq "R0" && [[$right getMaster] getName] eq [[$left getMaster] getName]
        && [$right_box yMin] == [$left_box yMin] && $channel >= 8.0 && $channel <= 10.0} {
      incr pairs
      lappend channels $channel
      break
    }
  }
}
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0.0}]
verdict macro_pairs [expr {$pairs == $expected_pairs}] \
  [format "%d mirrored pairs with channels of 8 to 10 um (widest %.2f um), %d expected" $pairs $widest $expected_pairs]

# UTILIZATION OF THE L-SHAPED CORE
# The core is the box inside the margins less the notch and its margin, as the
# outline script sizes it. The outline script rounds the width up to 1.08 um,
# which adds up to 0.8 x 375 x 1.08 = 320 um2 of core, 0.37 points at 62%, and
# the swap removes a few tie cells. So the starting utilization must lie
# within 0.5 points of the target.
set core [$block getCoreArea]
set core_w [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set core_h [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set cut_w [expr {max(0.0, double([$core xMax] - $notch_x) / $dbu)}]
set cut_h [expr {max(0.0, double([$core yMax] - $notch_y) / $dbu)}]
set core_area [expr {$core_w * $core_h - $cut_w * $cut_h}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.2f%% of %.0f um2 (%d cells %.0f um2, macros %.0f um2)" \
              $utilization $core_area $cells $cell_area $macro_area]
if {$stage eq "floorplan"} {
  set design [file rootname [file rootname [file tail $::env(CHECK_LIMITS)]]]
  listed_verdict starting_utilization utilization-$design [expr {abs($utilization - 62.0) <= 0.5}] "$detail, target 62 +- 0.5%"
} else {
  puts "INFO utilization: $detail"
}

# THRESHOLD VOLTAGE MIX
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict slvt_share [expr {$cells > 0 && $share <= 28.0}] [format "%.1f%% of %d cells are SLVT, limit 28%%" $share $cells]

# PIN SIDES
# AR and R sit on the notch's vertical edge, AW, W and B on its horizontal
# edge, the stream on the west edge and the rest on the south edge.
set tolerance [expr {$dbu}]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^m_axi_(ar|r)[a-z]} $name]} {
    set ok [expr {abs($cx - $notch_x) <= $tolerance && $cy >= $notch_y}]
  } elseif {[regexp {^m_axi_(aw|w|b)[a-z]} $name]} {
    set ok [expr {abs($cy - $notch_y) <= $tolerance && $cx >= $notch_x}]
  } elseif {[string match tx_axis_* $name]} {
    set ok [expr {$cx - $die_x0 <= $tolerance}]
  } elseif {[regexp {^(db_|reg_|scan_|clk_|rst_)} $name]} {
    set ok [expr {$cy - $die_y0 <= $tolerance}]
  } else {
    set ok 0
  }
  incr pins
  if {!$ok || [llength [$bterm getBPins]] == 0} {
    lappend misplaced $name
  }
}
verdict pin_sides [expr {$pins > 0 && [llength $misplaced] == 0}] \
  "$pins pins, [llength $misplaced] off their edge [lrange $misplaced 0 5]"

# ROUTING LAYERS
set config [open $::env(CHECK_CONFIG)]
set text [read $config]
close $config
set min_layer ""
set max_layer ""
regexp -line {^\s*export\s+MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> min_layer
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> max_layer
verdict routing_layers [expr {$min_layer eq "M2" && $max_layer eq "M7"}] "the flow routes on $min_layer to $max_layer"

set extra_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getName] in {M8 M9 V7 V8}} {
    lappend extra_layers [$layer getName]
  }
}
verdict seven_layers [expr {[llength $extra_layers] == 0}] "[llength $extra_layers] technology layers above M7 $extra_layers"

# SIGNAL WIRES
# Vias from M1 reach the cells' pins, so only wire segments and patches are
# held to M2 to M7. Segments and vias come from the path iterator. The
# router's patches (RECT in a net's route) are read from the DEF text, because
# the database gives their boxes to C++ only.
if {$routed} {
  set signal_layers {M2 M3 M4 M5 M6 M7}
  set off_layers [dict create]
  set wires_in_notch 0
  set nets_in_notch {}
  set routed_nets 0
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed_nets
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          incr wires_in_notch
          if {[$net getName] ni $nets_in_notch} {
            lappend nets_in_notch [$net getName]
          }
        }
        if {![$shape isVia]} {
          set layer [[$shape getTechLayer] getName]
          if {$layer ni $signal_layers} {
            dict incr off_layers $layer
          }
        }
      }
    }
  }

  # A patch is given relative to the first point of its path.
  set channel [open $::env(CHECK_DEF)]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  set text [string range $text $start $end]
  set patches [regexp -all -inline \
    {(?:ROUTED|NEW) (\w+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: MASK \d+)? RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
    $text]
  set patch_count [regexp -all {\mRECT \(} $text]
  unset text
  set patches_read [expr {[llength $patches] / 8}]
  set patches_in_notch 0
  foreach {match layer x y x0 y0 x1 y1} $patches {
    if {$layer ni $signal_layers} {
      dict incr off_layers $layer
    }
    if {[in_notch [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]} {
      incr patches_in_notch
    }
  }
  verdict patches_read [expr {$patches_read == $patch_count}] "$patches_read of $patch_count patches read from the DEF"

  set off_count 0
  dict for {layer count} $off_layers {
    incr off_count $count
  }
  verdict signal_layers [expr {$routed_nets > 0 && $off_count == 0}] \
    "$routed_nets routed nets, $off_count wire shapes off M2 to M7 $off_layers"
  verdict notch_routing [expr {$wires_in_notch == 0 && $patches_in_notch == 0}] \
    "$wires_in_notch wire shapes and $patches_in_notch patches reach into the notch\
     ([llength $nets_in_notch] nets [lrange $nets_in_notch 0 4])"
}

# SCAN CHAINS
# Chains are stitched after the first global placement, so the floorplan has
# none. A chain runs from scan_in to scan_out through the SI pins, and each
# link may pass buffers and inverters. The SDFH flops have only QN, so every
# flop inverts too. Timing repair also uses the clock buffers and inverters
# (CKINVDC) as plain ones.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The SI pins and scan outputs that a net reaches through buffers and
# inverters: {flop|port object inversions}
proc scan_links {net} {
  set links {}
  set queue [list [list $net 0]]
  set seen [dict create [$net getId] 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links [list flop $inst $inversions]
      } elseif {[is_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getId]]} {
          dict set seen [$output getId] 1
          set inverts [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
          lappend queue [list $output [expr {$inversions + $inverts}]]
        }
      }
    }
  }
  return $links
}

# The port whose clock reaches a net through the clock tree, or "".
proc clock_root {net} {
  global clock_roots
  set path {}
  set root ""
  while {$net ne "NULL"} {
    if {[dict exists $clock_roots [$net getId]]} {
      set root [dict get $clock_roots [$net getId]]
      break
    }
    lappend path [$net getId]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  foreach id $path {
    dict set clock_roots $id $root
  }
  return $root
}

proc flop_clock {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  return [clock_root [$pin getNet]]
}

# The flop that drives a net through buffers and inverters, or "NULL".
proc driving_flop {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# A synchronizer's first stage takes its D from a flop of the other clock.
proc first_stage {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set source [driving_flop [$data getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  set source_clock [flop_clock $source]
  return [expr {$source_clock ne "" && $source_clock ne [flop_clock $inst]}]
}

if {$stage ne "floorplan"} {
  set clock_roots [dict create]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set good_chains 0
  set chained 0
  set chain_faults {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    if {$net eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] is not connected"
      continue
    }
    set flops {}
    set member [dict create]
    set inversions 0
    set fault ""
    set end ""
    while {$fault eq "" && $end eq ""} {
      set links [scan_links $net]
      if {[llength $links] == 0} {
        set fault "chain $chain ends after [llength $flops] flops at net [$net getName]"
        break
      }
      if {[llength $links] > 1} {
        set fault "chain $chain forks after [llength $flops] flops at net [$net getName]"
        break
      }
      lassign [lindex $links 0] kind target inverted
      incr inversions $inverted
      if {$kind eq "port"} {
        set end $target
        break
      }
      if {[dict exists $member [$target getId]]} {
        set fault "chain $chain loops back to [$target getName]"
        break
      }
      dict set member [$target getId] 1
      lappend flops $target
      incr inversions
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        set fault "chain $chain stops at [$target getName], whose QN is open"
      }
    }
    if {$fault ne ""} {
      lappend chain_faults $fault
      continue
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain ends at $end"
      continue
    }
    incr chained [llength $flops]

    # Chains 0 to 14 run on clk_core and chain 15 on clk_reg.
    set clocks [dict create]
    foreach flop $flops {
      dict incr clocks [flop_clock $flop]
    }
    set expected_clock [expr {$chain == 15 ? "clk_reg" : "clk_core"}]
    if {[dict keys $clocks] ne [list $expected_clock]} {
      lappend chain_faults "chain $chain runs on [dict keys $clocks], not $expected_clock alone"
      continue
    }

    # A first stage may feed only its own second stage, so it never ends a
    # chain, and the flop after it in the chain is the one it drives.
    set stage_fault ""
    set stages 0
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set flop [lindex $flops $position]
      if {![first_stage $flop]} {
        continue
      }
      incr stages
      set next [lindex $flops [expr {$position + 1}]]
      if {$next eq ""} {
        set stage_fault "chain $chain ends on the synchronizer first stage [$flop getName]"
        break
      }
      set data [[$next findITerm D] getNet]
      if {$data eq "NULL" || [driving_flop $data] ne $flop} {
        set stage_fault "chain $chain follows the synchronizer first stage [$flop getName] with [$next getName]"
        break
      }
    }
    if {$stage_fault ne ""} {
      lappend chain_faults $stage_fault
      continue
    }

    incr good_chains
    set polarity [expr {$inversions % 2 ? "inverts" : "keeps polarity"}]
    puts [format "chain %2d: %5d flops on %s, %d synchronizer first stages, %s" \
            $chain [llength $flops] $expected_clock $stages $polarity]
  }
  verdict scan_chains [expr {$good_chains == 16 && [llength $chain_faults] == 0}] \
    "$good_chains of 16 chains whole, in one clock and not ending on a first stage [lrange $chain_faults 0 3]"
  verdict scan_coverage [expr {$scan_flops > 0 && $chained == $scan_flops}] \
    "$chained of $scan_flops scan flops on a whole chain"
}

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
