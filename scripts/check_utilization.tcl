# ==========================================================================
# check_utilization.tcl: cells and macros over the core area
# ==========================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# The outline was derived so that the synthesized cells with their scan
# flip-flops, the estimate of the spare cells and the macros fill a set
# share of the die. The floorplan is held to that, with the half point
# that rounding the outline to rows may add. Later stages add buffers, the
# clock tree and the spare cells themselves, so their figure is reported
# only, over the core.
source [file join [file dirname [info script]] .. flow outline.tcl]
set target $::outline_utilization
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

set die        [$block getDieArea]
set die_area   [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set sized      [expr {($cell_area + $::outline_spare_area + $macro_area) / $die_area}]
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
    exit 0
}
set figure [format "cells, spare estimate %.1f um2 and macros fill %.1f%% of the die %.1f um2 at %s" \
                $::outline_spare_area [expr {100 * $sized}] $die_area $stage]
if {$sized <= $target + $margin} {
    puts "PASS    utilization: $figure, target [expr {round(100 * $target)}]%"
} else {
    puts "FAIL    utilization: $figure, target [expr {round(100 * $target)}]%"
    exit 1
}
