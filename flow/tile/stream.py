# ------------------------------------------------------------------
# stream.py   Tile GDS from the final DEF and kit cells
# ------------------------------------------------------------------

import sys

import pya

# The kit's technology file gives the layer map. Its LEF path counts
# from the DEF's folder, so the LEFs are named here in full instead,
# or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(platform_dir + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells drawn from their LEF are emptied and filled from the kit GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
cell_libraries = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
for name in cell_libraries:
    layout.read(platform_dir + "/gds/" + name)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print("stream: cell %s has no layout" % cell.name)
        errors += 1
    elif cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print("stream: cell %s is not placed" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

final.write(gds_file)
print("stream: %d cells written to %s" % (final.cells(), gds_file))
