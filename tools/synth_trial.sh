#!/usr/bin/env bash
# Synthesizes vtx4's RTL with a trial patch in a folder of its own and
# compares it with a synthesis of the start.
# usage: tools/synth_trial.sh WORK PATCH|none flat|units [BORDERS]
set -euo pipefail
work=$1
patch=$2
structure=$3
borders=${4:-}
root=$(pwd)

rm -rf "$work"
mkdir -p "$work"
cp -r rtl config designs constraints tools "$work"/
if [ "$patch" != none ]; then
    patch -p1 -s -d "$work" < "$patch"
fi

script=tools/synth.tcl
[ "$structure" = units ] && script=tools/synth_units.tcl
cd "$work"
start=$(date +%s)
# Pinned to the start's thread count
export NUM_CORES=${NUM_CORES:?set NUM_CORES to the thread count of the start synthesis}
if ! DESIGN_JSON=designs/vtx4.json SYNTH_BORDERS=$borders gatesyn $script out > synth.log 2>&1; then
    tail -20 synth.log
    echo "FAIL synthesis of $work"
    exit 1
fi
echo "synthesis: $(( $(date +%s) - start )) s"
grep -E '^Note: \[FLOW-04[067]\]|^Note: \[FLOW-113\]' synth.log | cut -c1-240
