#!/usr/bin/env bash
# ============================================================================
# check_spare_faults.sh: spare report run on a layout short of one module
# ============================================================================

set -u
cd "$(dirname "$0")/.."

layout=$1
fault_dir=$2
threads=${THREADS:-4}
pnr=${PNR:-openroad}

mkdir -p "$fault_dir"

# --------------------------------------------------------------------------
# Module to remove
# --------------------------------------------------------------------------

# The module whose loss leaves the farthest row point, as the report on the
# whole layout names it
CHECK_LAYOUT=$layout $pnr -exit -no_init -threads "$threads" scripts/report_spare_cells.tcl \
    > "$fault_dir/report_whole.log" 2>&1
module=$(awk '/^INFO +spare_most_needed: / { print $3 }' "$fault_dir/report_whole.log")
if [ -z "$module" ]; then
    echo "FAIL    spare_faults: the report on $layout names no module, see $fault_dir/report_whole.log"
    exit 1
fi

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

CHECK_LAYOUT=$short $pnr -exit -no_init -threads "$threads" scripts/report_spare_cells.tcl \
    > "$fault_dir/report_short.log" 2>&1
status=$?
verdict=$(grep -E '^(PASS|FAIL) +spare_cells: ' "$fault_dir/report_short.log" | tail -n 1)
echo "${verdict:-no spare_cells verdict, see $fault_dir/report_short.log}"

if [ "$status" -ne 0 ] && [[ $verdict == FAIL* ]] && [[ $verdict != *" 0 spare cells"* ]]; then
    echo "PASS    spare_faults: the spare report failed on the layout without module $module"
else
    echo "FAIL    spare_faults: the spare report did not fail on the layout without module $module (exit $status)"
    exit 1
fi
