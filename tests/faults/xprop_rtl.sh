#!/usr/bin/env bash
set -uo pipefail
fault=xprop_rtl
source "$(dirname "$0")/common.sh"
fault_workspace

# An output left undriven by the top must read as unknown.
need_file rtl/vtx.sv
mkdir -p "$work/copy"
cp -r rtl config "$work/copy/"
[ ! -f design.json ] || cp design.json "$work/copy/"
sed -i '/^\s*assign tx_axis_tvalid\b/d' "$work/copy/rtl/vtx.sv"
cmp -s rtl/vtx.sv "$work/copy/rtl/vtx.sv" && fault_fail "no assign of tx_axis_tvalid to remove in rtl/vtx.sv"

CHECK_BUILD=$work/clean scripts/check_xprop.sh > "$work/clean.log" 2>&1
expect "$work/clean.log" $? PASS tx_axis_tvalid:
CHECK_BUILD=$work/damaged RTL_ROOT=$work/copy scripts/check_xprop.sh > "$work/damaged.log" 2>&1
expect "$work/damaged.log" $? FAIL tx_axis_tvalid:
echo "PASS fault $fault: undriven tx_axis_tvalid found unknown in the RTL"
