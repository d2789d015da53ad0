#!/usr/bin/env bash
set -uo pipefail
fault=floorplan_chain
source "$(dirname "$0")/common.sh"
fault_workspace

def=${FAULT_DEF:-build/vtx/placed.def}
chains=${FAULT_CHAINS:-build/vtx/results/asap7/vtx/base/scan_chains.txt}
platform=build/platform/asap7_7lm/lef
lefs=${CHECK_LEFS:-$platform/asap7_tech_1x_201209.lef $(ls $platform/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef) \
  $(ls $platform/{fakeregfile_128x64,fakeram_256x64,fakeram_256x128,fakeram7_128x64}.lef)}
lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' config/vtx/vtx_config.svh)
need_file "$def"
need_file "$chains"

# The scan input of the flop in the middle of chain 5 is left open.
flop=$(awk '$1 == 5 && $2 ~ /^clk/ { middle = int($3 / 2) }
            $1 == 5 && $2 == middle && NF == 3 { gsub(/\\/, "", $3); print $3; exit }' "$chains")
[ -n "$flop" ] || fault_fail "no middle flop of chain 5 in $chains"
cat > "$work/damage.tcl" <<'TCL'
set first 1
foreach lef $::env(CHECK_LEFS) {
  if {$first} { read_lef -tech $lef } else { read_lef -library $lef }
  set first 0
}
read_def $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flop [$block findInst $::env(FAULT_FLOP)]
if {$flop eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $::env(FAULT_FLOP)} {
      set flop $inst
      break
    }
  }
}
if {$flop ne "NULL"} {
  [$flop findITerm SI] disconnect
  puts "opened SI of [$flop getName]"
}
write_def $::env(FAULT_TARGET)
TCL
CHECK_LEFS="$lefs" FAULT_SOURCE=$def FAULT_TARGET=$work/damaged.def FAULT_FLOP=$flop \
  openroad -exit -no_init "$work/damage.tcl" > "$work/damage.log" 2>&1
grep -q '^opened SI ' "$work/damage.log" || fault_fail "$flop is not in $def"
need_file "$work/damaged.def"
damage_only "$work/damaged.def"

check() {
  CHECK_LEFS="$lefs" CHECK_DEF=$1 CHECK_STAGE=placed CHECK_CONFIG=flow/common.mk CHECK_LANES=$lanes \
    CHECK_SETTINGS=flow/vtx.mk CHECK_LIMITS=signoff/vtx.limits.toml \
    openroad -exit -no_init scripts/check_floorplan.tcl
}
check "$def" > "$work/clean.log" 2>&1
expect "$work/clean.log" $? PASS scan_chains:
check "$work/damaged.def" > "$work/damaged.log" 2>&1
status=$?
expect "$work/damaged.log" $status FAIL "scan_chains: .*chain 5 ends"
echo "PASS fault $fault: chain 5 opened in the middle found broken"
