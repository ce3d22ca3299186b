# ==========================================================================
# report_hold_extraction.tcl: hold at FF on two extractions
# ==========================================================================

foreach name {CHECK_LAYOUT FLOW_SPEF SIGNOFF_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL    hold_extraction: $name is not set or names no file"
        exit 1
    }
}
set end_count [expr {[info exists ::env(END_COUNT)] ? $::env(END_COUNT) : 100}]

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

# Functional mode at FF, with scan_en held low as in sign-off
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
set ::env(STAGE_IN)         $::env(CHECK_LAYOUT)
set ::env(STAGE_OUT)        ""
set ::env(CORNERS)          fast
set ::env(SCAN_ENABLE_FREE) 0
set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] .. flow setup.tcl]

# Worst hold slack at each end, by end pin
proc hold_ends {count} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        dict set ends [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
    }
    return $ends
}

proc hold_at {pin} {
    set paths [find_timing_paths -path_delay min -to [get_pins -quiet $pin] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        set paths [find_timing_paths -path_delay min -to [get_ports -quiet $pin] -group_path_count 1 -endpoint_path_count 1]
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# --------------------------------------------------------------------------
# Both extractions at the same ends
# --------------------------------------------------------------------------

# The ends are the hold-critical ones of the sign-off extraction.
read_spef $::env(SIGNOFF_SPEF)
set signoff_ends [hold_ends $end_count]

read_spef $::env(FLOW_SPEF)
set rows {}
dict for {pin signoff_slack} $signoff_ends {
    set flow_slack [hold_at $pin]
    lappend rows [list $pin $flow_slack $signoff_slack [expr {$flow_slack - $signoff_slack}]]
}

puts [format "%-56s %10s %10s %10s" "end (worst $end_count at FF)" flow signoff difference]
foreach row [lrange [lsort -real -index 2 $rows] 0 19] {
    puts [format "%-56s %10.2f %10.2f %+10.2f" {*}$row]
}

set differences [lmap row $rows { lindex $row 3 }]
set largest [tcl::mathfunc::max {*}$differences]
set smallest [tcl::mathfunc::min {*}$differences]
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$differences]] / [llength $differences]}]
puts [format "\nINFO    hold_extraction: the flow's extraction reads hold %+.2f to %+.2f ps (mean %+.2f) against sign-off's at %d hold-critical ends, worst sign-off hold %.2f ps" \
          $smallest $largest $mean [llength $rows] [tcl::mathfunc::min {*}[dict values $signoff_ends]]]
