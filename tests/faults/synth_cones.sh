#!/usr/bin/env bash
set -uo pipefail
fault=synth_cones
source "$(dirname "$0")/common.sh"
fault_workspace

# The start's synthesis compared with itself has no register whose cones
# differ. In a copy whose lane register takes its neighbour's data net,
# exactly that register differs and is the one changed register written.
netlist=${FAULT_NETLIST:-build/vtx4/results/asap7/vtx4/base/1_2_yosys.v}
lefs=build/platform/asap7_7lm/lef
need_file "$netlist"
python3 - "$netlist" "$work/damaged.v" <<'PYTHON' || fault_fail "can't write the damaged copy"
import re, sys
netlist, damaged = sys.argv[1:]
text = open(netlist).read()
def data_net(bit):
    found = re.search(r"\\g_lane\[0\]\.u_lane\.sum_partial\[0\]\[%d\]\S*\s*\((.*?)\);" % bit, text, re.S)
    if not found:
        sys.exit(f"no register g_lane[0].u_lane.sum_partial[0][{bit}] in the netlist")
    return found, re.search(r"\.D\(([^()]*)\)", found.group(1)).group(1).strip()
register, own = data_net(10)
_, other = data_net(11)
cell = register.group(0).replace(f".D({own})", f".D({other})", 1)
open(damaged, "w").write(text[:register.start()] + cell + text[register.end():])
print(f"D of sum_partial[0][10] moved from {own} to {other}")
PYTHON

python3 scripts/synth_cones.py "$lefs" "$netlist" "$netlist" --changed "$work/clean.txt" > "$work/clean.log" 2>&1 \
  || fault_fail "the comparison did not run, see $work/clean.log"
grep -q "^cones differ: 0 of " "$work/clean.log" || fault_fail "the netlist differs from itself, see $work/clean.log"
python3 scripts/synth_cones.py "$lefs" "$netlist" "$work/damaged.v" --changed "$work/damaged.txt" > "$work/damaged.log" 2>&1 \
  || fault_fail "the comparison did not run on the damaged copy, see $work/damaged.log"
grep -q "^cones differ: 1 of " "$work/damaged.log" || fault_fail "the rewired register was not found, see $work/damaged.log"
[ "$(grep -v '^#' "$work/damaged.txt")" = 'g_lane[0].u_lane.sum_partial[0][10]$_DFF_P_' ] \
  || fault_fail "the changed registers are not the rewired one alone, see $work/damaged.txt"
echo "PASS fault $fault: no difference in the netlist against itself, and the rewired lane register found alone"
