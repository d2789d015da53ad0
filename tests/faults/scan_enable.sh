#!/usr/bin/env bash
set -uo pipefail
fault=scan_enable
source "$(dirname "$0")/common.sh"
fault_workspace

# The shift constraints lose the input delays of scan_en, so its SE pins are
# left without a slack. Only the shift sessions of the slack check run.
results=build/vtx/results/asap7/vtx/base
need_file "$results/6_final.odb"
need_file "$results/6_final.spef"
mkdir -p "$work/constraints"
cp constraints/vtx_func.sdc "$work/constraints/"
grep -v '^set_input_delay .*\[get_ports scan_en\]' constraints/vtx_shift.sdc > "$work/constraints/vtx_shift.sdc"
removed=$(( $(wc -l < constraints/vtx_shift.sdc) - $(wc -l < "$work/constraints/vtx_shift.sdc") ))
[ $removed -eq 4 ] || fault_fail "expected to remove 4 input delays of scan_en, removed $removed"

slack() {
  make --no-print-directory slack DESIGN=vtx NUM_CORES=2 SLACK_RUNS="shift:slow shift:fast" "$@"
}

slack SLACK=$work/clean > "$work/clean.log" 2>&1
status=$?
[ $status -eq 0 ] || fault_fail "the slack check fails on the original constraints ($work/clean.log)"
grep -q '^slack: shift slow scan_en:setup worst [-0-9.]* ps, [1-9][0-9]* SE pins timed, 0 unconstrained' "$work/clean.log" ||
  fault_fail "no scan_en setup line in $work/clean.log"
grep -q '^slack: shift fast scan_en:hold worst [-0-9.]* ps, [1-9][0-9]* SE pins timed, 0 unconstrained' "$work/clean.log" ||
  fault_fail "no scan_en hold line in $work/clean.log"

slack SLACK=$work/damaged SLACK_CONSTRAINTS=$work/constraints > "$work/damaged.log" 2>&1
status=$?
[ $status -ne 0 ] || fault_fail "the slack check exits 0 without the input delays of scan_en ($work/damaged.log)"
grep -q '^slack: scan_en is not timed into every SE pin' "$work/damaged.log" ||
  fault_fail "no scan_en verdict in $work/damaged.log"
grep '^slack: shift .* scan_en:' "$work/damaged.log"
echo "PASS fault $fault: SE pins left unconstrained without the input delays of scan_en"
