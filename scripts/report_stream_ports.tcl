# ==========================================================================
# report_stream_ports.tcl: stream port groups, slack and clock arrival
# ==========================================================================

foreach name {CHECK_LAYOUT REPORT_FILE CORE_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL    stream_ports: $name is not set"
        exit 1
    }
}
# Parasitics of sign-off in CHECK_SPEF_DIR at each corner, or estimated
# from the placement where it is not set
set spef_files {}
set estimated [expr {![info exists ::env(CHECK_SPEF_DIR)] || $::env(CHECK_SPEF_DIR) eq ""}]
foreach {corner tag} {slow SS typical TT fast FF} {
    dict set spef_files $corner [expr {$estimated ? "" : [file join $::env(CHECK_SPEF_DIR) $tag.spef]}]
}
foreach path [concat $::env(CHECK_LAYOUT) [dict values $spef_files]] {
    if {$path ne "" && ![file exists $path]} {
        puts "FAIL    stream_ports: no such file: $path"
        exit 1
    }
}

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

# The three corners of sign-off, the functional constraints of the grade
# that CORE_PERIOD names and scan_en held low. The reference register of
# the port budgets is the one nearest the mean at every corner here, while
# sign-off takes one for each corner, so a reading can differ from its own
# by a few ps. The constraints choose that register from the clock
# arrivals at the time they are read, which is before the parasitics, on
# arrivals without wires: chosen so, on vdec's routed layout it launched
# the inputs 12 ps later at SS and 9 ps later at FF than the register
# chosen on the parasitics (run 36). They are therefore read again after
# the parasitics, and every constraint is set anew.
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
set ::env(STAGE_IN)         $::env(CHECK_LAYOUT)
set ::env(STAGE_OUT)        ""
set ::env(CORNERS)          [dict keys $spef_files]
set ::env(SDC_FILE)         [file join [file dirname [info script]] .. constraints vdec_func.sdc]
if {![info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::env(CLOCK_TREE_BUILT) 1
}
set ::env(SCAN_ENABLE_FREE) 0
source [file join [file dirname [info script]] .. flow setup.tcl]
if {$estimated} {
    estimate_parasitics -placement
} else {
    dict for {corner path} $spef_files {
        read_spef -corner $corner $path
    }
}
read_sdc $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Clock arrival at the port registers
# --------------------------------------------------------------------------

# Arrival at a clock pin at one corner, midway between early and late, as
# the port budgets count it
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "stream_ports: no rising arrival of core_clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

source /opt/signoff/sdc.tcl

# Registers and clock gates that a group's ports reach in one stage
proc port_registers {ports direction} {
    if {$direction eq "input"} {
        set cells [get_fanout -from $ports -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $ports -startpoints_only -only_cells]
    }
    set found {}
    foreach cell $cells {
        if {[get_property $cell is_macro]} {
            continue
        }
        set master [get_property $cell ref_name]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {$clock_pin eq ""} {
            continue
        }
        lappend found [list [get_full_name $cell] $master [lindex $clock_pin 0]]
    }
    return $found
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

set groups {
    res_ready input  {res_ready}
    ld_valid  input  {ld_valid}
    ld_data   input  {ld_data[*]}
    res_valid output {res_valid}
    res_data  output {res_data[*]}
    ld_ready  output {ld_ready}
}

set report [open $::env(REPORT_FILE) w]
puts $report "# Stream port groups, core_clk period $::env(CORE_PERIOD) ps, times in ps"
puts $report "# mean CORNER MEAN_ARRIVAL"
puts $report "# slack GROUP DIRECTION CORNER CHECK SLACK OFFSET START END (OFFSET: clock of the port register on the path against the mean)"
puts $report "# clock GROUP CORNER REGISTERS GATES EARLIEST LATEST (against the mean; gates are clock gates)"

foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    puts $report [format "mean %s %.2f" $corner $mean]
    foreach {name direction patterns} $groups {
        set ports [get_ports $patterns]
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $ports -path_delay $delay -corner $corner -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $ports -path_delay $delay -corner $corner -group_path_count 1]
            }
            set path [lindex $paths 0]
            if {$path eq "" || [$path is_unconstrained]} {
                puts $report "slack $name $direction $corner $check none"
                continue
            }
            set start [get_full_name [[$path startpoint] pin]]
            set end   [get_full_name [$path endpoint]]

            # Clock of the port register at the path's inner end
            set inner [expr {$direction eq "input" ? [$path endpoint] : [[$path startpoint] pin]}]
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $inner] -filter "is_clock"]
            set offset [expr {$clock_pin eq "" ? 0.0 : [clock_pin_arrival [lindex $clock_pin 0] $corner] - $mean}]
            puts $report [format "slack %s %s %s %s %.2f %.2f %s %s" $name $direction $corner $check \
                [sta::time_sta_ui [$path slack]] $offset $start $end]
        }

        set registers 0
        set gates     0
        set offsets   {}
        foreach entry [port_registers $ports $direction] {
            lassign $entry cell master pin
            if {[string match ICG* $master]} {
                incr gates
            } else {
                incr registers
            }
            lappend offsets [expr {[clock_pin_arrival $pin $corner] - $mean}]
        }
        if {$offsets eq ""} {
            puts $report "clock $name $corner 0 0 - -"
        } else {
            puts $report [format "clock %s %s %d %d %.2f %.2f" $name $corner $registers $gates \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
}
puts $report "end"
close $report
puts "Stream port groups written to $::env(REPORT_FILE)"
