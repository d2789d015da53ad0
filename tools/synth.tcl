if {[llength $argv] != 1} {
    puts stderr "usage: gatesyn tools/synth.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

# DESIGN.JSON
# Only objects, lists, strings and numbers occur there; no string holds an escape.
proc json_value {tokens index_name} {
    upvar $index_name index
    set token [lindex $tokens $index]
    incr index
    switch -- $token {
        "\{" {
            set value [dict create]
            while {[lindex $tokens $index] ne "\}"} {
                set key [json_value $tokens index]
                incr index
                dict set value $key [json_value $tokens index]
                if {[lindex $tokens $index] eq ","} { incr index }
            }
            incr index
            return $value
        }
        "\[" {
            set value {}
            while {[lindex $tokens $index] ne "\]"} {
                lappend value [json_value $tokens index]
                if {[lindex $tokens $index] eq ","} { incr index }
            }
            incr index
            return $value
        }
        null { return "" }
        default { return [string trim $token \"] }
    }
}

# DESIGN_JSON names another design's description, design.json by default.
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set channel [open $design_file]
set tokens [regexp -all -inline {"[^"]*"|[-+.0-9eE]+|true|false|null|[][{}:,]} [read $channel]]
close $channel
set index 0
set design [json_value $tokens index]
set top [dict get $design top]

# LIBRARIES
# The first file sets the time unit (ps), and the macros come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                        SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
set macros {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_128x64}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the
# Q-output flops and latches are barred, and scan flops come in at layout.
# Flops of the other thresholds are barred so that all registers are LVT. The
# asynchronous DFFASRHQN stays for the reset synchronizers, checked at the end.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# SETTINGS
# Registers keep their names and polarity so that the RTL check pairs them.
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Only sets of 64 bits or more get a gate, so a few hundred gates replace the
# enable multiplexers of the wide data registers and the tree stays shallow.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 64

# SLVT counts 15% larger than its LVT twin (0.04 by default). Alone, the
# doorbell and avail unit then went from 19% to 9% SLVT with its clock still
# met, which leaves room under the 28% ceiling for the flow's repair.
set_layout_estimate -figures {leak_price 0.15}

# SOURCES
# The macro models are for simulation. Synthesis takes the macros from Liberty.
set sources {}
foreach file [dict get $design files] {
    if {![string match rtl/macros/* $file]} {
        lappend sources $file
    }
}
set options [list -top $top]
foreach folder [dict get $design inc] {
    lappend options -include $folder
}
# Defines come as a list of NAME=VALUE or as an object.
if {[dict exists $design defines]} {
    set defines [dict get $design defines]
    if {[llength [lsearch -all -inline -not $defines *=*]]} {
        set defines [lmap {name value} $defines { string cat $name = $value }]
    }
    foreach define $defines {
        lappend options -define $define
    }
}
read_rtl {*}$options $sources

read_sdc -read_dir /opt/signoff constraints/vtx_func.sdc

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# The hints hold the stages too, and name the keys that the equivalence job
# needs for the clock gates.
write_hints $out_dir/hints
file delete -force $out_dir/stages

write_netlist $out_dir/1_2_yosys.v
file copy -force constraints/vtx_func.sdc $out_dir/1_2_yosys.sdc
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_results

# VT MIX
set counts [dict create L 0 R 0 SL 0 macro 0]
set barred {}
set asynchronous {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $macros} {
        dict incr counts macro
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr counts $vt
    }
    if {[regexp {^(DFFHQx4|DFFLQx4|DHL|DLL|SDF)} $master]} {
        lappend barred [get_full_name $cell]
    }
    if {[string match DFFASRHQN* $master]} {
        lappend asynchronous [get_full_name $cell]
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set channel [open $out_dir/synth_vt.txt w]
foreach vt {L R SL} {
    puts $channel [format "%-3s %7d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
puts $channel [format "%-3s %7d" all $cells]
puts $channel "macros [dict get $counts macro]"
puts $channel "worst setup slack [worst_slack -max] ps"
puts $channel "asynchronous flops [llength $asynchronous]"
foreach name $asynchronous {
    puts $channel "  $name"
}
close $channel
puts [format "SLVT %.1f%% of %d cells, worst slack %s ps" [expr {100.0 * [dict get $counts SL] / max($cells, 1)}] $cells [worst_slack -max]]

# CHECKS
# Only the reset synchronizers may hold flops with an asynchronous reset, since
# no scan flop has one.
set stray [lsearch -all -inline -not $asynchronous *reset_sync*]
if {[llength $stray]} {
    puts stderr "asynchronous flops outside the reset synchronizers: [lrange $stray 0 9]"
    exit 1
}
if {[llength $barred]} {
    puts stderr "cells without a scan twin: [lrange $barred 0 9]"
    exit 1
}
if {[dict get $counts SL] > 0.28 * $cells} {
    puts stderr "SLVT is over 28% of the cells"
    exit 1
}

