source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

# START
# Every cell of the start keeps its place and master. The edits below add,
# remove and rewire cells, and the check at the end lists what moved.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_cells [dict size $before]
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# SIGNALS OF THE START
# An input port is read behind its buffers, and an output port ahead of
# them, where the start's own logic reads and drives it.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        while {1} {
            set loads [$net getITerms]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
            set net [[$inst getFirstOutput] getNet]
        }
    } else {
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
    }
    return $net
}

proc pin_net {cell pin} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "eco: no cell $cell in the start"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] eco_${cell}_$pin]
        $iterm connect $net
    }
    return $net
}

# Tie cells for constant inputs, one of each kind, made on first use.
proc constant_net {value} {
    global constants
    if {![info exists constants($value)]} {
        set block [ord::get_db_block]
        set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$value]
        lappend ::new_cells $tie
        set constants($value) [odb::dbNet_create $block eco_constant_$value]
        [$tie getFirstOutput] connect $constants($value)
    }
    return $constants($value)
}

proc eco_net {name} {
    global eco_nets
    if {![info exists eco_nets($name)]} {
        set eco_nets($name) [odb::dbNet_create [ord::get_db_block] eco_net_[dict size [array get eco_nets]]_[regsub -all {[^A-Za-z0-9_]} $name _]]
    }
    return $eco_nets($name)
}

proc reference_net {words} {
    switch -- [lindex $words 0] {
        net { return [eco_net [lindex $words 1]] }
        port { return [port_net [lindex $words 1]] }
        pin { return [pin_net [lindex $words 1] [lindex $words 2]] }
        const { return [constant_net [lindex $words 1]] }
    }
    error "eco: unknown reference $words"
}

# EDITS
# The edit list comes from the patched synthesis: its new registers, the
# gates of every changed register's input cone, and the registers of the
# start whose inputs those cones drive now. New flops are made as their scan
# twins, with the scan enable and a scan input of their own until stitched.
set made [dict create]
set new_flops {}
set new_cells {}
set redriven {}
set old_nets {}
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    set words [lrange $line 0 end]
    switch -- [lindex $words 0] {
        flop {
            lassign $words - name master
            regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge size vt
            set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] [regsub -all {[][]} $name {\\&}]]
            dict set made $name $flop
            lappend new_flops $flop
            lappend new_cells $flop
        }
        gate {
            lassign $words - name master
            set gate [odb::dbInst_create $block [$db findMaster $master] eco_[regsub -all {[^A-Za-z0-9_]} $name _]]
            dict set made $name $gate
            lappend new_cells $gate
        }
        drive {
            lassign $words - cell pin net
            set inst [expr {[dict exists $made $cell] ? [dict get $made $cell] : [$block findInst $cell]}]
            [$inst findITerm $pin] connect [eco_net $net]
        }
        connect {
            set cell [lindex $words 1]
            set inst [expr {[dict exists $made $cell] ? [dict get $made $cell] : [$block findInst $cell]}]
            [$inst findITerm [lindex $words 2]] connect [reference_net [lrange $words 3 end]]
        }
        redrive {
            set inst [$block findInst [lindex $words 1]]
            set iterm [$inst findITerm [lindex $words 2]]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [reference_net [lrange $words 3 end]]
            lappend redriven $inst
            if {$old ne "NULL"} {
                lappend old_nets $old
            }
        }
        default {
            error "eco: unknown edit $line"
        }
    }
}
close $channel
foreach flop $new_flops {
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$flop getName]_QN]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
}
puts "eco: [llength $new_flops] flops and [expr {[llength $new_cells] - [llength $new_flops]}] gates added, [llength [lsort -unique $redriven]] registers of the start take new inputs"

# SWEEP
# Gates left driving nothing go, and then the gates behind them. Registers,
# macros and clock cells stay.
proc other_outputs_used {inst net} {
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {![$iterm isOutputSignal] || $other eq "NULL" || $other eq $net} continue
        if {[llength [$other getBTerms]]} {
            return 1
        }
        foreach load [$other getITerms] {
            if {[$load isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}

set removed {}
set work $old_nets
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} $master] || [$inst isDoNotTouch]} continue
    if {[other_outputs_used $inst $net]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend work [$iterm getNet]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] gates left driving nothing are removed"

# CHAINS OF THE START
set chains [dict create]
set clocks [dict create]
set channel [open $::env(ECO_CHAINS_IN)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    set words [lsearch -all -inline -not -exact [split [string trim $line]] {}]
    if {[llength $words] == 3} {
        lassign $words chain position name
        dict lappend chains $chain $name
    } elseif {[llength $words] == 6} {
        dict set clocks [lindex $words 0] [lindex $words 1]
    }
}
close $channel

# CLOCK AND SCAN ENABLE
# A new flop takes its clock from the tree's leaf net of the nearest rising
# clk_core flop that no clock gate drives, and its scan enable from that
# flop's net.
proc nearest_leaf {x y} {
    global leaf_flops
    set best ""
    set best_distance 1e30
    foreach entry $leaf_flops {
        lassign $entry fx fy inst
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    return $best
}

# Leaf nets that the clock port reaches through buffers and an even number
# of inverters, with no clock gate on the way.
set free_leaves [dict create]
set work [list [list [[$block findBTerm clk_core] getNet] 0]]
while {[llength $work]} {
    lassign [lindex $work 0] net inverted
    set work [lrange $work 1 end]
    if {!$inverted} {
        dict set free_leaves [$net getName] 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
            lappend work [list $output [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
        }
    }
}

set leaf_flops {}
dict for {chain names} $chains {
    if {[dict get $clocks $chain] ne "clk_core"} continue
    foreach name $names {
        set inst [$block findInst $name]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![dict exists $free_leaves [[[$inst findITerm CLK] getNet] getName]]} continue
        lassign [$inst getLocation] x y
        lappend leaf_flops [list $x $y $inst]
    }
}
puts "eco: [llength $leaf_flops] flops hang on ungated leaves of clk_core"

# PLACES
# A new cell starts at the mean of the placed pins on its nets, over a few
# rounds so that cells between new cells settle, and is then legalized with
# every cell of the start locked.
set core [$block getCoreArea]
foreach cell $new_cells {
    $cell setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set round 0} {$round < 8} {incr round} {
    foreach cell $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {SE SI}} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell} continue
                if {$round == 0 && [lsearch -exact $new_cells $inst] >= 0} continue
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr sum_x [$box xMin]
                incr sum_y [$box yMin]
                incr count
            }
        }
        if {$count} {
            $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}
foreach cell $new_cells {
    $cell setPlacementStatus PLACED
}
foreach flop $new_flops {
    set leaf [nearest_leaf {*}[$flop getLocation]]
    [$flop findITerm CLK] connect [[$leaf findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$leaf findITerm SE] getNet]
}

# TIMING OF THE NEW CELLS
# Synthesis sized the new gates for wires that it could not see, so they are
# sized and buffered here on wires estimated from their places. Every cell
# of the start, and every net that no new cell touches, is held as it is.
set held_nets 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    set free 0
    foreach iterm [$net getITerms] {
        if {![dict exists $before [[$iterm getInst] getName]]} {
            set free 1
            break
        }
    }
    if {!$free} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "eco: slow setup of the new cells before repair %.1f ps" [worst_slack -max]]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
puts [format "eco: slow setup after repair %.1f ps" [worst_slack -max]]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    } elseif {![dict exists $before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend new_cells $inst
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# SCAN
# Each new flop goes into the chain ahead of the nearest chained flop, and
# takes that flop's scan input, hold buffers included. A flop whose scan
# input is also its data input is a synchronizer's second stage, which keeps
# its first stage just ahead of it.
set stitched {}
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e30
    dict for {chain names} $chains {
        if {[dict get $clocks $chain] ne "clk_core"} continue
        set position 0
        foreach name $names {
            set inst [$block findInst $name]
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set scan_input [[$inst findITerm SI] getNet]
                if {$scan_input ne [[$inst findITerm D] getNet]} {
                    set best_distance $distance
                    set best [list $chain $position $inst]
                }
            }
            incr position
        }
    }
    lassign $best chain position next
    set scan_input [$next findITerm SI]
    set net [$scan_input getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    $scan_input disconnect
    $scan_input connect [[$flop findITerm QN] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] $position [$flop getName]]
    lappend stitched [format "eco: %s into chain %d at %d, ahead of %s, %.1f um away" [$flop getName] $chain $position \
        [$next getName] [expr {$best_distance / 1000.0}]]
}
puts [join $stitched \n]

set channel [open $::env(ECO_CHAINS_OUT) w]
puts $channel "# chain clock length inverts scan_in scan_out"
dict for {chain names} $chains {
    set length [llength $names]
    puts $channel [format "%2d %-8s %6d %-3s scan_in\[%d\] scan_out\[%d\]" $chain [dict get $clocks $chain] $length \
        [expr {$length % 2 ? "yes" : "no"}] $chain $chain]
}
puts $channel "# chain position flop (position 0 takes scan_in)"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $channel "$chain $position $name"
        incr position
    }
}
close $channel

# ROUTING
# Only the nets of new, moved or resized cells and the nets that lost a
# register's input are routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $old_nets {
    if {![catch {$net getName}]} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, moved or rewired, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_edit_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_edit_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

# RECORD
# Cells of the start that are gone, moved or resized, and the nets routed
# again. Fill is placed anew and left out.
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] location master
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {$location ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set channel [open $::env(ECO_RECORD) w]
puts $channel "start cells $start_cells"
puts $channel "flops added [llength $new_flops]"
puts $channel "gates added [expr {[llength $new_cells] - [llength $new_flops]}]"
puts $channel "gates removed [llength $removed]"
puts $channel "cells moved $moved"
puts $channel "cells resized $resized"
puts $channel "nets routed again [dict size $touched]"
foreach name $removed {
    puts $channel "removed $name"
}
close $channel

# HELD START
# The cells of the start leave dont_touch, so that the hold and setup passes
# that follow can neither resize nor move them. A hold buffer that the hold
# repair resized was moved a row otherwise.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
