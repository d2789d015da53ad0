#!/usr/bin/env bash
set -uo pipefail
fault=floorplan_outline
source "$(dirname "$0")/common.sh"
fault_workspace

def=${FAULT_DEF:-build/vtx/floorplan.def}
platform=build/platform/asap7_7lm/lef
lefs=${CHECK_LEFS:-$platform/asap7_tech_1x_201209.lef $(ls $platform/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef) \
  $(ls $platform/{fakeregfile_128x64,fakeram_256x64,fakeram_256x128,fakeram7_128x64}.lef)}
lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' config/vtx/vtx_config.svh)
need_file "$def"

# The die is made one 1.08 um step wider and half a step taller.
python3 - "$def" "$work/damaged.def" <<'PYTHON' || fault_fail "no DIEAREA in $def"
import re, sys
text = open(sys.argv[1]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
def widen(match):
    x1, y1 = int(match.group(3)) + round(1.08 * units), int(match.group(4)) + round(0.54 * units)
    return f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {x1} {y1} ) ;"
text, count = re.subn(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", widen, text, count=1, flags=re.M)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
PYTHON

check() {
  CHECK_LEFS="$lefs" CHECK_DEF=$1 CHECK_STAGE=floorplan CHECK_CONFIG=flow/common.mk CHECK_LANES=$lanes \
    CHECK_SETTINGS=flow/vtx.mk CHECK_LIMITS=signoff/vtx.limits.toml \
    openroad -exit -no_init scripts/check_floorplan.tcl
}
check "$def" > "$work/clean.log" 2>&1
expect "$work/clean.log" $? PASS outline_fixed:
check "$work/damaged.def" > "$work/damaged.log" 2>&1
expect "$work/damaged.log" $? FAIL outline_fixed:
echo "PASS fault $fault: a die one step wider found"
