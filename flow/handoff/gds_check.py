# ------------------------------------------------------------------
# gds_check.py   Tile layout inside the merged top GDS
# ------------------------------------------------------------------
# klayout -zz -r flow/handoff/gds_check.py -rd top_gds=FILE -rd tile_gds=FILE
import sys

import pya


# Shapes on each layer below a cell, every placement counted
def shape_counts(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            key = str(layout.get_info(index))
            counts[key] = counts.get(key, 0) + size
    for instance in cell.each_inst():
        child = shape_counts(layout, layout.cell(instance.cell_index), memo)
        for key, size in child.items():
            counts[key] = counts.get(key, 0) + size * instance.size()
    memo[cell.cell_index()] = counts
    return counts


def placements(layout, cell):
    found = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        found[name] = found.get(name, 0) + instance.size()
    return found


top_layout = pya.Layout()
top_layout.read(top_gds)
tile_layout = pya.Layout()
tile_layout.read(tile_gds)

top = top_layout.top_cell()
top_tile = top_layout.cell("fafnir_tile")
own_tile = tile_layout.cell("fafnir_tile")
if top_tile is None or own_tile is None:
    print("FAIL  no cell fafnir_tile in %s" % (tile_gds if own_tile is None else top_gds))
    sys.exit(1)

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
failures = []
copies = placements(top_layout, top).get("fafnir_tile", 0)
if copies != 16:
    failures.append("%d copies of fafnir_tile in %s, not 16" % (copies, top.name))

merged_cells = placements(top_layout, top_tile)
own_cells = placements(tile_layout, own_tile)
if merged_cells != own_cells:
    differ = sorted(name for name in set(merged_cells) | set(own_cells) if merged_cells.get(name) != own_cells.get(name))
    failures.append("placed cells differ: %s" % " ".join(differ[:10]))

merged_shapes = shape_counts(top_layout, top_tile, {})
own_shapes = shape_counts(tile_layout, own_tile, {})
if merged_shapes != own_shapes:
    differ = sorted(key for key in set(merged_shapes) | set(own_shapes) if merged_shapes.get(key) != own_shapes.get(key))
    failures.append("shapes differ on layers %s" % " ".join(differ))

if top_tile.bbox() != own_tile.bbox():
    failures.append("tile extent %s against %s" % (top_tile.bbox(), own_tile.bbox()))

for failure in failures:
    print("FAIL  " + failure)
print("%-4s  fafnir_tile in %s: %d copies, %d placements, %d shapes on %d layers" % (
    "FAIL" if failures else "pass", top.name, copies, sum(own_cells.values()),
    sum(merged_shapes.values()), len(merged_shapes)))
sys.exit(1 if failures else 0)
