#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
project=$PWD
source tools/simulator.sh

netlist=${1:-}
source_root=${RTL_ROOT:-.}
view=rtl
[ -z "$netlist" ] || view=netlist
work=${CHECK_BUILD:-build/checks}/xprop_$view
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
list=$work/files.f

# FILE LIST
# The RTL comes from the design's description (DESIGN_JSON) once it exists. A netlist takes the kit's
# cell models and the project's macro models in place of the RTL.
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "FAIL xprop_$view: missing $netlist"
    exit 1
  fi
  scripts/cell_models.sh "$work/cells.v" || exit 1
  {
    readlink -f "$netlist"
    ls "$project"/rtl/macros/*.v
    echo "$work/cells.v"
  } > "$list"
elif [ -f "$source_root/${DESIGN_JSON:-design.json}" ]; then
  python3 - "$source_root" "${DESIGN_JSON:-design.json}" > "$list" <<'EOF' || { echo "FAIL xprop_rtl: can't read ${DESIGN_JSON:-design.json}"; exit 1; }
import json, os, sys
root = os.path.abspath(sys.argv[1])
design = json.load(open(os.path.join(root, sys.argv[2])))
for folder in design.get("inc") or []:
    print(f"+incdir+{os.path.join(root, folder)}")
for define in design.get("defines") or []:
    print(f"+define+{define}")
files = [os.path.join(root, name) for name in design["files"]]
macros = sorted(os.path.join(root, "rtl/macros", name) for name in os.listdir(os.path.join(root, "rtl/macros")))
for name in files + [macro for macro in macros if macro not in files]:
    print(name)
EOF
else
  {
    echo "+incdir+$(readlink -f "$source_root/config/vtx")"
    readlink -f "$source_root/rtl/vtx_pkg.sv"
    ls "$(readlink -f "$source_root")"/rtl/*.sv | grep -v '/vtx_pkg\.sv$'
    ls "$(readlink -f "$source_root")"/rtl/macros/*.v
  } > "$list"
fi
echo "$project/tests/xprop/vtx_xprop_tb.sv" >> "$list"

missing=0
while read -r file; do
  case $file in +*) continue ;; esac
  if [ ! -f "$file" ]; then
    echo "FAIL xprop_$view: missing $file"
    missing=1
  fi
done < "$list"
[ $missing -eq 0 ] || exit 1

# SIMULATION
(cd "$work" && simulate vtx_xprop_tb "$list") > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/sim.log"

# The bench names its count last, so a run cut short can't pass.
watched=$(sed -n 's/^WATCHED \([0-9]*\) .*/\1/p' "$work/sim.log")
passed=$(grep -c '^PASS ' "$work/sim.log")
failed=$(grep -c '^FAIL ' "$work/sim.log")
if [ $status -ne 0 ] || [ -z "$watched" ] || [ "$passed" -ne "$watched" ] || [ "$failed" -ne 0 ]; then
  [ $status -eq 0 ] || { echo "simulation exit $status, last lines of $work/sim.log:"; tail -5 "$work/sim.log"; }
  echo "FAIL xprop_$view: $passed of ${watched:-?} control outputs known after reset"
  exit 1
fi
echo "PASS xprop_$view: $passed of $watched control outputs known after reset"
