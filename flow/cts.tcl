# ==========================================================================
# cts.tcl: clock trees and timing repair at both corners
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# The platform's clock wire value (51 ohm/um) is far above that of the
# upper layers that the trunks take, so M5 (19 ohm/um) stands for them.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The slew aim keeps 10 ps of the 60 ps clock pin limit for the routed
# wires, at the slow corner. The layout tool's settings file turns the
# bounds into its own options, where it has them.
set max_skew 30
set max_slew 50
set bounds {}
if {[info commands clock_tree_bounds] ne ""} {
    set bounds [clock_tree_bounds $max_skew $max_slew]
}
clock_tree_synthesis {*}$bounds
global_connect
report_cts

# --------------------------------------------------------------------------
# Propagated clocks
# --------------------------------------------------------------------------

# Port budgets follow the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# --------------------------------------------------------------------------
# SRAM clock taps
# --------------------------------------------------------------------------

# Mean of the early and late arrival of core_clk at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Apron groups and their SRAMs
set aprons {}
foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL" || ![string match apron_* [[$group getRegion] getName]]} {
        continue
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && "apron_[string map {. _} [$inst getName]]" eq [$group getName]} {
            lappend aprons $group $inst
        }
    }
}
if {[llength $aprons] != 14} {
    error "cts: found [expr {[llength $aprons] / 2}] apron groups, expected 7"
}

# The tree builder gives each SRAM's clock gate a leaf buffer of its own on
# the free clock, while its apron registers hang on the load unit's gated
# clock. An SRAM clocked earlier than its apron gets delay buffers at its
# gate's clock input, until it lies within 10 ps of the middle of the
# apron's arrivals. Ahead of the gate they delay its latch as well, so the
# enable keeps its setup time.
proc sram_clock_gate {sram} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" "[file rootname [$sram getName]].*"]
    if {[llength $gates] != 1} {
        error "cts: found [llength $gates] clock gates in the wrapper of [$sram getName]"
    }
    return $gates
}

proc apron_offset {group sram corner} {
    set sram_arrival [clock_arrival [get_pins [$sram getName]/clk] $corner]
    set differences {}
    foreach inst [$group getInsts] {
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend differences [expr {[clock_arrival [sta::find_pin "[$inst getName]/CLK"] $corner] - $sram_arrival}]
        }
    }
    expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}
}

foreach {group sram} $aprons {
    set name [string map {. _} [$sram getName]]
    set pin  [get_pins "[get_full_name [sram_clock_gate $sram]]/CLK"]
    for {set step 0} {$step < 6} {incr step} {
        set offset [apron_offset $group $sram slow]
        if {$offset < 10} {
            break
        }
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin \
            -buffer_name clkdelay_${name}_$step -net_name clkdelay_${name}_$step
        estimate_parasitics -placement
    }
    puts [format "SRAM %-24s %d delay buffers, clock %.1f ps before the middle of its apron" [$sram getName] $step $offset]
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# Offset of each SRAM clock from the mean arrival at the registers, for the
# record. The aprons hang on the load unit's gated clock, one gate deeper
# than most registers, so an SRAM may lie somewhat after the mean.
puts [format "\n%-24s %-8s %10s %10s %10s" sram corner arrival registers offset]
foreach {group sram} $aprons {
    set pin [get_pins [$sram getName]/clk]
    foreach corner $corners {
        set arrival [clock_arrival $pin $corner]
        set mean    [mean_clock_arrival core_clk $corner]
        puts [format "%-24s %-8s %10.1f %10.1f %10.1f" [$sram getName] $corner $arrival $mean [expr {$arrival - $mean}]]
    }
}

# Each register of an SRAM's pin apron launches into that SRAM alone. Its
# clock must arrive within the skew bound of the SRAM's, so that the hold
# delay on its write branch is the same in every run.
set pair_bound $max_skew
puts [format "\n%-24s %-8s %9s %10s %10s %10s" sram corner registers arrival "min diff" "max diff"]
set pair_faults 0
foreach {group sram} $aprons {
    set registers {}
    foreach inst [$group getInsts] {
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend registers [sta::find_pin "[$inst getName]/CLK"]
        }
    }
    foreach corner $corners {
        set arrival [clock_arrival [get_pins [$sram getName]/clk] $corner]
        set differences [lmap pin $registers { expr {[clock_arrival $pin $corner] - $arrival} }]
        set low  [tcl::mathfunc::min {*}$differences]
        set high [tcl::mathfunc::max {*}$differences]
        puts [format "%-24s %-8s %9d %10.1f %10.1f %10.1f" [$sram getName] $corner [llength $registers] $arrival $low $high]
        if {max(abs($low), abs($high)) > $pair_bound} {
            incr pair_faults
        }
    }
}
if {$pair_faults > 0} {
    error "cts: $pair_faults aprons have a launch register over $pair_bound ps from its SRAM's clock"
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one. With scan_en
# free, the shift paths get their hold buffers too.
# The setup margin brings the register-launched stages of the convolution
# pipeline near the bank read stage, which starts at the SRAM clock-to-output
# and keeps about 370 ps after routing.
set setup_margin 300
set hold_margin 5
# Setup is repaired in functional mode. With scan_en free, repair spent
# its rounds on the scan-enable paths, which only the 100 MHz shift mode
# times, and left the pipeline stages short of the margin by chance.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
set wrapper_nets [sram_wrapper_nets]
set_dont_touch $wrapper_nets
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $wrapper_nets
global_connect

detailed_placement
check_placement -verbose

write_db  $stage_out
write_def [file rootname $stage_out].def

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_cell_usage

report_clock_tree $corners
report_sram_hold_buffers

puts "\nSetup, slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "\nHold, both corners"
report_worst_slack -min -digits 1
report_tns -min -digits 1

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
