# ==========================================================================
# abstract.tcl: LEF abstract of the final layout
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# Each routing layer in use is blocked over the whole die, apart from the
# pins, so the abstract is independent of the routing inside.
close [file tempfile raw_file abstract.lef]
write_abstract_lef -bloat_occupied_layers $raw_file
set channel [open $raw_file]
set raw [read $channel]
close $channel
file delete $raw_file

# --------------------------------------------------------------------------
# Obstructions
# --------------------------------------------------------------------------

# The writer also blocks M8, M9 and the implant layers over the whole die,
# which covers the M9 supply pins and leaves the top no room above M7.
# Only the signal layers keep their full blockage, M8 is blocked by its
# straps alone, and M9 holds nothing but the supply pins.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set strap_layer    M8

if {![regexp {\n  OBS\n(.*?)\n  END\n} $raw -> obstructions]} {
    error "abstract: no OBS section in the written LEF"
}
set kept {}
set layer ""
foreach line [split $obstructions \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer in $blocked_layers} {
            lappend kept $line
        }
    } elseif {$layer in $blocked_layers} {
        lappend kept $line
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
                continue
            }
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $straps] == 0} {
    error "abstract: no $strap_layer straps in the layout"
}
lappend kept "    LAYER $strap_layer ;"
foreach strap [lsort -integer -index 1 [lsort -unique $straps]] {
    set microns [lmap value $strap { string trimright [string trimright [format %.3f [expr {$value / double($dbu)}]] 0] . }]
    lappend kept "     RECT  [join $microns { }] ;"
}

foreach layer $blocked_layers {
    if {"    LAYER $layer ;" ni $kept} {
        error "abstract: no blockage written on $layer"
    }
}

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

set abstract [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n[join $kept \n]\n  END\n"] $raw]
set channel [open $stage_out w]
puts -nonewline $channel $abstract
close $channel
