# Runs the synthesis script with the design's units kept as modules of their
# own, for the trial of a synthesis whose units survive an edit of another.
# SYNTH_BORDERS names the port times of an earlier run to keep.
set channel [open tools/synth.tcl]
set script [read $channel]
close $channel

set units {vtx_regs vtx_qctx vtx_avail vtx_walk vtx_rdpath vtx_lane vtx_merge vtx_commit vtx_dirty vtx_wrpath}
set reading {read_rtl {*}$options $sources}
set building {synthesize -effort high -stages $out_dir/stages}
if {[string first $reading $script] < 0 || [string first $building $script] < 0} {
    puts stderr "tools/synth.tcl no longer reads or builds as this trial expects"
    exit 1
}

set borders {}
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
    set borders [list -borders $::env(SYNTH_BORDERS)]
}
set script [string map [list \
    $reading "set_keep_hierarchy -ports {$units}\n$reading" \
    $building "$building $borders\nreport_borders > \$out_dir/borders.txt"] $script]
eval $script
