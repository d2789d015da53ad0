source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Every layer that the block uses is blocked over the die. Pins stay open.
set lef $::env(HANDOFF_DIR)/vtx.lef
write_abstract_lef -bloat_occupied_layers $lef

# NOTCH
# The abstract writer blocks the whole bounding box. The notch belongs to the
# host-DMA block, so each blockage becomes the L of the core: the band below
# the notch and the part left of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set notch_x [expr {double([$die xMin] + round(0.6 * [$die dx])) / $dbu}]
set notch_y [expr {double([$die yMin] + round(0.5 * [$die dy])) / $dbu}]
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set whole [format "RECT  0 0 %s %s ;" [format %g $width] [format %g $height]]
set split 0
set kept {}
foreach line $lines {
    if {[string trim $line] eq $whole} {
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        lappend kept [format "%sRECT  0 0 %g %g ;" $indent $width $notch_y]
        lappend kept [format "%sRECT  0 %g %g %g ;" $indent $notch_y $notch_x $height]
        incr split
    } else {
        lappend kept $line
    }
}
if {$split == 0} {
    error "handoff: no blockage over the whole die found in $lef"
}
set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "handoff: $split blockages cut to the L of the core"
