# ==========================================================================
# stage_table.tcl: the register stages between the banks and the
# accumulators, their worst setup slack and their stage margins
# ==========================================================================

# Read by the layout stages that repair timing and by the stage-spread
# check, after setup.tcl. Each group is a pattern on a register's or clock
# gate's instance name below the decoder's top, or on the macro's master.
# The enable of an SRAM's clock gate is the chip enable of the bank address
# stage, so the gate ends that stage too.
set ::stage_groups {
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

# Stages in pipeline order: name, start groups, end groups
set ::stage_list {
    bank_address  {sequencer}                     {feature_banks weight_buffers sram_gates}
    bank_read     {feature_banks weight_buffers}  {operands weights}
    products      {operands weights}              {products}
    tree          {products}                      {tree}
    accumulate    {tree accumulators}             {accumulators}
}

# Instance names of each group, found once a session: repair resizes
# cells and adds buffers, but renames no register or macro.
proc stage_group_names {} {
    if {[info exists ::stage_group_names]} {
        return $::stage_group_names
    }
    dict for {group rule} $::stage_groups {
        dict set names $group {}
    }
    foreach cell [get_cells *] {
        set full     [get_full_name $cell]
        set name     [string map [list \\ {} $::unit_prefix {}] $full]
        set master   [get_property $cell ref_name]
        set register [get_property $cell is_sequential]
        dict for {group rule} $::stage_groups {
            lassign $rule kind pattern
            if {($kind eq "master" && [regexp $pattern $master])
                || ($kind eq "name" && $register && [regexp $pattern $name])
                || ($kind eq "gate" && [string match ICG* $master] && [regexp $pattern $name])} {
                dict lappend names $group $full
            }
        }
    }
    set ::stage_group_names $names
    return $names
}

# Cells of a list of groups
proc stage_cells {groups} {
    set names [stage_group_names]
    set cells {}
    foreach group $groups {
        foreach name [dict get $names $group] {
            lappend cells [get_cells $name]
        }
    }
    return $cells
}

# One row per stage: name, worst setup slack in ps, start and end of the
# worst path. A stage without members or without a timed path is given
# as a fault in the second list.
proc stage_rows {} {
    set rows {}
    set faults {}
    foreach {name starts ends} $::stage_list {
        set from [stage_cells $starts]
        set to   [stage_cells $ends]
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
    return [list $rows $faults]
}

# The worst path into the SRAM gate enables alone, part of the bank
# address stage: slack, start, end, or nothing
proc stage_gate_row {} {
    set paths [find_timing_paths -from [stage_cells sequencer] -to [stage_cells sram_gates] -path_delay max \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

# The rows of a stage table, the gate enables and the spread in ps, as
# the flow's logs and the stage-spread check print them. Returns the
# spread.
proc print_stage_rows {rows} {
    puts [format "%-14s %10s  %s" stage "slack (ps)" "worst path"]
    foreach row $rows {
        lassign $row name slack start end
        puts [format "%-14s %10.1f  %s -> %s" $name $slack $start $end]
    }
    set gate [stage_gate_row]
    if {[llength $gate] > 0} {
        lassign $gate slack start end
        puts [format "%-14s %10.1f  %s -> %s" "(gate enables)" $slack $start $end]
    }
    set slacks [lmap row $rows { lindex $row 1 }]
    expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}
}

# The table in a flow stage's log; stops on a fault.
proc report_stage_table {title} {
    lassign [stage_rows] rows faults
    if {[llength $faults] > 0} {
        error "stage table: [join $faults {, }]"
    }
    puts "\n$title"
    set spread [print_stage_rows $rows]
    puts [format "%-14s %10.1f" spread $spread]
    return $spread
}

# --------------------------------------------------------------------------
# Stage margins
# --------------------------------------------------------------------------

# A stage's margin over the block-wide repair margin is set as extra setup
# uncertainty on the clock pins of the stage's end registers, macros and
# clock gates, so that setup repair takes those ends alone further, and
# hold repair, which keeps setup slack down to its setup margin, keeps
# them at their own target too. The pin's figure replaces the clock's, so
# it is the constraints' setup uncertainty plus the stage's margin. Each
# stage's worst path is read before and after, and must lose exactly the
# margin, which shows that the figure took hold as meant.
proc stage_clock_pins {groups} {
    set pins {}
    foreach cell [stage_cells $groups] {
        set name [get_full_name $cell]
        foreach port {CLK clk} {
            set pin [get_pins -quiet $name/$port]
            if {[llength $pin] > 0} {
                lappend pins {*}$pin
            }
        }
    }
    return $pins
}

proc apply_stage_margins {margins} {
    set ::stage_margin_pins {}
    if {[dict size $margins] == 0} {
        return
    }
    lassign [stage_rows] before faults
    dict for {stage extra} $margins {
        if {$extra == 0} {
            continue
        }
        set ends [lindex [lsearch -exact -inline -index 0 [stage_layout] $stage] 2]
        if {$ends eq ""} {
            error "stage margins: no stage $stage"
        }
        set pins [stage_clock_pins $ends]
        set_clock_uncertainty -setup [expr {$::core_setup_uncertainty + $extra}] $pins
        lappend ::stage_margin_pins {*}$pins
    }
    lassign [stage_rows] after faults
    foreach row_before $before row_after $after {
        set stage [lindex $row_before 0]
        set extra [expr {[dict exists $margins $stage] ? [dict get $margins $stage] : 0}]
        set lost  [expr {[lindex $row_before 1] - [lindex $row_after 1]}]
        if {abs($lost - $extra) > 0.05} {
            error [format "stage margins: %s lost %.1f ps of slack, not its margin of %g ps" $stage $lost $extra]
        }
    }
    puts "Stage margins set: [join [lmap {stage extra} $margins { expr {"$stage +$extra ps"} }] {, }] over the block-wide margin"
}

proc release_stage_margins {} {
    if {[info exists ::stage_margin_pins] && [llength $::stage_margin_pins] > 0} {
        unset_clock_uncertainty -setup $::stage_margin_pins
    }
    set ::stage_margin_pins {}
}

# The stage list as rows of name, start groups, end groups
proc stage_layout {} {
    set layout {}
    foreach {name starts ends} $::stage_list {
        lappend layout [list $name $starts $ends]
    }
    return $layout
}

# --------------------------------------------------------------------------
# Threshold recovery
# --------------------------------------------------------------------------

# Setup repair on global routes swaps cells to SLVT down to its margin,
# and ends paths above it, because it repairs against estimates that read
# worse than the routed wires and because each swap is chosen for the
# worst path through the cell. Each SLVT cell off the clock tree is
# swapped back to its LVT twin where the worst setup slack through its
# pins stays at or above the repair margin, which on a stage's end
# registers is read with the stage's margin (apply_stage_margins). The
# cells go from the most slack to the least, so that the cells with the
# most room are swapped first. The twins have the same footprint and pins,
# so the swap moves no cell and no wire. Port buffers, which repair keeps,
# stay as they are. Returns the number of cells swapped.
proc cell_worst_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_slvt {margin} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]
            || [$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        if {[string match clk* [$inst getName]]} {
            continue
        }
        set twin [$db findMaster [regsub {_SL$} $name {_L}]]
        if {$twin eq "NULL"} {
            continue
        }
        set slack [cell_worst_slack $inst]
        if {$slack eq "" || $slack < $margin} {
            continue
        }
        lappend candidates [list $slack $inst $master $twin]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
        lassign $entry before inst master twin
        replace_cell [get_cells [$inst getName]] [get_lib_cells */[$twin getName]]
        set after [cell_worst_slack $inst]
        if {$after ne "" && $after < $margin} {
            replace_cell [get_cells [$inst getName]] [get_lib_cells */[$master getName]]
        } else {
            incr swapped
        }
    }
    puts [format "Threshold recovery: %d of %d SLVT cells with %.0f ps or more swapped to LVT, %.0f s" \
              $swapped [llength $candidates] $margin [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $swapped
}

# Cells that setup repair sized up and that ended with slack to spare go
# back to the smallest size of the same function and threshold flavor at
# which the worst setup slack through their pins stays at or above the
# repair margin (read with the stage margins, as above), and the slew on
# their output nets stays at or under the larger of 100 ps and its value
# before. Registers, clock tree and hold buffers, spare cells and cells
# that repair must keep stay as they are. The cells go from the most slack
# to the least. The smaller cells stay where they stand; the placement that
# follows legalizes them. Returns the number of cells resized.
proc net_worst_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set pin [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc recover_area {margin} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP} || [$master isSequential]
            || [$inst isDoNotTouch] || [regexp {^(clk|hold|spare)} [$inst getName]]} {
            continue
        }
        set name [$master getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
            continue
        }
        set cell [lindex [get_lib_cells */$name] 0]
        set area [get_property $cell area]
        set smaller {}
        foreach other [sta::find_equiv_cells $cell] {
            set other_name [get_name $other]
            if {[string match *_ASAP7_75t_$flavor $other_name] && ![get_property $other dont_use]
                && [get_property $other area] < $area} {
                lappend smaller [list [get_property $other area] $other_name]
            }
        }
        if {[llength $smaller] == 0} {
            continue
        }
        set slack [cell_worst_slack $inst]
        if {$slack eq "" || $slack < $margin} {
            continue
        }
        lappend candidates [list $slack $inst $name [lmap entry [lsort -real -index 0 $smaller] { lindex $entry 1 }]]
    }
    set resized 0
    set saved 0.0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
        lassign $entry before inst name smaller
        set cell_name [$inst getName]
        set slew_bound [expr {max(100.0, [net_worst_slew $inst])}]
        set area [get_property [lindex [get_lib_cells */$name] 0] area]
        set kept ""
        foreach other $smaller {
            replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$other] 0]
            set after [cell_worst_slack $inst]
            if {$after ne "" && $after >= $margin && [net_worst_slew $inst] <= $slew_bound} {
                set kept $other
                break
            }
        }
        if {$kept eq ""} {
            replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$name] 0]
        } else {
            incr resized
            set saved [expr {$saved + $area - [get_property [lindex [get_lib_cells */$kept] 0] area]}]
        }
    }
    puts [format "Area recovery: %d of %d cells with %.0f ps or more made smaller, %.1f um2 less, %.0f s" \
              $resized [llength $candidates] $margin $saved [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $resized
}
