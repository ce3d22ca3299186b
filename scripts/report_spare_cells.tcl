# ==========================================================================
# report_spare_cells.tcl: spare modules, their mix, sites and reach
# ==========================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set limit 20.0

if {![info exists ::env(CHECK_LAYOUT)]} {
    puts "FAIL    spare_cells: CHECK_LAYOUT is not set"
    exit 1
}
set design $::env(CHECK_LAYOUT)
if {[catch {read_layout $design} message]} {
    puts "FAIL    spare_cells: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Cell function, from the master's name, and count in a whole module
set module_mix {
    NAND2 4  NOR2 4  INV 4  AOI21 2  OAI21 2  XOR2 2  BUF 2  SDFH 4  TIEHI 1  TIELO 1
}
set module_extent 10.0
set gate_functions {NAND2 NOR2 INV AOI21 OAI21 XOR2 BUF}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

set counts {functional 0 spare 0 physical 0 macro 0}
set modules {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr counts physical
    } elseif {[regexp {^spare_([a-z0-9]+)_} $name -> module]} {
        dict incr counts spare
        dict lappend modules $module $inst
    } else {
        dict incr counts functional
    }
}
puts [format "Cells in %s: %d functional, %d spare, %d taps, fillers and decap cells, %d SRAMs" \
          $design {*}[dict values $counts]]
if {[dict size $modules] == 0} {
    puts "FAIL    spare_cells: no spare module in $design"
    exit 1
}

# The driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Clock port at the root of a flip-flop's clock net through buffers and
# inverters alone, or the cell that gates it
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return undriven
        }
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            return "gated by [$driver getName] ($master_name)"
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return undriven
        }
    }
    return "deeper than 64 cells"
}

# --------------------------------------------------------------------------
# Modules
# --------------------------------------------------------------------------

# A module is whole when it holds the full mix, none of it SLVT, every gate
# and flip-flop input on one of its own tie cells, every gate output open,
# each flip-flop clocked from the ungated tree of its area's clock, and all
# of it within the module extent.
set whole {}
set faults {}
set module_totals {}
foreach module [lsort -dictionary [dict keys $modules]] {
    set insts [dict get $modules $module]
    set mix {}
    set problems {}
    set x_low 1e9
    set y_low 1e9
    set x_high -1e9
    set y_high -1e9
    set x_sum 0.0
    set y_sum 0.0
    set roots {}
    foreach inst $insts {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^([A-Z]+[0-9]*)x[0-9p]+_ASAP7_75t_(L|R|SL)$} $master_name -> function flavor]} {
            lappend problems "[$inst getName] of $master_name"
            continue
        }
        dict incr mix $function
        dict incr module_totals $function
        if {$flavor eq "SL"} {
            lappend problems "[$inst getName] is SLVT"
        }
        if {![$inst isPlaced]} {
            lappend problems "[$inst getName] is not placed"
        }
        set box [$inst getBBox]
        set x_low  [expr {min($x_low, [$box xMin] / $dbu)}]
        set y_low  [expr {min($y_low, [$box yMin] / $dbu)}]
        set x_high [expr {max($x_high, [$box xMax] / $dbu)}]
        set y_high [expr {max($y_high, [$box yMax] / $dbu)}]
        set x_sum  [expr {$x_sum + ([$box xMin] + [$box xMax]) / (2 * $dbu)}]
        set y_sum  [expr {$y_sum + ([$box yMin] + [$box yMax]) / (2 * $dbu)}]

        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$function eq "SDFH" && $pin eq "CLK"} {
                set root [expr {$net eq "NULL" ? "unconnected" : [clock_root $net]}]
                lappend roots $root
                continue
            }
            if {[$iterm isInputSignal]} {
                set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
                if {$driver eq "NULL" || ![regexp "^spare_${module}_tie_" [string map {\\ {}} [$driver getName]]]} {
                    lappend problems "[$inst getName]/$pin is not tied within the module"
                }
            } elseif {[$iterm isOutputSignal] && $function in $gate_functions && $net ne "NULL"
                      && [llength [$net getITerms]] > 1} {
                lappend problems "[$inst getName]/$pin drives a load"
            }
        }
    }
    dict for {function count} $module_mix {
        set found [expr {[dict exists $mix $function] ? [dict get $mix $function] : 0}]
        if {$found != $count} {
            lappend problems "$found $function, not $count"
        }
    }
    set clock [expr {$module eq "ahb" ? "fab_clk" : "core_clk"}]
    foreach root [lsort -unique $roots] {
        if {$root ne $clock} {
            lappend problems "a flip-flop clocked from $root, not the ungated $clock"
        }
    }
    set extent [expr {max($x_high - $x_low, $y_high - $y_low)}]
    if {$extent > $module_extent} {
        lappend problems [format "spread over %.1f um" $extent]
    }
    set x [expr {$x_sum / [llength $insts]}]
    set y [expr {$y_sum / [llength $insts]}]
    set ok [expr {[llength $problems] == 0}]
    if {$ok} {
        lappend whole [list $module $x $y]
    }
    if {[llength $problems] > 0} {
        lappend faults "$module: [lindex $problems 0]"
    }
    dict set sites $module [list $x $y $extent [llength $insts] $clock $ok]
}

# --------------------------------------------------------------------------
# Reach
# --------------------------------------------------------------------------

# Distances are Manhattan, because the reach bounds the wire that a
# metal-only change routes to a spare. Every row is sampled each micron,
# and for each point the nearest and second nearest whole modules are kept,
# so that the report also gives the reach without each module.
set reach 0.0
set reach_at {}
set without {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]
    for {set x [expr {[$box xMin] / $dbu + 0.5}]} {$x < [$box xMax] / $dbu} {set x [expr {$x + 1.0}]} {
        set nearest 1e9
        set second  1e9
        set nearest_module ""
        foreach site $whole {
            lassign $site module module_x module_y
            set distance [expr {abs($x - $module_x) + abs($y - $module_y)}]
            if {$distance < $nearest} {
                set second $nearest
                set nearest $distance
                set nearest_module $module
            } elseif {$distance < $second} {
                set second $distance
            }
        }
        if {$nearest > $reach} {
            set reach $nearest
            set reach_at [list $x $y]
        }
        if {$nearest_module ne "" && (![dict exists $without $nearest_module] || $second > [dict get $without $nearest_module])} {
            dict set without $nearest_module $second
        }
    }
}

# Without a module, the reach is the larger of the reach itself and the
# farthest point of that module's own area from its next nearest module.
foreach site $whole {
    set module [lindex $site 0]
    set alone $reach
    if {[dict exists $without $module]} {
        set alone [expr {max($reach, [dict get $without $module])}]
    }
    dict set without $module $alone
}

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

puts "\nSpare modules, each position the mean of its cells' centres, with the Manhattan reach without each whole module"
puts [format "%-8s %8s %8s %8s %6s %-9s %-5s %10s" module x_um y_um extent cells clock whole without_um]
dict for {module site} $sites {
    lassign $site x y extent cells clock ok
    set alone [expr {[dict exists $without $module] ? [format %.1f [dict get $without $module]] : "-"}]
    puts [format "%-8s %8.2f %8.2f %8.1f %6d %-9s %-5s %10s" $module $x $y $extent $cells $clock \
              [expr {$ok ? "yes" : "no"}] $alone]
}

# The module table of the integration notes, where SPARE_TABLE names a file
if {[info exists ::env(SPARE_TABLE)] && $::env(SPARE_TABLE) ne ""} {
    set table [open $::env(SPARE_TABLE) w]
    set rule "======== ========= ========= ============ ====="
    puts $table ".. Generated by scripts/report_spare_cells.tcl from the final database; do not edit.\n"
    puts $table "$rule\n[format {%-8s %9s %9s %-12s %5s} Module x_um y_um Clock Cells]\n$rule"
    dict for {module site} $sites {
        lassign $site x y extent cells clock ok
        puts $table [format "%-8s %9.2f %9.2f %-12s %5d" $module $x $y "``$clock``" $cells]
    }
    puts $table $rule
    close $table
}

puts "\nSpare cells by function"
puts [format "%-6s %6s" cell count]
dict for {function count} $module_totals {
    puts [format "%-6s %6d" $function $count]
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set most_needed ""
set most_needed_reach 0.0
dict for {module distance} $without {
    if {$distance > $most_needed_reach} {
        set most_needed $module
        set most_needed_reach $distance
    }
}
if {$most_needed ne ""} {
    puts [format "\nLargest Manhattan distance without one module: %.1f um without %s" $most_needed_reach $most_needed]
    puts "INFO    spare_most_needed: $most_needed"
}

set at [expr {[llength $reach_at] == 2 ? [format {%.1f %.1f} {*}$reach_at] : "no row point"}]
set figure [format "%d spare modules, %d whole, %d spare cells, largest Manhattan distance from a row point to a whole module %.1f um at %s against %.0f um" \
                [dict size $modules] [llength $whole] [dict get $counts spare] $reach $at $limit]
if {[llength $whole] == 0} {
    set figure "[dict size $modules] spare modules, none whole, [dict get $counts spare] spare cells"
}
if {[llength $faults] == 0 && [llength $whole] > 0 && $reach <= $limit} {
    puts "PASS    spare_cells: $figure"
} else {
    puts "FAIL    spare_cells: $figure[expr {[llength $faults] > 0 ? ", [lrange $faults 0 3]" : ""}]"
    exit 1
}
