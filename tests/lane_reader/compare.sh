#!/bin/sh
# Usage: tests/lane_reader/compare.sh [TEST] [WORK] [LANE_RTL] [CONTEXT_SIGNALS]
set -e
test_name=${1:-workload}
work=${2:-build/lane-reader}
lane_rtl=${3:-rtl/vtx_lane.sv}
context=${4:-check_insert_high,check_insert_low,check_position,low_position,checksum}
mkdir -p "$work"

# READ THE LANE
# The lane is read by the front end of the mutants check (Yosys with
# read_slang) and written back as Verilog. A copy of it then runs beside each
# lane of the bench's design on the same inputs.
sed "s#build/lane-reader/#$work/#; s#rtl/vtx_lane.sv#$lane_rtl#" tests/lane_reader/read_lane.ys > "$work/read_lane.ys"
yosys -q -l "$work/read_lane.log" -s "$work/read_lane.ys"
python3 tests/lane_reader/make_compare.py "$work/vtx_lane_read.v" "$lane_rtl" "$work/lane_compare.sv" 3 "$context"

# BUILD
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4 \
  --top-module lane_compare -o lane_compare --Mdir "$work/obj" \
  -Itb -Iconfig/vtx -Irtl rtl/macros/*.v $rtl_files $bench_files \
  "$work/vtx_lane_read.v" "$work/lane_compare.sv" > "$work/build.log" 2>&1 || {
  grep -m 5 "%Error" "$work/build.log"
  exit 1
}

# RUN
"$work/obj/lane_compare" +verilator+seed+1 +test="$test_name" +period_ns=0.714 > "$work/test=$test_name.log" 2>&1 || true
grep -m 40 -E "DIFF|CONTEXT" "$work/test=$test_name.log" || true
echo "$(grep -c DIFF "$work/test=$test_name.log" || true) differences"
grep -m 1 -E "BENCH (PASS|FAIL)" "$work/test=$test_name.log" | cut -c1-200
