# ==========================================================================
# check_vt_share.tcl: share of SLVT cells
# ==========================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set limit 0.35

if {![info exists ::env(CHECK_LAYOUT)]} {
    puts "FAIL    vt_share: CHECK_LAYOUT is not set"
    exit 1
}
set design $::env(CHECK_LAYOUT)
if {[catch {read_layout $design} message]} {
    puts "FAIL    vt_share: $message"
    exit 1
}
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Cells by flavor
# --------------------------------------------------------------------------

# Fillers, decap cells (both LEF class CORE SPACER) and taps (CORE WELLTAP)
# have no function, and the SRAMs are no standard cells, so none of them
# is counted. Tie cells are.
set excluded {BLOCK CORE_SPACER CORE_WELLTAP}
foreach flavor {L R SL} {
    set cells($flavor) 0
    set area($flavor)  0.0
}
foreach type $excluded {
    set skipped($type) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $excluded} {
        incr skipped([$master getType])
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        puts "FAIL    vt_share: [$inst getName] is of [$master getName], which has no flavor"
        exit 1
    }
    incr cells($flavor)
    set area($flavor) [expr {$area($flavor) + double([$master getWidth]) * [$master getHeight]}]
}

set total_cells [expr {$cells(L) + $cells(R) + $cells(SL)}]
set total_area  [expr {$area(L) + $area(R) + $area(SL)}]
if {$total_cells == 0} {
    puts "FAIL    vt_share: no standard cell in $design"
    exit 1
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts "Cells by flavor in $design, without $skipped(BLOCK) SRAMs, $skipped(CORE_SPACER) fillers\
      and decap cells, and $skipped(CORE_WELLTAP) taps"
puts [format "%-6s %8s %8s %8s" flavor cells share area]
foreach flavor {L R SL} {
    puts [format "%-6s %8d %7.1f%% %7.1f%%" $flavor $cells($flavor) \
              [expr {100.0 * $cells($flavor) / $total_cells}] [expr {100.0 * $area($flavor) / $total_area}]]
}

set share [expr {double($cells(SL)) / $total_cells}]
set figure [format "SLVT %.1f%% of %d cells against %.0f%%" [expr {100 * $share}] $total_cells [expr {100 * $limit}]]
if {$share <= $limit} {
    puts "PASS    vt_share: $figure"
} else {
    puts "FAIL    vt_share: $figure"
    exit 1
}
