#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
project=$PWD

if [ $# -ne 3 ]; then
  echo "usage: tests/mutants/prove_merged.sh PATCH INVARIANTS WORK_FOLDER"
  exit 2
fi
patch_file=$(readlink -f "$1")
invariants=$(readlink -f "$2")
work=$3
seconds=${PROOF_SECONDS:-1800}
name=$(basename "$patch_file" .patch)

fail() {
  echo "FAIL mutant $name: $*"
  exit 1
}

[ -f "$patch_file" ] || fail "missing patch $1"
[ -f "$invariants" ] || fail "missing invariants $2"
target=$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' "$patch_file" | head -1)
[ -n "$target" ] || fail "the patch names no file under rtl/"
[ "$(grep -c '^+++ ' "$patch_file")" -eq 1 ] || fail "the patch changes more than one file"
grep -q '^Environment:' "$patch_file" && fail "an environment needs tests/mutants/prove_invariants.sh"
module=$(basename "$target" .sv)
grep -q '^module vtx_mutant_invariants\>' "$invariants" || fail "the invariants file holds no module vtx_mutant_invariants"

# MUTANT
rm -rf "$work"
mkdir -p "$work/original/rtl" "$work/mutant/rtl"
work=$(cd "$work" && pwd)
cp "$target" "$work/original/rtl/"
cp "$target" "$work/mutant/rtl/"
patch -s -p1 -d "$work/mutant" < "$patch_file" || fail "the patch does not apply to $target"
cmp -s "$work/original/$target" "$work/mutant/$target" && fail "the patch changes nothing"
sed -i "s/\<$module\>/${module}_mutant/" "$work/mutant/$target"
grep -q "^module ${module}_mutant\>" "$work/mutant/$target" || fail "can't rename $module in the mutant"

# MERGED SIDES
# Signals of the same name in the two modules are merged, and each merge is
# an assertion that the two agree. A checker port named NAME_gold or
# NAME_gate keeps NAME apart, for the registers that the mutant may change.
# The SRAM wrappers are read as boxes.
grep '^ *input\>' "$invariants" | grep -o '\<[A-Za-z0-9_]*_gold\>' | sed 's/_gold$//' | sort -u > "$work/apart.txt"
[ -s "$work/apart.txt" ] || fail "the checker keeps no register apart"
boxes=""
for wrapper in rtl/vtx_sram_*.sv; do
  boxes="$boxes --blackboxed-module $(basename "$wrapper" .sv)"
done
yosys -q -l "$work/merge.log" -p "read_slang -I $project/config/vtx $project/rtl/vtx_pkg.sv $(ls "$project"/rtl/vtx_sram_*.sv "$project"/rtl/macros/*.v | tr '\n' ' ') $work/original/$target $work/mutant/$target $invariants --top $module --top ${module}_mutant --top vtx_mutant_invariants $boxes; proc; memory -nomap -nordff; memory_map; opt_clean; equiv_make -blacklist $work/apart.txt $module ${module}_mutant vtx_mutant_merged; write_json $work/merged.json" > /dev/null 2>&1 \
  || fail "can't merge the two sides, see $work/merge.log"
python3 "$project/tests/mutants/merge_sides.py" "$work/merged.json" vtx_mutant_merged "$work/checked.json" > "$work/merge_sides.log" 2>&1 \
  || fail "can't turn the merge into assertions, see $work/merge_sides.log"

# Every register starts at zero, as in the mutants check's own proofs, and
# the reset input stays free.
cat > "$work/proof.sby" <<EOF
[options]
mode prove
timeout $seconds

[engines]
abc pdr

[script]
read_json checked.json
hierarchy -top vtx_mutant_merged
proc
flatten
opt_clean
setundef -undriven -anyseq
setundef -zero -init

[files]
$work/checked.json
EOF

# PROOF
start=$(date +%s)
(cd "$work" && sby -f proof.sby) > "$work/proof.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/proof.log"; then
  echo "PASS mutant $name: $module with the mutant equals the original at its ports, and the invariants hold, in $elapsed s ($(cat "$work/merge_sides.log"))"
  exit 0
fi
if grep -q 'DONE (FAIL' "$work/proof.log"; then
  echo "FAIL mutant $name: an assertion fails from the initial state in $elapsed s, see $work/proof/engine_0"
  grep -o 'Assert failed in .*' "$work/proof.log" | sort -u | sed 's/^/  /'
else
  echo "FAIL mutant $name: no proof after $elapsed s, see $work/proof.log"
fi
exit 1
