# ==========================================================================
# outline.tcl: outline of each block and its derivation
# ==========================================================================

# Block, its feature bank macro and the path of the decoder's units in its
# netlist. vdec_small instantiates vdec as u_vdec.
set ::block_name   [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "vdec"}]
set ::feature_bank [expr {$::block_name eq "vdec_small" ? "fakeram7_128x64" : "fakeram_256x64"}]
set ::unit_prefix  [expr {$::block_name eq "vdec_small" ? "u_vdec." : ""}]

# Both outlines are 1.5 wide to 1 high, with an even number of 0.27 um
# rows and a whole number of 0.054 um sites. The synthesized cells with
# their scan flip-flops, the spare cells and the macros fill at most 65%.
set ::outline_utilization 0.65
set ::outline_aspect      1.5
set ::outline_row_height  0.27
set ::outline_site_width  0.054

switch $::block_name {
    vdec {
        # Release 2.0: the largest such rectangle within 19,500 um2.
        # Releases 1.0 to 1.7 kept the outline of RTL freeze, 452 rows of
        # 3,390 sites at 56%, and are built from their own commits. Spare
        # cells: 51 modules of 3.38 um2.
        set ::outline_rows       422
        set ::outline_sites      3165
        set ::outline_spare_area 172.4
    }
    vdec_small {
        # Release 3.0: the smallest of 392 to 398 rows whose areas all stay
        # under 65% at global placement, within 17,400 um2 (specification
        # section 20.5). Spare cells as vdec's.
        set ::outline_rows       392
        set ::outline_sites      2940
        set ::outline_spare_area 172.4
    }
    default {
        error "outline: unknown block $::block_name"
    }
}
