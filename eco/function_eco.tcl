# ==========================================================================
# function_eco.tcl: saturation count patch on the routed database
# ==========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set block     [ord::get_db_block]
set db        [ord::get_db]
set stage_dir [file dirname $stage_out]

proc fail {message} {
    puts "ECO FAIL: $message"
    exit 1
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name in the database"
    }
    return $inst
}

# The database keeps the brackets of a register's name escaped, as the
# netlist's reader stored them.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        fail "no master $name"
    }
    return $master
}

# --------------------------------------------------------------------------
# Patch table
# --------------------------------------------------------------------------

set registers {}
set cells     {}
set pins      {}
set points    {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    switch [lindex $line 0] {
        register { lappend registers [lrange $line 1 end] }
        cell     { lappend cells [lrange $line 1 end] }
        pin      { lappend pins [lrange $line 1 end] }
        point    { lappend points [lrange $line 1 end] }
        default  { fail "unparsed patch line: $line" }
    }
}
close $file
puts "ECO: patch of [llength $registers] registers, [llength $cells] cells, [llength $points] changed points"

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# --------------------------------------------------------------------------
# Fill out
# --------------------------------------------------------------------------

# The new cells need free sites, and the fill goes back in the final stage.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "ECO: $fillers fill cells taken out"

global_route -start_incremental

# --------------------------------------------------------------------------
# New cells and nets
# --------------------------------------------------------------------------

# New registers are scan flip-flops from the start, as the flow's scan
# swap makes them: the same drive and flavor with a scan input.
set added           {}
set register_source {}
set cell_name       {}
foreach entry $registers {
    lassign $entry name master source
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
        fail "register $name has no scan twin ($master)"
    }
    set inst [odb::dbInst_create $block [master_of SDFH${drive}_ASAP7_75t_$flavor] [odb_name $name]]
    dict set register_source $name $source
    lappend added $inst
}
foreach entry $cells {
    lassign $entry name master
    set inst [odb::dbInst_create $block [master_of $master] [odb_name eco_$name]]
    dict set cell_name $name [$inst getName]
    lappend added $inst
}

proc net_of {reference} {
    if {[string match eco_net_* $reference] || [string match new:* $reference]} {
        set name $reference
        if {[string match new:* $reference]} {
            regsub -all {[^A-Za-z0-9_]+} [string range $reference 4 end] _ name
            set name eco_${name}QN
        }
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
        }
        return $net
    }
    set net [$::block findNet $reference]
    if {$net eq "NULL"} {
        fail "no net $reference in the database"
    }
    # Port nets are kept from repair, and take their new loads here
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_nets $net
    }
    return $net
}
set held_nets {}

foreach entry $pins {
    lassign $entry name pin reference
    if {$reference eq "-"} {
        continue
    }
    set inst_name [expr {[dict exists $cell_name $name] ? [dict get $cell_name $name] : $name}]
    set iterm [[inst_of $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on $inst_name"
    }
    $iterm connect [net_of $reference]
}

# --------------------------------------------------------------------------
# Changed points
# --------------------------------------------------------------------------

# A register takes its new next state at D, and an output's port buffer
# its new input. The old logic is left for the sweep.
set port_buffers {}
foreach entry $points {
    lassign $entry kind name pin reference
    switch $kind {
        register {
            set iterm [[inst_of $name] findITerm D]
            $iterm disconnect
            $iterm connect [net_of $reference]
        }
        port {
            set port_net [[$block findBTerm $name] getNet]
            set driver [[$port_net getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} {
                fail "output $name is not driven by a port buffer"
            }
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            set iterm [$driver findITerm A]
            $iterm disconnect
            $iterm connect [net_of $reference]
            $driver setDoNotTouch $held
            lappend port_buffers [$driver getName]
        }
        default {
            fail "changed point of kind $kind ($name) is not handled"
        }
    }
}

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------

# A cell whose outputs reach no pin and no port is removed, until none is
# left. Registers, memories, clock gates and taps stay.
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

set removed       {}
set removed_nets  {}
set candidates [$block getInsts]
while {[llength $candidates] > 0} {
    set next {}
    foreach inst $candidates {
        if {[catch {$inst getName}] || ![is_dead $inst]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [string match TAPCELL* [dict get $start_cells $name]]} {
            fail "new or tap cell $name has no load"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend removed_nets [$net getName]
                if {[$iterm isInputSignal]} {
                    lappend inputs $net
                }
            }
        }
        lappend removed "$name [dict get $start_cells $name]"
        odb::dbInst_destroy $inst
        foreach net $inputs {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend next [$driver getInst]
            }
        }
    }
    set candidates [lsort -unique $next]
}
set empty_nets 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
puts "ECO: [llength $removed] dead cells removed, $empty_nets empty nets"
set file [open $stage_dir/eco_removed.txt w]
puts $file "# cell master; cells of the start database that the patch left without a load"
foreach line $removed {
    puts $file $line
}
close $file

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins that it meets, over a
# few rounds for cells that meet only new cells. A new register takes the
# mean of its D input's driver alone, so that it stays beside the unit
# whose output it registers and the leaves of that unit's clock, rather
# than halfway to the counter that reads it. Legalization then moves the
# new cells alone.
proc placed_neighbours {inst inputs_only} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        if {$inputs_only} {
            set driver [$net getFirstOutput]
            if {![$iterm isInputSignal] || $driver eq "NULL"} {
                continue
            }
            set others [list $driver]
        } else {
            set others [$net getITerms]
        }
        foreach other $others {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lappend points [$other_inst getLocation]
            }
        }
    }
    return $points
}

set new_registers [lmap entry $registers { inst_of [lindex $entry 0] }]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
        set points [placed_neighbours $inst [expr {[lsearch -exact $new_registers $inst] >= 0}]]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        fail "no placed neighbour for [$inst getName]"
    }
}

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------------------------
# Clock leaves
# --------------------------------------------------------------------------

# The source of a clock net: the clock gate or the input port that it comes
# from, through the tree's buffers and inverters.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port:[$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return gate:[$inst getName]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return "none ([$inst getName])"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}

# Leaves by source: nets that reach register clock pins
set leaves      {}
set leaf_source {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [lsearch -exact $added $inst] >= 0} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    set name [$net getName]
    if {![dict exists $leaf_source $name]} {
        dict set leaf_source $name [clock_source $net]
        dict lappend leaves [dict get $leaf_source $name] $net
    }
}

# Each leaf's sinks and their centre, and the most sinks that the tree
# gives a leaf of each source
set leaf_sinks   {}
set leaf_centre  {}
set source_limit {}
dict for {leaf_from nets} $leaves {
    foreach net $nets {
        set sinks 0
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
                incr sinks
            }
        }
        dict set leaf_sinks [$net getName] $sinks
        dict set leaf_centre [$net getName] [list [expr {$x / $sinks}] [expr {$y / $sinks}]]
        if {![dict exists $source_limit $leaf_from] || [dict get $source_limit $leaf_from] < $sinks} {
            dict set source_limit $leaf_from $sinks
        }
    }
}

# The leaf of the register's own source whose sinks lie nearest, among
# those that stay within the largest leaf of that source and have taken
# fewer than four new sinks, so that no leaf's edge slows by much. A fault
# run takes a leaf of any other source for the first register, which the
# check below must catch.
set fault [expr {[info exists ::env(ECO_WRONG_LEAF)] && $::env(ECO_WRONG_LEAF) eq "1"}]
set leaf_added {}
foreach entry $registers {
    set name   [lindex $entry 0]
    set source [dict get $register_source $name]
    set inst   [inst_of $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    dict for {leaf_from nets} $leaves {
        if {($leaf_from eq $source) == $fault} {
            continue
        }
        foreach net $nets {
            set leaf_name [$net getName]
            if {[dict get $leaf_sinks $leaf_name] >= [dict get $source_limit $leaf_from] ||
                ([dict exists $leaf_added $leaf_name] && [dict get $leaf_added $leaf_name] >= 4)} {
                continue
            }
            lassign [dict get $leaf_centre $leaf_name] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set fault 0
    if {$best eq ""} {
        fail "no clock leaf of $source with room for $name"
    }
    [$inst findITerm CLK] connect $best
    dict incr leaf_sinks [$best getName]
    dict incr leaf_added [$best getName]
}

# Clock check by query, ahead of routing
set wrong 0
foreach entry $registers {
    set name   [lindex $entry 0]
    set want   [dict get $register_source $name]
    set leaf   [[[inst_of $name] findITerm CLK] getNet]
    set actual [clock_source $leaf]
    if {$actual ne $want} {
        puts "ECO: $name clocked from $actual by [$leaf getName], expected $want"
        incr wrong
    } else {
        puts "ECO: $name clocked from $actual by [$leaf getName]"
    }
}
if {$wrong > 0} {
    fail "$wrong new registers on a wrong clock leaf"
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Each new register goes into a core_clk chain after its nearest member,
# and its scan input takes the net that fed the next member, which now
# takes the new QN. A far member would load a datapath net with a long
# wire to the new scan input, so the nearest member of any chain is taken,
# while no chain grows past 5% above the shortest, half the balance rule
# of chains 0 to 7.
set chains {}
set file [open $::env(ECO_CHAINS_IN)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line chain position clock name
    dict lappend chains $chain [list $clock $name]
}
close $file

foreach entry $registers {
    set name [lindex $entry 0]
    set inst [inst_of $name]
    lassign [$inst getLocation] x y
    set lengths {}
    dict for {chain members} $chains {
        if {[lindex $members 0 0] eq "core_clk"} {
            dict set lengths $chain [llength $members]
        }
    }
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set best_chain ""
    set best -1
    set best_distance 1e12
    dict for {chain length} $lengths {
        if {$length >= 1.05 * $shortest} {
            continue
        }
        set members [dict get $chains $chain]
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            lassign [[inst_of [lindex $members $index 1]] getLocation] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$distance < $best_distance} {
                set best_chain $chain
                set best $index
                set best_distance $distance
            }
        }
    }
    set members [dict get $chains $best_chain]
    set next_inst [inst_of [lindex $members [expr {$best + 1}] 1]]
    set next_scan [$next_inst findITerm SI]
    set feed [$next_scan getNet]
    [$inst findITerm SI] connect $feed
    [$inst findITerm SE] connect [[$next_inst findITerm SE] getNet]
    $next_scan disconnect
    $next_scan connect [[$inst findITerm QN] getNet]
    dict set chains $best_chain [linsert $members [expr {$best + 1}] [list core_clk $name]]
    puts [format "ECO: %s into chain %s after %s, %.1f um" $name $best_chain [lindex $members $best 1] \
              [expr {$best_distance / 1000.0}]]
}

set file [open $::env(ECO_CHAINS_OUT) w]
puts $file "# chain position clock instance"
puts $file "# position 0 is next to scan_in, and every stage inverts from SI to QN"
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        puts $file "$chain $position [lindex $member 0] [lindex $member 1]"
        incr position
    }
}
close $file

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Every net that meets a new cell, a rewired pin or a removed cell loses
# its wires and is routed again.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [lsort -unique $removed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach entry $points {
    lassign $entry kind name
    if {$kind eq "register"} {
        set net [[[inst_of $name] findITerm D] getNet]
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets rerouted"
foreach net $held_nets {
    $net setDoNotTouch 1
}
global_connect
global_route -end_incremental

set drc_file $stage_dir/function_eco_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file -verbose 1

write_db  $stage_out
write_def [file rootname $stage_out].def

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

puts "ECO: cells added [llength $added], removed [llength $removed], nets rerouted [dict size $touched]"
