#!/usr/bin/env bash
set -uo pipefail
fault=floorplan_macro
source "$(dirname "$0")/common.sh"
fault_workspace

def=${FAULT_DEF:-build/vtx/placed.def}
platform=build/platform/asap7_7lm/lef
lefs=${CHECK_LEFS:-$platform/asap7_tech_1x_201209.lef $(ls $platform/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef) \
  $(ls $platform/{fakeregfile_128x64,fakeram_256x64,fakeram_256x128,fakeram7_128x64}.lef)}
lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' config/vtx/vtx_config.svh)
need_file "$def"

# The first staging macro is turned by 180 degrees in place.
cat > "$work/damage.tcl" <<'TCL'
set first 1
foreach lef $::env(CHECK_LEFS) {
  if {$first} { read_lef -tech $lef } else { read_lef -library $lef }
  set first 0
}
read_def $::env(FAULT_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName]"
    break
  }
}
write_def $::env(FAULT_TARGET)
TCL
CHECK_LEFS="$lefs" FAULT_SOURCE=$def FAULT_TARGET=$work/damaged.def \
  openroad -exit -no_init "$work/damage.tcl" > "$work/damage.log" 2>&1
grep -q '^turned ' "$work/damage.log" || fault_fail "no staging macro to turn in $def"
need_file "$work/damaged.def"

check() {
  CHECK_LEFS="$lefs" CHECK_DEF=$1 CHECK_STAGE=placed CHECK_CONFIG=flow/common.mk CHECK_LANES=$lanes \
    CHECK_SETTINGS=flow/vtx.mk CHECK_LIMITS=signoff/vtx.limits.toml \
    openroad -exit -no_init scripts/check_floorplan.tcl
}
check "$def" > "$work/clean.log" 2>&1
expect "$work/clean.log" $? PASS macro_orientation:
check "$work/damaged.def" > "$work/damaged.log" 2>&1
status=$?
expect "$work/damaged.log" $status FAIL macro_orientation:
expect "$work/damaged.log" $status FAIL macro_pairs:
echo "PASS fault $fault: a staging macro in R180 found"
