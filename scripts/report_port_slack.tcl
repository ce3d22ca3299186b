# ==========================================================================
# report_port_slack.tcl: setup and hold slack at each port, one corner
# ==========================================================================

foreach name {CHECK_LAYOUT CHECK_SPEF CHECK_SDC REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL    port_slack: $name is not set"
        exit 1
    }
}
foreach name {CHECK_LAYOUT CHECK_SPEF CHECK_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL    port_slack: no such file: $::env($name)"
        exit 1
    }
}
set corner [expr {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne "" ? $::env(CHECK_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    puts "FAIL    port_slack: CHECK_CORNER is $corner, not slow or fast"
    exit 1
}

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

# One corner per session, because with both loaded the fast view takes
# delays of the slow one. The hand-off constraints are read with
# propagated clocks on the routed parasitics of that corner.
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
set ::env(STAGE_IN)         $::env(CHECK_LAYOUT)
set ::env(STAGE_OUT)        ""
set ::env(CORNERS)          $corner
set ::env(SDC_FILE)         $::env(CHECK_SDC)
set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] .. flow setup.tcl]
read_spef $::env(CHECK_SPEF)

# The timing model is written with scan_en free, so that its shift arcs
# are kept. The hand-off constraints hold it low, which is lifted here to
# time the same paths as the model.
unset_case_analysis [get_ports scan_en]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clock ports and mean register arrival
# --------------------------------------------------------------------------

# Every input has a driving cell in the hand-off constraints, the clock
# ports too, and the model has none. The delay of a clock port's driver is
# read at the loads of its net, because the port itself shows no arrival.
set report [open $::env(REPORT_FILE) w]
puts $report "# Port slack, $corner corner, parasitics of [file tail $::env(CHECK_SPEF)]"
puts $report "# corner NAME"
puts $report "# clock NAME PORT EARLY LATE SLEW (ps)"
puts $report "# mean CLOCK ARRIVAL (ps, mean register arrival from the clock source)"
puts $report "# input NAME CLOCK setup|hold SLACK PORT_ARRIVAL SLEW CRPR (ps)"
puts $report "# output NAME CLOCK setup|hold SLACK CAPTURE_LATENCY CRPR (ps)"
puts $report "# NAME - none: no path to or from a register of any clock"
puts $report "# end: the report is complete"
puts $report "corner $corner"

set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
foreach clock $clocks {
    set port  [lindex [get_property [get_clocks $clock] sources] 0]
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
    set late  [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    puts $report [format "clock %s %s %.2f %.2f %.2f" $clock [get_full_name $port] $early $late \
        [get_property $port slew_max_rise]]
}
foreach clock $clocks {
    puts $report [format "mean %s %.2f" $clock [mean_clock_arrival $clock]]
}

# --------------------------------------------------------------------------
# Worst path per port, clock and check
# --------------------------------------------------------------------------

set clock_ports [lmap clock $clocks { get_full_name [lindex [get_property [get_clocks $clock] sources] 0] }]
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
foreach name $ports {
    if {$name in $clock_ports} {
        continue
    }
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set timed 0
    foreach clock $clocks {
        foreach {check delay slew} {setup max slew_max hold min slew_min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
            } else {
                set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 1]
            }
            set path [lindex $paths 0]
            if {$path eq "" || [$path is_unconstrained]} {
                continue
            }
            set timed 1
            set slack [sta::time_sta_ui [$path slack]]
            set crpr  [sta::time_sta_ui [$path crpr]]
            if {$direction eq "input"} {
                set start [lindex [$path points] 0]
                puts $report [format "input %s %s %s %.2f %.2f %.2f %.2f" $name $clock $check $slack \
                    [sta::time_sta_ui [$start arrival]] [get_property $port $slew] $crpr]
            } else {
                puts $report [format "output %s %s %s %.2f %.2f %.2f" $name $clock $check $slack \
                    [sta::time_sta_ui [$path target_clk_delay]] $crpr]
            }
        }
    }
    if {!$timed} {
        puts $report "$direction $name - none"
    }
}
puts $report "end"
close $report
puts "Port slack at the $corner corner written to $::env(REPORT_FILE)"
