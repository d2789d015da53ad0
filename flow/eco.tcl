source $::env(SCRIPTS_DIR)/util.tcl

# CORNERS
# Hold is repaired with the slow corner loaded too, so that the repair keeps
# the setup slack there. Its buffers take 2.5 times as long at the slow
# corner, and with the fast corner alone it saw over 160 ps of setup to spend.
if {$::env(ECO_CHECK) eq "hold" && "slow" ni $::env(CORNERS)} {
    set ::env(CORNERS) [concat $::env(CORNERS) slow]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# Extracted as sign-off does, by OpenROAD with the platform's via
# resistances: the router's own extraction read hold at FF up to 4 ps better
# than sign-off on the same layout, so the repair stopped short of the margin
# that it was given. A pass whose layout the previous pass extracted last
# reads that SPEF (ECO_BEFORE_SPEF).
source [file join [file dirname [file normalize [info script]]] extract_run.tcl]
proc eco_extract {name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    if {[string match *_before $name] && [info exists ::env(ECO_BEFORE_SPEF)] && $::env(ECO_BEFORE_SPEF) ne ""} {
        file copy -force $::env(ECO_BEFORE_SPEF) $spef
        puts "eco: parasitics of the layout read from $::env(ECO_BEFORE_SPEF)"
    } else {
        signoff_extract $spef
    }
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# The constraints are read once the extracted wires are in, because they pick
# the port delays' reference register from the clock arrivals that they find.
eco_extract $::env(ECO_OUTPUT)_before
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The first corner is the one that the check is reported at.
set corner [lindex $::env(CORNERS) 0]
set check $::env(ECO_CHECK)
set flag [expr {$check eq "setup" ? "-max" : "-min"}]
proc eco_slack {label corner check flag} {
    puts [format "eco: %s %s %s %.1f ps, total %.1f ps" $corner $check $label [worst_slack $flag] [total_negative_slack $flag]]
}

eco_slack before $corner $check $flag

# REPAIR
# Only new, resized and moved cells may move, and only their nets are routed
# again. Fill comes out first and goes back at the end.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# PORT BUFFERS
# The placement's timing repair can remove the buffer of a port, which then
# meets logic directly. Such a port gets a buffer again before the repair.
# Tie cells that drive the constant outputs count as buffers.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_reg}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB|TIE)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_R \
            -buffer_name port_buffer_[incr port_buffers] -net_name port_buffer_net_$port_buffers
    }
}
puts "eco: $port_buffers ports buffered again"
if {$check eq "setup"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
} else {
    # With a hold margin of 0 or more the repair also pads ends that already
    # meet it, which on run M put 3,037 buffers on such ends, 285 of them
    # behind input ports. The margin goes into the hold uncertainty instead,
    # and the repair aims just under it.
    with_output_to_variable text {report_checks -path_delay min -digits 3}
    regexp {([0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty
    set_clock_uncertainty -hold [expr {$uncertainty + $::env(ECO_HOLD_MARGIN)}] [all_clocks]
    repair_timing -hold -hold_margin -0.1
    set_clock_uncertainty -hold $uncertainty [all_clocks]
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

set touched {}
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
# Nets that lost a pin to a new buffer are among those of the buffer.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

# A pass that changed nothing keeps the parasitics that it read.
if {$changed == 0} {
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_before.spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_after.spef
    puts "eco: nothing changed, parasitics kept"
} else {
    eco_extract $::env(ECO_OUTPUT)_after
}
eco_slack after $corner $check $flag

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
