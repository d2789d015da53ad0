#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
project=$PWD

if [ $# -ne 3 ]; then
  echo "usage: tools/equivalence.sh NETLIST HINTS_FOLDER WORK_FOLDER"
  exit 2
fi
netlist=$1
hints=$2
work=$3
threads=${EQUIVALENCE_THREADS:-4}

fail() {
  echo "FAIL equivalence: $*"
  exit 1
}

[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$hints/hints.lec" ] || fail "missing synthesis hints $hints"
netlist=$(readlink -f "$netlist")
hints=$(readlink -f "$hints")

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real work folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(cd -P "$work" && pwd)
inputs=$work/inputs

# LIBRARIES
# The same slow-corner views as synthesis, macros last.
library_folder=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    libraries+=("$library_folder/asap7sc7p5t_$group")
  done
done
for macro in fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_128x64; do
  libraries+=("$library_folder/$macro.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "missing library $library"
done

# REFERENCE
# The RTL ties scan_out low and the netlist drives it from the chains, so the
# port leaves both designs. The macro models are for simulation only.
mapfile -t design < <(python3 - <<'PYTHON'
import json
import os
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
print(design["top"])
print(" ".join(name for name in design["files"] if not name.startswith("rtl/macros/")))
for folder in design.get("inc") or []:
    print(f"-I\n{folder}")
defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
for define in defines:
    print(f"-D\n{define}")
PYTHON
)
[ ${#design[@]} -ge 2 ] || fail "can't read ${DESIGN_JSON:-design.json}"
top=${design[0]}
read -r -a sources <<< "${design[1]}"
options=("${design[@]:2}")
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
gatesyn ref --top "$top" "${options[@]}" --remove-port scan_out --findings "$inputs/reference.findings" \
  -o "$inputs/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1 || fail "no reference written, see $work/reference.log"

# UNKNOWNS
# The reference must hold no unknown value: no undriven net, z, full or
# parallel case, and no read past the end of an array, since an x there
# could hide a difference between the RTL and the gates.
unknown=$(grep -E '^(z|undriven|full_case|parallel_case) ' "$inputs/reference.findings" | cut -d' ' -f1 | sort -u | tr '\n' ' ')
[ -z "$unknown" ] || fail "the reference holds unknowns of kinds '$unknown', see $inputs/reference.findings"
past_end=$(grep '^warning .*can pass the end' "$inputs/reference.findings")
[ -z "$past_end" ] || fail "reads past the end of an array: $past_end"

# NETLIST
python3 - "$netlist" "$inputs/netlist.v" <<'PYTHON' || fail "can't take scan_out off $netlist"
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
header, listed = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body, declared = re.subn(r"\boutput(\s*\[15:0\]\s*scan_out\s*;)", r"wire\1", body, count=1)
if listed != 1 or declared != 1:
    sys.exit("no 16-bit scan_out output in the netlist")
open(sys.argv[2], "w").write(header + ");" + body)
PYTHON

# HINTS
# The synthesis hints only guide the search. Hard links spare a copy of
# about 250 MB where both folders share a disk. A netlist that an ECO made
# from two syntheses takes the other's hints as well, in
# EQUIVALENCE_MORE_HINTS.
cp -al "$hints" "$inputs/hints" 2>/dev/null || cp -r "$hints" "$inputs/hints" || fail "can't copy $hints"
hint_list="'inputs/hints'"
index=0
for more in ${EQUIVALENCE_MORE_HINTS:-}; do
  [ -f "$more/hints.lec" ] || fail "missing synthesis hints $more"
  index=$((index + 1))
  cp -al "$more" "$inputs/hints_$index" 2>/dev/null || cp -r "$more" "$inputs/hints_$index" || fail "can't copy $more"
  # eqcheck takes a ladder only if its middle netlists have names of their
  # own, so each further folder's names get a prefix (in a new hints.lec, as
  # the old one may be a hard link).
  rm "$inputs/hints_$index/hints.lec"
  sed -E -e "s/^middle ([^ ]+) /middle hints${index}_\1 /" \
    -e "/^guide /s/ / hints${index}_/g" \
    "$more/hints.lec" > "$inputs/hints_$index/hints.lec" || fail "can't write the hints of $more"
  hint_list="$hint_list, 'inputs/hints_$index'"
done

# JOB
# Both resets are held for five ticks, the minimum low time of 20 ns in
# register clock periods. Without a named reset the checker finds no relation
# between the registers, and fewer ticks leave registers behind the
# synchronizers unset.
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@REFERENCE@|inputs/reference.v|g" -e "s|@NETLIST@|inputs/netlist.v|g" -e "s|'@HINTS@'|$hint_list|g" \
  -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@REPORT@|report.json|" -e "s|@THREADS@|$threads|" \
  "$project/tools/eqcheck_final.yml" > "$work/job.yml"
if [ -n "${EQUIVALENCE_BUDGET_S:-}" ]; then
  sed -i "s/^budget_wall_s: .*/budget_wall_s: $EQUIVALENCE_BUDGET_S/" "$work/job.yml"
fi

# The hints name the keys that the job needs (clock gates read as enables).
sed -n 's/^# the job needs \([a-z_]*\): *\(.*\)$/\1: \2/p' "$inputs/hints/hints.lec" >> "$work/job.yml"

# PROOF
# Only exit 0 is a complete proof. Exit 2 (no answer) can hide a real
# difference, so it fails as well.
start=$(date +%s)
(cd "$work" && eqcheck --config job.yml) > "$work/eqcheck.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.log" | tail -1)
case $status in
  0) echo "PASS equivalence: $netlist equals the RTL with scan_en and scan_mode at 0, in $seconds s" ;;
  1) echo "FAIL equivalence: $netlist differs from the RTL, see $work/eqcheck.log" ;;
  2) echo "FAIL equivalence: no answer on $netlist after $seconds s, see $work/eqcheck.log" ;;
  *) echo "FAIL equivalence: eqcheck exit $status on $netlist, see $work/eqcheck.log" ;;
esac
[ -z "$verdict" ] || echo "  $verdict"
[ $status -eq 0 ]
