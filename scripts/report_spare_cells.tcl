# ==========================================================================
# report_spare_cells.tcl: spare modules, their mix, sites, reach and binding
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
# Binding list
# --------------------------------------------------------------------------

# SPARE_BINDING names the binding list of a metal-only change, one row per
# bound spare: logic, kind, instance, module, cell and PIN=net pairs. With
# it, a spare in use is checked against the list and is no module fault.
set bound [expr {[info exists ::env(SPARE_BINDING)] && $::env(SPARE_BINDING) ne ""}]
set binding {}
set binding_faults {}
if {$bound} {
    if {[catch {open $::env(SPARE_BINDING)} file]} {
        puts "FAIL    spare_binding: $file"
        exit 1
    }
    set rows [split [read $file] "\n"]
    close $file
    foreach row $rows {
        set fields [regexp -all -inline {\S+} $row]
        if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
            continue
        }
        lassign $fields logic kind spare module cell
        if {[llength $fields] < 6} {
            lappend binding_faults "row '[string trim $row]' has no PIN=net"
            continue
        }
        set pins {}
        foreach field [lrange $fields 5 end] {
            if {[regexp {^([^=]+)=(.+)$} $field -> pin net]} {
                dict set pins $pin $net
            } else {
                lappend binding_faults "$spare: $field is not PIN=net"
            }
        }
        if {[dict exists $binding $spare]} {
            lappend binding_faults "$spare is listed twice"
        }
        dict set binding $spare [list $logic $kind $module $cell $pins]
    }
    if {[dict size $binding] == 0} {
        lappend binding_faults "no spare in $::env(SPARE_BINDING)"
    }
}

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

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc tied_within {net module} {
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    expr {$driver ne "NULL" && [regexp "^spare_${module}_tie_" [plain_name $driver]]}
}

proc on_tie_net {net} {
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    expr {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]}
}

# Signal pins of a spare that have left its module's ties, as PIN=net: an
# input off the ties, an output on a net, a tie net that reaches beyond the
# module. Flip-flop clocks are on the clock tree and do not count.
proc spare_use {inst module function} {
    set use {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND} || ($function eq "SDFH" && $pin eq "CLK")} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "open" : [plain_name $net]}]
        if {$function in {TIEHI TIELO}} {
            set outside [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
            if {$net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {![string match "spare_${module}_*" [plain_name [$load getInst]]]} {
                        set outside 1
                    }
                }
            }
            if {$outside} {
                lappend use $pin=$net_name
            }
        } elseif {[$iterm isInputSignal]} {
            if {![tied_within $net $module]} {
                lappend use $pin=$net_name
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            lappend use $pin=$net_name
        }
    }
    return $use
}

# --------------------------------------------------------------------------
# Modules
# --------------------------------------------------------------------------

# A module is whole when it holds the full mix, none of it SLVT, every gate
# and flip-flop input on one of its own tie cells, every gate output open,
# each flip-flop clocked from the ungated tree of its area's clock, and all
# of it within the module extent. With a binding list, the cells in use are
# left out of the tie, load and clock rules and the module is not whole.
set whole {}
set faults {}
set module_totals {}
set used {}
set used_totals {}
foreach module [lsort -dictionary [dict keys $modules]] {
    set insts [dict get $modules $module]
    set mix {}
    set problems {}
    set in_use 0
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

        set use [spare_use $inst $module $function]
        if {[llength $use] > 0} {
            dict set used [plain_name $inst] $use
            dict incr used_totals $function
            if {$bound} {
                incr in_use
                continue
            }
        }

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
    set ok [expr {[llength $problems] == 0 && $in_use == 0}]
    if {$ok} {
        lappend whole [list $module $x $y]
    }
    if {[llength $problems] > 0} {
        lappend faults "$module: [lindex $problems 0]"
    }
    dict set sites $module [list $x $y $extent [llength $insts] $clock $ok $in_use]
}

puts "\nSpare modules, each position the mean of its cells' centres"
puts [format "%-8s %8s %8s %8s %6s %-9s %s" module x_um y_um extent cells clock whole]
dict for {module site} $sites {
    lassign $site x y extent cells clock ok in_use
    set state [expr {$ok ? "yes" : $in_use > 0 ? "no, $in_use in use" : "no"}]
    puts [format "%-8s %8.2f %8.2f %8.1f %6d %-9s %s" $module $x $y $extent $cells $clock $state]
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
# Binding
# --------------------------------------------------------------------------

# Every spare in use must be listed, every listed pin on its listed net,
# every other pin of a listed spare on its ties, and no listed spare still
# tied.
set used_modules {}
if {$bound} {
    dict for {name use} $used {
        regexp {^spare_([a-z0-9]+)_} $name -> module
        lappend used_modules $module
        if {![dict exists $binding $name]} {
            lappend binding_faults "$name is in use ([join $use {, }]) and not in the binding list"
        }
    }
    set used_modules [lsort -unique -dictionary $used_modules]

    dict for {spare entry} $binding {
        lassign $entry logic kind module cell pins
        set inst [$block findInst $spare]
        if {$inst eq "NULL" || ![regexp {^spare_([a-z0-9]+)_(.+)$} $spare -> name_module rest]} {
            lappend binding_faults "$spare ($logic) is no spare cell of the layout"
            continue
        }
        if {$name_module ne $module || ![string match "${kind}_*" $rest]} {
            lappend binding_faults "$spare is no $kind of module $module"
        }
        if {[[$inst getMaster] getName] ne $cell} {
            lappend binding_faults "$spare is [[$inst getMaster] getName], not $cell"
        }
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                lappend binding_faults "$spare has no pin $pin"
                continue
            }
            set found [expr {[$iterm getNet] eq "NULL" ? "open" : [plain_name [$iterm getNet]]}]
            if {$found ne [string map {\\ {}} $net]} {
                lappend binding_faults "$spare/$pin is on $found, not $net"
            }
        }
        if {[dict exists $used $spare]} {
            foreach pair [dict get $used $spare] {
                regexp {^([^=]+)=(.*)$} $pair -> pin net
                if {![dict exists $pins $pin]} {
                    lappend binding_faults "$spare/$pin is on $net, which the list does not name"
                }
            }
        }
        set inputs 0
        set tied 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}
                && !([string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
                incr inputs
                incr tied [on_tie_net [$iterm getNet]]
            }
        }
        if {$inputs > 0 && $tied == $inputs} {
            lappend binding_faults "$spare ($logic) is listed but still tied"
        } elseif {![dict exists $used $spare]} {
            lappend binding_faults "$spare ($logic) is listed but not in use"
        }
    }

    set groups {}
    dict for {spare entry} $binding {
        lassign $entry logic kind module cell
        dict lappend groups [list $module $kind $cell] $logic
    }
    puts "\nSpares in use, as the binding list names them"
    puts [format "%-8s %-6s %-20s %6s  %s" module kind cell count logic]
    foreach key [lsort -dictionary [dict keys $groups]] {
        set logic [dict get $groups $key]
        puts [format "%-8s %-6s %-20s %6d  %s" {*}$key [llength $logic] [join $logic]]
    }

    puts "\nFree spare cells by function"
    puts [format "%-6s %6s %6s %6s" cell free used total]
    dict for {function count} $module_totals {
        set in_use [expr {[dict exists $used_totals $function] ? [dict get $used_totals $function] : 0}]
        puts [format "%-6s %6d %6d %6d" $function [expr {$count - $in_use}] $in_use $count]
    }

    # Both tables for the integration notes, where SPARE_USE_TABLE names a file
    if {[info exists ::env(SPARE_USE_TABLE)] && $::env(SPARE_USE_TABLE) ne ""} {
        set table [open $::env(SPARE_USE_TABLE) w]
        puts $table ".. Generated by scripts/report_spare_cells.tcl from the ECO'd database; do not edit.\n"
        puts $table "Spare cells in use, by module and type:\n"
        set rule "======== ====== ==================== ===== ==================================================="
        puts $table "$rule\n[format {%-8s %-6s %-20s %5s %s} Module Type Cell Count Logic]\n$rule"
        foreach key [lsort -dictionary [dict keys $groups]] {
            set logic [dict get $groups $key]
            puts $table [format "%-8s %-6s %-20s %5d %s" {*}$key [llength $logic] [join [lmap name $logic { string cat "``" $name "``" }] ", "]]
        }
        puts $table "$rule\n\nSpare cells free and in use, by function:\n"
        set rule "======== ===== ===== ====="
        puts $table "$rule\n[format {%-8s %5s %5s %5s} Function Free Used Total]\n$rule"
        dict for {function count} $module_totals {
            set in_use [expr {[dict exists $used_totals $function] ? [dict get $used_totals $function] : 0}]
            puts $table [format "%-8s %5d %5d %5d" $function [expr {$count - $in_use}] $in_use $count]
        }
        puts $table $rule
        close $table
    }
}

# --------------------------------------------------------------------------
# Reach
# --------------------------------------------------------------------------

# Every row is sampled each micron. For each point the nearest and second
# nearest whole modules are kept, so that the report also gives the reach
# without each module.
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
            set distance [expr {hypot($x - $module_x, $y - $module_y)}]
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

set most_needed ""
set most_needed_reach 0.0
dict for {module distance} $without {
    if {$distance > $most_needed_reach} {
        set most_needed $module
        set most_needed_reach $distance
    }
}
if {$most_needed ne ""} {
    puts [format "\nLargest distance without one module: %.1f um without %s" $most_needed_reach $most_needed]
    puts "INFO    spare_most_needed: $most_needed"
}

set figure [format "%d of %d modules whole, %d spare cells, largest distance from a row point to a whole module %.1f um at %s against %.0f um" \
                [llength $whole] [dict size $modules] [dict get $counts spare] $reach \
                [format {%.1f %.1f} {*}$reach_at] $limit]
if {!$bound} {
    if {[llength $faults] == 0 && $reach <= $limit} {
        puts "PASS    spare_cells: $figure"
    } else {
        puts "FAIL    spare_cells: $figure[expr {[llength $faults] > 0 ? ", [lrange $faults 0 3]" : ""}]"
        exit 1
    }
    exit 0
}

# With a binding list the reach is a result of its own, open while modules
# are in use.
set failed 0
set in_modules [expr {[llength $used_modules] > 0 ? [join $used_modules {, }] : "no module"}]
if {[llength $binding_faults] == 0} {
    puts "PASS    spare_binding: [dict size $used] spares in use in $in_modules, each as the binding list names it"
} else {
    set more [expr {[llength $binding_faults] > 4 ? "; [expr {[llength $binding_faults] - 4}] more" : ""}]
    puts "FAIL    spare_binding: [dict size $used] spares in use in $in_modules; [join [lrange $binding_faults 0 3] {; }]$more"
    incr failed
}

set figure [format "%d of %d modules whole, %d spare cells, %d in use in %s" \
                [llength $whole] [dict size $modules] [dict get $counts spare] [dict size $used] $in_modules]
if {[llength $faults] == 0} {
    puts "PASS    spare_cells: $figure"
} else {
    puts "FAIL    spare_cells: $figure, [lrange $faults 0 3]"
    incr failed
}

set figure [format "largest distance from a row point to a whole module %.1f um at %s against %.0f um" \
                $reach [format {%.1f %.1f} {*}$reach_at] $limit]
if {$reach <= $limit} {
    puts "PASS    spare_reach: $figure"
} else {
    puts "FAIL    spare_reach: $figure[expr {[llength $used_modules] > 0 ? ", open while $in_modules in use" : ""}]"
    incr failed
}
exit [expr {$failed > 0}]
