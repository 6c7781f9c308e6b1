# ------------------------------------------------------------------
# stream.py   Top GDS with the kit cells and the tile's GDS
# ------------------------------------------------------------------
import sys

import pya

# The LEFs are named in full, because the kit's layer map counts its
# LEF paths from the DEF's folder and a DEF read from elsewhere would
# lose its vias with only a warning.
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
for name in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(platform_dir + "/gds/" + name)

# The tile's GDS fills the tile. Its cells are found by name, so a kit
# cell or via that both levels use is drawn once, and the tile's own
# wiring is copied layer by layer.
tile_layout = pya.Layout()
tile_layout.read(tile_gds)
if tile_layout.dbu != layout.dbu:
    print("stream: the tile's GDS has another database unit")
    sys.exit(1)
source = tile_layout.cell("fafnir_tile")
target = layout.cell("fafnir_tile")
for index in tile_layout.layer_indexes():
    target.shapes(layout.layer(tile_layout.get_info(index))).insert(source.shapes(index))
for instance in source.each_inst():
    child = tile_layout.cell(instance.cell_index)
    if not layout.has_cell(child.name):
        copy = layout.create_cell(child.name)
        for index in tile_layout.layer_indexes():
            copy.shapes(layout.layer(tile_layout.get_info(index))).insert(child.shapes(index))
    array = instance.cell_inst.dup()
    array.cell_index = layout.cell(child.name).cell_index()
    target.insert(array)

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
    elif "$" in cell.name:
        print("stream: cell %s is a renamed copy" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

final.write(gds_file)
print("stream: %d cells written to %s" % (final.cells(), gds_file))
