#!/usr/bin/env bash
# ============================================================================
# bench_sources.sh: source files of the testbench, in compile order
# ============================================================================

set -u
rtl_dir=${1:-rtl}
tb_dir=${BENCH_TB_DIR:-tb}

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
for file in "$tb_dir"/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) echo "$file" ;;
  esac
done
exit 0
