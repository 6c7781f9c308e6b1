# ------------------------------------------------------------------
# picture.py   Small layout picture of the top
# ------------------------------------------------------------------
# klayout -zz -r flow/top/picture.py -rd boxes=FILE -rd out=FILE -rd height=PIXELS
import pya

# die, tiles, own cells, port buffers, taps, pins, routed M6 and M7
styles = {
    "die":    (0xffffff, 0x000000, 1),
    "tap":    (0xe4e4e4, 0xe4e4e4, 0),
    "tile":   (0xd8dce4, 0x5a6070, 0),
    "cell":   (0x1f3a7a, 0x1f3a7a, 0),
    "buffer": (0xc0392b, 0xc0392b, 0),
    "pin":    (0xe08e0b, 0xe08e0b, 0),
    "wire":   (0x2e8b57, 0x2e8b57, 0),
    "clock":  (0xd81b60, 0xd81b60, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fafnir_cpr")
layers = {}
for number, name in enumerate(styles):
    layers[name] = layout.layer(number + 1, 0, name)

with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(*map(float, corners)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for name, (fill, frame, pattern) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (list(styles).index(name) + 1)
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

die = top.dbbox()
view.zoom_box(die)
view.save_image(out, int(int(height) * die.width() / die.height()), int(height))
