#!/usr/bin/env bash
# ============================================================================
# compare_bench.sh: bench logs and SRAM counts against a reference RTL
# ============================================================================

# Usage: scripts/compare_bench.sh WORK_DIR REFERENCE_RTL_DIR [RTL_DIR]
# Runs every bench run of the block (BLOCK) on the RTL (rtl/ by default) and
# on the reference RTL, and compares each run's log, less the simulator's
# own report lines, and its SRAM counts. Exits 1 on a difference, a failed
# run or a missing file.
set -u
cd "$(dirname "$0")/.."

work=$1
reference=$2
candidate=${3:-rtl}
block=${BLOCK:-vdec}
case "$block" in
  vdec)       run_list=tests/bench.list ;;
  vdec_small) run_list=tests/bench_small.list ;;
  *)          echo "FAIL    bench_equal: unknown BLOCK $block"; exit 1 ;;
esac

if [ ! -d "$reference" ]; then
  echo "FAIL    bench_equal: no reference RTL in $reference"
  exit 1
fi

# Both builds, each in a folder of its own
mkdir -p "$work"
status=0
for side in current reference; do
  rtl=$candidate
  [ "$side" = reference ] && rtl=$reference
  if ! BENCH_RTL_DIR=$rtl BENCH_BUILD_DIR="$work/$side" scripts/run_bench.sh > "$work/$side.log" 2>&1; then
    echo "FAIL    bench_equal: the bench fails on the $side RTL, see $work/$side.log"
    status=1
  fi
done

# Run by run
compared=0
differing=()
while read -r line; do
  case "$line" in
    ""|"#"*) continue ;;
  esac
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  stem=$(echo "$name" | tr '=,' '_-')
  for suffix in log sram; do
    current="$work/current/$stem.$suffix"
    old="$work/reference/$stem.$suffix"
    if [ ! -s "$current" ] || [ ! -s "$old" ]; then
      differing+=("$stem.$suffix (missing)")
      continue
    fi
    if ! diff -q <(grep -v '^- ' "$current") <(grep -v '^- ' "$old") > /dev/null; then
      differing+=("$stem.$suffix")
      diff <(grep -v '^- ' "$old") <(grep -v '^- ' "$current") > "$work/$stem.$suffix.diff"
    fi
    compared=$((compared + 1))
  done
done < "$run_list"

if [ ${#differing[@]} -gt 0 ]; then
  echo "FAIL    bench_equal: $block differs from the reference in ${differing[*]}"
  exit 1
fi
if [ $compared -eq 0 ]; then
  echo "FAIL    bench_equal: no run compared"
  exit 1
fi
if [ $status -ne 0 ]; then
  exit 1
fi
echo "PASS    bench_equal: $block, $((compared / 2)) runs, every log (less the simulator's report lines) and SRAM count file equal to the reference"
