set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] { $scene name }]

# Arrival of the rising clock edge at a pin in one scene, midway between its
# early and late arrival, or "" where no rising edge reaches it.
proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Mean rising-edge arrival at the clock pins of the plain registers of a
# clock, for each scene. Macros are left out.
proc register_means {clock scenes} {
    set sums [dict create]
    foreach scene $scenes {
        dict set sums $scene 0.0
    }
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set times [lmap scene $scenes { rise_arrival $pin $scene }]
        if {"" in $times} {
            continue
        }
        foreach scene $scenes time $times {
            dict set sums $scene [expr {[dict get $sums $scene] + $time}]
        }
        incr count
    }
    return [dict map {scene sum} $sums { expr {$sum / max($count, 1)} }]
}

# Nets of the clock tree below a port, each with the location of its driver,
# found by walking through buffers and inverters. The buffers that drive
# macro clock pins are not part of it.
proc tree_nets {block port} {
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || $inst in $::macro_clock_taps} {
                continue
            }
            set output [$inst getFirstOutput]
            set next [$output getNet]
            if {$next eq "NULL"} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend found [list $next [sta::db_to_sta_pin $output] $x $y]
            lappend queue $next
        }
    }
    return $found
}

# Rising arrival at each tree net's driver, for each scene.
proc net_arrivals {nets scenes} {
    set arrivals {}
    foreach entry $nets {
        lassign $entry net driver x y
        set times [dict create]
        foreach scene $scenes {
            dict set times $scene [rise_arrival $driver $scene]
        }
        lappend arrivals [list {*}$entry $times]
    }
    return $arrivals
}

# Picks the tree net whose driver's arrival comes nearest the targets, among
# those whose driver lies within reach of the point and that are not taken.
proc nearest_in_time {arrivals x y targets reach {taken {}}} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set best ""
    set best_error 1e30
    foreach entry $arrivals {
        lassign $entry net driver net_x net_y times
        if {abs($net_x - $x) + abs($net_y - $y) > $reach * $dbu || "" in [dict values $times] || $net in $taken} {
            continue
        }
        set error 0.0
        dict for {scene target} $targets {
            set error [expr {max($error, abs([dict get $times $scene] - $target))}]
        }
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    return $best
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CONSTRAINTS
# The mode's constraints are read again with the tree in place, so that the
# port delays count from the registers' mean clock arrival. The wires are
# estimated first, because the constraints pick their reference register
# from the clock arrivals that they find.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(CTS_MODE_SDC)

# REGISTER CLOCK PORT
# The tree builder may leave a small clock bare. A buffer at the port gives
# clk_reg a tree of its own.
foreach port {clk_core clk_reg} {
    set net [[$block findBTerm $port] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            incr bare
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name ${port}_root -net_name ${port}_root
        puts "Clock tree: $port drove $bare sinks bare, buffered at the port"
    }
}
estimate_parasitics -placement

# MACRO CLOCKS
# Every macro asks about 50 ps of hold on each input. The clock pins of a
# macro are driven by a buffer of their own, whose input taps the tree net
# nearby that brings the edge that much before the registers' mean at the
# fast corner, so that hold repair needs few buffers at the macro inputs.
# The buffer stands at the macro's pins, since 50 fF at the end of a long
# wire would slow the edge by tens of ps, and it keeps those pins off the
# tree, where they would slow every register below the tap. At the slow
# corner the lead is larger, which costs only the macro inputs, whose
# drivers are registers next to them.
# The buffers draw the most current of any cell, and a channel between
# mirrored macros has one pair of M5 straps, where its rails rise to the
# grid. A buffer at the far side of the channel from that pair put its rail
# 6.5 mV above its neighbours, so each buffer is centred on the nearest pair
# on the channel side of its pins, within 8 um.
set ::m5_columns {}
foreach wire [[$block findNet VSS] getSWires] {
    foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [$shape getDY] > [$shape getDX]} {
            lappend ::m5_columns [expr {double([$shape xMin] + [$shape xMax]) / 2 / $dbu + 0.096}]
        }
    }
}
set ::m5_columns [lsort -real -unique $::m5_columns]
set ::macro_boxes {}
set core_box [$block getCoreArea]
set ::core_x [list [expr {double([$core_box xMin]) / $dbu + 0.5}] [expr {double([$core_box xMax]) / $dbu - 0.5}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_box [$inst getBBox]
        lappend ::macro_boxes [lmap value [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]] { expr {double($value) / $dbu} }]
    }
}

proc strap_column {pin_x pin_y side} {
    set best ""
    foreach column $::m5_columns {
        if {$column < [lindex $::core_x 0] || $column > [lindex $::core_x 1]} {
            continue
        }
        set covered 0
        foreach macro_box $::macro_boxes {
            lassign $macro_box x0 y0 x1 y1
            if {$column > $x0 - 2.0 && $column < $x1 + 2.0 && $pin_y >= $y0 && $pin_y <= $y1} {
                set covered 1
            }
        }
        if {$covered} {
            continue
        }
        if {$side < 0 && $column <= $pin_x - 1.0 && $pin_x - $column <= 8.0} {
            set best $column
        } elseif {$side > 0 && $column >= $pin_x + 1.0 && $column - $pin_x <= 8.0 && $best eq ""} {
            set best $column
        }
    }
    return $best
}

set lead $::env(MACRO_CLOCK_LEAD)
set ::macro_clock_taps {}
set means [register_means clk_core $scenes]
set arrivals [net_arrivals [tree_nets $block clk_core] $scenes]
set pins_of [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend pins_of $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}

# The tap delay is guessed first, so that four tree nets within 80 um are
# tried, each timed with the buffer in place. A lead beyond 1.6 times the
# target at the slow corner counts against a tap, since it comes off the
# setup time of the macro inputs. A tree net feeds at most two taps. Where
# no net nearby comes early enough, the lead is less and hold repair buffers
# the rest.
set used {}
dict for {inst_name iterms} $pins_of {
    lassign [pin_center [lindex $iterms 0]] x y
    set target [expr {[dict get $means fast] - $lead - 25.0}]
    set full {}
    foreach net [lsort -unique $used] {
        if {[llength [lsearch -all -exact $used $net]] >= 2} {
            lappend full $net
        }
    }
    set candidates {}
    while {[llength $candidates] < 4} {
        set net [nearest_in_time $arrivals $x $y [dict create fast $target] 80 [concat $full $candidates]]
        if {$net eq ""} {
            break
        }
        lappend candidates $net
    }
    if {![llength $candidates]} {
        set candidates [list [nearest_in_time $arrivals $x $y [dict create fast $target] 1000]]
    }
    foreach iterm $iterms {
        $iterm connect [lindex $candidates 0]
    }
    set box [[[lindex $iterms 0] getInst] getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -2.0 : 2.0}]
    set location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]]
    set column [strap_column [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $side]
    if {$column ne ""} {
        set location [list [expr {$column - 0.486}] [expr {double($y) / $dbu}]]
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name macro_clock -net_name macro_clock \
                                         -location $location -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]]]
    set probe [sta::db_to_sta_pin [lindex $iterms 0]]
    set best ""
    set best_miss 1e30
    foreach net $candidates {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set fast_lead [expr {[dict get $means fast] - [rise_arrival $probe fast]}]
        set slow_lead [expr {[dict get $means slow] - [rise_arrival $probe slow]}]
        set miss [expr {abs($fast_lead - $lead) + max(0.0, $slow_lead - 1.6 * $lead)}]
        if {$miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    lappend used $best
    lappend ::macro_clock_taps $buffer
}
detailed_placement
estimate_parasitics -placement
puts "Macro clocks: [llength $::macro_clock_taps] macros tapped from the register tree"

# PORT REGISTERS
# Port budgets count from the mean clock arrival, so every register on a port
# path must stand within PORT_CLOCK_SPREAD of it at each corner. One that
# does not moves to the tree net nearby whose arrival matches the mean best.
set port_inputs [get_ports -quiet {m_axi_* tx_axis_* db_* reg_*} -filter "direction == input"]
set port_outputs [get_ports -quiet {m_axi_* tx_axis_* db_* reg_*} -filter "direction == output"]
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name [$pin instance]] $pin
}
set port_pins [dict create]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                     [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $register_pins $name] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set port_pins $name [dict get $register_pins $name]
    }
}
set port_clock_pins [dict values $port_pins]

proc port_spread {clock_pins clock scenes means} {
    set worst 0.0
    set off {}
    foreach pin $clock_pins {
        with_output_to_variable text [list report_arrival -scene [lindex $scenes 0] $pin]
        if {![regexp "\\($clock \\^\\)" $text]} {
            continue
        }
        set gap 0.0
        foreach scene $scenes {
            set gap [expr {max($gap, abs([rise_arrival $pin $scene] - [dict get $means $scene]))}]
        }
        set worst [expr {max($worst, $gap)}]
        if {$gap > $::env(PORT_CLOCK_SPREAD)} {
            lappend off $pin
        }
    }
    return [list $worst $off]
}

# Moves each port register that stands too far from its clock's mean to
# the tree net nearby whose driver's arrival matches the mean best.
proc balance_port_registers {block clock_pins scenes} {
    set moved 0
    foreach clock {clk_core clk_reg} {
        set means [register_means $clock $scenes]
        lassign [port_spread $clock_pins $clock $scenes $means] worst off
        puts [format "Port registers on %s: worst %.1f ps from the mean, %d beyond %s ps" \
                  $clock $worst [llength $off] $::env(PORT_CLOCK_SPREAD)]
        if {![llength $off]} {
            continue
        }
        set arrivals [net_arrivals [tree_nets $block $clock] $scenes]
        foreach pin $off {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [pin_center $iterm] x y
            set net [nearest_in_time $arrivals $x $y $means 40]
            if {$net ne "" && $net ne [$iterm getNet]} {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
        }
    }
    if {$moved} {
        estimate_parasitics -placement
        puts "Port registers: $moved moved to other tree nets"
    }
}

balance_port_registers $block $port_clock_pins $scenes

# TIMING REPAIR
# The macro clocks and the port registers have moved clock wires, so the
# constraints pick their reference register again before the repair. Repair
# and legalizing move registers too, and the port registers are looked at
# again afterwards.
# Hold from the data inputs is repaired on extracted wires alone, in the
# ECO. The placement estimate read the AXI4 read data 5 ps short of
# extraction, and the repair at global routing left that data at a median
# of 13 ps of hold on vtx and 23 ps on vtx4 against an aim of 0, mostly one
# buffer more than the ECO's 5 ps needs. The exception below
# stays in the constraints that this stage writes, so that the repair at
# global routing leaves these paths too. The ECO reads the mode's own file.
source $::env(CTS_MODE_SDC)
set_false_path -hold -from $port_inputs
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
balance_port_registers $block $port_clock_pins $scenes
source $::env(CTS_MODE_SDC)

# REPORTS
set channel [open $::env(REPORTS_DIR)/4_clock.rpt w]
puts $channel "# clock scene mean_ps (plain registers)"
foreach clock {clk_core clk_reg} {
    dict for {scene mean} [register_means $clock $scenes] {
        puts $channel [format "%s %s %.1f" $clock $scene $mean]
    }
}
puts $channel "# macro pin, lead on the clk_core mean per scene (ps)"
set means [register_means clk_core $scenes]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set pin [sta::db_to_sta_pin [[$block findInst $inst_name] findITerm $pin_name]]
    set leads [lmap scene $scenes { format %s=%.1f $scene [expr {[dict get $means $scene] - [rise_arrival $pin $scene]}] }]
    puts $channel "$inst_name/$pin_name $leads"
}
foreach clock {clk_core clk_reg} {
    lassign [port_spread $port_clock_pins $clock $scenes [register_means $clock $scenes]] worst off
    puts $channel [format "port registers %s: %d, worst %.1f ps from the mean, %d beyond %s ps" \
                       $clock [llength $port_clock_pins] $worst [llength $off] $::env(PORT_CLOCK_SPREAD)]
}
close $channel

# The tree of scan_en, level by level.
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] && $level < 12} {
    set buffers {}
    set sinks 0
    set widest 0
    foreach net $nets {
        set widest [expr {max($widest, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend buffers [[$inst getFirstOutput] getNet]
            } else {
                incr sinks
            }
        }
    }
    puts "scan_en level $level: [llength $nets] nets, largest fanout $widest, $sinks sinks"
    set nets $buffers
    incr level
}
report_clock_skew
report_tns
report_wns
report_worst_slack -min
