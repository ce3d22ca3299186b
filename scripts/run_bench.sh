#!/usr/bin/env bash
# ============================================================================
# run_bench.sh: build the testbench once and run every bench run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Block under test: its bench top, run list and build folder
block=${BLOCK:-vdec}
case "$block" in
  vdec)       top=vdec_tb;       block_list=tests/bench.list;       block_dir=build/bench ;;
  vdec_small) top=vdec_small_tb; block_list=tests/bench_small.list; block_dir=build/vdec_small/bench ;;
  *)
    echo "unknown BLOCK $block, expected vdec or vdec_small"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

build_dir=${BENCH_BUILD_DIR:-$block_dir}
period_ns=${PERIOD_NS:-1.0}
threads=${BENCH_THREADS:-4}
rtl_dir=${BENCH_RTL_DIR:-rtl}
run_list=${BENCH_LIST:-$block_list}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Source list
mapfile -t sources < <(scripts/bench_sources.sh "$rtl_dir")

# The clock-gate cell comes from the kit's own Verilog
library=()
if grep -qs "ICGx1_ASAP7_75t_R" "$rtl_dir"/*.sv && [ -e "$kit_cells" ]; then
  library=(-v "$kit_cells")
fi

# Build
mkdir -p "$build_dir"
echo "building the bench $top in $build_dir"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build_dir" -j "$threads" \
    "${library[@]}" "${sources[@]}" > "$build_dir/build.log" 2>&1; then
  grep -m 20 "%Error" "$build_dir/build.log"
  echo "build failed, see $build_dir/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs
passed=0
failed=0
while read -r line; do
  case "$line" in
    ""|"#"*) continue ;;
  esac
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$build_dir/$(echo "$name" | tr '=,' '_-').log"
  activity="${log%.log}.sram"
  rm -f "$activity"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 60 "$build_dir/V$top" $line "+period_ns=$period_ns" "+sram_activity=$activity" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  figure=$(grep -h "^FIGURE" "$log" | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-28s %6.2f s  %s\n" "$name" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf "FAIL  %-28s %6.2f s  %s\n" "$name" "$seconds" "$(grep -m 1 "ERROR" "$log")"
  fi
done < "$run_list"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
