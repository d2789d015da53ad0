#!/usr/bin/env bash
set -uo pipefail
fault=xprop_netlist
source "$(dirname "$0")/common.sh"
fault_workspace

# Cutting the cell output that drives tx_axis_tvalid leaves the port floating.
netlist=${FAULT_NETLIST:-build/vtx/results/asap7/vtx/base/6_final.v}
need_file "$netlist"
sed -e 's/\.\([A-Z][A-Z0-9]*\)(tx_axis_tvalid)/.\1(tx_axis_tvalid_cut)/' \
  -e '/^\s*assign tx_axis_tvalid = /d' "$netlist" > "$work/damaged.v"
cmp -s "$netlist" "$work/damaged.v" && fault_fail "no cell pin drives tx_axis_tvalid in $netlist"
damage_only "$work/damaged.v"

CHECK_BUILD=$work/clean scripts/check_xprop.sh "$netlist" > "$work/clean.log" 2>&1
expect "$work/clean.log" $? PASS tx_axis_tvalid:
CHECK_BUILD=$work/damaged scripts/check_xprop.sh "$work/damaged.v" > "$work/damaged.log" 2>&1
expect "$work/damaged.log" $? FAIL tx_axis_tvalid:
echo "PASS fault $fault: floating tx_axis_tvalid found unknown in the netlist"
