# Picture of a layout from a box list written by write_picture_boxes (common.tcl).
# Run as: klayout -zz -r image.py -rd boxes=FILE -rd png=FILE [-rd width=PIXELS]
# Cells are coloured by unit (legend below the die), macros grey, blockages
# hatched, pins red.
import pya

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939",
           "#8c6d31", "#843c39", "#7b4173", "#ffbb78", "#e6550d", "#31a354",
           "#756bb1", "#636363"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
styles = {}


def layer(name, color, dither):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        styles[name] = (color, dither)
    return layers[name]


units = []
mark = 1.0
with open(boxes) as fh:
    for line in fh:
        parts = line.split()
        if len(parts) < 6:
            continue
        kind, label = parts[0], parts[1].strip("{}").replace("\\", "")
        x0, y0, x1, y1 = (float(v) for v in parts[2:6])
        box = pya.DBox(x0, y0, x1, y1)
        if kind == "die":
            target = layer("die", "#000000", 1)
            die = box
            mark = 0.004 * max(x1 - x0, y1 - y0)
        elif kind == "macro":
            target = layer("macro", "#606060", 2)
        elif kind == "blockage":
            target = layer("blockage", "#a0a0a0", 5)
        elif kind == "pin":
            # pins are drawn at least mark um wide, so that they show
            target = layer("pin", "#ff0000", 0)
            cx, cy = box.center().x, box.center().y
            box = pya.DBox(cx - mark / 2, cy - mark / 2, cx + mark / 2, cy + mark / 2) + box
        elif kind == "physical":
            target = layer("physical", "#d0d0d0", 0)
        else:
            if label not in units:
                units.append(label)
            color = PALETTE[units.index(label) % len(PALETTE)]
            target = layer("unit " + label, color, 0)
        top.shapes(target).insert(box)

# legend below the die: a square of each unit's colour and its name, four a row
labels = layer("labels", "#000000", 0)
size = die.width() / 60
for i, label in enumerate(units):
    x = die.left + (i % 4) * die.width() / 4
    y = die.bottom - (i // 4 + 1) * 2.5 * size
    top.shapes(layers["unit " + label]).insert(pya.DBox(x, y, x + size, y + size))
    top.shapes(labels).insert(pya.DText(label, pya.DTrans(pya.DVector(x + 1.5 * size, y))))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(size))
view.set_config("text-font", "0")
for name, target in layers.items():
    color, dither = styles[name]
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(target).layer}/0"
    props.name = name
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = dither
    props.transparent = name == "die"
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
bbox = cellview.layout().top_cell().dbbox()
width = int(globals().get("width", 1600))
height = max(200, int(width * bbox.height() / max(bbox.width(), 1e-3)))
view.save_image(png, width, height)
print("image: wrote", png, "units:", ", ".join(units))
