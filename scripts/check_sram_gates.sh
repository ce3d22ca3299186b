#!/usr/bin/env bash
# ============================================================================
# check_sram_gates.sh: SRAM clock gate check, on the design and on a fault
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Block under test: its run list and build folder. The runner reads BLOCK
# for its bench top.
block=${BLOCK:-vdec}
case "$block" in
  vdec)       run_list=tests/bench.list;       block_dir=build/sram_gates ;;
  vdec_small) run_list=tests/bench_small.list; block_dir=build/vdec_small/sram_gates ;;
  *)
    echo "FAIL    sram_gates: unknown BLOCK $block, expected vdec or vdec_small"
    exit 1
    ;;
esac
export BLOCK=$block

build_dir=${GATE_BUILD_DIR:-$block_dir}
runner=${BENCH_RUNNER:-scripts/run_bench.sh}
rtl_dir=${GATE_RTL_DIR:-rtl}

rm -rf "$build_dir"
mkdir -p "$build_dir"

# The workload, the first random run and the runs with resets in traffic
for test in workload random core_reset both_resets; do
  grep -m 1 -E "^\+test=$test( |$)" "$run_list"
done > "$build_dir/runs.list"
if [ "$(wc -l < "$build_dir/runs.list")" -ne 4 ]; then
  echo "FAIL    sram_gates: $run_list lacks one of the workload, random, core_reset and both_resets runs"
  exit 1
fi
printf "%s\n" "+test=workload" > "$build_dir/fault.list"

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Every run passes with the gate check bound into each SRAM wrapper, and
# the workload's clock edges equal its accesses.
BENCH_BUILD_DIR=$build_dir/design BENCH_RTL_DIR=$rtl_dir BENCH_LIST=$build_dir/runs.list "$runner" \
  > "$build_dir/design.log" 2>&1
design_status=$?
cat "$build_dir/design.log"
scripts/sram_activity.sh "$build_dir/design/test_workload.sram" | tee "$build_dir/activity.txt"
table_status=${PIPESTATUS[0]}
unequal=$(awk 'NR > 1 && $3 + $4 != $7' "$build_dir/activity.txt" | wc -l)

# Judged before the fault is made, so that a gate held open in the RTL
# itself is reported as such
if [ $design_status -ne 0 ] || [ $table_status -ne 0 ] || [ "$unequal" -ne 0 ]; then
  grep -h -m 1 "SRAM gate check" "$build_dir"/design/*.log
  echo "FAIL    sram_gates: design runs status $design_status, $unequal SRAMs with edges unequal to accesses"
  exit 1
fi

# --------------------------------------------------------------------------
# Fault: one feature bank's gate held open
# --------------------------------------------------------------------------

mkdir -p "$build_dir/fault_rtl"
cp "$rtl_dir"/*.sv "$build_dir/fault_rtl/"
sed -i 's/^\(    \.enable *\)(enable),/\1(1'"'"'b1),/' "$build_dir/fault_rtl/vdec_sram_feature.sv"
if cmp -s "$rtl_dir"/vdec_sram_feature.sv "$build_dir/fault_rtl/vdec_sram_feature.sv"; then
  echo "FAIL    sram_gates: the fault could not be made in vdec_sram_feature.sv"
  exit 1
fi
BENCH_BUILD_DIR=$build_dir/fault BENCH_RTL_DIR=$build_dir/fault_rtl BENCH_LIST=$build_dir/fault.list \
  "$runner" > "$build_dir/fault.log" 2>&1
fault_status=$?
fault_seen=$(grep -c "SRAM gate check" "$build_dir/fault/test_workload.log" 2>/dev/null)

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

echo "gate held open: bench status $fault_status, ${fault_seen:-0} gate check messages"
if [ $fault_status -eq 0 ] || [ "${fault_seen:-0}" -eq 0 ]; then
  echo "FAIL    sram_gates: a gate held open was not seen"
  exit 1
fi
echo "PASS    sram_gates: every SRAM clock edge in an access cycle, and a gate held open is seen"
