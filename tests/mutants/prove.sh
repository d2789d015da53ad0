#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
project=$PWD

if [ $# -ne 2 ]; then
  echo "usage: tests/mutants/prove.sh PATCH WORK_FOLDER"
  exit 2
fi
patch_file=$(readlink -f "$1")
work=$2
seconds=${PROOF_SECONDS:-1800}
name=$(basename "$patch_file" .patch)

fail() {
  echo "FAIL mutant $name: $*"
  exit 1
}

[ -f "$patch_file" ] || fail "missing patch $1"
target=$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' "$patch_file" | head -1)
[ -n "$target" ] || fail "the patch names no file under rtl/"
[ "$(grep -c '^+++ ' "$patch_file")" -eq 1 ] || fail "the patch changes more than one file"
top=$(basename "$target" .sv)

# An environment named in the patch's header wraps the module and holds its
# inputs to the protocol, and its ports are then the ones compared.
environment=$(sed -n 's/^Environment: *//p' "$patch_file" | head -1)
if [ -n "$environment" ]; then
  [ -f "$environment" ] || fail "missing environment $environment"
  environment=$project/$environment
  top=$(basename "$environment" .sv)
fi

# MUTANT
rm -rf "$work"
mkdir -p "$work/original/rtl" "$work/mutant/rtl"
work=$(cd "$work" && pwd)
cp "$target" "$work/original/rtl/"
cp "$target" "$work/mutant/rtl/"
patch -s -p1 -d "$work/mutant" < "$patch_file" || fail "the patch does not apply to $target"
cmp -s "$work/original/$target" "$work/mutant/$target" && fail "the patch changes nothing"

# MITER
# Both sides are read as the mutants check reads the RTL. The SRAM wrappers
# are cut out: their inputs become outputs that must agree, and their read
# data becomes one input shared by both sides. Every register starts at zero,
# as in the mutants check's own proofs, and the reset input stays free.
boxes=""
for wrapper in rtl/vtx_sram_*.sv; do
  boxes="$boxes --blackboxed-module $(basename "$wrapper" .sv)"
done
sources="$project/rtl/vtx_pkg.sv $(ls "$project"/rtl/vtx_sram_*.sv "$project"/rtl/macros/*.v | tr '\n' ' ')"

cat > "$work/miter.ys" <<EOF
read_slang -I $project/config/vtx $sources $work/original/$target $environment --top $top $boxes
rename $top gold
design -stash original
read_slang -I $project/config/vtx $sources $work/mutant/$target $environment --top $top $boxes
rename $top gate
design -copy-from original gold
proc
expose -evert t:vtx_sram_*
miter -equiv -make_assert -flatten gold gate miter
hierarchy -top miter
memory -nomap
memory_map
opt_clean
setundef -zero -init
EOF

cat > "$work/proof.sby" <<EOF
[options]
mode prove
timeout $seconds

[engines]
abc pdr

[script]
script $work/miter.ys
EOF

# PROOF
start=$(date +%s)
(cd "$work" && sby -f proof.sby) > "$work/proof.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/proof.log"; then
  echo "PASS mutant $name: $top with the mutant equals the original at its ports, in $elapsed s"
  exit 0
fi
if grep -q 'DONE (FAIL' "$work/proof.log"; then
  echo "FAIL mutant $name: the mutant changes the ports of $top, see $work/proof/engine_0"
else
  echo "FAIL mutant $name: no proof after $elapsed s, see $work/proof.log"
fi
exit 1
