#!/usr/bin/env bash
# ============================================================================
# check_spare_faults.sh: spare report on a layout short of one module
# ============================================================================

set -u
cd "$(dirname "$0")/.."

layout=$1
fault_dir=$2
threads=${THREADS:-4}
pnr=${PNR:-openroad}

mkdir -p "$fault_dir"

# The report on a layout: layout, log. Sets status.
run_report() {
    CHECK_LAYOUT=$1 $pnr -exit -no_init -threads "$threads" scripts/report_spare_cells.tcl > "$2" 2>&1
    status=$?
}

# Last result line of a key in a log, or a note that there is none
verdict_of() {
    local line
    line=$(grep -E "^(PASS|FAIL) +$2: " "$1" | tail -n 1)
    echo "${line:-no $2 verdict, see $1}"
}

# Reach and limit in um from a spare_cells verdict line
reach_of() {
    sed -n 's/.*Manhattan distance from a row point to a whole module \([0-9.]*\) um at .* against \([0-9.]*\) um.*/\1 \2/p' <<< "$1"
}

# --------------------------------------------------------------------------
# Module to remove
# --------------------------------------------------------------------------

# The module whose loss leaves the farthest row point, as the report on the
# whole layout names it
run_report "$layout" "$fault_dir/report_whole.log"
module=$(awk '/^INFO +spare_most_needed: / { print $3 }' "$fault_dir/report_whole.log")
if [ -z "$module" ]; then
    echo "FAIL    spare_faults: the report on $layout names no module, see $fault_dir/report_whole.log"
    exit 1
fi
verdict_of "$fault_dir/report_whole.log" spare_cells
grep "^Largest Manhattan distance without one module" "$fault_dir/report_whole.log"

# --------------------------------------------------------------------------
# Faulty copy
# --------------------------------------------------------------------------

short=$fault_dir/without_$module.odb
cat > "$fault_dir/remove_module.tcl" <<TCL
source scripts/read_layout.tcl
read_layout $layout
set block [ord::get_db_block]
set removed 0
set nets [lmap net [\$block getNets] { expr {[string match "spare_${module}_*" [\$net getName]] ? \$net : [continue]} }]
foreach net \$nets {
    \$net setDoNotTouch 0
}
foreach inst [\$block getInsts] {
    if {[string match "spare_${module}_*" [\$inst getName]]} {
        \$inst setDoNotTouch 0
        odb::dbInst_destroy \$inst
        incr removed
    }
}
foreach net \$nets {
    odb::dbNet_destroy \$net
}
puts "removed \$removed cells of spare module $module"
write_db $short
TCL
$pnr -exit -no_init -threads "$threads" "$fault_dir/remove_module.tcl" > "$fault_dir/remove_module.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$short" ]; then
    echo "FAIL    spare_faults: no copy of $layout without $module, see $fault_dir/remove_module.log"
    exit 1
fi
grep "^removed" "$fault_dir/remove_module.log"

# --------------------------------------------------------------------------
# Check run
# --------------------------------------------------------------------------

# The copy must fail on its reach, not on a lost module or an empty layout.
run_report "$short" "$fault_dir/report_short.log"
verdict=$(verdict_of "$fault_dir/report_short.log" spare_cells)
echo "$verdict"
read -r reach limit <<< "$(reach_of "$verdict")"
over=$(awk -v reach="${reach:-0}" -v limit="${limit:-0}" 'BEGIN { print (limit > 0 && reach > limit) ? 1 : 0 }')

if [ "$status" -ne 0 ] && [[ $verdict == FAIL* ]] && [[ $verdict != *" 0 spare cells"* ]] && [ "$over" -eq 1 ]; then
    echo "PASS    spare_faults: the spare report failed on the layout without module $module, reach $reach um against $limit um"
else
    echo "FAIL    spare_faults: the spare report did not fail on its reach on the layout without module $module (exit $status)"
    exit 1
fi
