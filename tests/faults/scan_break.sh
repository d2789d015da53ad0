#!/usr/bin/env bash
set -uo pipefail
fault=scan_break
source "$(dirname "$0")/common.sh"
fault_workspace

# The scan input of the flop in the middle of chain 5 is tied low.
results=build/vtx/results/asap7/vtx/base
netlist=${FAULT_NETLIST:-$results/6_final.v}
chains=${FAULT_CHAINS:-$results/scan_chains.txt}
need_file "$netlist"
need_file "$chains"
python3 - "$netlist" "$chains" "$work/damaged.v" <<'PYTHON' || fault_fail "can't write the damaged copy"
import re, sys
netlist, chains, damaged = sys.argv[1:]
rows = [line.split() for line in open(chains) if line.strip() and not line.startswith("#")]
rows = [row[1:] if row[0] == "chain" else row for row in rows]
length = next(int(row[2]) for row in rows if row[0] == "5" and row[1].startswith("clk"))
name = next(row[2] for row in rows if row[:2] == ["5", str(length // 2)]).replace("\\", "")
text = open(netlist).read()
found = re.search(rf"\s\\?{re.escape(name)}\s*\(", text)
if not found:
    sys.exit(f"{name} is not in {netlist}")
start = found.start()
end = text.index(";", start)
cell = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end], count=1)
if cell == text[start:end]:
    sys.exit(f"no SI pin on {name}")
open(damaged, "w").write(text[:start] + cell + text[end:])
print(f"tied SI of {name}, position {length // 2} of {length}")
PYTHON
damage_only "$work/damaged.v"

CHECK_BUILD=$work/clean scripts/scan_shift_sim.sh "$netlist" "$chains" > "$work/clean.log" 2>&1
expect "$work/clean.log" $? PASS "chain 5:"
CHECK_BUILD=$work/damaged scripts/scan_shift_sim.sh "$work/damaged.v" "$chains" > "$work/damaged.log" 2>&1
expect "$work/damaged.log" $? FAIL "chain 5:"
echo "PASS fault $fault: chain 5 cut in the middle found broken"
