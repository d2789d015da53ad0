# PINS
# Pins are placed after the macros, on the parts of each edge that no macro
# stands close to. Ports are found by name, and each bus runs in bit order.
# Pins alternate between two layers, each snapped to its own tracks.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {[$die xMin] + round(0.6 * [$die dx])}]
set notch_y [expr {[$die yMin] + round(0.5 * [$die dy])}]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set notch_margin [expr {round($::env(NOTCH_MARGIN) * $dbu)}]
set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set pin_length [expr {round(0.4 * $dbu)}]

# A macro whose side lies within this depth of an edge closes that stretch
# of the edge, since the port registers could not stand beside their pins.
# Stretches shorter than the least span, such as the pin channels between
# macros, are left free.
set depth [expr {round(4.32 * $dbu)}]
set least_span [expr {round(12.0 * $dbu)}]

# Ports matching the patterns, in the order given, each bus in bit order.
proc ports {block patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
                set bit -1
                regexp {\[(\d+)\]$} $name -> bit
                lappend group [list $bit $name]
            }
        }
        if {![llength $group]} {
            utl::error FLW 721 "no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Stretches of [start, end] along an edge that no macro closes. The edge is
# the line at `line` across `axis` (x for a vertical edge), with the core on
# the side `side` (1 for above or right, -1 for below or left).
proc free_spans {block start end axis line side depth clearance least} {
    set closed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$axis eq "x"} {
            set near [expr {$side > 0 ? [$box xMin] - $line : $line - [$box xMax]}]
            set low [$box yMin]
            set high [$box yMax]
        } else {
            set near [expr {$side > 0 ? [$box yMin] - $line : $line - [$box yMax]}]
            set low [$box xMin]
            set high [$box xMax]
        }
        if {$near >= 0 && $near <= $depth && $high > $start && $low < $end} {
            lappend closed [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
        }
    }
    set spans {}
    set position $start
    foreach interval [lsort -integer -index 0 $closed] {
        lassign $interval low high
        if {min($low, $end) - $position >= $least} {
            lappend spans [list $position [expr {min($low, $end)}]]
        }
        set position [expr {max($position, $high)}]
    }
    if {$end - $position >= $least} {
        lappend spans [list $position $end]
    }
    return $spans
}

# Spreads the ports evenly over the spans and makes a pin for each. For a
# vertical edge the pins lie on horizontal layers and run from the edge line
# into the core, and the other way round for a horizontal edge.
proc place_edge {block names spans layers axis line side length} {
    set tech [[ord::get_db] getTech]
    set total 0
    foreach span $spans {
        lassign $span low high
        incr total [expr {$high - $low}]
    }
    set count [llength $names]
    set step [expr {double($total) / $count}]
    set least [expr {0.192 * [$tech getDbUnitsPerMicron] / [llength $layers]}]
    if {$step < $least} {
        utl::error FLW 722 "[lindex $names 0]: $count pins do not fit [expr {$total / [$tech getDbUnitsPerMicron]}] um of edge"
    }
    set tracks {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set grid [$block findTrackGrid $layer]
        lappend tracks [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]]
    }
    set index 0
    set span_index 0
    set passed 0
    foreach name $names {
        set along [expr {($index + 0.5) * $step}]
        while {$along > $passed + [lindex $spans $span_index 1] - [lindex $spans $span_index 0]} {
            incr passed [expr {[lindex $spans $span_index 1] - [lindex $spans $span_index 0]}]
            incr span_index
        }
        lassign [lindex $spans $span_index] low high
        set position [expr {$low + round($along - $passed)}]
        set which [expr {$index % [llength $layers]}]
        set layer [$tech findLayer [lindex $layers $which]]
        set position [nearest_track [lindex $tracks $which] $position $low $high]
        set half [expr {[$layer getWidth] / 2}]
        set inner [expr {$line + $side * $length}]
        if {$axis eq "x"} {
            set box [list [expr {min($line, $inner)}] [expr {$position - $half}] [expr {max($line, $inner)}] [expr {$position + $half}]]
        } else {
            set box [list [expr {$position - $half}] [expr {min($line, $inner)}] [expr {$position + $half}] [expr {max($line, $inner)}]]
        }
        set bterm [$block findBTerm $name]
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$box
        $pin setPlacementStatus FIRM
        incr index
    }
}

proc nearest_track {tracks position low high} {
    set best ""
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        if {$best eq "" || abs($track - $position) < abs($best - $position)} {
            set best $track
        }
    }
    if {$best eq ""} {
        utl::error FLW 723 "no track between $low and $high"
    }
    return $best
}

# NOTCH VERTICAL EDGE
# Read data enters next to the notch corner, where the read path hub stands,
# so the R channel comes first from the corner up, then AR. The obstruction
# over the notch starts at its edges, so that no wire passes them, and counts
# as wide metal. The notch pins therefore stand 0.144 um back from the edges,
# twice the 0.072 um that wide metal needs.
set notch_back [expr {round(0.144 * $dbu)}]
set names [ports $block {m_axi_rvalid m_axi_rready m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rdata*
                         m_axi_arvalid m_axi_arready m_axi_arid* m_axi_arlen* m_axi_araddr*}]
set spans [free_spans $block [expr {$notch_y + $notch_margin}] [expr {[$die yMax] - $margin}] x $notch_x -1 $depth $gap $least_span]
place_edge $block $names $spans {M4 M6} x [expr {$notch_x - $notch_back}] -1 $pin_length

# NOTCH HORIZONTAL EDGE
# The write channels run from the corner east, above the commit logic. The M7
# obstruction covers the notch margin, so these pins keep to M3 and M5.
set names [ports $block {m_axi_awvalid m_axi_awready m_axi_awid* m_axi_awlen* m_axi_awaddr*
                         m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wstrb* m_axi_wdata*
                         m_axi_bvalid m_axi_bready m_axi_bid* m_axi_bresp*}]
set spans [free_spans $block [expr {$notch_x + $notch_margin}] [expr {[$die xMax] - $margin}] y $notch_y -1 $depth $gap $least_span]
place_edge $block $names $spans {M3 M5} y [expr {$notch_y - $notch_back}] -1 $pin_length

# WEST EDGE
# The stream leaves from the middle band, between the lane rows, where the
# merge stands.
set names [ports $block {tx_axis_tvalid tx_axis_tready tx_axis_tid* tx_axis_tuser* tx_axis_tlast
                         tx_axis_tkeep* tx_axis_tdata*}]
set spans [free_spans $block [expr {[$die yMin] + $margin}] [expr {[$die yMax] - $margin}] x [$die xMin] 1 $depth $gap $least_span]
place_edge $block $names $spans {M4 M6} x [$die xMin] 1 $pin_length

# SOUTH EDGE
# The south row leaves a strip free under the queue context, west of the
# notch line. clk_core comes first, at its west end.
set names [ports $block {clk_core rst_core_n db_valid db_ready db_data* reg_req reg_we reg_addr* reg_wdata*
                         reg_ack reg_err reg_rdata* clk_reg rst_reg_n scan_en scan_mode scan_in* scan_out*}]
set spans [free_spans $block [expr {[$die xMin] + $margin}] [expr {$notch_x - $notch_margin}] y [$die yMin] 1 $depth $gap $least_span]
place_edge $block $names $spans {M5 M7} y [$die yMin] 1 $pin_length

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 724 "ports without a pin: [lrange $unplaced 0 9]"
}
puts "Pins: [llength [$block getBTerms]] ports placed"
