# ==========================================================================
# scan_stitch.tcl: scan chains ordered by placed location
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Serpentine order
# --------------------------------------------------------------------------

# Flip-flops {inst x y} are cut into vertical lanes of about sqrt(3 A / n),
# which keeps the path short, and the lanes are walked up and down in turn.
# An even lane count brings the chain back to the edge of its ports.
proc serpentine {flops west_first south_first} {
    set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
    set width  [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
    set lanes [expr {2 * max(1, round(sqrt([llength $flops] * $width / (3.0 * $height)) / 2.0))}]
    set lane_width [expr {$width / $lanes}]

    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members($lane) {}
    }
    foreach flop $flops {
        set lane [expr {min($lanes - 1, int(([lindex $flop 1] - [lindex $xs 0]) / $lane_width))}]
        if {!$west_first} {
            set lane [expr {$lanes - 1 - $lane}]
        }
        lappend members($lane) $flop
    }

    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set direction [expr {($lane % 2) == $south_first ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real $direction -index 2 $members($lane)]
    }
    return $order
}

# --------------------------------------------------------------------------
# Dead tie and buffer removal
# --------------------------------------------------------------------------

# The tie that held a scan output low goes, with any buffer behind it, once
# nothing reads its net.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        set inputs {}
        set live 0
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set live 1
            } else {
                lappend inputs $input_net
            }
        }
        if {!$live} {
            odb::dbInst_destroy $inst
            foreach input_net $inputs {
                remove_dead_net $input_net
            }
        }
    }
}

# --------------------------------------------------------------------------
# Scan flip-flops by clock
# --------------------------------------------------------------------------

set core_flops {}
set fab_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set property [odb::dbStringProperty_find $inst scan_clock]
    if {$property eq "NULL"} {
        error "scan: [$inst getName] was not made by the scan swap"
    }
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    switch [$property getValue] {
        core_clk { lappend core_flops $flop }
        fab_clk  { lappend fab_flops $flop }
        default  { error "scan: [$inst getName] is clocked by [$property getValue]" }
    }
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

proc port_location {name} {
    lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] placed x y
    if {!$placed} {
        error "scan: port $name is not placed"
    }
    return [list $x $y]
}
proc port_x {name} {
    lindex [port_location $name] 0
}

proc port_on_south_half {name} {
    set die [[ord::get_db_block] getDieArea]
    expr {[lindex [port_location $name] 1] < ([$die yMin] + [$die yMax]) / 2}
}

# Core flip-flops are cut by x into eight columns of equal count, and each
# column goes to the chain whose ports lie closest to it.
set core_chains 8
set port_pairs [lmap chain {0 1 2 3 4 5 6 7} {
    list $chain [expr {[port_x "scan_in\[$chain\]"] + [port_x "scan_out\[$chain\]"]}]
}]
set chain_by_x [lmap pair [lsort -integer -index 1 $port_pairs] {lindex $pair 0}]

set core_flops [lsort -real -index 1 $core_flops]
set count [llength $core_flops]
for {set column 0} {$column < $core_chains} {incr column} {
    set chain [lindex $chain_by_x $column]
    set first [expr {$column * $count / $core_chains}]
    set last  [expr {($column + 1) * $count / $core_chains - 1}]
    set west_first [expr {[port_x "scan_in\[$chain\]"] <= [port_x "scan_out\[$chain\]"]}]
    set chain_flops($chain) [serpentine [lrange $core_flops $first $last] $west_first [port_on_south_half "scan_in\[$chain\]"]]
    set chain_clock($chain) core_clk
}

set west_first [expr {[port_x "scan_in\[8\]"] <= [port_x "scan_out\[8\]"]}]
set chain_flops(8) [serpentine $fab_flops $west_first [port_on_south_half "scan_in\[8\]"]]
set chain_clock(8) fab_clk

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

proc qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A chain's first and last flip-flops are port registers, which the tree
# stage holds within 5% of the period of the mean arrival. The load unit's
# gate, which clocks the SRAM pin aprons, is set about 30 ps after the mean,
# and a chain that began on an index table write register there lay 44.5 ps
# after it. Neither end of a chain is taken from that gate.
proc clock_driver {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set load_gate NULL
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {$load_gate eq "NULL" && [$inst findITerm CLK] ne "NULL"} {
            set load_gate [clock_driver $inst]
        }
    }
}
if {$load_gate eq "NULL" || ![string match ICG* [[$load_gate getMaster] getName]]} {
    error "scan: no clock gate found for the apron registers"
}

set chain_file [file join [file dirname $stage_out] scan_chains.txt]
set out [open $chain_file w]
puts $out "# chain position clock instance"
puts $out "# position 0 is next to scan_in, and every stage inverts from SI to QN"

for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set flops $chain_flops($chain)
    if {[llength $flops] < 2} {
        error "scan: chain $chain has [llength $flops] flip-flops"
    }

    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        if {[clock_driver [lindex $flops $index 0]] ne $load_gate} {
            break
        }
    }
    set flops [concat [list [lindex $flops $index]] [lreplace $flops $index $index]]

    # A chain must not end on a flip-flop whose QN net already holds a port,
    # so the last one without is moved to the end.
    for {set index [expr {[llength $flops] - 1}]} {$index > 1} {incr index -1} {
        set last [lindex $flops $index 0]
        if {[llength [[qn_net $last] getBTerms]] == 0 && [clock_driver $last] ne $load_gate} {
            break
        }
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set length 0.0
    set previous [list "" {*}[port_location "scan_in\[$chain\]"]]
    set position 0
    foreach flop $flops {
        lassign $flop inst x y
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [qn_net $inst]
        set length [expr {$length + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
        set previous $flop
        puts $out "$chain $position $chain_clock($chain) [string map {\\ {}} [$inst getName]]"
        incr position
    }
    lassign [port_location "scan_out\[$chain\]"] x y
    set length [expr {$length + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        remove_dead_net $tie_net
    }
    $scan_out connect $net

    set chain_length($chain) [llength $flops]
    set wire($chain) [expr {$length / [$block getDbUnitsPerMicron]}]
}
close $out

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------

# Only buffers and inverters may stand between scan_en and the SE pins, and
# each SE must see an even number of inverters. Repair builds the tree only
# while scan_en is left free by the flow's constraints.
set tree_nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set scan_en_pins  0
set inverted_pins 0
set widest_net    0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    lassign [lindex $tree_nets $index] net inverted
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $master_name]} {
            incr [expr {$inverted ? "inverted_pins" : "scan_en_pins"}]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend tree_nets [list $output [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]]
            }
        }
    }
    set widest_net [expr {max($widest_net, $loads)}]
}
set scan_flops [expr {[llength $core_flops] + [llength $fab_flops]}]
if {$scan_en_pins != $scan_flops || $inverted_pins > 0} {
    error "scan: scan_en reaches $scan_en_pins of $scan_flops scan flip-flops, $inverted_pins inverted"
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# Wire is the Manhattan length from scan_in through every flip-flop to scan_out.
puts "scan: [format {%-6s %-9s %7s %10s} chain clock flops wire_um]"
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    puts "scan: [format {%-6d %-9s %7d %10.0f} $chain $chain_clock($chain) $chain_length($chain) $wire($chain)]"
}
set core_lengths [lsort -integer [lmap chain {0 1 2 3 4 5 6 7} {set chain_length($chain)}]]
puts "scan: core chains [lindex $core_lengths 0] to [lindex $core_lengths end] flip-flops"
puts "scan: scan_en reaches $scan_en_pins SE pins over [llength $tree_nets] nets, at most $widest_net loads a net"
puts "scan: chains written to $chain_file"

write_db  $stage_out
write_def [file rootname $stage_out].def
