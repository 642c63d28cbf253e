# KLayout: DEF to GDS with the cells' own layouts
import re
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells from the LEF abstracts are emptied and filled again from the GDS
# files. The vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# A few of the SRAMs' bit-kit cells are empty in the kit's own GDS.
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in output.each_cell()
         if cell.is_empty() and cell.name != design and not allowed.match(cell.name)]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))
output.write(gds_file)
print("stream: %d cells written to %s" % (output.cells(), gds_file))
