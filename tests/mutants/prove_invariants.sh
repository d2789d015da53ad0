#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
project=$PWD

if [ $# -ne 3 ]; then
  echo "usage: tests/mutants/prove_invariants.sh PATCH INVARIANTS WORK_FOLDER"
  exit 2
fi
patch_file=$(readlink -f "$1")
invariants=$(readlink -f "$2")
work=$3
mode=${PROOF_MODE:-prove}
depth=${PROOF_DEPTH:-1}
seconds=${PROOF_SECONDS:-1800}
name=$(basename "$patch_file" .patch)

fail() {
  echo "FAIL mutant $name: $*"
  exit 1
}

[ -f "$patch_file" ] || fail "missing patch $1"
[ -f "$invariants" ] || fail "missing invariants $2"
case $mode in
  prove|bmc) ;;
  *) fail "PROOF_MODE must be prove or bmc" ;;
esac
target=$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' "$patch_file" | head -1)
[ -n "$target" ] || fail "the patch names no file under rtl/"
[ "$(grep -c '^+++ ' "$patch_file")" -eq 1 ] || fail "the patch changes more than one file"
module=$(basename "$target" .sv)
top=$module

environment=$(sed -n 's/^Environment: *//p' "$patch_file" | head -1)
if [ -n "$environment" ]; then
  [ -f "$environment" ] || fail "missing environment $environment"
  environment=$project/$environment
  top=$(basename "$environment" .sv)
fi

# MUTANT
# The mutated module, and the environment around it, are renamed so that both
# sides can be read into one design.
rm -rf "$work"
mkdir -p "$work/original/rtl" "$work/mutant/rtl"
work=$(cd "$work" && pwd)
cp "$target" "$work/original/rtl/"
cp "$target" "$work/mutant/rtl/"
patch -s -p1 -d "$work/mutant" < "$patch_file" || fail "the patch does not apply to $target"
cmp -s "$work/original/$target" "$work/mutant/$target" && fail "the patch changes nothing"
sed -i "s/\<$module\>/${module}_mutant/" "$work/mutant/$target"
grep -q "^module ${module}_mutant\>" "$work/mutant/$target" || fail "can't rename $module in the mutant"
mutant_environment=""
if [ -n "$environment" ]; then
  mutant_environment=$work/mutant/$(basename "$environment")
  sed -e "s/\<$module\>/${module}_mutant/" -e "s/\<$top\>/${top}_mutant/" "$environment" > "$mutant_environment"
fi

# MITER
# The ports and SRAM instances come from the original design, read as the
# mutants check reads it, with the SRAM wrappers kept as boxes.
boxes=""
for wrapper in rtl/vtx_sram_*.sv; do
  boxes="$boxes --blackboxed-module $(basename "$wrapper" .sv)"
done
yosys -q -l "$work/ports.log" -p "read_slang -I $project/config/vtx $project/rtl/vtx_pkg.sv $(ls "$project"/rtl/vtx_sram_*.sv "$project"/rtl/macros/*.v | tr '\n' ' ') $work/original/$target $environment --top $top $boxes; hierarchy -top $top; write_json $work/ports.json" > /dev/null 2>&1 \
  || fail "can't read the original design, see $work/ports.log"
python3 "$project/tests/mutants/write_miter.py" "$work/ports.json" "$top" "${top}_mutant" "$invariants" > "$work/miter.sv" \
  || fail "can't write the miter"

# Every register starts at zero, as in the mutants check's own proofs, and
# the reset input stays free.
cat > "$work/miter.ys" <<EOF
read_slang -I $project/config/vtx $project/rtl/vtx_pkg.sv $work/original/$target $work/mutant/$target $environment $mutant_environment $work/miter.sv --top vtx_mutant_miter
hierarchy -top vtx_mutant_miter
proc
memory -nomap
memory_map
opt_clean
setundef -undriven -anyseq
setundef -zero -init
EOF

cat > "$work/proof.sby" <<EOF
[options]
mode $mode
depth $depth
timeout $seconds

[engines]
smtbmc z3

[script]
script $work/miter.ys
EOF

# PROOF
start=$(date +%s)
(cd "$work" && sby -f proof.sby) > "$work/proof.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ "$mode" = prove ] && [ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/proof.log"; then
  echo "PASS mutant $name: $top with the mutant equals the original at its ports, and the invariants hold, in $elapsed s"
  exit 0
fi
if grep -q 'DONE (FAIL' "$work/proof.log" && grep -q 'Assert failed' "$work/proof.log"; then
  echo "FAIL mutant $name: an assertion fails from the initial state in $elapsed s, see $work/proof/engine_0"
  grep -o 'Assert failed in .*' "$work/proof.log" | sort -u | sed 's/^/  /'
elif grep -q 'returned FAIL for induction' "$work/proof.log"; then
  echo "FAIL mutant $name: the assertions are not inductive at depth $depth, in $elapsed s, see $work/proof/engine_0"
  grep -o 'failed assertion [^ ]*' "$work/proof.log" | sort -u | sed 's/^/  /'
elif [ "$mode" = bmc ] && [ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/proof.log"; then
  echo "FAIL mutant $name: no difference in $depth steps, and bounded mode proves nothing, in $elapsed s"
else
  echo "FAIL mutant $name: no proof after $elapsed s, see $work/proof.log"
fi
exit 1
