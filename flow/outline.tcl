# ==========================================================================
# outline.tcl: outline of the block and its derivation
# ==========================================================================

# Release 2.0 outline, 1.5 wide to 1 high, with an even number of 0.27 um
# rows and a whole number of 0.054 um sites: the largest such rectangle
# within 19,500 um2. The synthesized cells with their scan flip-flops, the
# spare cells and the macros may fill at most 65% of it. Releases 1.0 to
# 1.7 kept the outline of RTL freeze, 452 rows of 3,390 sites at 56%, and
# are built from their own commits.
set ::outline_utilization 0.65
set ::outline_aspect      1.5
set ::outline_rows        422
set ::outline_sites       3165
set ::outline_row_height  0.27
set ::outline_site_width  0.054

# Spare cells, placed after the outline is set: 51 modules of 3.38 um2 on
# the grid for a Manhattan reach of 20 um
set ::outline_spare_area  172.4
