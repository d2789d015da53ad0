#!/bin/bash
# Usage: tests/lane_reader/select_test.sh [WORK]
set -e
work=${1:-build/lane-reader/select}
mkdir -p "$work"
source=tests/lane_reader/select_test.sv

# VERILATOR
verilator --binary --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" -o select_test "$source" > "$work/verilator_build.log" 2>&1
"$work/obj/select_test" > "$work/verilator.log"
echo "verilator: $(grep differ "$work/verilator.log")"

# ICARUS
iverilog -g2012 -o "$work/select_test.vvp" "$source"
vvp -n "$work/select_test.vvp" > "$work/icarus.log"
echo "icarus: $(grep differ "$work/icarus.log")"

# FOUR-STATE SIMULATOR
source tools/simulator.sh
echo "$source" > "$work/files.f"
simulate select_test "$work/files.f" > "$work/four_state.log" 2>&1
echo "four-state simulator: $(grep differ "$work/four_state.log")"
