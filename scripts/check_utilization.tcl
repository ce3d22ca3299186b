# ==========================================================================
# check_utilization.tcl: cells and macros over the core area
# ==========================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# The outline was sized so that the synthesized cells with their scan
# flip-flops and the macros fill 56% of the core. The floorplan is held to
# that, with the half point that rounding the outline to rows may add. Later
# stages add buffers and the clock tree, so their figure is reported only.
set target 0.56
set margin 0.005

if {![info exists ::env(CHECK_LAYOUT)] || ![info exists ::env(CHECK_STAGE)]} {
    puts "FAIL    utilization: CHECK_LAYOUT and CHECK_STAGE must be set"
    exit 1
}
set design $::env(CHECK_LAYOUT)
set stage  $::env(CHECK_STAGE)
if {[catch {read_layout $design} message]} {
    puts "FAIL    utilization: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# --------------------------------------------------------------------------
# Areas
# --------------------------------------------------------------------------

# The core is the box around the rows, which are cut at the macros.
set rows [$block getRows]
if {[llength $rows] == 0} {
    puts "FAIL    utilization: $design has no rows"
    exit 1
}
set boxes [lmap row $rows { $row getBBox }]
set core_width  [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] -
                       [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]}]
set core_height [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] -
                       [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]
set core_area   [expr {double($core_width) * $core_height / ($dbu * $dbu)}]

# Fillers and decap cells (LEF class CORE SPACER) are not counted.
set cell_area 0.0
set tap_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    switch [$master getType] {
        BLOCK        { set macro_area [expr {$macro_area + $area}] }
        CORE_WELLTAP { set tap_area   [expr {$tap_area + $area}] }
        CORE_SPACER  { }
        default      { set cell_area  [expr {$cell_area + $area}]
                       incr cells }
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set filled     [expr {($cell_area + $macro_area) / $core_area}]
set with_taps  [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

puts "Core area of $design at $stage"
puts [format "%-22s %12s %8s" item um2 core]
foreach {item area} [list "cells ($cells)" $cell_area taps $tap_area macros $macro_area core $core_area] {
    puts [format "%-22s %12.1f %7.1f%%" $item $area [expr {100 * $area / $core_area}]]
}

set figure [format "cells and macros fill %.1f%% of the core (%.1f%% with taps) at %s" \
                [expr {100 * $filled}] [expr {100 * $with_taps}] $stage]
if {$stage ne "floorplan"} {
    puts "INFO    utilization_$stage: $figure"
} elseif {$filled <= $target + $margin} {
    puts "PASS    utilization: $figure, target [expr {round(100 * $target)}]%"
} else {
    puts "FAIL    utilization: $figure, target [expr {round(100 * $target)}]%"
    exit 1
}
