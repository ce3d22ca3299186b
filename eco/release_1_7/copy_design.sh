#!/usr/bin/env bash
# ============================================================================
# copy_design.sh: patched copy of the RTL and testbench
# ============================================================================

set -eu
cd "$(dirname "$0")/.."

copy_dir=$1
patch_file=$2

rm -rf "$copy_dir"
mkdir -p "$copy_dir"
mkdir -p "$copy_dir/tests"
cp -r rtl tb "$copy_dir/"
cp tests/bench.list "$copy_dir/tests/"
patch -s -p1 -d "$copy_dir" --no-backup-if-mismatch < "$patch_file"

# Design files of the copy, one per grade, naming its own sources and the
# runs of its bench list. The 1.2 GHz file runs every bench run at 833 ps.
python3 - "$copy_dir" <<'PYTHON'
import json
import sys

copy_dir = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [copy_dir + "/" + name for name in design["files"]]
design["bench"]["files"] = [copy_dir + "/" + name for name in design["bench"]["files"]]
design["model"] = copy_dir + "/" + design["model"]
runs = [line.strip() for line in open(copy_dir + "/tests/bench.list")]
design["bench"]["plusargs"] = [line for line in runs if line and not line.startswith("#")]
json.dump(design, open(copy_dir + "/design.json", "w"), indent=2)

for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = 0.833
        clock["target_ns"] = 0.833
json.dump(design, open(copy_dir + "/design_1200.json", "w"), indent=2)
PYTHON
echo "patched copy in $copy_dir"
