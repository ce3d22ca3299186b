# ==========================================================================
# report_port_slack.tcl: setup slack at each port, routed layout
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

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

# The hand-off constraints at the slow corner, with propagated clocks on
# the routed parasitics
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
set ::env(STAGE_IN)         $::env(CHECK_LAYOUT)
set ::env(STAGE_OUT)        ""
set ::env(CORNERS)          slow
set ::env(SDC_FILE)         $::env(CHECK_SDC)
set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] .. flow setup.tcl]
read_spef $::env(CHECK_SPEF)

# The timing model is written with scan_en free, so that its shift arcs
# are kept. The hand-off constraints hold it low, which is lifted here to
# time the same paths as the model.
unset_case_analysis [get_ports scan_en]

# --------------------------------------------------------------------------
# Clock ports
# --------------------------------------------------------------------------

# Every input has a driving cell in the hand-off constraints, the clock
# ports too, and the model has none. The delay of a clock port's driver is
# read at the loads of its net, because the port itself shows no arrival.
set report [open $::env(REPORT_FILE) w]
puts $report "# Setup slack at the ports, slow corner, parasitics of [file tail $::env(CHECK_SPEF)]"
puts $report "# clock NAME PORT EARLY LATE SLEW (ps)"
puts $report "# input NAME CLOCK SLACK PORT_ARRIVAL SLEW (ps)"
puts $report "# output NAME CLOCK SLACK CAPTURE_LATENCY CRPR (ps)"
puts $report "# NAME - none: no path to or from a register of any clock"
puts $report "# end: the report is complete"

set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
foreach clock $clocks {
    set port  [lindex [get_property [get_clocks $clock] sources] 0]
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
    set late  [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    puts $report [format "clock %s %s %.2f %.2f %.2f" $clock [get_full_name $port] $early $late \
        [get_property $port slew_max_rise]]
}

# --------------------------------------------------------------------------
# Worst path per port and clock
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
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max -group_path_count 1]
        } else {
            set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max -group_path_count 1]
        }
        set path [lindex $paths 0]
        if {$path eq "" || [$path is_unconstrained]} {
            continue
        }
        set timed 1
        set slack [sta::time_sta_ui [$path slack]]
        if {$direction eq "input"} {
            set start [lindex [$path points] 0]
            puts $report [format "input %s %s %.2f %.2f %.2f" $name $clock $slack \
                [sta::time_sta_ui [$start arrival]] [get_property $port slew_max]]
        } else {
            puts $report [format "output %s %s %.2f %.2f %.2f" $name $clock $slack \
                [sta::time_sta_ui [$path target_clk_delay]] [sta::time_sta_ui [$path crpr]]]
        }
    }
    if {!$timed} {
        puts $report "$direction $name - none"
    }
}
puts $report "end"
close $report
puts "Port slack written to $::env(REPORT_FILE)"
