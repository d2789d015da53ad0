# MACRO PLACEMENT
# Every macro has its signal pins on its west edge and horizontal M4 supply
# stripes, so macros stay in R0 or MY. They stand in mirrored pairs, MY on the
# left and R0 on the right, facing a shared pin channel. Pairs stand back to
# back, so a pair's channel is never closed by its neighbour.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set margin $::env(CORE_MARGIN)
set notch_margin $::env(NOTCH_MARGIN)
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)
set back $::env(MACRO_BACK_GAP)
set strip $::env(PIN_STRIP)

# FIND THE MACROS
# Instance paths are matched whatever separator the netlist uses.
set patterns {
    lane    fakeregfile_128x64 {g_lane\W*(\d+)\W*u_lane\W*g_bank\W*(\d+)\W*u_(low|high)\W}
    commit  fakeregfile_128x64 {u_commit\W*u_staging_(low|high)\W}
    window  fakeram_256x64     {u_walk\W*u_window_b(\d)_(low|high)\W}
    context fakeram_256x64     {u_qctx\W*u_word(\d)\W}
    shadow  fakeram_256x64     {u_commit\W*u_shadow_(base|state)\W}
    avail   fakeram_256x128    {u_avail\W*u_prefetch\W}
    dirty   fakeram7_128x64    {u_dirty\W*u_table\W}
}
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set key ""
    foreach {group cell pattern} $patterns {
        set fields [regexp -inline $pattern $name]
        if {[llength $fields] && [$master getName] eq $cell} {
            set key [list $group {*}[lrange $fields 1 end]]
            break
        }
    }
    if {$key eq ""} {
        utl::error FLW 711 "macro $name ([$master getName]) belongs to no group"
    }
    dict set macros $key $inst
}
# The lane count follows the netlist: the upper leg takes the first half of
# the lanes, rounded up, and the lower left the rest.
set lanes {}
dict for {key inst} $macros {
    if {[lindex $key 0] eq "lane" && [lsearch -exact $lanes [lindex $key 1]] < 0} {
        lappend lanes [lindex $key 1]
    }
}
set lanes [lsort -integer $lanes]
set upper_count [expr {([llength $lanes] + 1) / 2}]
set upper_lanes [lrange $lanes 0 [expr {$upper_count - 1}]]
set lower_lanes [lrange $lanes $upper_count end]
set expected {}
foreach lane $lanes {
    foreach bank {0 1 2} {
        lappend expected [list lane $lane $bank low] [list lane $lane $bank high]
    }
}
lappend expected {commit low} {commit high} {window 0 low} {window 0 high} {window 1 low} {window 1 high}
lappend expected {context 0} {context 1} {context 2} {context 3} {shadow base} {shadow state} {avail} {dirty}
foreach key $expected {
    if {![dict exists $macros $key]} {
        utl::error FLW 712 "no macro found for $key"
    }
}
if {[dict size $macros] != [llength $expected]} {
    utl::error FLW 713 "found [dict size $macros] macros, expected [llength $expected]"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Places one macro at x y or just right of x. Its pin edge stands 6 nm past
# an M5 track and 3 to 9 nm past an M3 track (both grids meet every 0.144 um),
# so that the router reaches each pin from outside the macro. A track on the
# pin itself drew vias whose M4 enclosure touched the macro's own M4 stripes,
# 48 nm inside its edge. In y the pins lie on M4 tracks.
proc put {inst x y orientation} {
    lassign [size_of $inst] width
    if {$orientation eq "R0"} {
        set x [expr {0.144 * ceil(($x - 0.018) / 0.144 - 1e-6) + 0.018}]
    } else {
        set x [expr {0.144 * ceil(($x + $width - 0.006) / 0.144 - 1e-6) + 0.006 - $width}]
    }
    # Round toward the middle, so that a row along an edge stays inside the core
    set middle [expr {$::height / 2.0}]
    if {$y > $middle} {
        set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    } else {
        set y [expr {0.048 * ceil($y / 0.048 - 1e-6)}]
    }
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {double([[$inst getBBox] xMax]) / $dbu}]
}

# Places a mirrored pair from x and returns the x where the next pair may
# start, a back gap past its right macro. The gap keeps the M4 obstructions
# of back-to-back macros, which reach their edges, apart.
proc put_pair {left right x y channel back} {
    set x [put $left $x $y MY]
    return [expr {[put $right [expr {$x + $channel}] $y R0] + $back}]
}

lassign [size_of [dict get $macros {lane 0 0 low}]] regfile_width regfile_height
lassign [size_of [dict get $macros {context 0}]] ram_width ram_height
lassign [size_of [dict get $macros avail]] avail_width avail_height
lassign [size_of [dict get $macros dirty]] dirty_width dirty_height

set notch_x [expr {0.6 * $width}]
set notch_y [expr {0.5 * $height}]
set channels {}

# LANE STAGING
# The first half of the lanes lines the north edge of the upper leg and the
# rest the south edge of the lower left, three bank pairs a lane. The lane logic lies
# between the rows, so both legs take read data from the hub at the notch
# corner and hand rows to the merge at the west edge.
set north_y [expr {$height - $margin - $regfile_height}]
foreach {row y} [list $upper_lanes $north_y $lower_lanes $margin] {
    set x $margin
    foreach lane $row {
        foreach bank {0 1 2} {
            set low [dict get $macros [list lane $lane $bank low]]
            set high [dict get $macros [list lane $lane $bank high]]
            set x [put_pair $low $high $x $y $channel $back]
            lappend channels $low $high
        }
    }
}
set lane_end $x

# QUEUE CONTEXT
# The four words stand as two stacked pairs at the end of the south row, over
# the strip that holds the doorbell, register and scan pins. The doorbell, the
# registers, the walk and the commit all reach them from there.
set context_y [expr {$margin + $strip}]
set context_end [put_pair [dict get $macros {context 0}] [dict get $macros {context 1}] $lane_end $context_y $channel $back]
set context_top [expr {$context_y + 2 * $ram_height + $gap}]
put_pair [dict get $macros {context 2}] [dict get $macros {context 3}] $lane_end [expr {$context_top - $ram_height}] $channel $back
lappend channels [dict get $macros {context 0}] [dict get $macros {context 1}]
lappend channels [dict get $macros {context 2}] [dict get $macros {context 3}]

# AVAIL PREFETCH
# AVAIL_PLACE chooses where it stands; both places face its pins east, to the
# doorbell logic and the queue context.
# middle: at 84 um it is taller than half the outline's height once the lane
#   rows are in, so it stands between the lane rows, across the middle. It
#   covers the backs of the last lower lane's second and third bank pairs and
#   no channel.
# context: back to back with the lower queue-context pair, over the south pin
#   strip, next to its own logic. The skid-to-lane routes then cross no macro
#   between the rows.
set avail_place [expr {[info exists ::env(AVAIL_PLACE)] ? $::env(AVAIL_PLACE) : "middle"}]
if {$avail_place eq "middle"} {
    set junction [expr {double([[[dict get $macros [list lane [lindex $lower_lanes end] 1 high]] getBBox] xMax]) / $dbu + $back / 2.0}]
    put [dict get $macros avail] [expr {$junction - $avail_width / 2.0}] [expr {$notch_y - $avail_height / 2.0}] MY
} elseif {$avail_place eq "context"} {
    put [dict get $macros avail] $context_end $context_y MY
} else {
    utl::error FLW 718 "AVAIL_PLACE is $avail_place, not middle or context"
}

# WINDOW AND SHADOW STATE
# Under the notch's horizontal edge, along the south edge of the lower right:
# the two window banks nearer the hub, which writes them, then the shadow
# state, nearer the commit logic. The row ends at the east edge, so the room
# left over opens next to the notch corner.
set ram_pair [expr {2 * $ram_width + $channel}]
set x [expr {$width - $margin - 3 * $ram_pair - 2 * $back - 1.0}]
set x [put_pair [dict get $macros {window 0 low}] [dict get $macros {window 0 high}] $x $margin $channel $back]
set window_junction [expr {$x - $back / 2.0}]
set x [put_pair [dict get $macros {window 1 low}] [dict get $macros {window 1 high}] $x $margin $channel $back]
set shadow_junction [expr {$x - $back / 2.0}]
put_pair [dict get $macros {shadow base}] [dict get $macros {shadow state}] $x $margin $channel $back
lappend channels {*}[lmap key {{window 0 low} {window 0 high} {window 1 low} {window 1 high} {shadow base} {shadow state}} {dict get $macros $key}]

# COMMIT STAGING AND DIRTY TABLE
# They stand in the band above that row, each over the backs of two pairs so
# that the row's channels stay open. The commit staging pair hangs from the
# notch margin over the window and shadow junction, which leaves its channel
# a mouth below it, and its pins reach the commit logic on either side. The
# dirty table sits low over the two window banks' junction, its pins facing
# west.
set commit_y [expr {0.048 * floor(($notch_y - $notch_margin - $regfile_height) / 0.048)}]
set commit_x [expr {$shadow_junction - $regfile_width - $channel / 2.0}]
put_pair [dict get $macros {commit low}] [dict get $macros {commit high}] $commit_x $commit_y $channel $back
lappend channels [dict get $macros {commit low}] [dict get $macros {commit high}]
put [dict get $macros dirty] [expr {$window_junction - $dirty_width / 2.0}] [expr {$margin + $ram_height + $gap}] R0

# CHECK
set boxes {}
dict for {key inst} $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set orientation [$inst getOrient]
    if {$orientation ne "R0" && $orientation ne "MY"} {
        utl::error FLW 714 "[$inst getName] stands in $orientation"
    }
    if {[$box xMax] > round($notch_x * $dbu) && [$box yMax] > round(($notch_y - $notch_margin) * $dbu)} {
        utl::error FLW 715 "[$inst getName] reaches into the notch"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        utl::error FLW 716 "[$inst getName] lies outside the die"
    }
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            utl::error FLW 717 "$name_a overlaps $name_b"
        }
    }
}

# CHANNEL BLOCKAGES
# The placer would fill the pin channels with logic and leave the macro pins
# no room to escape. Soft blockages keep global placement out and still let
# repair buffers in.
foreach {left right} $channels {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    $blockage setSoft
}
puts "Macros: [dict size $macros] placed, [expr {[llength $channels] / 2}] channels blocked"
