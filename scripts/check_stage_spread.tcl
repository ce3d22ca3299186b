# ==========================================================================
# check_stage_spread.tcl: setup slack of the bank-to-accumulator stages
# ==========================================================================

set limit 60
set key   [expr {[info exists ::env(CHECK_KEY)] ? $::env(CHECK_KEY) : "stage_spread"}]

# A routed layout is timed with propagated clocks on extracted parasitics,
# or on a SPEF when one is given. A placed layout is timed with ideal
# clocks on placement estimates, as an early view.
foreach name {CHECK_LAYOUT CHECK_STAGE} {
    if {![info exists ::env($name)]} {
        puts "FAIL    $key: $name is not set"
        exit 1
    }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {placed routed}} {
    puts "FAIL    $key: CHECK_STAGE is $stage, not placed or routed"
    exit 1
}
foreach name {CHECK_LAYOUT CHECK_SPEF} {
    if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
        puts "FAIL    $key: no such file: $::env($name)"
        exit 1
    }
}

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

# Functional mode at the slow corner, with scan_en held low
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
set ::env(STAGE_IN)         $::env(CHECK_LAYOUT)
set ::env(STAGE_OUT)        ""
set ::env(CORNERS)          slow
set ::env(SCAN_ENABLE_FREE) 0
set ::env(CLOCK_TREE_BUILT) [expr {$stage eq "routed"}]
source [file join [file dirname [info script]] .. flow setup.tcl]

if {$stage eq "placed"} {
    estimate_parasitics -placement
    set parasitics "placement estimates, ideal clocks"
} elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "parasitics of $::env(CHECK_SPEF), propagated clocks"
} else {
    set rules $platform/rcx_patterns.rules
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules -allow_connection_faults

    # Extraction does not annotate the timer, so the parasitics go through
    # a SPEF of their own.
    close [file tempfile spef_file stage_spread.spef]
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics "extracted parasitics, propagated clocks"
}

# --------------------------------------------------------------------------
# Stage registers and macros
# --------------------------------------------------------------------------

# Each group is a pattern on a register's or clock gate's instance name
# below the decoder's top, or on the macro's master. The enable of an
# SRAM's clock gate is the chip enable of the bank address stage, so the
# gate ends that stage too.
set groups {
    sequencer      {name {^u_seq\.}}
    feature_banks  {master {^(fakeram_256x64|fakeram7_128x64)$}}
    weight_buffers {master {^fakeram7_64x256$}}
    sram_gates     {gate {^u_(feature_bank[0-3]|weight_buffer[01])\.}}
    operands       {name {^u_gather\.operand_[ab]\[}}
    weights        {name {^gen_column\[[0-9]+\]\.u_column\.weight_word\[}}
    products       {name {^gen_column\[[0-9]+\]\.u_column\.product_(sum|carry)\[}}
    tree           {name {^gen_column\[[0-9]+\]\.u_column\.(tree_sum|tree_carry|valid_tree|clear_tree)\[}}
    accumulators   {name {^gen_column\[[0-9]+\]\.u_column\.acc_sum\[}}
}
dict for {group rule} $groups {
    set members($group) {}
}

foreach cell [get_cells *] {
    set name   [string map [list \\ {} $::unit_prefix {}] [get_full_name $cell]]
    set master [get_property $cell ref_name]
    set register [get_property $cell is_sequential]
    dict for {group rule} $groups {
        lassign $rule kind pattern
        if {$kind eq "master" && [regexp $pattern $master]} {
            lappend members($group) $cell
        } elseif {$kind eq "name" && $register && [regexp $pattern $name]} {
            lappend members($group) $cell
        } elseif {$kind eq "gate" && [string match ICG* $master] && [regexp $pattern $name]} {
            lappend members($group) $cell
        }
    }
}

# Stages in pipeline order: name, start groups, end groups
set stages {
    bank_address  {sequencer}                     {feature_banks weight_buffers sram_gates}
    bank_read     {feature_banks weight_buffers}  {operands weights}
    products      {operands weights}              {products}
    tree          {products}                      {tree}
    accumulate    {tree accumulators}             {accumulators}
}

proc cells_of {groups} {
    set cells {}
    foreach group $groups {
        lappend cells {*}$::members($group)
    }
    return $cells
}

# --------------------------------------------------------------------------
# Worst setup slack per stage
# --------------------------------------------------------------------------

set rows {}
set faults {}
foreach {name starts ends} $stages {
    set from [cells_of $starts]
    set to   [cells_of $ends]
    if {[llength $from] == 0 || [llength $to] == 0} {
        lappend faults "$name has no [expr {[llength $from] == 0 ? $starts : $ends}]"
        continue
    }
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        lappend faults "$name has no timed path"
        continue
    }
    set path [lindex $paths 0]
    lappend rows [list $name [sta::time_sta_ui [$path slack]] \
                      [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

if {[llength $faults] > 0} {
    puts "FAIL    $key: [join $faults {, }]"
    exit 1
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts "Worst setup slack per stage, $stage layout, slow corner, $parasitics"
puts [format "%-14s %10s  %s" stage "slack (ps)" "worst path"]
foreach row $rows {
    lassign $row name slack start end
    puts [format "%-14s %10.1f  %s -> %s" $name $slack $start $end]
}

# The SRAM gate enables on their own, as part of the bank address stage
set paths [find_timing_paths -from [cells_of sequencer] -to [cells_of sram_gates] -path_delay max \
               -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    puts [format "%-14s %10.1f  %s -> %s" "(gate enables)" [sta::time_sta_ui [$path slack]] \
              [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

set slacks [lmap row $rows { lindex $row 1 }]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
set figure [format "%.0f ps against %d ps after %s, core_clk at %g ps" $spread $limit \
                [expr {$stage eq "routed" ? "routing" : "placement"}] [get_property [get_clocks core_clk] period]]
if {$spread <= $limit} {
    puts "PASS    $key: $figure"
} else {
    puts "FAIL    $key: $figure"
    exit 1
}
