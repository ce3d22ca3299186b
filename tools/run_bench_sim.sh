#!/usr/bin/env bash
# ============================================================================
# run_bench_sim.sh: every bench run in the Poppy simulator
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Block under test: its bench top, run list and build folder
block=${BLOCK:-vdec}
case "$block" in
  vdec)       top=vdec_tb;       block_list=tests/bench.list;       block_dir=build/bench-poppy ;;
  vdec_small) top=vdec_small_tb; block_list=tests/bench_small.list; block_dir=build/vdec_small/bench-poppy ;;
  *)
    echo "unknown BLOCK $block, expected vdec or vdec_small"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

build_dir=${BENCH_BUILD_DIR:-$block_dir}
period_ns=${PERIOD_NS:-1.0}
rtl_dir=${BENCH_RTL_DIR:-rtl}
run_list=${BENCH_LIST:-$block_list}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build_dir"
files="$build_dir/files.f"
scripts/bench_sources.sh "$rtl_dir" > "$files"
if grep -qs "ICGx1_ASAP7_75t_R" "$rtl_dir"/*.sv && [ -e "$kit_cells" ]; then
  echo "-v $kit_cells" >> "$files"
fi

passed=0
failed=0
run=0
while read -r line; do
  case "$line" in
    ""|"#"*) continue ;;
  esac
  run=$((run + 1))
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$build_dir/$(echo "$name" | tr '=,' '_-').log"
  activity="${log%.log}.sram"
  rm -f "$activity"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 poppy sim -f "$files" --top "$top" --seed "$run" --threads 4 --cache "$build_dir/cache" \
    $line "+period_ns=$period_ns" "+sram_activity=$activity" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-28s %7.2f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-28s %7.2f s  %s\n" "$name" "$seconds" "$(grep -m 1 "ERROR" "$log")"
  fi
done < "$run_list"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
