#!/usr/bin/env bash
set -uo pipefail
fault=straps
source "$(dirname "$0")/common.sh"
fault_workspace

def=${FAULT_DEF:-build/vtx/placed.def}
platform=build/platform/asap7_7lm/lef
lefs=${CHECK_LEFS:-$platform/asap7_tech_1x_201209.lef $(ls $platform/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef) \
  $(ls $platform/{fakeregfile_128x64,fakeram_256x64,fakeram_256x128,fakeram7_128x64}.lef)}
need_file "$def"

# Extra VDD straps 2 um wide every 5.4 um, horizontal on M6 and vertical on
# M7, add 37% of either layer's tracks less what they overlap.
cat > "$work/damage.tcl" <<'TCL'
set first 1
foreach lef $::env(CHECK_LEFS) {
  if {$first} { read_lef -tech $lef } else { read_lef -library $lef }
  set first 0
}
read_def $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set width [expr {2 * $dbu}]
set pitch [expr {round(5.4 * $dbu)}]
for {set y [$core yMin]} {$y + $width <= [$core yMax]} {incr y $pitch} {
  odb::dbSBox_create $swire [$tech findLayer M6] [$core xMin] $y [$core xMax] [expr {$y + $width}] STRIPE
}
for {set x [$core xMin]} {$x + $width <= [$core xMax]} {incr x $pitch} {
  odb::dbSBox_create $swire [$tech findLayer M7] $x [$core yMin] [expr {$x + $width}] [$core yMax] STRIPE
}
write_def $::env(FAULT_TARGET)
TCL
CHECK_LEFS="$lefs" FAULT_SOURCE=$def FAULT_TARGET=$work/damaged.def \
  openroad -exit -no_init -threads 2 "$work/damage.tcl" > "$work/damage.log" 2>&1
need_file "$work/damaged.def"
damage_only "$work/damaged.def"

CHECK_LEFS="$lefs" CHECK_DEF=$def openroad -exit -no_init -threads 2 scripts/check_straps.tcl > "$work/clean.log" 2>&1
clean_status=$?
CHECK_LEFS="$lefs" CHECK_DEF=$work/damaged.def openroad -exit -no_init -threads 2 scripts/check_straps.tcl > "$work/damaged.log" 2>&1
status=$?
expect "$work/damaged.log" $status FAIL "M6 horizontal tracks"
expect "$work/damaged.log" $status FAIL "M7 vertical tracks"

# The figures must rise by at least the straps' share less the old straps' own.
for item in "M6 horizontal" "M7 vertical"; do
  before=$(grep "^[A-Z]* $item tracks" "$work/clean.log" | sed 's/.*, \([0-9.]*\)% (limit.*/\1/')
  after=$(grep "^[A-Z]* $item tracks" "$work/damaged.log" | sed 's/.*, \([0-9.]*\)% (limit.*/\1/')
  [ -n "$before" ] && [ -n "$after" ] || fault_fail "no $item figure in $work/clean.log (exit $clean_status) or $work/damaged.log"
  awk -v before="$before" -v after="$after" 'BEGIN { exit !(after >= before + 10) }' ||
    fault_fail "$item rose only from $before% to $after%"
  echo "$item: $before% before, $after% after"
done
echo "PASS fault $fault: extra straps on M6 and M7 found over the limits"
