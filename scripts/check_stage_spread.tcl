# ==========================================================================
# check_stage_spread.tcl: setup slack of the bank-to-accumulator stages
# ==========================================================================

set limit 60
set key   [expr {[info exists ::env(CHECK_KEY)] ? $::env(CHECK_KEY) : "stage_spread"}]

# A routed layout is timed with propagated clocks on extracted parasitics,
# or on a SPEF when one is given. A placed layout is timed with ideal
# clocks on placement estimates, as an early view. The database of the
# tree stage (tree) is timed with propagated clocks on placement
# estimates, which show the SRAM lag, the apron delay buffers and any
# skew that the tree stage set.
foreach name {CHECK_LAYOUT CHECK_STAGE} {
    if {![info exists ::env($name)]} {
        puts "FAIL    $key: $name is not set"
        exit 1
    }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {placed tree routed}} {
    puts "FAIL    $key: CHECK_STAGE is $stage, not placed, tree or routed"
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
set ::env(CLOCK_TREE_BUILT) [expr {$stage ne "placed"}]
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow stage_table.tcl]

if {$stage eq "placed"} {
    estimate_parasitics -placement
    set parasitics "placement estimates, ideal clocks"
} elseif {$stage eq "tree"} {
    # The clock wires as the tree stage priced them
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates, propagated clocks"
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
# Worst setup slack per stage
# --------------------------------------------------------------------------

# The stages and their members are those of the flow's stage table.
lassign [stage_rows] rows faults
if {[llength $faults] > 0} {
    puts "FAIL    $key: [join $faults {, }]"
    exit 1
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts "Worst setup slack per stage, $stage layout, slow corner, $parasitics"
set spread [print_stage_rows $rows]
set after  [dict get {placed placement tree "the tree stage" routed routing} $stage]
set figure [format "%.0f ps against %d ps after %s, core_clk at %g ps" $spread $limit \
                $after [get_property [get_clocks core_clk] period]]
if {$spread <= $limit} {
    puts "PASS    $key: $figure"
} else {
    puts "FAIL    $key: $figure"
    exit 1
}
