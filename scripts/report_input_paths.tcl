# ==========================================================================
# report_input_paths.tcl: worst path of each stream input group, cell by
# cell, and the hold repair's cells in each group's fan-out
# ==========================================================================

# At the slow corner the worst setup path of each group is listed, at the
# fast corner the worst hold path, under the functional constraints of the
# grade that CORE_PERIOD names. Cells that hold repair inserted carry the
# name prefix "hold"; their delay on the path and their number in the
# group's fan-out, by master, show what hold repair costs the group's
# setup.
#
# CHECK_LAYOUT  database to read (a layout stage's .odb)
# CHECK_SPEF    parasitics of CHECK_CORNER; placement estimates without it
# CHECK_CORNER  slow or fast (slow)
# CORE_PERIOD   core_clk period in ps
# REPORT_FILE   where the rows go

set key input_paths
foreach name {CHECK_LAYOUT REPORT_FILE CORE_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL    $key: $name is not set"
        exit 1
    }
}
foreach name {CHECK_LAYOUT CHECK_SPEF} {
    if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
        puts "FAIL    $key: no such file: $::env($name)"
        exit 1
    }
}
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    puts "FAIL    $key: CHECK_CORNER is $corner, not slow or fast"
    exit 1
}
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay_type [expr {$corner eq "slow" ? "max" : "min"}]

if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 2
}
set ::env(STAGE_IN)         $::env(CHECK_LAYOUT)
set ::env(STAGE_OUT)        ""
set ::env(CORNERS)          $corner
set ::env(SCAN_ENABLE_FREE) 0
set ::env(CLOCK_TREE_BUILT) 1
set ::env(SDC_FILE)         [file join [file dirname [info script]] .. constraints vdec_func.sdc]
source [file join [file dirname [info script]] .. flow setup.tcl]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "parasitics of $::env(CHECK_SPEF)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
# The constraints are read again once the parasitics are in, so that the
# port delays' reference register is chosen on them
# (flow/mode_constraints.tcl).
read_sdc $::env(SDC_FILE)

set report [open $::env(REPORT_FILE) w]
puts $report "# Stream input groups of $::env(CHECK_LAYOUT), $corner corner, $check, $parasitics, core_clk at $::env(CORE_PERIOD) ps, times in ps"
puts $report "# path GROUP CHECK SLACK START END"
puts $report "# cell GROUP INSTANCE MASTER DELAY (data path, in order; hold: inserted by hold repair)"
puts $report "# on_path GROUP HOLD_CELLS HOLD_DELAY OTHER_CELL_DELAY WIRE_DELAY"
puts $report "# fanout GROUP MASTER COUNT (hold repair's cells in the group's fan-out)"

# Cells between ports and the first registers or macros, by the database's
# connectivity
proc combinational_fanout {port_names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $port_names {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set seen {}
    set cells {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK" || [$master isSequential]
                || [regexp {^(ICG|SDF|DFF|DHL|DLL)} [$master getName]]} {
                continue
            }
            lappend cells $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $cells
}

set faults 0
foreach {group pattern} {res_ready res_ready ld_valid ld_valid ld_data ld_data*} {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
        puts "FAIL    $key: no port $pattern"
        exit 1
    }
    set ends [find_timing_paths -from $ports -path_delay $delay_type -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts "FAIL    $key: no $check path from $pattern"
        incr faults
        continue
    }
    set end [lindex $ends 0]
    puts $report [format "path %s %s %.1f %s %s" $group $check [sta::time_sta_ui [$end slack]] \
                      [get_full_name [$end startpoint]] [get_full_name [$end pin]]]

    # Cell delay: from a cell's input pin to its output pin on the path;
    # wire delay: from an output pin (or the port) to the next input pin.
    set hold_count 0
    set hold_delay 0.0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous_pin ""
    set previous_arrival ""
    foreach point [$end points] {
        set pin     [$point pin]
        set arrival [sta::time_sta_ui [$point arrival]]
        if {$previous_pin ne ""} {
            set delta [expr {$arrival - $previous_arrival}]
            set same_cell [expr {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
                                 && [get_full_name [$pin instance]] eq [get_full_name [$previous_pin instance]]}]
            if {$same_cell} {
                set inst   [get_full_name [$pin instance]]
                set master [get_property [$pin instance] ref_name]
                set inserted [string match hold* $inst]
                puts $report [format "cell %s %s %s %.1f%s" $group $inst $master $delta [expr {$inserted ? " hold" : ""}]]
                if {$inserted} {
                    incr hold_count
                    set hold_delay [expr {$hold_delay + $delta}]
                } else {
                    set cell_delay [expr {$cell_delay + $delta}]
                }
            } else {
                set wire_delay [expr {$wire_delay + $delta}]
            }
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    puts $report [format "on_path %s %d %.1f %.1f %.1f" $group $hold_count $hold_delay $cell_delay $wire_delay]

    set masters {}
    foreach inst [combinational_fanout [lmap port $ports { get_full_name $port }]] {
        if {[string match hold* [$inst getName]]} {
            dict incr masters [[$inst getMaster] getName]
        }
    }
    foreach master [lsort [dict keys $masters]] {
        puts $report "fanout $group $master [dict get $masters $master]"
    }
    if {[dict size $masters] == 0} {
        puts $report "fanout $group none 0"
    }
}
puts $report "end"
close $report
if {$faults > 0} {
    exit 1
}
puts "input_paths: 3 groups reported at the $corner corner in $::env(REPORT_FILE)"
