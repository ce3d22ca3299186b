# ==========================================================================
# stream_gds.py: final DEF and cell layouts to one GDS
# ==========================================================================

import pya

# --------------------------------------------------------------------------
# Reader settings
# --------------------------------------------------------------------------

# The technology's own LEF paths count from the DEF's folder, and a GDS
# streamed from elsewhere loses its vias without an error. The LEF files
# are therefore named here by their full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions have no layer in the kit's map.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# Cells come in empty from the LEF, and the kit's GDS fills them below.
# The SRAMs have no GDS and stay empty cells at their places.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

for path in gds_files.split():
    layout.read(path)

missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.is_empty()
                 and not cell.name.startswith("fakeram"))
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(missing))

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

# Only the design's tree is written, so that unused cells of the kit's
# libraries stay out of the file.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
for cell in result.each_cell():
    cell.ghost_cell = False

# The GDS header holds the write time unless told not to, which would make
# every rebuild differ from the last.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print("wrote %s: %d cells, top %s" % (out_file, result.cells(), top.name))
