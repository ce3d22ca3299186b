#!/usr/bin/env bash
# ============================================================================
# compare_base.sh: vdec build against a build of release 2.0
# ============================================================================

# Usage: scripts/compare_base.sh BUILD BASE_BUILD REPORT
# Compares the synthesized and final netlists, the final DEF and every
# hand-off view byte for byte. Files that differ are compared again with
# the feature bank macro renamed as release 2.0 named it, which tells a
# renamed instance from a changed layout. Exits 1 when a file is missing
# or differs beyond that name.
set -u
build=$1
base=$2
report=$3

pairs=(
  "synth/vdec.v:synth/vdec.v"
  "pnr/final.v:pnr/final.v"
  "pnr/final.def:pnr/final.def"
)
for view in vdec.gds vdec.lef vdec.v vdec_slow.lib vdec_fast.lib vdec_slow.spef vdec_fast.spef \
            vdec_func.sdc vdec_shift.sdc vdec_1200_func.sdc vdec_1200_shift.sdc; do
  pairs+=("views/$view:views/$view")
done

# Text with the first line dropped where it is a tool's stamp
strip_stamp() {
  sed -e '1{/generated-by:/d}' "$1"
}

mkdir -p "$(dirname "$report")"
status=0
identical=0
renamed=0
{
  printf "%-28s %s\n" file result
  for pair in "${pairs[@]}"; do
    new="$build/${pair%%:*}"
    old="$base/${pair##*:}"
    name=${pair%%:*}
    if [ ! -f "$new" ] || [ ! -f "$old" ]; then
      printf "%-28s %s\n" "$name" "MISSING"
      status=1
    elif cmp -s "$new" "$old"; then
      printf "%-28s %s\n" "$name" "identical"
      identical=$((identical + 1))
    elif [ "${name##*.}" = "gds" ]; then
      # The stream carries instance names as properties, which the
      # comparison of cells, shapes and placements leaves out.
      if "${PYTHON_EXE:-python3}" scripts/compare_gds.py "$new" "$old" > "$report.gds.log" 2>&1; then
        printf "%-28s %s\n" "$name" "same cells, shapes and placements; instance properties differ"
        renamed=$((renamed + 1))
      else
        printf "%-28s %s\n" "$name" "DIFFERS (see $report.gds.log)"
        status=1
      fi
    elif diff -q <(strip_stamp "$new" | sed -E 's/(u_feature_bank[0-3])(\\?\.)g_ram\\?\.macro/\1\2macro/g') \
                 <(strip_stamp "$old") > /dev/null; then
      lines=$(diff <(strip_stamp "$new") <(strip_stamp "$old") | grep -c '^<')
      printf "%-28s %s\n" "$name" "differs only by the feature bank macro name ($lines lines)"
      renamed=$((renamed + 1))
    else
      lines=$(diff <(strip_stamp "$new" | sed -E 's/(u_feature_bank[0-3])(\\?\.)g_ram\\?\.macro/\1\2macro/g') \
                   <(strip_stamp "$old") | grep -c '^<')
      printf "%-28s %s\n" "$name" "DIFFERS ($lines lines beyond the macro name)"
      status=1
    fi
  done
  echo "files identical: $identical, differing only by the macro name: $renamed"
} > "$report"
cat "$report"
exit $status
