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
# wires, at the slow corner.
set max_skew 30
set max_slew 50
clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew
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
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder hangs each SRAM on a leaf buffer of its own within the
# register tree. An SRAM clocked early would cost hold buffers and widen
# the stage spread, so each arrival is held here to the skew bound.
puts [format "\n%-24s %-8s %10s %10s %10s" sram corner arrival registers offset]
set sram_faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    foreach corner $corners {
        with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "cts: no core_clk arrival at [get_full_name $pin]"
        }
        set arrival [expr {($early + $late) / 2}]
        set mean    [mean_clock_arrival core_clk $corner]
        set offset  [expr {$arrival - $mean}]
        puts [format "%-24s %-8s %10.1f %10.1f %10.1f" [$inst getName] $corner $arrival $mean $offset]
        if {abs($offset) > $max_skew} {
            incr sram_faults
        }
    }
}
if {$sram_faults > 0} {
    error "cts: $sram_faults SRAM clock arrivals lie over $max_skew ps from the registers' mean"
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one. With scan_en
# free, the shift paths get their hold buffers too.
# The setup margin brings the register-launched stages of the convolution
# pipeline near the bank read stage, whose routed slack is about 360 ps.
set setup_margin 300
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
