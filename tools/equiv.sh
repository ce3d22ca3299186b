#!/usr/bin/env bash
# ==========================================================================
# equiv.sh: prove a block's netlist equal to the RTL
# ==========================================================================
# Usage: tools/equiv.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES...
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$1"
netlist="$2"
stages="$3"
shift 3

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work="$(realpath "$work")"
rm -rf "$work/in"
mkdir -p "$work/in"

lib_dir="${ASAP7_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}"
libs=()
for flavor in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz")
done
top="${BLOCK:-vdec}"
for macro in ${MACROS:-fakeram_256x64 fakeram_256x128 fakeram7_64x256}; do
    libs+=("$lib_dir/$macro.lib")
done

# Reference without the scan outputs, which the chains drive after layout
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
(cd "$root" && "${SYNTH:-gatesyn}" ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@")

# Values that the RTL leaves open, which golden_x lets the netlist choose
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true

# Netlist copy with scan_out turned into an internal wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY

hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="'in/stages'"
fi

liberty=""
for lib in "${libs[@]}"; do liberty="$liberty${liberty:+, }'$lib'"; done
sed -e "s|LIBERTY_FILES|$liberty|" -e "s|HINTS|$hints|" -e "s|TOP|$top|" "$root/tools/equiv.yaml" > "$work/job.yaml"

cd "$work"
"${EQUIV:-eqcheck}" --config job.yaml
