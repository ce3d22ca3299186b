# ==========================================================================
# cts.tcl: clock trees and timing repair at both corners
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_table.tcl]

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

# SLVT buffers only. The insertion delay is part of every clock-to-output
# arc of the timing model, and with RVT buffers (300 to 400 ps at SS) the
# stream outputs missed their budgets at 833 ps by up to 77 ps.
set clock_buffers [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_SL] { get_name $cell }]
clock_tree_synthesis {*}$bounds -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL
global_connect
report_cts

# Legal placement keeps every cell that belongs to no group out of a
# region, so the tree's leaf buffers of the apron registers were pushed out
# of the bank channel, up to 35 um from their registers, which then came
# 40 ps after the rest of their apron. A tree buffer whose loads all belong
# to one region's group joins that group at the centre of its loads.
# A buffer whose loads lie in two aprons was left at the channel's far end,
# 85 um from its driver, and its registers came 45 ps after the rest of
# their apron. Such a buffer joins the group that holds most of its loads.
set joined 0
set joined_shared 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "NULL"} {
        continue
    }
    set group_loads [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set group [$load getGroup]
        dict incr group_loads [expr {$group eq "NULL" ? "none" : [$group getName]}]
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    if {$loads == 0 || [dict exists $group_loads none]} {
        continue
    }
    set in_regions 1
    foreach name [dict keys $group_loads] {
        if {[[$block findGroup $name] getRegion] eq "NULL"} {
            set in_regions 0
        }
    }
    if {!$in_regions} {
        continue
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 [dict get $group_loads]]] 0]
    [$block findGroup $largest] addInst $inst
    $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
    incr joined
    if {[dict size $group_loads] > 1} {
        incr joined_shared
    }
}
detailed_placement
puts "Tree buffers moved into the region of their loads: $joined, $joined_shared of them with loads in more than one region"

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
        if {[[$inst getMaster] isBlock] && "apron_[sram_label [$inst getName]]" eq [$group getName]} {
            lappend aprons $group $inst
        }
    }
}
if {[llength $aprons] != 14} {
    error "cts: found [expr {[llength $aprons] / 2}] apron groups, expected 7"
}

proc sram_clock_gate {sram} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" "[sram_wrapper [$sram getName]].*"]
    if {[llength $gates] != 1} {
        error "cts: found [llength $gates] clock gates in the wrapper of [$sram getName]"
    }
    return $gates
}

# Smallest and largest arrival of the apron's registers after the SRAM's.
# Spare flip-flops in an apron hang on the ungated tree and are left out.
proc apron_differences {group sram corner} {
    set sram_arrival [clock_arrival [get_pins [$sram getName]/clk] $corner]
    set differences {}
    foreach inst [$group getInsts] {
        if {[$inst findITerm CLK] ne "NULL" && ![string match spare_* [$inst getName]]} {
            lappend differences [expr {[clock_arrival [sta::find_pin "[$inst getName]/CLK"] $corner] - $sram_arrival}]
        }
    }
    list [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]
}

proc apron_worst {group sram} {
    set worst 0.0
    foreach corner $::corners {
        lassign [apron_differences $group $sram $corner] low high
        set worst [expr {max($worst, abs($low), abs($high))}]
    }
    return $worst
}

proc largest_apron_difference {aprons} {
    set worst 0.0
    foreach {group sram} $aprons {
        set worst [expr {max($worst, [apron_worst $group $sram])}]
    }
    return $worst
}

proc insert_delay_buffer {pin name} {
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin \
        -buffer_name $name -net_name $name
    estimate_parasitics -placement
}

# The buffer's input net takes its loads back. The tool may append a
# number to the name it was given.
proc remove_delay_buffer {name} {
    set block  [ord::get_db_block]
    set found  [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "$name*"]
    if {[llength $found] != 1} {
        error "cts: found [llength $found] delay buffers named $name"
    }
    set buffer [$block findInst [lindex $found 0]]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

# The clock gate behind the tree's buffers at a register's clock pin
proc clock_gate_above {inst} {
    while 1 {
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set driver NULL
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "cts: no clock gate above [$inst getName]"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set inst $driver
    }
}

# Load unit gate. Every apron register hangs on it.
foreach inst [[lindex $aprons 0] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && ![string match spare_* [$inst getName]]} {
        set load_gate [clock_gate_above $inst]
        break
    }
}

# The tree builder put the first buffer behind it 42 um north of it, at
# one end of the spread of its leaf buffers, which stand by every SRAM, so
# the leaves of one apron came up to 60 ps apart. That buffer moves to the
# middle of its leaves' bounding box, which evens their wires, before the
# SRAM clocks are set against the aprons.
set gated_net [[$load_gate findITerm GCLK] getNet]
foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    set root [$iterm getInst]
    set low_x  Inf
    set low_y  Inf
    set high_x -Inf
    set high_y -Inf
    foreach load [[[$root findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        lassign [[$load getInst] getLocation] x y
        set low_x  [expr {min($low_x, $x)}]
        set low_y  [expr {min($low_y, $y)}]
        set high_x [expr {max($high_x, $x)}]
        set high_y [expr {max($high_y, $y)}]
    }
    if {$low_x ne "Inf"} {
        $root setLocation [expr {round(($low_x + $high_x) / 2.0)}] [expr {round(($low_y + $high_y) / 2.0)}]
        puts [format "Load unit gate: buffer %s moved to %.1f %.1f, the middle of its loads" [$root getName] \
                  [expr {($low_x + $high_x) / 2000.0}] [expr {($low_y + $high_y) / 2000.0}]]
    }
}
detailed_placement
estimate_parasitics -placement

# The aprons then lie near the mean arrival, and the SRAM lag below, which
# keeps each SRAM within the skew bound of its apron, stopped at 14 to
# 23 ps of its 30 ps in vdec, which left the bank read stage 92 ps above
# the tree stage. The gate therefore first takes delay buffers while its
# apron registers lie, on average at SS, more than half a buffer short of
# the lag aim after the mean.
proc apron_mean_offset {aprons} {
    set sum 0.0
    set count 0
    foreach {group sram} $aprons {
        foreach inst [$group getInsts] {
            if {[$inst findITerm CLK] ne "NULL" && ![string match spare_* [$inst getName]]} {
                set sum [expr {$sum + [clock_arrival [sta::find_pin "[$inst getName]/CLK"] slow]}]
                incr count
            }
        }
    }
    expr {$sum / $count - [mean_clock_arrival core_clk slow]}
}
set apron_aim 30.0
set apron_offset [apron_mean_offset $aprons]
set count 0
while {$count < 4 && $apron_offset < $apron_aim - 7.5} {
    insert_delay_buffer [get_pins "[$load_gate getName]/CLK"] clkdelay_apron_$count
    set apron_offset [apron_mean_offset $aprons]
    incr count
}
puts [format "Load unit gate: %d delay buffers ahead of the SRAM lag, aprons %.1f ps after the mean" $count $apron_offset]

# SRAM lag. The bank read stage starts at the SRAM clock. Behind ICGx5
# gates the SRAMs are clocked with the registers, which left that stage
# about 80 ps above the logic stages, so each SRAM clock is first set at
# least 30 ps after the mean arrival at the registers at SS, with whole
# delay buffers ahead of its gate. The weight buffers are only brought up
# to the mean arrival. Their read stage is not one of the stages held
# within 60 ps of each other, and a lag there comes off the hold slack of
# the 512 write-data pins, which held the least hold slack of the block.
# A buffer adds about 15 ps, so the last one is kept only where it brings
# the lag nearer the aim than it was without it, and only while the SRAM's
# apron registers stay within the tree's skew bound of it. The apron
# registers hang on the load unit's gate near the mean arrival, so a bank
# 34 to 45 ps after the mean put its aprons 31 to 34 ps ahead of it.
#
# A feature bank's lag moves slack from its read stage to its address
# stage. In release 3.1 the gather logic of vdec came out faster, and with
# the 30 ps aim one bank kept +258 ps on its read stage while another kept
# +165 ps on its address stage, 93 ps apart. Each feature bank therefore
# takes lag buffers only while its read stage keeps more slack than its
# address stage, by more than one buffer's shift of the two (about 20 ps).
proc bank_stage_slacks {sram} {
    set name [$sram getName]
    set address [lindex [find_timing_paths -to [get_pins $name/addr_in*] -path_delay max -group_path_count 1] 0]
    set read    [lindex [find_timing_paths -from [get_pins $name/clk] -path_delay max -group_path_count 1] 0]
    list [sta::time_sta_ui [$address slack]] [sta::time_sta_ui [$read slack]]
}
set sram_lag 30.0
set lag_apron_bound $max_skew
set bank_shift 20.0
foreach {group sram} $aprons {
    set name [sram_label [$sram getName]]
    set pin  [get_pins "[get_full_name [sram_clock_gate $sram]]/CLK"]
    set aim  [expr {[[$sram getMaster] getName] eq "fakeram7_64x256" ? 0.0 : $sram_lag}]
    set lag [expr {[clock_arrival [get_pins [$sram getName]/clk] slow] - [mean_clock_arrival core_clk slow]}]
    set count 0
    if {[[$sram getMaster] getName] eq $::feature_bank} {
        lassign [bank_stage_slacks $sram] address read
        while {$count < 4 && $read - $address > $bank_shift} {
            insert_delay_buffer $pin clklag_${name}_$count
            lassign [bank_stage_slacks $sram] trial_address trial_read
            set apron [apron_worst $group $sram]
            if {abs($trial_read - $trial_address) > abs($read - $address) || $apron > $lag_apron_bound} {
                remove_delay_buffer clklag_${name}_$count
                break
            }
            set address $trial_address
            set read    $trial_read
            incr count
        }
        set lag [expr {[clock_arrival [get_pins [$sram getName]/clk] slow] - [mean_clock_arrival core_clk slow]}]
        puts [format "SRAM %-24s %d lag buffers, %.1f ps after the mean, address %.1f ps, read %.1f ps" \
                  [$sram getName] $count $lag $address $read]
        continue
    }
    while {$count < 4 && $lag < $aim} {
        insert_delay_buffer $pin clklag_${name}_$count
        set trial [expr {[clock_arrival [get_pins [$sram getName]/clk] slow] - [mean_clock_arrival core_clk slow]}]
        set apron [apron_worst $group $sram]
        if {$aim - $lag < $trial - $aim || $apron > $lag_apron_bound} {
            remove_delay_buffer clklag_${name}_$count
            puts [format "SRAM %-24s lag buffer %d taken out: %.1f ps after the mean, apron %.1f ps" \
                      [$sram getName] $count $trial $apron]
            break
        }
        set lag $trial
        incr count
    }
    puts [format "SRAM %-24s %d lag buffers, %.1f ps after the mean" [$sram getName] $count $lag]
}

# Registers on port paths, which the sign-off command holds within 5% of
# the period of the mean arrival at every corner. The load unit's gate
# follows the SRAM clocks, and its delay buffers keep every port register
# within that bound less 5 ps, and the stage stops if one lies past the
# bound.
set data_inputs [get_ports -filter "direction == input" {ld_* res_ready ahb_* scan_in*}]
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {![get_property $cell is_sequential] || [string match {ICG*} [get_property $cell ref_name]]
        || [string match fakeram* [get_property $cell ref_name]]} {
        continue
    }
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] == 1 && "core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        dict set port_registers [get_full_name $pin] $pin
    }
}
set port_bound [expr {0.05 * $core_period}]
set port_aim   [expr {$port_bound - 5.0}]

# Largest distance of a port register's clock from the mean, both corners
proc port_register_offset {{where ""}} {
    set worst 0.0
    set worst_at none
    foreach corner $::corners {
        set mean [mean_clock_arrival core_clk $corner]
        dict for {name pin} $::port_registers {
            set offset [expr {abs([clock_arrival $pin $corner] - $mean)}]
            if {$offset > $worst} {
                set worst $offset
                set worst_at "$name at $corner"
            }
        }
    }
    if {$where ne ""} {
        upvar $where found
        set found $worst_at
    }
    return $worst
}

# Load unit gate. Every apron register hangs on it, so it gets delay
# buffers at its clock input as long as each lowers the largest difference
# between an apron and its SRAM, over all aprons and both corners, and
# keeps the port registers within their bound. A buffer that does not is
# taken out again.
set load_pin  [get_pins "[$load_gate getName]/CLK"]
set worst [largest_apron_difference $aprons]
set port_start [port_register_offset port_start_at]
puts [format "Port registers before the load unit gate's buffers: %.1f ps from the mean at %s" $port_start $port_start_at]
set count 0
for {set step 0} {$step < 4} {incr step} {
    insert_delay_buffer $load_pin clkdelay_load_$step
    set trial [largest_apron_difference $aprons]
    if {$trial >= $worst || [port_register_offset] > max($port_aim, $port_start)} {
        remove_delay_buffer clkdelay_load_$step
        break
    }
    set worst $trial
    incr count
}
puts [format "Load unit gate %s: %d delay buffers, largest apron difference %.1f ps" [$load_gate getName] $count $worst]

# Each SRAM whose apron is still clocked after it gets more delay buffers
# ahead of its gate in the same way, one SRAM at a time. Ahead of the gate
# they delay its latch as well, so the enable keeps its setup time.
foreach {group sram} $aprons {
    set name  [sram_label [$sram getName]]
    set pin   [get_pins "[get_full_name [sram_clock_gate $sram]]/CLK"]
    set worst [apron_worst $group $sram]
    set count 0
    for {set step 0} {$step < 6} {incr step} {
        lassign [apron_differences $group $sram slow] low high
        if {$high <= 0} {
            break
        }
        insert_delay_buffer $pin clkdelay_${name}_$step
        set trial [apron_worst $group $sram]
        if {$trial >= $worst} {
            remove_delay_buffer clkdelay_${name}_$step
            break
        }
        set worst $trial
        incr count
    }
    puts [format "SRAM %-24s %d delay buffers, largest apron difference %.1f ps" [$sram getName] $count $worst]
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
        if {[$inst findITerm CLK] ne "NULL" && ![string match spare_* [$inst getName]]} {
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
            foreach pin $registers difference $differences {
                if {abs($difference) > $pair_bound} {
                    puts [format "    %-48s %7.1f ps  clock net %s" [get_full_name $pin] $difference \
                              [get_full_name [get_nets -of_objects $pin]]]
                }
            }
        }
    }
}
if {$pair_faults > 0} {
    error "cts: $pair_faults aprons have a launch register over $pair_bound ps from its SRAM's clock"
}

set port_offset [port_register_offset port_worst]
puts [format "\nPort registers: %d, largest distance from the mean %.1f ps at %s, bound %.2f ps" \
          [dict size $port_registers] $port_offset $port_worst $port_bound]
if {$port_offset > $port_bound} {
    error "cts: a port register lies [format %.1f $port_offset] ps from the mean arrival, over $port_bound ps"
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one. With scan_en
# free, the shift paths get their hold buffers too.
# The setup margin, with the stage margins on the ends of the stages
# between the banks and the accumulators, brings those stages near the bank
# read stage, which starts at the SRAM clock-to-output (setup.tcl). The
# stage margins stay set through hold repair, which keeps setup slack down
# to its own margin, so that its buffers keep those ends at their target.
set setup_margin $stage_margin
set hold_margin $hold_margin_placed
# Setup is repaired in functional mode. With scan_en free, repair spent
# its rounds on the scan-enable paths, which only the 100 MHz shift mode
# times, and left the pipeline stages short of the margin by chance.
set_case_analysis 0 [get_ports scan_en]
report_stage_table "Stage table after the tree, before repair (placement estimates)"
apply_stage_margins $stage_margins
repair_timing -setup -setup_margin $setup_margin

# Hold repair keeps 30 ps more than the setup margin, so that its buffers
# go on short branches and not on the enable and address paths into the
# SRAMs, which the SRAM lag gives hold misses at FF.
set wrapper_nets [sram_wrapper_nets]
set_dont_touch $wrapper_nets
hold_repair -hold_margin $hold_margin -setup_margin [expr {$setup_margin + 30}]
unset_dont_touch $wrapper_nets
release_stage_margins
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_table "Stage table after the tree stage's setup and hold repair (placement estimates)"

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
