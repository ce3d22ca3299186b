# ==========================================================================
# setup.tcl: libraries, design and constraints of every stage
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# --------------------------------------------------------------------------
# Technology and cells
# --------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The block and its SRAMs
source [file join [file dirname [info script]] outline.tcl]
set sram_masters [list $::feature_bank fakeram_256x128 fakeram7_64x256]
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# Placement times the slow corner alone. The stages from the clock tree on
# name the fast corner too (CORNERS), and a timing view loads one corner.
set corners     [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

# The SRAMs have a typical view only, which serves every corner.
set liberty_dir $platform/lib/NLDM
foreach corner $corners {
    set tag   [dict get $corner_tags $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$scope $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty {*}$scope $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty {*}$scope $liberty_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    foreach master $sram_masters {
        read_liberty {*}$scope $liberty_dir/$master.lib
    }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set stage_in  $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)

if {[file extension $stage_in] eq ".v"} {
    read_verilog $stage_in
    link_design $::block_name
} else {
    read_db $stage_in
}

# Options of the layout tool that OpenROAD lacks come from the tool's own
# settings file, where the make include names one.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Ideal clocks until the tree is built, and scan_en left free so that the
# shift paths are placed and repaired too. The stages after the tree set
# CLOCK_TREE_BUILT, and the constraints of a mode for the hand-off views
# are written with SCAN_ENABLE_FREE at 0.
set ::clock_tree_built  [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]
set ::scan_enable_free  [expr {[info exists ::env(SCAN_ENABLE_FREE)] ? $::env(SCAN_ENABLE_FREE) : 1}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/vdec_func.sdc"}]
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]

# --------------------------------------------------------------------------
# Wire models
# --------------------------------------------------------------------------

source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signals stay on M7 and below, and M1 holds the rails and the cells' pins.
# The floorplan sets the tracks that this needs.
if {[llength [[ord::get_db_block] getRows]] > 0} {
    set_routing_layers -signal M2-M7 -clock M2-M7
}

# --------------------------------------------------------------------------
# Cells kept out of repair
# --------------------------------------------------------------------------

# Scan flip-flops stay free to resize, but not to RVT, whose clock-to-output
# is about 35 ps longer and would come off every stage that a register
# launches, not off the bank read. Clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* SDFH*_ASAP7_75t_R ICG* DHL* DLL*}

# --------------------------------------------------------------------------
# Unit names
# --------------------------------------------------------------------------

# A dict of name patterns with the path of the decoder's units put before
# every pattern that names a unit (u_*, gen_*)
proc unit_patterns {classes} {
    dict map {name patterns} $classes {
        lmap pattern $patterns {
            expr {[regexp {^(u_|gen_)} $pattern] ? "$::unit_prefix$pattern" : $pattern}
        }
    }
}

# The wrapper of an SRAM macro, and the macro's name in the names of its
# apron, region and clock lag buffers. A feature bank's macro stands in the
# generate block g_ram of its wrapper, and its label leaves that block out,
# so that the labels keep their form in either block.
proc sram_wrapper {sram_name} {
    regsub {(\.g_ram)?\.macro$} $sram_name {}
}

proc sram_label {sram_name} {
    string map {. _} "[sram_wrapper $sram_name].macro"
}

# --------------------------------------------------------------------------
# Clock tree report
# --------------------------------------------------------------------------

# Latency and skew per corner, and the worst clock-pin slew over them
proc report_clock_tree {corners} {
    foreach corner $corners {
        puts "\nCorner $corner"
        report_clock_latency -scenes $corner -digits 1
        report_clock_skew -scenes $corner -digits 1
        report_clock_skew -hold -scenes $corner -digits 1
    }

    set worst_slew 0.0
    set worst_pin  none
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  [get_full_name $pin]
        }
    }
    puts [format "\nWorst clock pin slew: %.1f ps at %s" $worst_slew $worst_pin]
}

# --------------------------------------------------------------------------
# SRAM wrapper nets
# --------------------------------------------------------------------------

# Nets that the gates of an SRAM wrapper drive, such as its choice of read
# or write address. Hold repair leaves them alone, so that the delay for
# the short write branch lands on that branch, ahead of the wrapper, and not
# on the long read path that shares the macro pin.
proc sram_wrapper_nets {} {
    set nets {}

    # The last net into each SRAM input, where repair has rebuilt the
    # wrapper's multiplexer outside its hierarchy
    foreach pin [get_pins -filter "direction == input" -of_objects [get_cells -filter "ref_name =~ fakeram*" *]] {
        set net [get_nets -quiet -of_objects $pin]
        if {[get_name [get_property $pin liberty_port]] eq "clk" || [llength $net] != 1} {
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 1 && ![get_property [get_cells -of_objects $drivers] is_sequential]} {
            lappend nets $net
        }
    }
    foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
        set wrapper [sram_wrapper [get_full_name $sram]]
        foreach cell [get_cells -quiet "$wrapper.*"] {
            if {[get_property $cell is_sequential] || [string match fakeram* [get_property $cell ref_name]]} {
                continue
            }
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                lappend nets {*}[get_nets -quiet -of_objects $pin]
            }
        }
    }
    return $nets
}

# --------------------------------------------------------------------------
# Hold buffers into SRAMs
# --------------------------------------------------------------------------

# Hold buffers whose paths end only at SRAM pins, per SRAM, by the side that
# launches into them: the load unit's write registers, or any other (the
# read side), which should hold none
proc report_sram_hold_buffers {} {
    set counts {}
    foreach cell [get_cells hold*] {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set srams {}
        foreach end [get_fanout -from $outputs -endpoints_only -only_cells] {
            if {![string match fakeram* [get_property $end ref_name]]} {
                set srams {}
                break
            }
            lappend srams [get_full_name $end]
        }
        if {[llength $srams] == 0} {
            continue
        }
        set side write
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
            if {![string match ${::unit_prefix}u_load.* [get_full_name $start]]} {
                set side read
            }
        }
        foreach sram [lsort -unique $srams] {
            dict incr counts "$sram $side"
        }
    }
    puts "\nHold buffers ending only at SRAM pins"
    puts [format "%-24s %6s %6s" sram write read]
    set totals {write 0 read 0}
    foreach sram [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]] {
        set row {}
        foreach side {write read} {
            set count [expr {[dict exists $counts "$sram $side"] ? [dict get $counts "$sram $side"] : 0}]
            lappend row $count
            dict incr totals $side $count
        }
        puts [format "%-24s %6d %6d" $sram {*}$row]
    }
    puts [format "%-24s %6d %6d" total [dict get $totals write] [dict get $totals read]]

    # Hold buffers in the chain straight ahead of each SRAM input pin, for
    # the pin groups that have any
    puts "\nHold buffers driving SRAM input pins"
    puts [format "%-24s %-8s %6s %8s %8s" sram pins count buffers longest]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set classes {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set class [regsub {\[.*} [[$iterm getMTerm] getName] {}]
            set length [hold_chain_length $iterm]
            if {![dict exists $classes $class]} {
                dict set classes $class {0 0 0}
            }
            lassign [dict get $classes $class] pins buffers longest
            dict set classes $class [list [incr pins] [incr buffers $length] [expr {max($longest, $length)}]]
            incr total $length
        }
        foreach class [lsort [dict keys $classes]] {
            if {[lindex [dict get $classes $class] 1] == 0} {
                continue
            }
            puts [format "%-24s %-8s %6d %8d %8d" [$inst getName] $class {*}[dict get $classes $class]]
        }
    }
    puts [format "%-24s %-8s %6s %8d" total "" "" $total]
}

# Hold buffers in a row ahead of one input pin
proc hold_chain_length {iterm} {
    set length 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![string match hold* [[$driver getInst] getName]]} {
            break
        }
        incr length
        set net "NULL"
        foreach other [[$driver getInst] getITerms] {
            if {[$other isInputSignal]} {
                set net [$other getNet]
            }
        }
    }
    return $length
}

# --------------------------------------------------------------------------
# Repair margins
# --------------------------------------------------------------------------

# The setup margin of the repairs aims every register path at the same
# length of path at either grade: 670 ps in vdec (163 ps at 833 ps) and
# 650 ps in vdec_small (183 ps). The banks of vdec_small stand nearer the
# crossbar, and their read stage keeps 224 ps at 833 ps.
#
# In vdec the stages between the banks and the accumulators take a margin
# of their own on their end registers (stage_table.tcl), 30 ps over the
# block-wide margin, in every stage of the flow that repairs setup or
# hold. Release 3.1 aimed the whole block at 590 ps for the stage spread,
# and 6,917 of its 11,853 SLVT cells lay on paths outside those stages.
# At 670 ps alone the bank read stage kept +211 ps after routing and the
# products stage +156 ps (run 32). With the stage margins the logic stages
# end within a few ps of the bank read stage (run 33).
set core_period  [get_property [get_clocks core_clk] period]
set stage_margin [expr {$core_period - ($::block_name eq "vdec" ? 670 : 650)}]
set stage_margins [expr {$::block_name eq "vdec"
                         ? {bank_address 30 products 30 tree 30 accumulate 30} : {}}]

# Hold repair in vdec may use the kit's hold buffers (HB*), which the weak
# cell rule above bars from every other repair. They gave the same hold
# delay in 225 um2 of cells where buffers took 328 um2 (run 33). Repair
# then also sized the scan ports' buffers, which are left free for the
# shift paths' hold, down to HB cells, whose slow edge at the pin put the
# Liberty model of scan_out[3] 15.8 ps off the routed slack (run 34). The
# cells at the ports therefore stay as they are while the HB cells are
# free, and the hold delay goes in behind them.
set hold_cells [expr {$::block_name eq "vdec" ? [get_lib_cells HB*xp67_ASAP7_75t_R] : {}}]
proc port_cells {} {
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    return [dict values $cells]
}
proc hold_repair {args} {
    set held {}
    if {[llength $::hold_cells] > 0} {
        unset_dont_use $::hold_cells
        foreach inst [port_cells] {
            if {![$inst isDoNotTouch] && [[$inst getMaster] getType] ne "BLOCK"} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
    }
    repair_timing -hold {*}$args
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    if {[llength $::hold_cells] > 0} {
        set_dont_use $::hold_cells
    }
}

# After the route stage's repairs vdec recovers area and then threshold
# flavor on the paths that ended above their margin (stage_table.tcl).
set vt_recovery [expr {$::block_name eq "vdec"}]

# The constraints' setup uncertainty of core_clk, which a stage's margin
# adds to on its end registers' clock pins
set core_setup_uncertainty 30

# Hold at FF keeps 6 ps beyond the uncertainty, because the NPU's flat
# timing of four instances can read a block's hold a few ps worse than the
# block alone. The repair on extracted wires adds 2 ps for its difference
# from sign-off's extraction (-1.51 to +1.56 ps at the 200 hold-critical
# ends of run 19), and the repairs on estimated wires 3 ps more.
set hold_margin_routed 8
set hold_margin_placed 11
