# HOST-DMA NOTCH
# The notch is the die's top right, x above 0.6 W and y above 0.5 H. Rows stop
# NOTCH_MARGIN short of its edges, as they stop CORE_MARGIN short of the die's,
# so that pins on the notch edges stay clear of rails and straps.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {[$die xMin] + round(0.6 * [$die dx])}]
set notch_y [expr {[$die yMin] + round(0.5 * [$die dy])}]
set notch_margin [expr {round($::env(NOTCH_MARGIN) * $dbu)}]
set keep_x [expr {$notch_x - $notch_margin}]
set keep_y [expr {$notch_y - $notch_margin}]

# ROWS
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} {
        continue
    }
    lassign [$row getOrigin] x y
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set sites [expr {($keep_x - $x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
    }
    incr cut
}
puts "Notch: $cut rows cut at x = [expr {double($keep_x) / $dbu}] um"

# PLACEMENT BLOCKAGE
odb::dbBlockage_create $block $keep_x $keep_y [$die xMax] [$die yMax]

# ROUTING OBSTRUCTIONS
# On M1 to M6 they cover the notch itself and meet the pins on its edges, so
# no wire or via of a pin's net reaches past the edge. The M7 straps are
# supply pins and run up to an obstruction, so on M7, which no notch pin
# uses, it covers the keep-out of the rows.
foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [$tech findLayer M7] $keep_x $keep_y [$die xMax] [$die yMax]
