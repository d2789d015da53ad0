# OUTLINE
# Sets DIE_AREA and CORE_AREA for the flow's initialize_floorplan. The die is a
# 2:1 box of width W. The host-DMA notch takes x above 0.6 W and y above 0.5 H,
# so the core is an L.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set margin $::env(CORE_MARGIN)
set notch_margin $::env(NOTCH_MARGIN)
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)
set back $::env(MACRO_BACK_GAP)
set mouth $::env(CHANNEL_MOUTH)

# CELL AND MACRO AREA
# Flops are counted at their scan twin's size, since the swap after the
# floorplan is what the rows start with.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge size vt]} {
        set master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# WIDTH FROM UTILIZATION
# With H = W/2 and a margin m on every side of the L, the core's area is
# 0.4 W^2 - 2.35 m W + 3 m^2, which is solved for the target area.
set target [expr {($cell_area + $macro_area) / ($::env(STARTING_UTILIZATION) / 100.0)}]
set b [expr {-2.35 * $margin}]
set c [expr {3.0 * $margin * $margin - $target}]
set width_for_area [expr {(-$b + sqrt($b * $b - 1.6 * $c)) / 0.8}]

# WIDTH FROM THE MACRO GROUPS
proc macro_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 701 "macro master $name is not loaded"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size fakeregfile_128x64] regfile_width regfile_height
lassign [macro_size fakeram_256x64] ram_width ram_height
lassign [macro_size fakeram_256x128] avail_width avail_height
set regfile_pair [expr {2 * $regfile_width + $channel}]
set ram_pair [expr {2 * $ram_width + $channel}]

# The south row holds lanes 2 and 3 and the first queue-context pair, within
# 0.6 W. The lower right holds three pairs of 256x64 macros side by side.
# Pairs stand back to back with a small gap. Snapping each macro to the
# tracks can add up to 0.144 um, two microns over the south row's fourteen.
set width_upper [expr {($margin + 6 * $regfile_pair + $ram_pair + 6 * $back + $notch_margin + 2.0) / 0.6}]
set width_lower [expr {($gap + 3 * $ram_pair + 2 * $back + $margin + 1.0) / 0.4}]

# The avail macro stands between the two lane rows (AVAIL_PLACE middle), or
# in the south row next to the queue context, over the pin strip and below
# the notch margin (AVAIL_PLACE context). Above the lower right's row, the
# commit staging pair hangs from the notch margin and leaves its channel a
# mouth below.
set height_lower [expr {2 * ($margin + $ram_height + $mouth + $regfile_height + $notch_margin)}]
if {[info exists ::env(AVAIL_PLACE)] && $::env(AVAIL_PLACE) eq "context"} {
    set width_upper [expr {$width_upper + ($avail_width + $back) / 0.6}]
    set height_lanes [expr {2 * ($margin + $regfile_height) + $gap}]
    set height_avail [expr {2 * ($margin + $::env(PIN_STRIP) + $avail_height + $notch_margin)}]
} else {
    set height_lanes [expr {2 * ($margin + $regfile_height) + $avail_height + 2 * $gap}]
    set height_avail 0.0
}
set width_for_macros [expr {max($width_upper, $width_lower, 2 * $height_lanes, 2 * $height_lower, 2 * $height_avail)}]

# SNAP
# W is a multiple of 1.08 um, so H, 0.5 H and 0.6 W fall on the 0.27 um rows
# and the 0.054 um sites, and the margins keep the core on both grids.
set step 1.08
set derived_width [expr {$step * ceil(max($width_for_area, $width_for_macros) / $step)}]

# FIXED OUTLINE
# The outline is frozen at DIE_WIDTH, within the die-area goal. Macro groups
# that no longer fit stop here. Cells that would need another width at the
# target utilization are placed in the fixed outline, and the floorplan check
# judges the utilization that results.
set width $::env(DIE_WIDTH)
if {$width_for_macros > $width + 0.001} {
    utl::error FLW 703 [format "the macro groups need a width of %.2f um, more than the fixed %.2f um" $width_for_macros $width]
}
if {abs($derived_width - $width) > 0.001} {
    utl::warn FLW 704 [format "the cells give a width of %.2f um at %s%% utilization, and the outline stays at the fixed %.2f um" \
                           $derived_width $::env(STARTING_UTILIZATION) $width]
}
set height [expr {$width / 2.0}]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - (0.4 * $width - $margin) * (0.5 * $height - $margin)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "Outline: cells %.0f um2, %d macros %.0f um2" $cell_area $macro_count $macro_area]
puts [format "Outline: width %.2f um for %s%% utilization, %.2f um for the macro groups" \
          $width_for_area $::env(STARTING_UTILIZATION) $width_for_macros]
puts [format "Outline: die %.2f x %.2f um, L-shaped core %.0f um2, utilization %.1f%%" \
          $width $height $core_area $utilization]
if {$width_for_macros > $width_for_area} {
    utl::warn FLW 702 "the macro groups set the outline, so utilization is below the target"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
