# ==========================================================================
# report_clock_tree.tcl: clock tree cells, leakage and insertion
# ==========================================================================

foreach name {CHECK_LAYOUT CHECK_SPEF CHECK_CORNER REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL    clock_tree: $name is not set"
        exit 1
    }
}
foreach name {CHECK_LAYOUT CHECK_SPEF} {
    if {![file exists $::env($name)]} {
        puts "FAIL    clock_tree: no such file: $::env($name)"
        exit 1
    }
}

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

# One corner a session, since with several loaded the arrivals of one
# corner can take delays of another. The constraints are read again after
# the parasitics, so that the port delays' reference register is chosen
# on them (flow/mode_constraints.tcl).
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
set ::env(STAGE_IN)         $::env(CHECK_LAYOUT)
set ::env(STAGE_OUT)        ""
set ::env(CORNERS)          $::env(CHECK_CORNER)
set ::env(SDC_FILE)         constraints/vdec_func.sdc
set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] .. flow setup.tcl]
read_spef $::env(CHECK_SPEF)
read_sdc $::env(SDC_FILE)

set corner [lindex $corners 0]
set scene  [sta::cmd_scene]
set report [open $::env(REPORT_FILE) w]
puts $report "# Clock tree of [file tail $::env(CHECK_LAYOUT)] at [dict get $corner_tags $corner], parasitics of [file tail $::env(CHECK_SPEF)]"

# --------------------------------------------------------------------------
# Load stream valid
# --------------------------------------------------------------------------

# ld_valid ends at the enable of the load unit's clock gate, which is
# checked at the gate's own clock pin, and at the load unit's registers.
# Setup of both ends is read at the slow corner with the derates. The
# capture clock is its early arrival, and the setup column holds the
# library's setup time less the reconvergence credit.
if {$corner eq "slow"} {
    puts $report "\n# ld_valid at a period of [format %.0f $core_period] ps: end arrival required slack capture_clock setup (ps)"
    set paths [find_timing_paths -from [get_ports ld_valid] -path_delay max -group_path_count 2 -endpoint_path_count 1]
    foreach path $paths {
        set end      [get_property $path endpoint]
        set cell     [get_cells -of_objects $end]
        set clock    [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        if {[llength $clock] != 1} {
            set clock [get_pins "[get_full_name $cell]/CLK"]
        }
        set capture  [get_property $clock arrival_min_rise]
        set required [get_property $path required]
        puts $report [format "%-38s %8.1f %8.1f %8.1f %8.1f %8.1f" [get_full_name $end] [get_property $path arrival] \
                          $required [get_property $path slack] $capture [expr {$core_period + $capture - 30.0 - $required}]]
    }
}

# The figures below are read without the derates of the constraints.
unset_timing_derate

# --------------------------------------------------------------------------
# Tree cells and their leakage
# --------------------------------------------------------------------------

# A tree cell drives a clock net. The tree builder's buffers, the delay
# buffers ahead of the SRAM and load unit gates, and the gates themselves
# are counted apart.
proc cell_kind {name master} {
    if {[string match ICG* $master]} {
        return gates
    }
    if {[string match clklag_* $name] || [string match clkdelay_* $name]} {
        return delay_buffers
    }
    if {[string match clkbuf_* $name]} {
        return tree_buffers
    }
    return other
}

set block [ord::get_db_block]
set kinds {tree_buffers delay_buffers gates other}
foreach kind $kinds {
    dict set count $kind 0
    dict set leakage $kind 0.0
    dict set masters $kind {}
}
foreach inst [$block getInsts] {
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$clocked} {
        continue
    }
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set kind   [cell_kind $name $master]
    set power  [sta::instance_power [get_cells $name] $scene]
    dict incr count $kind
    dict set leakage $kind [expr {[dict get $leakage $kind] + [lindex $power 2]}]
    dict set masters $kind [lsort -unique [concat [dict get $masters $kind] [regsub {^[^_]+_ASAP7_75t_} $master ""]]]
}

# Total leakage from the design's power, SRAM views included, and that of
# the standard cells alone. The groups are total, sequential, combinational,
# clock, macro and pad, each as internal, switching, leakage and total.
set groups [sta::design_power $scene]
set design_leakage [lindex $groups 2]
set cell_leakage   [expr {$design_leakage - [lindex $groups 18]}]
set tree_leakage 0.0
puts $report "\n# kind count leakage_uW percent_of_design percent_of_cells flavors"
foreach kind $kinds {
    set value [dict get $leakage $kind]
    set tree_leakage [expr {$tree_leakage + $value}]
    puts $report [format "%-14s %5d %10.3f %8.3f %8.3f  %s" $kind [dict get $count $kind] [expr {$value * 1e6}] \
                      [expr {100.0 * $value / $design_leakage}] [expr {100.0 * $value / $cell_leakage}] \
                      [join [dict get $masters $kind] ,]]
}
puts $report [format "%-14s %5s %10.3f %8.3f %8.3f" tree_total "" [expr {$tree_leakage * 1e6}] \
                  [expr {100.0 * $tree_leakage / $design_leakage}] [expr {100.0 * $tree_leakage / $cell_leakage}]]
puts $report [format "%-14s %5s %10.3f %8.3f %8.3f" cells "" [expr {$cell_leakage * 1e6}] \
                  [expr {100.0 * $cell_leakage / $design_leakage}] 100.0]
puts $report [format "%-14s %5s %10.3f %8.3f" design "" [expr {$design_leakage * 1e6}] 100.0]

# The same tree in RVT buffers of the same sizes, for the leakage that the
# SLVT tree costs. The cells are swapped back at once.
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[cell_kind [$inst getName] $master] eq "tree_buffers" && [string match *_SL $master]} {
        lappend swapped [$inst getName] $master
    }
}
set rvt_leakage 0.0
foreach {name master} $swapped {
    replace_cell [get_cells $name] [regsub {_SL$} $master _R]
    set rvt_leakage [expr {$rvt_leakage + [lindex [sta::instance_power [get_cells $name] $scene] 2]}]
}
foreach {name master} $swapped {
    replace_cell [get_cells $name] $master
}
puts $report [format "%-14s %5d %10.3f %8.3f %8.3f" tree_as_rvt [expr {[llength $swapped] / 2}] [expr {$rvt_leakage * 1e6}] \
                  [expr {100.0 * $rvt_leakage / $design_leakage}] [expr {100.0 * $rvt_leakage / $cell_leakage}]]

# --------------------------------------------------------------------------
# Insertion delay and skew
# --------------------------------------------------------------------------

# Arrival of the rising edge at each clock pin, late and early, from the
# clock port. Skew is the spread of the late arrivals over the registers.
proc arrival_figures {pins} {
    set late  [lmap pin $pins { get_property $pin arrival_max_rise }]
    set early [lmap pin $pins { get_property $pin arrival_min_rise }]
    set sum 0.0
    foreach value $late {
        set sum [expr {$sum + $value}]
    }
    list [llength $pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] \
        [expr {$sum / [llength $late]}] [tcl::mathfunc::max {*}$late]
}

puts $report "\n# clock sinks count early_min late_min late_mean late_max skew (ps)"
foreach clock {core_clk fab_clk} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} {
            lappend srams $pin
        } elseif {![string match ICG* [get_property $cell ref_name]]} {
            lappend registers $pin
        }
    }
    foreach {sinks pins} [list registers $registers srams $srams] {
        if {[llength $pins] == 0} {
            continue
        }
        lassign [arrival_figures $pins] number early_min late_min late_mean late_max
        puts $report [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $sinks $number \
                          $early_min $late_min $late_mean $late_max [expr {$late_max - $late_min}]]
    }
}

# Skew between launching and capturing registers, as the timer reads it
with_output_to_variable skew_text { report_clock_skew -setup -digits 1 }
puts $report "\n# report_clock_skew -setup"
puts $report [string trim $skew_text]

# --------------------------------------------------------------------------
# Load unit gate
# --------------------------------------------------------------------------

# Clock arrival at the gate against that at the registers of the load unit
set gate_clock  [get_pins ${::unit_prefix}u_load.load_gate.gate/CLK]
set gate_output [get_nets -of_objects [get_pins ${::unit_prefix}u_load.load_gate.gate/GCLK]]
set behind {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    set cell [get_cells -of_objects $pin]
    if {[string match ${::unit_prefix}u_load.* [get_full_name $cell]] && ![string match ICG* [get_property $cell ref_name]]} {
        lappend behind $pin
    }
}
puts $report "\n# load unit gate and registers: pin late_arrival (ps)"
puts $report [format "%-28s %8.1f" gate_clock_pin [get_property $gate_clock arrival_max_rise]]
puts $report [format "%-28s %8.1f" gate_output [get_property [get_pins ${::unit_prefix}u_load.load_gate.gate/GCLK] arrival_max_rise]]
lassign [arrival_figures $behind] number early_min late_min late_mean late_max
puts $report [format "%-28s %8.1f (%d registers of u_load, %.1f to %.1f)" load_registers_mean $late_mean $number $late_min $late_max]

puts $report "\n# end"
close $report
puts "INFO    clock_tree: [dict get $corner_tags $corner] written to [file tail $::env(REPORT_FILE)]"
