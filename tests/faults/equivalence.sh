#!/usr/bin/env bash
set -uo pipefail
fault=equivalence
source "$(dirname "$0")/common.sh"
fault_workspace

# The port buffer of tx_axis_tuser becomes an inverter, so every good frame
# leaves marked bad and every bad one good.
results=build/vtx/results/asap7/vtx/base
netlist=${FAULT_NETLIST:-$results/6_final.v}
hints=${FAULT_HINTS:-$results/hints}
need_file "$netlist"
need_file "$hints/hints.lec"
python3 - "$netlist" "$work/damaged.v" <<'PYTHON' || fault_fail "can't write the damaged copy"
import re, sys
netlist, damaged = sys.argv[1:]
text = open(netlist).read()
found = re.search(r"\n (BUFx\w+?)_ASAP7_75t_(L|R|SL) (\S+) \(\.A\([^()]*\),\s*\.Y\(tx_axis_tuser\)\);", text)
if not found:
    sys.exit(f"no buffer drives tx_axis_tuser in {netlist}")
cell = found.group(0).replace(f"{found.group(1)}_ASAP7_75t_", "INVx2_ASAP7_75t_", 1)
open(damaged, "w").write(text[:found.start()] + cell + text[found.end():])
print(f"{found.group(3)} ({found.group(1)}) made an inverter")
PYTHON
damage_only "$work/damaged.v"

tools/equivalence.sh "$netlist" "$hints" "$work/clean" > "$work/clean.log" 2>&1
expect "$work/clean.log" $? PASS equivalence:
tools/equivalence.sh "$work/damaged.v" "$hints" "$work/damaged" > "$work/damaged.log" 2>&1
expect "$work/damaged.log" $? FAIL "equivalence: .* differs from the RTL"
echo "PASS fault $fault: inverted tx_axis_tuser found unequal to the RTL"
