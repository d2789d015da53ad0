# FAULT TEST STEPS
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
build=${CHECK_BUILD:-build/checks}

fault_fail() {
  echo "FAIL fault $fault: $*"
  exit 1
}

fault_workspace() {
  work=$build/faults/$fault
  rm -rf "$work"
  mkdir -p "$work"
}

need_file() {
  [ -f "$1" ] || fault_fail "missing input $1"
}

# damage_only FILE moves the damaged copy FILE to FAULT_OUTPUT, when that is
# set, and ends the test without running the check. Sign-off's faults plant
# the damage this way in their copy of the build, where FAULT_OUTPUT names the
# built file itself. The move replaces that file's entry and never writes
# into it.
damage_only() {
  [ -n "${FAULT_OUTPUT:-}" ] || return 0
  mv -f "$1" "$FAULT_OUTPUT" || fault_fail "can't move $1 to $FAULT_OUTPUT"
  echo "fault $fault: damaged copy written to $FAULT_OUTPUT"
  exit 0
}

# expect LOG STATUS VERDICT PATTERN wants the line "VERDICT PATTERN..." in LOG,
# and a non-zero exit with FAIL. A test expects PASS on the original input and
# FAIL on its damaged copy, so that a check that always fails can't pass it.
# The strap test asks for a rise in the figures instead, because the original
# layout may be over the limits already.
expect() {
  local log=$1 status=$2 verdict=$3 pattern=$4
  if ! grep -q "^$verdict $pattern" "$log"; then
    fault_fail "no '$verdict $pattern' line in $log"
  fi
  if [ "$verdict" = FAIL ] && [ "$status" -eq 0 ]; then
    fault_fail "the check exits 0 on the damaged copy ($log)"
  fi
}
