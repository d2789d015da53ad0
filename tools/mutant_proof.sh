#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
project=$PWD

if [ $# -ne 2 ]; then
  echo "usage: tools/mutant_proof.sh PATCH WORK_FOLDER"
  exit 2
fi
patch_file=$(readlink -f "$1")
work=$2
threads=${EQUIVALENCE_THREADS:-4}
name=$(basename "$patch_file" .patch)

fail() {
  echo "FAIL mutant $name: $*"
  exit 1
}

[ -f "$patch_file" ] || fail "missing patch $1"
target=$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' "$patch_file" | head -1)
[ -n "$target" ] || fail "the patch names no file under rtl/"
[ "$(grep -c '^+++ ' "$patch_file")" -eq 1 ] || fail "the patch changes more than one file"
module=$(basename "$target" .sv)

# An environment named in the patch's header wraps the module and holds its
# inputs to the protocol, and its ports are then the ones compared.
environment=$(sed -n 's/^Environment: *//p' "$patch_file" | head -1)
top=$module
if [ -n "$environment" ]; then
  [ -f "$environment" ] || fail "missing environment $environment"
  environment=$project/$environment
  top=$(basename "$environment" .sv)
fi

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real work folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/inputs/original/rtl" "$work/inputs/mutant/rtl"
work=$(cd -P "$work" && pwd)
inputs=$work/inputs
cp "$target" "$inputs/original/rtl/"
cp "$target" "$inputs/mutant/rtl/"
patch -s -p1 -d "$inputs/mutant" < "$patch_file" || fail "the patch does not apply to $target"
cmp -s "$inputs/original/$target" "$inputs/mutant/$target" && fail "the patch changes nothing"

# DESIGNS
# Both sides are read by the same front end that the mutants check uses, with
# the SRAM wrappers kept as boxes, so the proof also holds their pins equal.
# The checker takes a word-level design only as the golden one, so both sides
# are lowered to Yosys's gate cells, with undefined bits tied to 0 alike.
boxes=()
for wrapper in rtl/vtx_sram_*.sv; do
  boxes+=(--blackboxed-module "$(basename "$wrapper" .sv)")
done
for side in original mutant; do
  cat > "$work/$side.ys" <<EOF
read_slang -I $project/config/vtx $project/rtl/vtx_pkg.sv $(ls "$project"/rtl/vtx_sram_*.sv "$project"/rtl/macros/*.v | tr '\n' ' ') $inputs/$side/$target $environment --top $top ${boxes[*]}
hierarchy -top $top
select =A:blackbox
write_verilog -noattr -blackboxes -selected $inputs/boxes.v
select -clear
proc
flatten
memory -nomap
memory_map
opt -fast
techmap
opt -fast
dfflegalize -cell \$_DFF_P_ 01
setundef -undriven -zero
setundef -zero
opt_clean
write_verilog -noattr -noexpr $inputs/$side.v
EOF
  yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null 2>&1 || fail "can't read the $side design, see $work/$side.log"
done
sed -i 's/^module /(* blackbox *)\nmodule /' "$inputs/boxes.v"

# JOB
sed -e "s|@TOP@|$top|g" -e "s|@THREADS@|$threads|" "$project/tools/eqcheck_mutant.yml" > "$work/job.yml"

# PROOF
# Only exit 0 is a complete proof. Exit 2 (no answer) can hide a real
# difference, so it fails as well.
start=$(date +%s)
(cd "$work" && eqcheck --config job.yml) > "$work/eqcheck.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.log" | tail -1)
case $status in
  0) echo "PASS mutant $name: $top with the mutant equals the original at its ports from reset, in $seconds s" ;;
  1) echo "FAIL mutant $name: the mutant changes the ports of $top, see $work/eqcheck.log" ;;
  2) echo "FAIL mutant $name: no answer after $seconds s, see $work/eqcheck.log" ;;
  *) echo "FAIL mutant $name: eqcheck exit $status, see $work/eqcheck.log" ;;
esac
[ -z "$verdict" ] || echo "  $verdict"
[ $status -eq 0 ]
