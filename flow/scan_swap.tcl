# ==========================================================================
# scan_swap.tcl: replace flip-flops with scan flip-flops
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Clock source of a flip-flop
# --------------------------------------------------------------------------

# The walk goes back through buffers, inverters and clock gates (their CLK
# input) to an input port, and remembers every net it has seen.
proc clock_source {net} {
    global source_of_net
    set path {}
    set port ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists source_of_net($name)]} {
            set port $source_of_net($name)
            break
        }
        lappend path $name
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$port ne "" || $driver eq "NULL"} {
            break
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {ENA SE}} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach name $path {
        set source_of_net($name) $port
    }
    return $port
}

# --------------------------------------------------------------------------
# Selection
# --------------------------------------------------------------------------

# Synchronizer first stages keep their plain flip-flop. Names are matched
# because the netlist is flat and no longer carries the module name.
set first_stage_pattern {(^|[./])first_stage(_reg)?(\[[0-9]+\])?(\$|$)}
set plain_pattern       {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$}

set swap_list  {}
set kept_list  {}
set other_list {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $plain_pattern $master_name -> drive flavor]} {
        if {[regexp $first_stage_pattern $name]} {
            lappend kept_list $name
        } else {
            lappend swap_list [list $inst SDFH${drive}_ASAP7_75t_$flavor]
        }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
        lappend other_list "$name ($master_name)"
    }
}

if {[llength $other_list] > 0} {
    foreach entry $other_list {
        puts "scan: no scan twin for $entry"
    }
    error "scan: [llength $other_list] sequential cells cannot be scanned"
}

# --------------------------------------------------------------------------
# Scan enable net
# --------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan: the netlist has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# swapMaster refuses a master with other pins, so each flip-flop is
# destroyed and made again under its own name. SI joins the D
# net until the stitch: a shared tie net of several thousand loads would be
# buffered by repair and would pull the cells together in global placement.
array set domain_count {}
foreach entry $swap_list {
    lassign $entry inst scan_master_name
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
        error "scan: library cell $scan_master_name is not loaded"
    }

    set name      [$inst getName]
    set module    [$inst getModule]
    set group     [$inst getGroup]
    set region    [$inst getRegion]
    set status    [$inst getPlacementStatus]
    set location  [$inst getLocation]
    set orient    [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set clock_port [clock_source [[$inst findITerm CLK] getNet]]

    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
    } else {
        set scan_inst [odb::dbInst_create $block $scan_master $name]
    }
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }

    foreach {term net} $connections {
        [$scan_inst findITerm $term] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect [dict get $connections D]
    $scan_inst setDoNotTouch $dont_touch

    if {$clock_port eq ""} {
        set clock_port unknown
    }
    odb::dbStringProperty_create $scan_inst scan_clock $clock_port
    incr domain_count($clock_port)
}

if {[llength [$block getGlobalConnects]] > 0} {
    global_connect
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts "scan: [format {%-12s %8s} domain flops]"
foreach port [lsort [array names domain_count]] {
    puts "scan: [format {%-12s %8d} $port $domain_count($port)]"
}
puts "scan: [format {%-12s %8d} unscanned [llength $kept_list]]"
foreach name [lsort $kept_list] {
    puts "scan:   $name"
}
if {[info exists domain_count(unknown)]} {
    error "scan: $domain_count(unknown) flip-flops have no clock port"
}

write_db  $stage_out
write_def [file rootname $stage_out].def
