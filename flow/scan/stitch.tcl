# SCAN CHAINS
# Hook scripts run inside a procedure, so the procedures below get all that
# they need as arguments.

proc scan_edge {master} {
    if {[regexp {^(?:SDF|DFF|DFFASR)(H|L)} $master -> polarity]} {
        return $polarity
    }
    return ""
}

# Follows a clock through buffers, inverters and clock gates to the clock pins
# of the flops, and notes each flop's clock port and active edge.
proc scan_trace_clock {net clock rising domains_name} {
    upvar $domains_name domains
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set polarity [scan_edge $master]
        if {$polarity ne ""} {
            if {$pin eq "CLK"} {
                set edge [expr {($polarity eq "H") == $rising ? "rise" : "fall"}]
                dict set domains [$inst getName] [list $clock $edge]
            }
        } elseif {[string match ICG* $master]} {
            if {$pin eq "CLK"} {
                scan_trace_clock [[$inst findITerm GCLK] getNet] $clock $rising domains
            }
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
            set inverts [string match INV* $master]
            scan_trace_clock [[$inst getFirstOutput] getNet] $clock [expr {$rising != $inverts}] domains
        }
    }
}

# The flop that drives a net through buffers and inverters, or "".
proc scan_driving_flop {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[scan_edge $master] ne ""} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The scan flops whose D pin a net reaches through buffers and inverters.
proc scan_driven_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
            }
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend found {*}[scan_driven_flops [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

# A U-shaped order that starts and ends on the south side: north along the
# western half of the units, then south along the eastern half. Falling-edge
# flops go first, since they shift half a cycle ahead of the rising ones.
proc scan_order {units} {
    set units [lsort -real -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set west [lsort -real -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 1 [lrange $units $half end]]
    return [lsort -integer -index 3 [concat $west $east]]
}

# Removes the buffers and tie cells that drove a scan output before stitching.
proc scan_remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        scan_remove_dead_drivers $input
    }
}

# The x of a port's first pin, or "" while it is not placed.
proc scan_port_x {bterm} {
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ni {NONE UNPLACED}} {
            return [[$pin getBBox] xMin]
        }
    }
    return ""
}

set block [ord::get_db_block]
set core_chains 15
set reg_chain 15

# CLOCK DOMAINS
set domains [dict create]
foreach clock {clk_core clk_reg} {
    scan_trace_clock [[$block findBTerm $clock] getNet] $clock 1 domains
}

set flops {}
set unclocked {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $domains $name]} {
        lappend unclocked $name
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    lappend flops $name
}
if {$unplaced} {
    error "scan stitch: $unplaced scan flops are not placed yet"
}

# SYNCHRONIZERS
# A flop whose D comes from a flop of the other clock is a synchronizer's first
# stage. Its second stage follows it at once in the chain, so that the first
# stage feeds nothing else and never ends a chain.
set follower [dict create]
set followed [dict create]
foreach name $flops {
    set inst [$block findInst $name]
    set source [scan_driving_flop [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dict exists $domains $source]} continue
    set clock [lindex [dict get $domains $name] 0]
    if {[lindex [dict get $domains $source] 0] eq $clock} continue
    dict set followed $name ""
    foreach next [scan_driven_flops [[$inst findITerm QN] getNet]] {
        if {[dict exists $domains $next] && [dict get $domains $next] eq [dict get $domains $name]
            && ![dict exists $followed $next]} {
            dict set follower $name $next
            dict set followed $next $name
            break
        }
    }
}

# UNITS
# A unit is a flop, or a first stage with its second, at the first one's place:
# {x y names rising lone_first_stage}
set units [dict create clk_core {} clk_reg {}]
foreach name $flops {
    if {[dict exists $followed $name] && [dict get $followed $name] ne ""} continue
    set names [list $name]
    if {[dict exists $follower $name]} {
        lappend names [dict get $follower $name]
    }
    lassign [dict get $domains $name] clock edge
    lassign [[$block findInst $name] getLocation] x y
    set alone [expr {[dict exists $followed $name] && [llength $names] == 1}]
    dict lappend units $clock [list $x $y $names [expr {$edge eq "rise"}] $alone]
}

# CHAINS
# Chains 0 to 14 take the clk_core flops in strips of equal count from west to
# east, and chain 15 takes every clk_reg flop.
set chains {}
set core_units [lsort -real -index 0 [dict get $units clk_core]]
set core_count 0
foreach unit $core_units {
    incr core_count [llength [lindex $unit 2]]
}
set strip {}
set taken 0
foreach unit $core_units {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken * $core_chains >= ([llength $chains] + 1) * $core_count && [llength $chains] < $core_chains - 1} {
        lappend chains [scan_order $strip]
        set strip {}
    }
}
lappend chains [scan_order $strip]
while {[llength $chains] < $core_chains} {
    lappend chains {}
}

# Strips meet the scan ports in the order of the ports along the edge, where
# the ports are placed already.
set ports {}
for {set index 0} {$index < $core_chains} {incr index} {
    lappend ports [list $index [scan_port_x [$block findBTerm scan_in\[$index\]]]]
}
if {[lsearch -exact [lmap port $ports { lindex $port 1 }] ""] < 0} {
    set ports [lsort -real -index 1 $ports]
}
set ordered {}
foreach port $ports chain $chains {
    lappend ordered [list [lindex $port 0] $chain]
}
lappend ordered [list $reg_chain [scan_order [dict get $units clk_reg]]]

# STITCHING
set summary {}
set listing {}
foreach entry [lsort -integer -index 0 $ordered] {
    lassign $entry index chain
    set scan_in [$block findBTerm scan_in\[$index\]]
    set scan_out [$block findBTerm scan_out\[$index\]]
    set in_x [scan_port_x $scan_in]
    set out_x [scan_port_x $scan_out]
    if {$in_x ne "" && $out_x ne "" && $in_x > $out_x} {
        set chain [lreverse $chain]
        set chain [lsort -integer -index 3 $chain]
    }

    # The last flop must neither be a lone first stage nor drive a port.
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        set name [lindex [lindex $chain $last 2] end]
        set output [[[$block findInst $name] findITerm QN] getNet]
        if {![lindex $chain $last 4] && [llength [$output getBTerms]] == 0} break
    }
    if {$last < 0} {
        error "scan stitch: chain $index has no flop that may end it"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # The chain starts behind the port's input buffer, where there is one.
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$index\]]
        $scan_in connect $net
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            set output [$buffer getFirstOutput]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$buffer getName]_out]
            }
            set net [$output getNet]
            break
        }
    }
    set names {}
    foreach unit $chain {
        foreach name [lindex $unit 2] {
            set flop [$block findInst $name]
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$flop findITerm QN] getNet]
            lappend names $name
        }
    }
    # The port's own output buffer stays. What drove it low before goes.
    set old [$scan_out getNet]
    set driver [expr {$old eq "NULL" ? "NULL" : [$old getFirstOutput]}]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
        && [llength [$old getBTerms]] == 1 && [llength [$old getITerms]] == 1} {
        set buffer_input [[$driver getInst] findITerm A]
        set old [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        # A port that a tie cell drove has no buffer yet: give it one at the
        # pin, so that the last flop never drives the port itself.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
        $scan_out disconnect
        set port_net [odb::dbNet_create $block scan_out_port_$index]
        $scan_out connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set pin [lindex [$scan_out getBPins] 0]
        set box [$pin getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    if {$old ne "NULL"} {
        scan_remove_dead_drivers $old
    }

    set clock [expr {$index == $reg_chain ? "clk_reg" : "clk_core"}]
    set length [llength $names]
    lappend summary [format "%2d %-8s %6d %-3s scan_in\[%d\] scan_out\[%d\]" $index $clock $length [expr {$length % 2 ? "yes" : "no"}] $index $index]
    set position 0
    foreach name $names {
        lappend listing "$index $position $name"
        incr position
    }
}

# The new port buffers take their supplies from the grid's rules.
global_connect

# CHAIN NOTE
# Every SDFH stores the complement of SI on QN, so a chain of odd length
# inverts between its scan input and its scan output.
set note_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set channel [open $note_dir/scan_chains.txt w]
puts $channel "# chain clock length inverts scan_in scan_out"
puts $channel [join $summary \n]
puts $channel "# chain position flop (position 0 takes scan_in)"
puts $channel [join $listing \n]
close $channel

puts "scan stitch: [llength $flops] flops in 16 chains, [dict size $follower] synchronizers kept in order"
puts [join $summary \n]
if {[llength $unclocked]} {
    puts "scan stitch: [llength $unclocked] scan flops have no clock from a port and stay out of the chains"
    foreach name [lrange $unclocked 0 19] {
        puts "  $name"
    }
}
