# ==========================================================================
# report_port_groups.tcl: worst port slack of each interface group
# ==========================================================================

foreach name {CHECK_LAYOUT CHECK_SPEF CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL    port_groups: $name is not set"
        exit 1
    }
}

# One corner per session, the hand-off constraints of the functional mode
set ::env(STAGE_IN)         $::env(CHECK_LAYOUT)
set ::env(STAGE_OUT)        ""
set ::env(CORNERS)          $::env(CHECK_CORNER)
set ::env(SDC_FILE)         $::env(CHECK_SDC)
set ::env(CLOCK_TREE_BUILT) 1
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
source [file join [file dirname [info script]] .. flow setup.tcl]
read_spef $::env(CHECK_SPEF)

set delay [expr {$::env(CHECK_CORNER) eq "fast" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

set groups {
    "load stream inputs"    {in  {ld_valid ld_data[*]}}
    "load stream ready"     {out {ld_ready}}
    "result stream outputs" {out {res_valid res_data[*]}}
    "result stream ready"   {in  {res_ready}}
    "AHB-Lite inputs"       {in  {ahb_haddr[*] ahb_hwdata[*] ahb_htrans[*] ahb_hsize[*] ahb_hwrite ahb_hsel ahb_hready}}
    "AHB-Lite outputs"      {out {ahb_hrdata[*] ahb_hreadyout ahb_hresp}}
    "irq"                   {out {irq}}
}

puts [format "# Worst %s slack of each port group, %s corner, %s" $check $::env(CHECK_CORNER) [file tail $::env(CHECK_SPEF)]]
puts [format "%-24s %10s  %s" group "slack (ps)" "worst path"]
foreach {group entry} $groups {
    lassign $entry direction patterns
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set paths [find_timing_paths -path_delay $delay -from $ports -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $delay -to $ports -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
        puts "FAIL    port_groups: no timed path for $group"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "%-24s %10.1f  %s -> %s" $group [sta::time_sta_ui [$path slack]] \
              [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
