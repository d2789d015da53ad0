set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set failed 0

proc verdict {ok name text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} {
        set ::failed 1
    }
}

# VIEWS
# The technology and the abstract as LEF, the kit's cells and macros at this
# corner and the block's own model, as a top would read them.
read_lef $handoff/technology/asap7_tech_1x_201209.lef
read_lef $handoff/vtx.lef
set library [expr {$corner eq "slow" ? "SS" : "FF"}]
foreach path [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${library}_nldm_*.lib*]] {
    read_liberty $path
}
foreach path [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/fake*.lib]] {
    read_liberty $path
}
read_liberty $handoff/vtx_$corner.lib

# TOP
# One instance of the block, every port taken out to a port of its own name.
set channel [open $handoff/vtx.v]
set declarations {}
set inside 0
while {[gets $channel line] >= 0} {
    if {[regexp {^module vtx\M} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction $range $name]
    } elseif {$inside && [regexp {^\s*(wire|assign|endmodule)\M} $line]} {
        break
    }
}
close $channel
set top $::env(HANDOFF_WORK)/vtx_top_$corner.v
set channel [open $top w]
puts $channel "module vtx_top ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $channel "  $direction $range$name;"
}
puts $channel "  vtx u_vtx ([join [lmap declaration $declarations {set name [lindex $declaration 2]; format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design vtx_top

# PINS
set block [ord::get_db_block]
set instance [$block findInst u_vtx]
set lef_pins [llength [lmap iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
}]]
set ports [llength [get_ports *]]
set model_pins [llength [get_pins u_vtx/*]]
verdict [expr {$lef_pins == $ports && $model_pins == $ports}] pins_$corner \
    "$ports ports in the netlist, $lef_pins signal pins from the abstract, $model_pins pins from vtx_$corner.lib"
set supplies [lmap mterm [[$instance getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    format "%s %s on %s" [$mterm getName] [$mterm getSigType] \
        [lsort -unique [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {[$box getTechLayer] getName}]]
}]
verdict [expr {[llength $supplies] == 2}] supplies_$corner [join $supplies ", "]

# CONSTRAINTS
read_sdc $handoff/vtx_func_$corner.sdc
with_output_to_variable findings {check_setup -verbose}

# Findings by warning, with the count taken out, each with the names listed.
proc findings {text} {
    set found [dict create]
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)$} $line -> message]} {
            set kind [regsub -all {\d+} $message N]
            dict set found $kind {}
        } elseif {$kind ne "" && [string trim $line] ne ""} {
            dict lappend found $kind [string trim $line]
        }
    }
    return $found
}

# The model may only find what the layout itself shows with the same file.
# An output that the layout drives from a constant has no arc in the model,
# so it may show there as an unconstrained endpoint.
set channel [open $::env(HANDOFF_SETUP)]
set flat [findings [read $channel]]
close $channel
set constant {}
set channel [open $::env(HANDOFF_WORK)/func_${corner}_standalone.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {[lrange $line 1 2] eq {none none} && [lindex $line 0] ni {VDD VSS}} {
        lappend constant [lindex $line 0]
    }
}
close $channel
dict lappend flat {There are N unconstrained endpoints.} {*}$constant

# The reset inputs carry only a maximum delay and no clock, which the model
# cannot hold, so their block pins show as unconstrained endpoints. They are
# accepted where the layout shows the port without an input delay.
set unclocked [lmap port [expr {[dict exists $flat {There are N input ports missing set_input_delay.}]
    ? [dict get $flat {There are N input ports missing set_input_delay.}] : {}}] {format u_vtx/%s $port}]
dict lappend flat {There are N unconstrained endpoints.} {*}$unclocked
set extra {}
set shown {}
dict for {kind names} [findings $findings] {
    lappend shown "[llength $names] [string map {"There are N " "" "There is N " ""} $kind]"
    if {![dict exists $flat $kind]} {
        lappend extra $kind
        continue
    }
    foreach name $names {
        if {$name ni [dict get $flat $kind]} {
            lappend extra "$kind $name"
        }
    }
}
verdict [expr {![llength $extra]}] check_setup_$corner [expr {[llength $extra]
    ? "not found on the layout: [lrange $extra 0 4]"
    : "with vtx_func_$corner.sdc the same findings as on the layout ([join $shown {, }];\
       among the endpoints [llength $constant] constant outputs and the pins [join $unclocked {, }])"}]

# PORT PATHS
# A read channel input, a stream output and a register port input, each
# timed through the model at this corner.
set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach port {m_axi_rvalid tx_axis_tvalid reg_addr[0]} {
    set slack [get_property [get_ports $port] slack_$check]
    verdict [expr {$slack ne "" && abs($slack) < 1e20}] path_${corner}_$port \
        [format "%s slack through %s %s ps" [expr {$check eq "max" ? "setup" : "hold"}] $port $slack]
}
report_checks -path_delay $check -through [get_ports m_axi_rvalid] -format full_clock_expanded

# Every port's slack through the model, for the comparison with the layout.
set channel [open $::env(HANDOFF_WORK)/model_$corner.txt w]
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    puts $channel "$port [get_property $object slack_max] [get_property $object slack_min]"
}
close $channel

if {$failed} {
    puts "FAIL handoff_readback_$corner"
    exit 1
}
puts "PASS handoff_readback_$corner"
