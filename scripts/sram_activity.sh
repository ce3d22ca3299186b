#!/usr/bin/env bash
# ============================================================================
# sram_activity.sh: SRAM access table of the workload run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

case "${BLOCK:-vdec}" in
  vdec_small) counts=${1:-build/vdec_small/bench/test_workload.sram} ;;
  *)          counts=${1:-build/bench/test_workload.sram} ;;
esac
if [ ! -s "$counts" ]; then
  echo "FAIL    sram_activity: no counts in $counts (run make bench first)"
  exit 1
fi

# One line per wrapper: instance, cycles, reads, writes, idle cycles and
# the clock edges that reached the macro
awk '
  BEGIN { printf "%-18s %8s %8s %8s %8s %9s %8s\n", "sram", "cycles", "read", "written", "idle", "accessed", "edges" }
  NF != 6 { print "FAIL    sram_activity: unread line: " $0; bad = 1; exit 1 }
  {
    name = $1
    sub(/\.activity$/, "", name)
    sub(/^.*\.u_/, "u_", name)
    printf "%-18s %8d %8d %8d %8d %8.1f%% %8d\n", name, $2, $3, $4, $5, 100 * ($3 + $4) / $2, $6
    lines++
  }
  END {
    if (bad) exit 1
    if (lines != 7) { print "FAIL    sram_activity: " lines " wrappers counted, expected 7"; exit 1 }
  }
' "$counts"
