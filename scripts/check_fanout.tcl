# ==========================================================================
# check_fanout.tcl: loads on each register output
# ==========================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# The routed layout is held to the limit. A synthesized netlist only lists
# the registers over the synthesis aim, which leaves room for repair.
if {[info exists ::env(CHECK_LAYOUT)]} {
    set design  $::env(CHECK_LAYOUT)
    set limit   24
    set binding 1
} elseif {[info exists ::env(CHECK_NETLIST)]} {
    set design  $::env(CHECK_NETLIST)
    set limit   16
    set binding 0
} else {
    puts "FAIL    fanout: neither CHECK_LAYOUT nor CHECK_NETLIST is set"
    exit 1
}

if {[catch {read_layout $design} message]} {
    puts "FAIL    fanout: $message"
    exit 1
}
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Loads per flip-flop
# --------------------------------------------------------------------------

# Every flip-flop counts, synchronizer stages too. A load is an input pin
# or an output port on the output net, and a buffer counts as one.
set registers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                incr loads
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
    }
    lappend registers [list $loads [string map {\\ {}} [$inst getName]] $master_name]
}

if {[llength $registers] == 0} {
    puts "FAIL    fanout: no flip-flop in $design"
    exit 1
}
set registers [lsort -integer -decreasing -index 0 $registers]
set over [lmap register $registers { expr {[lindex $register 0] > $limit ? $register : [continue]} }]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts "Register loads in $design"
puts [format "%6s  %-28s %s" loads cell register]
set listed [expr {$binding ? [lrange $registers 0 9] : $over}]
foreach register $listed {
    lassign $register loads name master_name
    puts [format "%6d  %-28s %s" $loads $master_name $name]
}

set worst [lindex $registers 0 0]
set figure "worst register drives $worst loads, [llength $over] of [llength $registers] over $limit"
if {!$binding} {
    puts "INFO    fanout_synthesis: $figure"
} elseif {[llength $over] == 0} {
    puts "PASS    fanout: $figure"
} else {
    puts "FAIL    fanout: $figure"
    exit 1
}
