# ==========================================================================
# report_slvt.tcl: SLVT cells by unit and stage, each classed by what-if
# swap to LVT
# ==========================================================================

# Each SLVT cell is swapped to its LVT twin in this timing session, the
# worst setup slack through its pins is read, and the cell is swapped
# back. The cell is needed when that slack would fall below its path's
# own target: inside the stages between the banks and the accumulators,
# the highest stage's slack less the spread aim, and outside them 0 ps.
# The stage of a cell is the stage of the worst path through it, by its
# start and end registers or macros.
#
# CHECK_LAYOUT  database to read (a layout stage's .odb)
# CHECK_SPEF    parasitics of the slow corner; placement estimates
#               without it
# SPREAD_AIM    spread aim in ps (55)
# SLICE         k/n: count the k-th of n slices of the cells (1/1), so
#               that slices run side by side; REPORT_FILE takes the rows
# REPORT_FILE   where the per-cell rows go (tab separated)
# JOINT_ROWS    row files of all slices: swap every free cell at once
#               instead (slvt_joint.tcl); REPORT_FILE then takes the
#               cells restored to SLVT

set key slvt_report
foreach name {CHECK_LAYOUT REPORT_FILE} {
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
set spread_aim [expr {[info exists ::env(SPREAD_AIM)] ? $::env(SPREAD_AIM) : 55.0}]
set slice      [expr {[info exists ::env(SLICE)] ? $::env(SLICE) : "1/1"}]
if {![regexp {^([0-9]+)/([0-9]+)$} $slice -> slice_index slice_count]
    || $slice_index < 1 || $slice_index > $slice_count} {
    puts "FAIL    $key: SLICE is $slice, not k/n with 1 <= k <= n"
    exit 1
}

# Functional mode at the slow corner, propagated clocks
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
set ::env(STAGE_IN)         $::env(CHECK_LAYOUT)
set ::env(STAGE_OUT)        ""
set ::env(CORNERS)          slow
set ::env(SCAN_ENABLE_FREE) 0
set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow stage_table.tcl]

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
read_sdc $sdc_file

# --------------------------------------------------------------------------
# Stage targets
# --------------------------------------------------------------------------

lassign [stage_rows] rows faults
if {[llength $faults] > 0} {
    puts "FAIL    $key: [join $faults {, }]"
    exit 1
}
set highest [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]]
set stage_target [expr {$highest - $spread_aim}]

# Group of each stage register or macro, and stage of each pair of groups
set group_of {}
dict for {group names} [stage_group_names] {
    foreach name $names {
        dict set group_of $name $group
    }
}
set stage_of {}
foreach {stage starts ends} $::stage_list {
    foreach start $starts {
        foreach end $ends {
            dict set stage_of "$start $end" $stage
        }
    }
}

# Unit of an instance name: the column, or the first unit below the top
proc unit_of {name} {
    set name [string map [list \\ {} $::unit_prefix {}] $name]
    if {[regexp {^gen_column\[[0-9]+\]\.u_column\.} $name]} {
        return column
    }
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        regsub {[0-9]+$} $unit {} unit
        return $unit
    }
    return ""
}

# The instance of a path's start or end point
proc point_instance {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(.*)/[^/]+$} $name -> instance]} {
        return $instance
    }
    return $name
}

# Worst slack through any pin of an instance, in ps, and the pin
proc worst_pin {inst} {
    set worst ""
    set where ""
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || [string is double -strict $slack] == 0} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where $pin
        }
    }
    return [list $worst $where]
}

# --------------------------------------------------------------------------
# Joint swap
# --------------------------------------------------------------------------

# With JOINT_ROWS (the row files of the slices), every cell that its own
# swap classed free goes to LVT at once, and the targets are read again:
# each stage against the stage target of the layout as it is, and every
# other end against 0 ps. Where a path misses, its swapped cells go back
# to SLVT, and so on until every target holds. The cells left at LVT are
# free together.
if {[info exists ::env(JOINT_ROWS)] && $::env(JOINT_ROWS) ne ""} {
    source [file join [file dirname [info script]] slvt_joint.tcl]
    exit 0
}

# --------------------------------------------------------------------------
# What-if swaps
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        lappend candidates [$inst getName]
    }
}
set total [llength $candidates]
set mine {}
for {set i [expr {$slice_index - 1}]} {$i < $total} {incr i $slice_count} {
    lappend mine [lindex $candidates $i]
}

set report [open $::env(REPORT_FILE) w]
puts $report "# SLVT cells of $::env(CHECK_LAYOUT), slice $slice, slow corner, $parasitics, core_clk at [get_property [get_clocks core_clk] period] ps"
puts $report "# highest stage [format %.1f $highest] ps, stage target [format %.1f $stage_target] ps, outside target 0 ps"
puts $report "# instance\tmaster\tunit\tstage\tslack_slvt\tslack_lvt\ttarget\tclass"
set unread 0
foreach name $mine {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    # Clock tree buffers carry the clock, not data: the tree stage sizes
    # them, and they are counted apart.
    set clock_cell 0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[get_property $pin clocks] ne ""} {
            set clock_cell 1
        }
    }
    if {$clock_cell} {
        puts $report "$name\t$master\tclock tree\tclock\t-\t-\t-\tclock"
        continue
    }
    lassign [worst_pin $name] slack pin
    if {$slack eq ""} {
        # No timed path runs through the cell (a tie cell or an untimed
        # spare): it has no setup need.
        puts $report "$name\t$master\t[unit_of $name]\tuntimed\t-\t-\t-\tuntimed"
        continue
    }
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set stage outside
    set end_name ""
    if {[llength $paths] > 0} {
        set path  [lindex $paths 0]
        set start [point_instance [$path startpoint]]
        set end   [point_instance [$path pin]]
        set end_name $end
        if {[dict exists $group_of $start] && [dict exists $group_of $end]} {
            set pair "[dict get $group_of $start] [dict get $group_of $end]"
            if {[dict exists $stage_of $pair]} {
                set stage [dict get $stage_of $pair]
            }
        }
    } else {
        incr unread
        puts "no worst path through [get_full_name $pin] ($master), slack $slack"
    }
    set unit [unit_of $name]
    if {$unit eq ""} {
        set unit "[expr {$end_name eq "" ? "none" : [unit_of $end_name]}] (by end)"
    }

    regsub {_SL$} $master {_L} twin
    set twin_cell [get_lib_cells */$twin]
    if {[llength $twin_cell] == 0} {
        puts "FAIL    $key: no LVT cell $twin for $name"
        exit 1
    }
    set slvt_cell [get_lib_cells */$master]
    # Cells that repair must keep (the port buffers) are swapped too: the
    # swap is a question to the timer, not a change to the layout.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [lindex $twin_cell 0]
    lassign [worst_pin $name] lvt_slack lvt_pin
    replace_cell [get_cells $name] [lindex $slvt_cell 0]
    $inst setDoNotTouch $kept

    set target [expr {$stage eq "outside" ? 0.0 : $stage_target}]
    # Pin properties come in the constraints' unit (ps).
    set slack_ps $slack
    set lvt_ps   [expr {$lvt_slack eq "" ? $slack_ps : $lvt_slack}]
    set class    [expr {$lvt_ps < $target ? "needed" : "free"}]
    puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s" $name $master $unit $stage $slack_ps $lvt_ps $target $class]
}
close $report

# The swaps must leave the timing as it was.
lassign [stage_rows] after faults
if {$after ne $rows} {
    puts "FAIL    $key: the stage table changed across the swaps"
    exit 1
}
if {$unread > 0} {
    puts "FAIL    $key: $unread timed cells had no worst path"
    exit 1
}
puts [format "slvt_report: %d of %d SLVT cells classed in slice %s, stage target %.1f ps" \
          [llength $mine] $total $slice $stage_target]
