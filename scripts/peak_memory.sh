#!/usr/bin/env bash
# Runs a command and samples the resident memory of its whole process tree.
set -uo pipefail
[ $# -ge 2 ] || { echo "usage: scripts/peak_memory.sh REPORT COMMAND..."; exit 2; }
report=$1
shift
interval=${SAMPLE_SECONDS:-10}

tree_rss() {
  ps -e -o pid=,ppid=,rss= | awk -v root="$1" '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (pid in parent) {
        for (p = pid; p != "" && p != 0 && p != 1; p = parent[p]) {
          if (p == root) { total += rss[pid]; break }
        }
      }
      print total + 0
    }'
}

start=$(date +%s)
"$@" &
child=$!
peak=0
peak_at=0
samples=0
while kill -0 "$child" 2>/dev/null; do
  rss=$(tree_rss "$child")
  samples=$((samples + 1))
  if [ "$rss" -gt "$peak" ]; then
    peak=$rss
    peak_at=$(( $(date +%s) - start ))
  fi
  sleep "$interval"
done
wait "$child"
status=$?
elapsed=$(( $(date +%s) - start ))
printf 'command: %s\nexit: %d\nelapsed: %d s\nsamples: %d every %d s\npeak resident memory of the process tree: %.1f GB at %d s\n' \
  "$*" "$status" "$elapsed" "$samples" "$interval" "$(echo "$peak / 1048576" | bc -l)" "$peak_at" > "$report"
cat "$report"
[ "$samples" -gt 0 ] || { echo "no sample taken"; exit 1; }
exit $status
