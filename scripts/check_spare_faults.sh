#!/usr/bin/env bash
# ============================================================================
# check_spare_faults.sh: spare report on a lost module and faulty bindings
# ============================================================================

set -u
cd "$(dirname "$0")/.."

layout=$1
fault_dir=$2
binding=${3:-}
threads=${THREADS:-4}
pnr=${PNR:-openroad}

mkdir -p "$fault_dir"

# The report on a layout with the binding list, if one is given: layout,
# binding list, log. Sets status.
run_report() {
    CHECK_LAYOUT=$1 SPARE_BINDING=$2 $pnr -exit -no_init -threads "$threads" scripts/report_spare_cells.tcl \
        > "$3" 2>&1
    status=$?
}

# Last result line of a key in a log, or a note that there is none
verdict_of() {
    local line
    line=$(grep -E "^(PASS|FAIL) +$2: " "$1" | tail -n 1)
    echo "${line:-no $2 verdict, see $1}"
}

# --------------------------------------------------------------------------
# Module to remove
# --------------------------------------------------------------------------

# The module whose loss leaves the farthest row point, as the report on the
# whole layout names it
run_report "$layout" "$binding" "$fault_dir/report_whole.log"
module=$(awk '/^INFO +spare_most_needed: / { print $3 }' "$fault_dir/report_whole.log")
if [ -z "$module" ]; then
    echo "FAIL    spare_faults: the report on $layout names no module, see $fault_dir/report_whole.log"
    exit 1
fi

# With a binding list, the unmodified layout and list must pass.
if [ -n "$binding" ]; then
    grep -E '^(PASS|FAIL) +spare_' "$fault_dir/report_whole.log"
    if [ "$status" -ne 0 ] || [[ $(verdict_of "$fault_dir/report_whole.log" spare_binding) != PASS* ]]; then
        echo "FAIL    spare_faults: the spare report did not pass on $layout with $binding (exit $status)"
        exit 1
    fi
    echo "PASS    spare_faults: the spare report passed on $layout with $binding"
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

# With a binding list the reach is a result of its own.
reach_key=spare_cells
if [ -n "$binding" ]; then
    reach_key=spare_reach
fi
run_report "$short" "$binding" "$fault_dir/report_short.log"
verdict=$(verdict_of "$fault_dir/report_short.log" $reach_key)
cells=$(verdict_of "$fault_dir/report_short.log" spare_cells)
echo "$verdict"

if [ "$status" -ne 0 ] && [[ $verdict == FAIL* ]] && [[ $cells != *" 0 spare cells"* ]]; then
    echo "PASS    spare_faults: the spare report failed on the layout without module $module"
else
    echo "FAIL    spare_faults: the spare report did not fail on the layout without module $module (exit $status)"
    exit 1
fi

if [ -z "$binding" ]; then
    exit 0
fi

# --------------------------------------------------------------------------
# Binding list short of one spare
# --------------------------------------------------------------------------

missing=$(awk '$1 !~ /^#/ && NF > 0 { print $3; exit }' "$binding")
awk -v spare="$missing" '$3 != spare' "$binding" > "$fault_dir/binding_short.txt"
echo "binding list without $missing"

run_report "$layout" "$fault_dir/binding_short.txt" "$fault_dir/report_binding_short.log"
verdict=$(verdict_of "$fault_dir/report_binding_short.log" spare_binding)
echo "$verdict"

if [ -n "$missing" ] && [ "$status" -ne 0 ] && [[ $verdict == FAIL* ]] && [[ $verdict == *"$missing is in use"* ]]; then
    echo "PASS    spare_faults: the spare report failed on the binding list without $missing"
else
    echo "FAIL    spare_faults: the spare report did not fail on the binding list without $missing (exit $status)"
    exit 1
fi

# --------------------------------------------------------------------------
# Binding list with a spare still tied
# --------------------------------------------------------------------------

# The first free spare by name of the module of the first bound spare, its
# inputs on their tie nets, added to the list
binding_module=$(awk '$1 !~ /^#/ && NF > 0 { print $4; exit }' "$binding")
cat > "$fault_dir/free_spare.tcl" <<TCL
source scripts/read_layout.tcl
read_layout $layout
set block [ord::get_db_block]
set names [lmap inst [\$block getInsts] { expr {[string match "spare_${binding_module}_*" [\$inst getName]] ? [\$inst getName] : [continue]} }]
foreach name [lsort -dictionary \$names] {
    set inst [\$block findInst \$name]
    set cell [[\$inst getMaster] getName]
    if {[string match TIE* \$cell] || ![regexp {^spare_${binding_module}_([a-z0-9]+)_[0-9]+\$} \$name -> kind]} {
        continue
    }
    set free 1
    set pins {}
    foreach iterm [\$inst getITerms] {
        set pin [[\$iterm getMTerm] getName]
        set net [\$iterm getNet]
        if {[\$iterm getSigType] in {POWER GROUND} || \$pin eq "CLK"} {
            continue
        }
        if {[\$iterm isOutputSignal]} {
            set free [expr {\$free && \$net eq "NULL"}]
            continue
        }
        set driver [expr {\$net eq "NULL" ? "NULL" : [\$net getFirstOutput]}]
        if {\$driver eq "NULL" || ![string match TIE* [[[\$driver getInst] getMaster] getName]]} {
            set free 0
        } else {
            lappend pins "\$pin=[\$net getName]"
        }
    }
    if {\$free} {
        puts "extra \$kind \$name ${binding_module} \$cell [join \$pins]"
        exit 0
    }
}
puts "no free spare in module ${binding_module}"
TCL
$pnr -exit -no_init -threads "$threads" "$fault_dir/free_spare.tcl" > "$fault_dir/free_spare.log" 2>&1
row=$(grep "^extra " "$fault_dir/free_spare.log")
extra=$(echo "$row" | awk '{ print $3 }')
if [ -z "$extra" ]; then
    echo "FAIL    spare_faults: no free spare in module $binding_module, see $fault_dir/free_spare.log"
    exit 1
fi
{ cat "$binding"; echo "$row"; } > "$fault_dir/binding_extra.txt"
echo "binding list with $row"

run_report "$layout" "$fault_dir/binding_extra.txt" "$fault_dir/report_binding_extra.log"
verdict=$(verdict_of "$fault_dir/report_binding_extra.log" spare_binding)
echo "$verdict"

if [ "$status" -ne 0 ] && [[ $verdict == FAIL* ]] && [[ $verdict == *"$extra (extra) is listed but still tied"* ]]; then
    echo "PASS    spare_faults: the spare report failed on the binding list with $extra still tied"
else
    echo "FAIL    spare_faults: the spare report did not fail on the binding list with $extra still tied (exit $status)"
    exit 1
fi
