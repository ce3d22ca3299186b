# ==========================================================================
# read_layout.tcl: cell views and one layout or netlist
# ==========================================================================

# A database of the flow carries its own views. A DEF or a netlist reads
# the LEF views first, and a netlist links without Liberty, because the
# checks that read it count cells and pins only.
proc read_layout {path} {
    if {![file exists $path]} {
        error "no such layout or netlist: $path"
    }
    if {[file extension $path] eq ".odb"} {
        read_db $path
        return
    }

    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
        read_lef $platform/lef/$master.lef
    }

    switch [file extension $path] {
        .def    { read_def $path }
        .v      { read_verilog $path
                  link_design [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "vdec"}] }
        default { error "not a database, DEF or netlist: $path" }
    }
}

