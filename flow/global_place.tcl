# ==========================================================================
# global_place.tcl: timing-driven global placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flip-flops come in after the floorplan.
global_connect

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# A target of 0.60 keeps each band under its limit of 65%, with room for
# the buffers that repair adds in the MAC band.
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_band_densities $block
report_worst_slack -max -digits 1
report_tns -digits 1

write_db  $stage_out
write_def [file rootname $stage_out].def

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

set faults {}

# Constraints that match nothing
foreach line [split $sdc_messages "\n"] {
    if {[string match {*WARNING*} $line]} {
        lappend faults "constraints: $line"
    }
}

# Endpoints without a setup check. The reset ports are cut for hold alone,
# so an endpoint that only lacks a hold check is not counted.
with_output_to_variable setup_report { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
foreach line [lrange [split $setup_report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    if {$endpoint eq "" || [get_property $endpoint slack_max] > 1e20} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained] > 0} {
    lappend faults "timing: [llength $unconstrained] endpoints without a setup check, such as [lrange $unconstrained 0 4]"
}

# Macros inside the die, on the grid, fixed and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die  [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name: outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name: off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name: overlaps [$other getName]"
        }
    }
}

# Supply pins on their nets
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    lappend faults "supply: $unconnected supply pins on no net"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend faults "supply: $net_name grid: $message"
    }
}

foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults] > 0} {
    error "global placement: [llength $faults] faults"
}
