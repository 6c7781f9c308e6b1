# ------------------------------------------------------------------
# picture_units.py   Placed tile picture coloured by unit
# ------------------------------------------------------------------

import collections
import re
import sys

import pya

pixels = int(width)

# ------------------------------------------------------------------
# Units and their register names
# ------------------------------------------------------------------

# Name prefixes of the registers that each unit holds after synthesis.
# The coefficient registers are with the derotator, since synthesis
# merges the sine register into the derotator of lane 0.
units = [
    ("fourth power", 0x1f77b4, ["g_power["]),
    ("window",       0x17becf, ["north_out_", "south_out_re", "south_out_im", "north_a_", "south_a_",
                                "south_b_", "own_", "partial_", "window_"]),
    ("arctangent",   0x2ca02c, ["u_arctan.", "south_out_phi"]),
    ("unwrap",       0xbcbd22, ["u_unwrap.", "up_delta", "up_slip"]),
    ("delay line",   0x9467bd, ["g_delay[", "symbol_0"]),
    ("derotator",    0xd62728, ["g_derotate[", "derotated[", "quadrant", "south_out_sign",
                                "u_coefficients.", "cosine", "sine"]),
    ("decoder",      0xff7f0e, ["u_decoder.", "sym_out["]),
    ("control",      0xe377c2, ["g_gate[", "valid[", "rst_q"]),
    ("other",        0xa0a0a0, []),
]
names = [unit[0] for unit in units]

# Clock tree, scan, port and repair buffers stay grey wherever they sit
other_cells = re.compile(r"^(clkbuf|clkload|delaybuf|scan_enable|scan_out_buffer|port_buffer|hold|place|rebuffer|split|wire|max_)")
physical_cells = re.compile(r"^(TAPCELL|FILLER|DECAP)")
sequential_cells = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
data_pins = {"D", "ENA"}

# ------------------------------------------------------------------
# Cell sizes and pin directions from the LEFs
# ------------------------------------------------------------------
sizes = {}
outputs = collections.defaultdict(set)
for lef in lefs.split():
    macro = pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None

# ------------------------------------------------------------------
# Placement and connectivity from the DEF
# ------------------------------------------------------------------
with open(def_file) as handle:
    text = handle.read()


def section(name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        print("picture_units: %s has no %s section" % (def_file, name))
        sys.exit(1)
    return match.group(1).split(";")


dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

cells = {}
for statement in section("COMPONENTS"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if physical_cells.match(master):
        continue
    if master not in sizes:
        print("picture_units: no LEF size for %s" % master)
        sys.exit(1)
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    cells[name.replace("\\", "")] = (master, float(x) / dbu, float(y) / dbu, size_x, size_y)
if not cells:
    print("picture_units: no placed cells in %s" % def_file)
    sys.exit(1)

# For every cell, the drivers of its data inputs
drivers = collections.defaultdict(list)
for statement in section("NETS"):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    pins = [(cell.replace("\\", ""), pin) for cell, pin in pins if cell != "PIN"]
    driver = [cell for cell, pin in pins if cell in cells and pin in outputs[cells[cell][0]]]
    if len(driver) != 1:
        continue
    for cell, pin in pins:
        if cell in cells and cell != driver[0] and pin not in outputs[cells[cell][0]]:
            master = cells[cell][0]
            if not sequential_cells.match(master) or pin in data_pins:
                drivers[cell].append(driver[0])

# ------------------------------------------------------------------
# Units: registers by name, logic by the registers that it feeds
# ------------------------------------------------------------------
unit_of = {}
queue = collections.deque()
for name in sorted(cells):
    if not sequential_cells.match(cells[name][0]):
        continue
    for unit, colour, prefixes in units:
        if any(name.startswith(prefix) for prefix in prefixes):
            unit_of[name] = unit
            queue.append(name)
            break

# Breadth first, so logic takes the unit of its nearest register
while queue:
    name = queue.popleft()
    for driver in drivers[name]:
        if driver not in unit_of and not sequential_cells.match(cells[driver][0]):
            unit_of[driver] = unit_of[name]
            queue.append(driver)

shown = {}
for name in cells:
    shown[name] = "other" if other_cells.match(name) else unit_of.get(name, "other")
counts = collections.Counter(shown.values())

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fafnir_tile")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(names)}
die_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

for name, (master, x, y, size_x, size_y) in cells.items():
    top.shapes(layers[shown[name]]).insert(pya.DBox(x, y, x + size_x, y + size_y))
die_box = pya.DBox(*die)
top.shapes(die_layer).insert(pya.DPath([die_box.p1, pya.DPoint(die_box.left, die_box.top), die_box.p2,
                                        pya.DPoint(die_box.right, die_box.bottom), die_box.p1], 0.1))

# Legend in two rows under the die, west to east in data-flow order
scale = die_box.width() * 1.04 / pixels
row = 26 * scale
swatch = 12 * scale
column = die_box.width() / 5
for index, name in enumerate(names):
    x = die_box.left + (index % 5) * column
    y = die_box.bottom - row * (1 + index // 5)
    top.shapes(layers[name]).insert(pya.DBox(x, y, x + swatch, y + swatch))
    # The text origin, which the view marks with a dot, sits on the swatch
    label = pya.DText("  %s  %d" % (name, counts.get(name, 0)), pya.DTrans(pya.DVector(x + swatch, y + 0.1 * swatch)))
    label.size = 14 * scale
    top.shapes(text_layer).insert(label)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.max_hier()
view.clear_layers()
for name, colour, prefixes in units:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (names.index(name) + 1)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source in ("100/0", "101/0"):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.frame_color = 0x000000
    view.insert_layer(view.end_layers(), props)

extent = pya.DBox(die_box.left, die_box.bottom - 2.6 * row, die_box.right, die_box.top).enlarged(0.02 * die_box.width(), 0.4 * row)
view.zoom_box(extent)
view.save_image(png_file, pixels, int(pixels * extent.height() / extent.width()))

for name in names:
    print("%-13s %6d" % (name, counts.get(name, 0)))
print("%-13s %6d" % ("total", sum(counts.values())))
