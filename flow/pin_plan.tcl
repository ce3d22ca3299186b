# ==========================================================================
# pin_plan.tcl: signal pin positions from outline and floorplan
# ==========================================================================

# Every position follows from the die, the index table and the supply
# straps, which the floorplan fixes before any cell is placed. No netlist
# change can move a pin.

source [file join [file dirname [info script]] outline.tcl]

# --------------------------------------------------------------------------
# Pin shapes and tracks
# --------------------------------------------------------------------------

# Layer of each edge, with its track offset and pitch along that edge
set ::pin_layers {
    west  {M4 0.012 0.048}
    north {M5 0.012 0.048}
    south {M5 0.012 0.048}
}
set ::pin_width 0.024
set ::pin_depth 0.084

# A pin keeps this much from the side of a supply strap on its own layer.
set ::pin_strap_clearance 0.048

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Microns of database units
proc plan_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Spans {low high} along an edge that a pin on the edge's layer must keep
# clear of, from the supply straps that reach within 1 um of that edge
proc strap_spans {edge} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set layer [lindex [dict get $::pin_layers $edge] 0]
    set spans {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                    continue
                }
                switch $edge {
                    west  { set near [expr {[plan_um [$wire xMin]] - [plan_um [$die xMin]] < 1.0}]
                            set span [list [plan_um [$wire yMin]] [plan_um [$wire yMax]]] }
                    north { set near [expr {[plan_um [$die yMax]] - [plan_um [$wire yMax]] < 1.0}]
                            set span [list [plan_um [$wire xMin]] [plan_um [$wire xMax]]] }
                    south { set near [expr {[plan_um [$wire yMin]] - [plan_um [$die yMin]] < 1.0}]
                            set span [list [plan_um [$wire xMin]] [plan_um [$wire xMax]]] }
                }
                if {$near} {
                    lappend spans $span
                }
            }
        }
    }
    return $spans
}

proc track_is_free {position spans} {
    set half [expr {$::pin_width / 2.0 + $::pin_strap_clearance}]
    foreach span $spans {
        if {$position + $half > [lindex $span 0] && $position - $half < [lindex $span 1]} {
            return 0
        }
    }
    return 1
}

# Track index nearest to a position along an edge
proc nearest_track {edge position} {
    lassign [dict get $::pin_layers $edge] layer offset pitch
    expr {round(($position - $offset) / $pitch)}
}

proc track_position {edge track} {
    lassign [dict get $::pin_layers $edge] layer offset pitch
    expr {$offset + $track * $pitch}
}

# Ports laid from a first track at a pitch in tracks, in the direction
# given (1 away from the edge's origin, -1 towards it). A pin that would
# land on a strap moves on to the next free track, and the pitch counts on
# from there.
proc lay_group {edge first_track pitch direction ports} {
    set spans [strap_spans $edge]
    set track $first_track
    set placed {}
    foreach port $ports {
        while {![track_is_free [track_position $edge $track] $spans]} {
            incr track $direction
        }
        lappend placed [list $port $edge [lindex [dict get $::pin_layers $edge] 0] \
                            [format %.3f [track_position $edge $track]]]
        incr track [expr {$direction * $pitch}]
    }
    return $placed
}

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

# {port edge layer position} for every signal port. Positions are pin
# centres along the edge, from the south corner on the west edge and from
# the west corner on the north and south edges.
proc pin_plan {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set die_width  [plan_um [$die dx]]
    set die_height [plan_um [$die dy]]
    set halo $::band_halo

    set index_table [lindex [band_macros $block fakeram_256x128] 0]
    set index_box   [$index_table getBBox]
    set index_east  [expr {[plan_um [$index_box xMax]] + $halo}]
    set index_west  [expr {[plan_um [$index_box xMin]] - $halo}]
    set index_north [expr {[plan_um [$index_box yMax]] + $halo}]

    set plan {}

    # West edge: clock root at mid-height, the result stream below it
    # beside the result queue, the load stream above the index table
    set clock_track [nearest_track west [expr {$die_height / 2.0}]]
    lappend plan [list core_clk west M4 [format %.3f [track_position west $clock_track]]]
    lappend plan {*}[lay_group west [expr {$clock_track - 20}] 1 -1 {core_rst_n}]
    # The result pins take the widest pitch of 16, 15 or 14 tracks at which
    # the group ends above the lowest row.
    set result_ports [concat {res_ready res_valid} [lreverse [bus_bits res_data 64]]]
    foreach result_pitch {16 15 14} {
        set lowest [track_position west [expr {$clock_track - 62 - $result_pitch * ([llength $result_ports] - 1)}]]
        if {$lowest - $::pin_width / 2.0 >= $::outline_row_height} {
            break
        }
    }
    lappend plan {*}[lay_group west [expr {$clock_track - 62}] $result_pitch -1 $result_ports]
    set load_ports [concat {ld_ready ld_valid} [bus_bits ld_data 128]]
    set load_track [nearest_track west $index_north]
    if {[track_position west $load_track] < $index_north} {
        incr load_track
    }

    # The load pins take the widest pitch of five, four or three tracks at
    # which the group ends below the top row.
    set top_row [expr {$die_height - $::outline_row_height}]
    foreach load_pitch {5 4 3} {
        set last [track_position west [expr {$load_track + $load_pitch * ([llength $load_ports] - 1)}]]
        if {$last + $::pin_width / 2.0 <= $top_row} {
            break
        }
    }
    lappend plan {*}[lay_group west $load_track $load_pitch 1 $load_ports]

    # North edge: AHB-Lite over the index column, where the slave and the
    # registers sit, from the stream band's edge eastwards
    set ahb_ports [concat \
        [bus_bits ahb_hwdata 32] [bus_bits ahb_haddr 12] [bus_bits ahb_htrans 2] [bus_bits ahb_hsize 3] \
        {ahb_hwrite ahb_hsel ahb_hready fab_rst_n fab_clk ahb_hreadyout ahb_hresp} \
        [bus_bits ahb_hrdata 32] {irq scan_in[8] scan_out[8]}]
    lappend plan {*}[lay_group north [nearest_track north $index_west] 5 1 $ahb_ports]

    # South edge: chain 0 in the stream band, chains 1 to 7 at the middle
    # of seven equal columns east of the index table, scan_en at the middle
    set column_width [expr {($die_width - $index_east) / 7.0}]
    set centres [list [expr {$index_west / 2.0}]]
    for {set column 0} {$column < 7} {incr column} {
        lappend centres [expr {$index_east + ($column + 0.5) * $column_width}]
    }
    foreach chain {0 1 2 3 4 5 6 7} centre $centres {
        lappend plan {*}[lay_group south [nearest_track south [expr {$centre - 0.12}]] 5 1 \
                             [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
    }
    lappend plan {*}[lay_group south [nearest_track south [expr {$die_width / 2.0}]] 1 1 {scan_en}]

    return $plan
}
