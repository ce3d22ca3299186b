# ==========================================================================
# slvt_joint.tcl: the SLVT cells that report_slvt.tcl classed free, swapped
# to LVT together
# ==========================================================================

# Sourced by report_slvt.tcl with JOINT_ROWS set, after the session, the
# stage targets and the unit names are in place ($key, $rows,
# $stage_target, $block).

set block [ord::get_db_block]

# Free cells of the row files
set free {}
set timer_name {}
set classed 0
foreach path $::env(JOINT_ROWS) {
    if {![file exists $path]} {
        puts "FAIL    $key: no such row file: $path"
        exit 1
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![string match "# SLVT cells of *" [lindex $lines 0]]} {
        puts "FAIL    $key: $path has no header of report_slvt.tcl"
        exit 1
    }
    foreach line $lines {
        if {[string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            puts "FAIL    $key: unread line in $path: [string range $line 0 79]"
            exit 1
        }
        incr classed
        if {[lindex $fields 7] eq "free"} {
            dict set free [lindex $fields 0] [lindex $fields 1]
        }
        # The timer names instances without the database's escapes.
        dict set timer_name [string map {\\ {}} [lindex $fields 0]] [lindex $fields 0]
    }
}

# Swap one cell to the flavour of a master name's suffix
proc swap_to {name suffix} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL    $::key: no instance $name in the layout"
        exit 1
    }
    regsub {_(SL|L)$} [[$inst getMaster] getName] $suffix twin
    set cell [get_lib_cells */$twin]
    if {[llength $cell] == 0} {
        puts "FAIL    $::key: no cell $twin for $name"
        exit 1
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [lindex $cell 0]
    $inst setDoNotTouch $kept
}

set swapped {}
dict for {name master} $free {
    if {![string match *_SL $master]} {
        puts "FAIL    $key: $name is $master in the rows, not an SLVT cell"
        exit 1
    }
    swap_to $name _L
    dict set swapped $name 1
}

# Paths that miss their target: the worst path of each stage under the
# stage target, and the worst path of each other end under 0 ps
proc missing_paths {} {
    set missing {}
    lassign [stage_rows] rows faults
    if {[llength $faults] > 0} {
        puts "FAIL    $::key: [join $faults {, }]"
        exit 1
    }
    foreach row $rows {
        lassign $row stage slack start end
        if {$slack < $::stage_target} {
            set ends [find_timing_paths -from [get_pins $start] -to [get_pins $end] -path_delay max \
                          -group_path_count 1 -endpoint_path_count 1]
            lappend missing {*}[lrange $ends 0 0]
        }
    }
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        lappend missing $path
    }
    return [list $missing $rows]
}

set restored {}
set rounds 0
while 1 {
    lassign [missing_paths] missing rows
    if {[llength $missing] == 0} {
        break
    }
    incr rounds
    set back 0
    foreach path $missing {
        foreach point [$path points] {
            set pin [$point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set timer [get_full_name [$pin instance]]
            if {![dict exists $timer_name $timer]} {
                continue
            }
            set name [dict get $timer_name $timer]
            if {[dict exists $swapped $name]} {
                swap_to $name _SL
                dict unset swapped $name
                lappend restored $name
                incr back
            }
        }
    }
    if {$back == 0} {
        foreach path $missing { puts "missing: [get_full_name [$path startpoint]] -> [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]" }
        puts "FAIL    $key: [llength $missing] paths miss their target with no swapped cell on them"
        exit 1
    }
    if {$rounds > 100} {
        puts "FAIL    $key: targets still missed after 100 rounds"
        exit 1
    }
}

set report [open $::env(REPORT_FILE) w]
puts $report "# SLVT cells restored in the joint swap of $::env(CHECK_LAYOUT), stage target [format %.1f $stage_target] ps"
foreach name $restored {
    puts $report $name
}
close $report

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set stages [join [lmap row $rows { format %.1f [lindex $row 1] }] /]
set slvt_left 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_left
    }
}
puts [format "slvt_joint: %d of %d cells classed free stay free together (%d restored in %d rounds), SLVT %.1f%% of %d cells with them at LVT; stages %s ps against %.1f, worst slack %.1f ps" \
          [dict size $swapped] [dict size $free] [llength $restored] $rounds \
          [expr {100.0 * $slvt_left / $cells}] $cells $stages $stage_target $worst]
