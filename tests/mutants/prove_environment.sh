#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
project=$PWD

if [ $# -ne 2 ]; then
  echo "usage: tests/mutants/prove_environment.sh CHECKER WORK_FOLDER"
  exit 2
fi
checker=$(readlink -f "$1")
work=$2
seconds=${PROOF_SECONDS:-1800}
name=$(basename "$checker" .sv)

fail() {
  echo "FAIL environment $name: $*"
  exit 1
}

[ -f "$checker" ] || fail "missing checker $1"
grep -q "^module $name\>" "$checker" || fail "the checker holds no module $name"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# The checker wraps a unit of the RTL as it stands, with its assumptions on
# the block's ports and its assertions, and the SRAM wrappers are boxes.
boxes=""
for wrapper in rtl/vtx_sram_*.sv; do
  boxes="$boxes --blackboxed-module $(basename "$wrapper" .sv)"
done
sources="$project/rtl/vtx_pkg.sv $(ls "$project"/rtl/vtx_*.sv "$project"/rtl/macros/*.v | grep -v '/vtx_pkg.sv$' | tr '\n' ' ')"

cat > "$work/proof.sby" <<EOF
[options]
mode prove
timeout $seconds

[engines]
abc pdr

[script]
read_slang -I $project/config/vtx $sources $checker --top $name $boxes
hierarchy -top $name
proc
memory -nomap
memory_map
opt_clean
setundef -undriven -anyseq
setundef -zero -init
EOF

start=$(date +%s)
(cd "$work" && sby -f proof.sby) > "$work/proof.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/proof.log"; then
  echo "PASS environment $name: every assertion holds from a start of zeros with the reset free, in $elapsed s"
  exit 0
fi
if grep -q 'DONE (FAIL' "$work/proof.log"; then
  echo "FAIL environment $name: an assertion fails in $elapsed s, see $work/proof/engine_0"
  grep -o 'failed assertion [^ ]*' "$work/proof.log" | sort -u | sed 's/^/  /'
else
  echo "FAIL environment $name: no proof after $elapsed s, see $work/proof.log"
fi
exit 1
