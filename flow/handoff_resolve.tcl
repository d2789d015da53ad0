# REFERENCE ARRIVALS
# Each variable that the mode file sets from at_mean_arrival holds a clock and
# the register clock pin nearest the mean arrival. Its early and late arrival
# at this corner become plain offsets.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set offsets [dict create]
foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
        continue
    }
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "handoff: $name has no reference pin ($words), so the clock tree is not seen"
    }
    set pin [lindex $words [expr {$at + 1}]]
    with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "handoff: no rising arrival of $clock at [get_full_name $pin]:\n$report"
    }
    dict set offsets $name [dict create clock $clock pin [get_full_name $pin] early $early late $late]
    puts [format "handoff: %s at %s, %s early %.3f ps, late %.3f ps" $clock $corner [get_full_name $pin] $early $late]
}
if {![dict size $offsets]} {
    error "handoff: $::env(HANDOFF_SDC) sets no variable from at_mean_arrival"
}

# STAND-ALONE CONSTRAINTS
# The mode file is copied line by line. The helper and its variables go, each
# port delay gets its clock by name and the offset folded into its number,
# the tree's condition becomes propagated clocks, and an environment switch
# takes the value that this session ran with.
proc number {value} {
    set text [format %.3f $value]
    regsub {\.?0+$} $text "" text
    return $text
}

set mode [file rootname [file tail $::env(HANDOFF_SDC)]]
set kept [list \
    "# $mode for the final layout at the $corner corner, with the port delays counted from the" \
    "# clock edge at the clock port. The mean register clock arrival is folded into each delay:"]
dict for {name offset} $offsets {
    lappend kept [format "# %s early %.3f ps, late %.3f ps (at %s)." \
        [dict get $offset clock] [dict get $offset early] [dict get $offset late] [dict get $offset pin]]
}
lappend kept ""

set skip_block 0
set resolved 0
foreach line $lines {
    if {$skip_block} {
        if {[regexp {^\}\s*$} $line]} {
            set skip_block 0
        }
        continue
    }
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line]} {
        continue
    }
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
        lappend kept "set_propagated_clock \[all_clocks\]"
        set skip_block [expr {![regexp {\}\s*$} $line]}]
        continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[expr \{\[info exists ::env\((\w+)\)\] && \$::env\(\3\)\}\]\s*$} $line -> indent name variable]} {
        set value [expr {[info exists ::env($variable)] && $::env($variable)}]
        lappend kept "${indent}set $name $value"
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
            -> indent command name side delay rest]} {
        if {![dict exists $offsets $name]} {
            error "handoff: $name is not set from at_mean_arrival: $line"
        }
        # An input is launched by the reference arrival on the side of its
        # check, and an output is captured by the other side.
        if {$command eq "set_input_delay"} {
            set value [expr {$delay + [dict get $offsets $name [expr {$side eq "max" ? "late" : "early"}]]}]
        } else {
            set value [expr {$delay - [dict get $offsets $name [expr {$side eq "max" ? "early" : "late"}]]}]
        }
        lappend kept "${indent}$command -clock [dict get $offsets $name clock] -$side [number $value] $rest"
        incr resolved
        continue
    }
    lappend kept $line
}

foreach line $kept {
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|::env\(|::clock_tree_built} [regsub {#.*} $line ""]]} {
        error "handoff: unresolved line left: $line"
    }
    foreach name [dict keys $offsets] {
        if {[string first "\$$name" $line] >= 0} {
            error "handoff: unresolved line left: $line"
        }
    }
}

set channel [open $::env(HANDOFF_RESOLVED) w]
puts $channel [join $kept \n]
close $channel
puts "handoff: $resolved port delays resolved into $::env(HANDOFF_RESOLVED)"
