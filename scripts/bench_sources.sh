#!/usr/bin/env bash
# ============================================================================
# bench_sources.sh: source files of the testbench, in compile order
# ============================================================================

set -u
rtl_dir=${1:-rtl}
tb_dir=${BENCH_TB_DIR:-tb}
block=${BLOCK:-vdec}

# Packages first, then the other RTL, the models and the bench
for file in "$rtl_dir"/*_pkg.sv; do
  [ -e "$file" ] && echo "$file"
done
for file in "$rtl_dir"/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) [ -e "$file" ] && echo "$file" ;;
  esac
done
for file in "$tb_dir"/models/*.sv "$tb_dir"/*_pkg.sv; do
  [ -e "$file" ] && echo "$file"
done
# vdec_tb.sv holds the bench body for every block, so the tops of the
# other blocks are left out
for file in "$tb_dir"/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    "$tb_dir"/vdec_tb.sv | "$tb_dir/${block}_tb.sv") echo "$file" ;;
    *_tb.sv) ;;
    *) echo "$file" ;;
  esac
done
exit 0
