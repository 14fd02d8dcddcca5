# Layout picture of the placed design
#
# klayout -zz -r flow/layout_picture.py -rd outlines=BOXES -rd png=PNG
#
# Flops keep their unit's name through flattening and are drawn in its colour.
# Other cells are light grey, macros dark grey. The outlines come from
# flow/layout_boxes.tcl.
import pya

# Collect the outlines by unit
picture = pya.Layout()
cell = picture.create_cell("rsp_top")
layers = {"die": 1, "macro": 2, "pin": 4, "top": 5}
units = {}
boxes = {}
with open(outlines) as handle:
    for line in handle:
        if line.startswith("# dbu"):
            picture.dbu = 1.0 / int(line.split()[2])
            continue
        unit, name, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if unit in layers:
            number = layers[unit]
        else:
            if unit not in units:
                units[unit] = 10 + len(units)
                boxes[unit] = []
            number = units[unit]
            boxes[unit].append(box)
        cell.shapes(picture.layer(number, 0)).insert(box)

# Add a legend east of the die
labels = picture.layer(3, 0)
die = cell.bbox()
step = int(6.0 / picture.dbu)
x = die.right + step
y = die.top
for unit, number in sorted(units.items(), key=lambda item: -len(boxes[item[0]])):
    y -= step
    cell.shapes(picture.layer(number, 0)).insert(pya.Box(x, y, x + step, y + step * 2 // 3))
    text = pya.Text(f"{unit} ({len(boxes[unit])})", x + step * 3 // 2, y)
    text.size = step // 2
    cell.shapes(labels).insert(text)
y -= step
cell.shapes(picture.layer(2, 0)).insert(pya.Box(x, y, x + step, y + step * 2 // 3))
text = pya.Text("fakeram_256x64", x + step * 3 // 2, y)
text.size = step // 2
cell.shapes(labels).insert(text)

# Keep the legend inside the picture
cell.shapes(picture.layer(6, 0)).insert(pya.Box(x, y - step, x + step * 12, die.top))

# Draw it from a scratch copy beside the picture
scratch = png[:-4] + ".gds"
picture.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x7f7f7f, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173]
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    number = props.source_layer
    if number == 1:
        colour, pattern = 0x000000, 1
    elif number == 2:
        colour, pattern = 0x505050, 0
    elif number in (3, 4):
        colour, pattern = 0x000000, 0
    elif number == 5:
        colour, pattern = 0xd8d8d8, 0
    elif number == 6:
        colour, pattern = 0xffffff, 1
    else:
        colour, pattern = palette[(number - 10) % len(palette)], 0
    props.fill_color = props.frame_color = colour
    props.dither_pattern = pattern
    view.set_layer_properties(layers, props)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "14")
view.set_config("text-color", "#000000")
view.set_config("text-font", "1")
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 700)
print(f"layout_picture: wrote {png} with units {', '.join(sorted(units))}")
