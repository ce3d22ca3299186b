#!/usr/bin/env bash
# ============================================================================
# check_bench_faults.sh: the sign-off bench against two faulty RTL copies
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Block under test: its design file, run list and build folder
block=${BLOCK:-vdec}
case "$block" in
  vdec)       design=design.json;       top=vdec_tb;       run_list=tests/bench.list;       block_dir=build/vdec/bench_faults ;;
  vdec_small) design=design_small.json; top=vdec_small_tb; run_list=tests/bench_small.list; block_dir=build/vdec_small/bench_faults ;;
  *)
    echo "FAIL    bench_faults: unknown BLOCK $block, expected vdec or vdec_small"
    exit 1
    ;;
esac

build_dir=${FAULT_BUILD_DIR:-$block_dir}
threads=${BENCH_THREADS:-4}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rm -rf "$build_dir"
mkdir -p "$build_dir"

# --------------------------------------------------------------------------
# Bench as the sign-off command builds it
# --------------------------------------------------------------------------

# The design file's RTL, the models of its macros and its bench files, and
# nothing else of tb/, so that no check bound to an RTL module takes part.
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
if [ ${#rtl_files[@]} -eq 0 ] || [ ${#macros[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ]; then
  echo "FAIL    bench_faults: $design lists no RTL, macros or bench files"
  exit 1
fi
[ -e "$kit_cells" ] || { echo "FAIL    bench_faults: no cell model at $kit_cells"; exit 1; }

# build_bench NAME RTL_DIR: builds the bench on a copy of the RTL
build_bench() {
  local name=$1
  local rtl_dir=$2
  local sources=()
  for macro in "${macros[@]}"; do
    sources+=("tb/models/$macro.sv")
  done
  for file in "${rtl_files[@]}"; do
    sources+=("$rtl_dir/$(basename "$file")")
  done
  sources+=("${bench_files[@]}")
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$build_dir/$name" -j "$threads" -v "$kit_cells" "${sources[@]}" \
      > "$build_dir/$name.build.log" 2>&1
}

# run_bench NAME LIST PERIOD: runs each line of LIST and counts the runs
# that fail and those whose log holds the fault's message
run_bench() {
  local name=$1
  local list=$2
  local period=$3
  local line
  local log
  failed=0
  seen=0
  while read -r line; do
    case "$line" in
      ""|"#"*) continue ;;
    esac
    log="$build_dir/$name/$(echo "$line" | sed 's/^+//; s/ +/,/g' | tr '=,' '_-')_$period.log"
    # shellcheck disable=SC2086
    timeout 60 "$build_dir/$name/V$top" $line "+period_ns=$period" > "$log" 2>&1
    if [ "$(grep -v "^- " "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      failed=$((failed + 1))
      if grep -q "$message" "$log"; then
        seen=$((seen + 1))
        [ -n "${first_line:-}" ] || first_line=$(grep -m 1 "$message" "$log")
      fi
    fi
    runs=$((runs + 1))
  done < "$list"
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

status=0
message="BENCH FAIL"
if ! build_bench design rtl; then
  echo "FAIL    bench_faults: the bench does not build on the RTL, see $build_dir/design.build.log"
  exit 1
fi
for period in 1.0 0.833; do
  runs=0
  run_bench design "$run_list" $period
  echo "design at $period ns: $failed of $runs runs fail"
  [ $failed -eq 0 ] || status=1
done
if [ $status -ne 0 ]; then
  echo "FAIL    bench_faults: the bench fails on the RTL itself"
  exit 1
fi

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# Patch, the runs that must catch it and the message that they give
faults=(
  "weight_gate_open:all:SRAM clock check"
  "sat_read_own_increment:shapes:SAT_COUNT read taken at core edge"
  "weight_header_wait:errors:after a weight header with COUNT 0 not taken"
)
for fault in "${faults[@]}"; do
  IFS=: read -r name runs_wanted message <<< "$fault"
  mkdir -p "$build_dir/${name}_rtl"
  cp rtl/*.sv "$build_dir/${name}_rtl/"
  if ! patch -s -d "$build_dir/${name}_rtl" -p2 < "tests/faults/$name.patch"; then
    echo "FAIL    bench_faults: tests/faults/$name.patch does not apply"
    status=1
    continue
  fi
  if ! build_bench "$name" "$build_dir/${name}_rtl"; then
    echo "FAIL    bench_faults: the bench does not build on $name, see $build_dir/$name.build.log"
    status=1
    continue
  fi
  if [ "$runs_wanted" = all ]; then
    cp "$run_list" "$build_dir/$name.list"
  else
    grep -E "^\+test=$runs_wanted( |$)" "$run_list" > "$build_dir/$name.list"
  fi
  for period in 1.0 0.833; do
    runs=0
    first_line=
    run_bench "$name" "$build_dir/$name.list" $period
    echo "$name at $period ns: $failed of $runs runs fail, $seen with \"$message\""
    [ -z "$first_line" ] || echo "  $first_line"
    if [ $runs -eq 0 ] || [ $seen -eq 0 ]; then
      echo "FAIL    bench_faults: $name passes the bench at $period ns"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "PASS    bench_faults: $block, the bench passes on the RTL and fails on each fault"
fi
exit $status
