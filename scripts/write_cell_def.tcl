# ==========================================================================
# write_cell_def.tcl: routed layout as a DEF without filler cells
# ==========================================================================

# The floorplan check reads band densities of the placed cells, which the
# fillers of a routed layout would bring to 100%.
source [file join [file dirname [info script]] read_layout.tcl]

read_layout $::env(CHECK_LAYOUT)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Filler cells left out: $removed"
write_def $::env(DEF_FILE)
