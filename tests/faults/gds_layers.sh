#!/usr/bin/env bash
set -uo pipefail
fault=gds_layers
source "$(dirname "$0")/common.sh"
fault_workspace
python=${PYTHON_EXE:-python3}

# One small box on each removed layer. M8 and V7 go into the top cell on
# their drawing datatype, M9 and V8 into a cell that the top instantiates, on
# the blockage datatype (4), which the flow's layer map does not list.
gds=${FAULT_GDS:-build/vtx/results/asap7/vtx/base/6_final.gds}
kit_map=${FLOW_HOME:-}/platforms/asap7/KLayout/asap7.lyt
need_file "$gds"
need_file "$kit_map"
"$python" - "$gds" "$kit_map" "$work/damaged.gds" <<'PYTHON' || fault_fail "can't write the damaged copy"
import re, sys
import klayout.db as db
source, kit_map, damaged = sys.argv[1:]
text = open(kit_map).read()
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
child = layout.cell(next(top.each_child_cell()))
for name, cell, datatype in (("M8", top, None), ("V7", top, None), ("M9", child, 4), ("V8", child, 4)):
    number, drawing = re.search(rf"'{name} : (\d+)/(\d+)'", text).groups()
    index = layout.layer(int(number), int(drawing) if datatype is None else datatype)
    cell.shapes(index).insert(db.Box(0, 0, 200, 200))
layout.write(damaged)
PYTHON
damage_only "$work/damaged.gds"

"$python" scripts/check_gds_layers.py "$gds" > "$work/clean.log" 2>&1
status=$?
for layer in M8 M9 V7 V8; do
  expect "$work/clean.log" $status PASS "$layer "
done
"$python" scripts/check_gds_layers.py "$work/damaged.gds" > "$work/damaged.log" 2>&1
status=$?
for layer in M8 M9 V7 V8; do
  expect "$work/damaged.log" $status FAIL "$layer "
done
echo "PASS fault $fault: a shape on each of M8, M9, V7 and V8 found"
