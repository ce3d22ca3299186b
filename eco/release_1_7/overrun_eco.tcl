# ==========================================================================
# overrun_eco.tcl: overrun flag on spare cells, in metal alone
# ==========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# The layout tool's own commands of the ECO
source $::env(ECO_SETTINGS)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set eco_dir [file dirname $stage_out]

proc fail {message} {
    puts "ECO FAIL $message"
    exit 1
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc net_at {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

proc expect_cell {inst pattern what} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        fail "$what is [$inst getName] ([[$inst getMaster] getName]), not $pattern"
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    return [$bterm getNet]
}

# The cell that the port drives alone, and its output
proc port_buffer_output {name} {
    set loads [[port_net $name] getITerms]
    if {[llength $loads] != 1} {
        fail "port $name has [llength $loads] loads, not one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    expect_cell $buffer BUF* "the buffer of $name"
    return [net_at $buffer Y]
}

# --------------------------------------------------------------------------
# Signals of the interrupt registers
# --------------------------------------------------------------------------

# The DONE register's next state is NOR2(reset, AO32(no_event, write_select,
# wdata[0], no_event, done_n)), where the register keeps its state at D and
# gives its complement at QN, as every scan flip-flop of the block.
set done_flop [inst_named {u_ahb.irq_status[0]$_SDFF_PP0_}]
set done_next [driver_of [net_at $done_flop D]]
expect_cell $done_next NOR2* "the next-state gate of DONE"

set reset_sync_out [net_at [inst_named {u_fab_reset_sync.second_stage$_DFF_P_}] QN]
set signal(reset) ""
foreach pin {A B} {
    set net  [net_at $done_next $pin]
    set cell [driver_of $net]
    if {[string match INV* [[$cell getMaster] getName]] && [net_at $cell A] eq $reset_sync_out} {
        set signal(reset) $net
    } else {
        set done_terms $cell
    }
}
if {$signal(reset) eq ""} {
    fail "the next state of DONE is not gated by the fabric reset"
}
expect_cell $done_terms AO32* "the status term of DONE"

set signal(no_event)     [net_at $done_terms A1]
set signal(status_write) [net_at $done_terms A2]
set signal(wdata0)       [net_at $done_terms A3]
set signal(done_n)       [net_at $done_flop QN]
if {[net_at $done_terms B1] ne $signal(no_event) || [net_at $done_terms B2] ne $signal(done_n)} {
    fail "the status term of DONE does not hold DONE with no event"
}
if {$signal(wdata0) ne [port_buffer_output {ahb_hwdata[0]}]} {
    fail "the status term of DONE does not take ahb_hwdata\[0\]"
}
set signal(wdata2) [port_buffer_output {ahb_hwdata[2]}]

# The write select is AND2(IRQ_STATUS address, local write)
set write_select [driver_of $signal(status_write)]
expect_cell $write_select AND2* "the IRQ_STATUS write select"
foreach pin {A B} {
    set net [net_at $write_select $pin]
    if {[string match AND3* [[[driver_of $net] getMaster] getName]]} {
        set signal(status_address) $net
    }
}
if {![info exists signal(status_address)]} {
    fail "no IRQ_STATUS address decode at [$write_select getName]"
}

# --------------------------------------------------------------------------
# Signals of the read data
# --------------------------------------------------------------------------

# ahb_hrdata[2] is AO21(ID address, local read, core read data) ahead of
# its port buffer, and ahb_hrdata[8] has only the core read data.
foreach bit {2 8} {
    set buffer($bit) [driver_of [port_net "ahb_hrdata\[$bit\]"]]
    expect_cell $buffer($bit) BUF* "the port buffer of ahb_hrdata\[$bit\]"
    set signal(read_data${bit}_old) [net_at $buffer($bit) A]
}
set read_mux [driver_of $signal(read_data2_old)]
expect_cell $read_mux AO21* "the read data gate of bit 2"
set signal(id_address) [net_at $read_mux A1]
set signal(local_read) [net_at $read_mux A2]
foreach iterm [$signal(local_read) getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$cell getMaster] getName]]} {
        set signal(local_read_n) [net_at $cell Y]
    }
}
if {![info exists signal(local_read_n)]} {
    fail "no inverter of the local read select"
}

# --------------------------------------------------------------------------
# Spare module of the AHB slave
# --------------------------------------------------------------------------

set module   ahb
set prefix   spare_${module}_
set tie_high [[inst_named ${prefix}tie_high] findITerm H]
set tie_low  [[inst_named ${prefix}tie_low] findITerm L]
set tie_nets [list [$tie_high getNet] [$tie_low getNet]]

# Free spares of each kind, in the order of their number: every input but
# the clock on the module's ties, and the output open
set tie_net_names [lmap net $tie_nets { $net getName }]
proc free_spares {prefix kind output_pin} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}${kind}_* [$inst getName]]} {
            continue
        }
        set tied 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
                && ($net eq "NULL" || [$net getName] ni $::tie_net_names)} {
                set tied 0
            }
        }
        if {$tied && [[$inst findITerm $output_pin] getNet] eq "NULL"} {
            lappend free $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free]
}

# The flip-flop keeps OVERRUN at D, so QN gives overrun_n. Its clock must
# come from fab_clk through buffers alone, like the DONE register's.
set flop [lindex [free_spares $prefix flop QN] 0]
if {$flop eq ""} {
    fail "no free flip-flop left in module $module"
}
set clock_root [[port_net fab_clk] getName]
foreach cell_name [list [$flop getName] [$done_flop getName]] {
    set buffers 0
    set net [net_at [inst_named $cell_name] CLK]
    while {[$net getName] ne $clock_root} {
        set cell [driver_of $net]
        expect_cell $cell BUF* "a clock cell ahead of $cell_name"
        incr buffers
        set net [net_at $cell A]
    }
    puts "Clock of $cell_name: $buffers buffers from $clock_root, leaf [[net_at [inst_named $cell_name] CLK] getName]"
}

# --------------------------------------------------------------------------
# New logic
# --------------------------------------------------------------------------

# Gate, kind and input nets in pin order; every gate output is a new net.
#
#   OVERRUN next = !reset & (set | hold)
#   set          = event & DONE & !(status write & wdata[0])
#   hold         = OVERRUN & !(status write & wdata[2])
#   read bit 2   = old bit 2 | (IRQ_STATUS address & local read & OVERRUN)
#   read bit 8   = old bit 8 | (ID address & local read), the ID revision 0x03
set logic {
    done_clear_n   nand2 {status_write wdata0}
    done_event     nor2  {no_event done_n}
    overrun_set_n  nand2 {done_clear_n done_event}
    overrun_hold   aoi21 {status_write wdata2 overrun_n}
    overrun_hold_n inv   {overrun_hold}
    overrun_next   aoi21 {overrun_set_n overrun_hold_n reset}
    status_read_n  nand2 {status_address local_read}
    read_data2_n   inv   {read_data2_old}
    read_data2     oai21 {status_read_n overrun_n read_data2_n}
    id_address_n   inv   {id_address}
    read_data8_n   inv   {read_data8_old}
    read_data8     oai21 {id_address_n local_read_n read_data8_n}
}

set input_pins {nand2 {A B} nor2 {A B} inv {A} aoi21 {A1 A2 B} oai21 {A1 A2 B}}
set output_pin Y

# Routes of the nets that the edits touch are updated at the end of the
# session.
global_route -start_incremental

set changed_nets {}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco_$name]
    if {$net eq "NULL"} {
        fail "net eco_$name exists"
    }
    lappend ::changed_nets $net
    return $net
}

# Pins that the edits join to nets of the start, by net
set joined {}
proc join_pin {iterm net} {
    set inst [$iterm getInst]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $dont_touch
    if {$net ni $::changed_nets} {
        dict lappend ::joined $net $iterm
    }
}

set signal(overrun_n) [new_net overrun_n]
foreach {name kind inputs} $logic {
    set signal($name) [new_net $name]
}

# Spare gates and tie nets are kept from repair. The marks are lifted for
# the rewiring and set again after it.
foreach net $tie_nets {
    $net setDoNotTouch 0
}

set binding {}
foreach {name kind inputs} $logic {
    set spares [free_spares $prefix $kind $output_pin]
    if {[llength $spares] == 0} {
        fail "no free $kind left in module $module"
    }
    set spare [lindex $spares 0]
    foreach pin [dict get $input_pins $kind] input $inputs {
        join_pin [$spare findITerm $pin] $signal($input)
    }
    join_pin [$spare findITerm $output_pin] $signal($name)
    lappend binding [list $name $kind [$spare getName] $module [[$spare getMaster] getName] $inputs]
}

# The port buffers of read data bits 2 and 8 take the new values.
foreach bit {2 8} {
    join_pin [$buffer($bit) findITerm A] $signal(read_data$bit)
}

# The reset is a gate on D, as synthesis makes it, and scan comes below.
foreach pin {D SI SE} {
    [$flop findITerm $pin] disconnect
}
[$flop findITerm D] connect $signal(overrun_next)
[$flop findITerm QN] connect $signal(overrun_n)
lappend binding [list overrun flop [$flop getName] $module [[$flop getMaster] getName] overrun_next]
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Scan chain 8
# --------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Flip-flops of a chain from its scan input, through the repeaters of the
# links
proc chain_members {chain} {
    set members {}
    set nets [list [port_net "scan_in\[$chain\]"]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend members $inst
                lappend nets [net_at $inst QN]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [net_at $inst Y]
            }
        }
    }
    return $members
}

# The flip-flop goes into the link of chain 8 that it lengthens least. It
# takes the net at the next flip-flop's SI, hold buffers of the link
# included, and its QN drives that SI directly.
set flop_center [center $flop]
set best_cost Inf
set previous ""
foreach member [chain_members 8] {
    if {$previous ne ""} {
        set from [center $previous]
        set to   [center $member]
        set cost [expr {hypot([lindex $from 0] - [lindex $flop_center 0], [lindex $from 1] - [lindex $flop_center 1])
                       + hypot([lindex $to 0] - [lindex $flop_center 0], [lindex $to 1] - [lindex $flop_center 1])
                       - hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set link [list $previous $member]
        }
    }
    set previous $member
}
lassign $link chain_previous chain_next
set chain_net [net_at $chain_next SI]
lappend changed_nets $chain_net
join_pin [$flop findITerm SI] $chain_net
join_pin [$flop findITerm SE] [net_at $chain_next SE]
join_pin [$chain_next findITerm SI] $signal(overrun_n)
puts [format "Chain 8: [$flop getName] between [$chain_previous getName] and [$chain_next getName], %.1f um longer" $best_cost]
lappend binding [list scan flop [$flop getName] $module [[$flop getMaster] getName] [list [$chain_net getName] [[net_at $chain_next SE] getName]]]

# --------------------------------------------------------------------------
# Checks before routing
# --------------------------------------------------------------------------

# Every bound pin as the mapping says, every other spare input still tied
set faults 0
foreach entry $binding {
    lassign $entry name kind spare_name
    if {$kind eq "flop"} {
        continue
    }
    set spare [inst_named $spare_name]
    foreach pin [dict get $input_pins $kind] input [lindex $entry 5] {
        if {[net_at $spare $pin] ne $signal($input)} {
            puts "ECO fault: $spare_name/$pin is not on $input"
            incr faults
        }
    }
    if {[net_at $spare $output_pin] ne $signal($name)} {
        puts "ECO fault: $spare_name/$output_pin does not drive $name"
        incr faults
    }
}
set bound [lmap entry $binding { lindex $entry 2 }]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst getName] in $bound} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set net [$iterm getNet]
            set tie [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
                puts "ECO fault: unused spare pin [$inst getName]/[[$iterm getMTerm] getName] is not tied"
                incr faults
            }
        }
    }
}
if {$faults > 0} {
    fail "$faults binding faults"
}
puts "Binding checked: [llength $binding] entries, every other spare input tied"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Nets that lost a pin are routed anew on M2 to M4, so that no old wire
# joins a pin that has left the net. Their old wires must lie there too.
lappend changed_nets {*}$tie_nets $signal(read_data2_old) $signal(read_data8_old)
set tech [[ord::get_db] getTech]
set lowest_held [[$tech findLayer V4] getNumber]

proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                                [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# A wire as the list of its encoding steps, and those steps appended to
# another wire with their junctions renumbered
proc wire_ops {wire} {
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH      { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_JUNCTION  { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] } \
            $odb::dbWireDecoder_RULE      { lset ops end [concat [lindex $ops end] [list [$decoder getRule]]] } \
            $odb::dbWireDecoder_POINT     { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_TECH_VIA  { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] } \
            $odb::dbWireDecoder_VIA       { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] } \
            $odb::dbWireDecoder_RECT      { lappend ops [list rect {*}[$decoder getRect]] } \
            $odb::dbWireDecoder_ITERM     { lappend ops [list iterm [$decoder getITerm]] } \
            $odb::dbWireDecoder_BTERM     { lappend ops [list bterm [$decoder getBTerm]] } \
            default                       { fail "wire of [[$wire getNet] getName] holds step $op, which the ECO does not copy" }
    }
    return $ops
}

proc append_wire_ops {net ops} {
    set encoder [odb::dbWireEncoder]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    set junctions {}
    foreach op $ops {
        set args [lassign $op kind]
        switch -- $kind {
            path     { $encoder newPath {*}$args }
            junction { $encoder newPath [dict get $junctions [lindex $args 0]] {*}[lrange $args 1 end] }
            point    { dict set junctions [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
            tech_via { dict set junctions [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
            via      { dict set junctions [lindex $args 0] [$encoder addVia [lindex $args 1]] }
            rect     { $encoder addRect {*}$args }
            iterm    { $encoder addITerm {*}$args }
            bterm    { $encoder addBTerm {*}$args }
        }
    }
    $encoder end
}

# A held net keeps its wire as special wiring, which the router leaves
# where it is, and gets it back as it was.
proc hold_wire {net special_net} {
    set wire [$net getWire]
    if {$special_net} {
        $net setSpecial
    }
    dict set ::held_wires $net [wire_ops $wire]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
    }
    odb::dbWire_destroy $wire
}

proc release_wire {net} {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    append_wire_ops $net [dict get $::held_wires $net]
}

proc shape_layer {shape} {
    set object [lindex $shape 1]
    return [expr {[lindex $shape 0] eq "via" ? [$object getTopLayer] : $object}]
}

foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        if {[[shape_layer $shape] getNumber] >= $lowest_held} {
            fail "net [$net getName] has wire on [[shape_layer $shape] getName], which the ECO holds"
        }
    }
    odb::dbWire_destroy $wire
}

# Nets that gained a pin keep their wires, and the router adds a branch on
# M2 to M4 from their pin nearest to the new ones. Left to itself it would
# route such a net again as a whole, upper layers too, so the old wire is
# held and the old pins leave the net while the branch is routed. Every
# other net is held too, so that the router moves no neighbour.
set gained_nets [lmap net [dict keys $joined] { expr {$net in $changed_nets ? [continue] : $net} }]
set held_wires {}
set parked_pins {}
foreach net $gained_nets {
    set new_pins [dict get $joined $net]
    if {[$net getWire] eq "NULL"} {
        fail "net [$net getName] has no wire to hold"
    }
    hold_wire $net 0

    set anchor ""
    set best Inf
    foreach iterm [$net getITerms] {
        if {$iterm in $new_pins} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        foreach new_pin $new_pins {
            lassign [$new_pin getAvgXY] found new_x new_y
            set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
            if {$distance < $best} {
                set best $distance
                set anchor $iterm
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $anchor && $iterm ni $new_pins} {
            set inst [$iterm getInst]
            lappend parked_pins [list $iterm $net [$inst isDoNotTouch]]
            $inst setDoNotTouch 0
            $iterm disconnect
        }
    }
}

# Neighbours with wire on the held layers are held as they are. The
# router may move the others to make way, on M2 to M4 alone.
set routed_nets [concat $changed_nets $gained_nets]
set neighbours {}
set movable {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $routed_nets} {
        continue
    }
    set upper 0
    foreach shape [wire_shapes [$net getWire]] {
        if {[[shape_layer $shape] getNumber] >= $lowest_held} {
            set upper 1
            break
        }
    }
    if {$upper} {
        hold_wire $net 1
        lappend neighbours $net
    } else {
        lappend movable [$net getName]
    }
}
puts "Nets routed: [llength $changed_nets] anew, [llength $gained_nets] with a branch; [llength $neighbours] held, [llength $movable] kept to M2 to M4"

keep_nets_to_layers [concat [lmap net $routed_nets { $net getName }] $movable] M2 M4
global_route -end_incremental
detailed_route -verbose 1

# Old pins back, and every held wire restored, behind its branch where
# there is one
foreach parked $parked_pins {
    lassign $parked iterm net dont_touch
    $iterm connect $net
    [$iterm getInst] setDoNotTouch $dont_touch
}
foreach net [concat $gained_nets $neighbours] {
    release_wire $net
}

# The joined layout is checked as a whole.
detailed_route -check_only -output_drc $eco_dir/eco_drc.rpt
set drc [open $eco_dir/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$violations > 0} {
    fail "$violations routing violations after the branches were joined, see $eco_dir/eco_drc.rpt"
}
puts "Routing checked: no violation"

write_db  $stage_out
write_def [file rootname $stage_out].def

# --------------------------------------------------------------------------
# Binding list and chain file
# --------------------------------------------------------------------------

# One row a bound spare: the logic it takes, its kind, instance, module
# and cell, and each signal pin with its net as routed
set out [open $eco_dir/spare_binding.txt w]
puts $out "# logic kind spare module cell pins"
foreach entry $binding {
    lassign $entry name kind spare_name module_name cell
    if {$name eq "scan"} {
        continue
    }
    set pins {}
    foreach iterm [[inst_named $spare_name] getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $out [join [list $name $kind $spare_name $module_name $cell {*}$pins] " "]
}
close $out
puts "Binding list: [expr {[llength $binding] - 1}] spares in $eco_dir/spare_binding.txt"

set out [open $::env(ECO_CHAINS_OUT) w]
puts $out "# chain position clock instance"
puts $out "# position 0 is next to scan_in, and every stage inverts from SI to QN"
for {set chain 0} {$chain <= 8} {incr chain} {
    set clock [expr {$chain == 8 ? "fab_clk" : "core_clk"}]
    set position 0
    foreach member [chain_members $chain] {
        puts $out "$chain $position $clock [string map {\\ {}} [$member getName]]"
        incr position
    }
}
close $out
puts "Chain 8: [llength [chain_members 8]] flip-flops"
