#!/usr/bin/env bash
set -uo pipefail
fault=same_cones
source "$(dirname "$0")/common.sh"
fault_workspace

# The data input of a lane register is taken from its neighbour's data net
# in the ECO's final netlist, so that register no longer keeps the start's
# cone.
start=${FAULT_START:-build/vtx4/results/asap7/vtx4/base/6_final.v}
netlist=${FAULT_NETLIST:-build/vtx4_eco1/results/asap7/vtx4_eco1/base/6_final.v}
lefs=build/platform/asap7_7lm/lef
need_file "$start"
need_file "$netlist"
echo 'g_lane[0].u_lane.sum_partial[0][10]' > "$work/points.txt"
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

python3 scripts/eco_same_cones.py "$lefs" "$start" "$netlist" "$work/points.txt" > "$work/clean.log" 2>&1
expect "$work/clean.log" $? PASS same_cones:
python3 scripts/eco_same_cones.py "$lefs" "$start" "$work/damaged.v" "$work/points.txt" > "$work/damaged.log" 2>&1
expect "$work/damaged.log" $? FAIL same_cones:
echo "PASS fault $fault: a lane register with a rewired data input found"
