source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

proc micron {value} {
    set text [format %.3f [expr {double($value) / $::dbu}]]
    regsub {\.?0+$} $text "" text
    return $text
}

proc rect_line {rect} {
    format "RECT %s %s %s %s ;" [micron [expr {[$rect xMin] - $::x0}]] [micron [expr {[$rect yMin] - $::y0}]] \
        [micron [expr {[$rect xMax] - $::x0}]] [micron [expr {[$rect yMax] - $::y0}]]
}

# OUTLINE
# The notch takes the top-right 40% of the width and 50% of the height, found
# as the pin and floorplan scripts find it. The core is the L around it.
set notch_x [expr {[$die xMin] + round(0.6 * [$die dx])}]
set notch_y [expr {[$die yMin] + round(0.5 * [$die dy])}]
set core [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    [odb::newSetFromRect $notch_x $notch_y [$die xMax] [$die yMax]]]

# SIGNAL PINS
# Each pin shape is copied from the layout. Its slot runs from the pin to the
# nearest edge of the L and is widened by the layer's spacing on both sides,
# so that a wire from outside reaches the pin across the obstruction. The
# notch pins stand back from the notch edges, so their slots are longer.
set pins {}
set slots [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lappend shapes [list [$layer getName] $box]
            set space [$layer getSpacing]
            set gaps [list \
                west [expr {[$box xMin] - [$die xMin]}] \
                south [expr {[$box yMin] - [$die yMin]}] \
                east [expr {[$box yMax] <= $notch_y ? [$die xMax] - [$box xMax] : 1e12}] \
                north [expr {[$box xMax] <= $notch_x ? [$die yMax] - [$box yMax] : 1e12}] \
                notch_west [expr {[$box yMin] >= $notch_y && [$box xMax] <= $notch_x ? $notch_x - [$box xMax] : 1e12}] \
                notch_south [expr {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y ? $notch_y - [$box yMax] : 1e12}]]
            set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
            switch $edge {
                west { set slot [list [$die xMin] [expr {[$box yMin] - $space}] [$box xMax] [expr {[$box yMax] + $space}]] }
                east { set slot [list [$box xMin] [expr {[$box yMin] - $space}] [$die xMax] [expr {[$box yMax] + $space}]] }
                south { set slot [list [expr {[$box xMin] - $space}] [$die yMin] [expr {[$box xMax] + $space}] [$box yMax]] }
                north { set slot [list [expr {[$box xMin] - $space}] [$box yMin] [expr {[$box xMax] + $space}] [$die yMax]] }
                notch_west { set slot [list [$box xMin] [expr {[$box yMin] - $space}] $notch_x [expr {[$box yMax] + $space}]] }
                notch_south { set slot [list [expr {[$box xMin] - $space}] [$box yMin] [expr {[$box xMax] + $space}] $notch_y] }
            }
            dict lappend slots [$layer getName] [odb::newSetFromRect {*}$slot]
        }
    }
    if {![llength $shapes]} {
        error "handoff: port [$bterm getName] has no pin shape"
    }
    set use [expr {[$bterm getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    lappend pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
}

# SUPPLY PINS
# The M7 straps of each supply net are its pins. The chip's supply reaches
# the block on M7 only, since the stack ends there.
set supply_layer [$tech findLayer M7]
set supplies {}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $supply_layer} {
                lappend shapes [odb::newSetFromRect [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    if {![llength $shapes]} {
        error "handoff: supply net [$net getName] has no M7 strap"
    }
    set merged [odb::orSets $shapes]
    lappend supplies [list [$net getName] [$net getSigType] [odb::getRectangles $merged]]
    lappend straps $merged
}

# OBSTRUCTIONS
# Every routing and cut layer of the stack is blocked over the L, less the
# pin slots on each pin layer and the straps on M7. The notch stays open.
set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set name [$layer getName]
    set shape $core
    if {[dict exists $slots $name]} {
        set shape [odb::subtractSet $shape [odb::orSets [dict get $slots $name]]]
    }
    if {$layer eq $supply_layer} {
        set shape [odb::subtractSet $shape [odb::orSets $straps]]
    }
    lappend obstructions [list $name [odb::getRectangles $shape]]
}

# LEF
set lef [open $::env(HANDOFF_DIR)/vtx.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [micron [$die dx]] BY [micron [$die dy]] ;"
foreach pin $pins {
    lassign $pin name direction use shapes
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach shape $shapes {
        lassign $shape layer box
        puts $lef "      LAYER $layer ;"
        puts $lef "        [rect_line $box]"
    }
    puts $lef "    END"
    puts $lef "  END $name"
}
foreach supply $supplies {
    lassign $supply name type rects
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $type ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M7 ;"
    foreach rect $rects {
        puts $lef "        [rect_line $rect]"
    }
    puts $lef "    END"
    puts $lef "  END $name"
}
puts $lef "  OBS"
foreach obstruction $obstructions {
    lassign $obstruction name rects
    puts $lef "    LAYER $name ;"
    foreach rect $rects {
        puts $lef "      [rect_line $rect]"
    }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts [format "handoff: abstract with %d signal pins, %d supply pins and obstructions on %d layers" \
    [llength $pins] [llength $supplies] [llength $obstructions]]
