# ==========================================================================
# timing_view.tcl: Liberty model of one corner
# ==========================================================================

# The session holds one corner (CORNERS), because with several loaded the
# model takes delays of the wrong one. The constraints have no driving
# cells, which the model would otherwise count into every arc, and scan_en
# stays free, so that the shift arcs are kept.
source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $corners 0]
read_spef $::env(SPEF_FILE)

close [file tempfile model_file timing_view.lib]
write_timing_model -library_name ${::block_name}_$corner -cell_name $::block_name $model_file
set channel [open $model_file]
set model [read $channel]
close $channel
file delete $model_file

# --------------------------------------------------------------------------
# Area, leakage and comment
# --------------------------------------------------------------------------

# The writer gives the cell area of the netlist and no leakage. A hard
# macro takes the area of its die, and the leakage of the corner is added
# in the library's unit of 1 pW.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set leakage [format %.0f [expr {[lindex [sta::design_power] 2] * 1e12}]]

if {![regsub {\n(\s*)area : [0-9.]+;\n} $model "\n\\1area : $area;\n\\1cell_leakage_power : $leakage;\n" model]} {
    error "timing_view: no cell area in the written model"
}
if {[string first "leakage_power_unit : 1pW;" $model] < 0} {
    error "timing_view: the model's leakage unit is not 1 pW"
}

# The SRAMs have a typical view only, which is read at every corner.
set comment "Routed $::block_name at [dict get $corner_tags $corner]. The SRAM macros are timed and their leakage counted from their typical view at every corner."
if {![regsub {\n(\s*)comment : "[^"]*";} $model "\n\\1comment : \"$comment\";" model]} {
    error "timing_view: no comment in the written model"
}

set channel [open $stage_out w]
puts -nonewline $channel $model
close $channel
