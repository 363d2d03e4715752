# Picture of a layout from a box list written by write_picture_boxes (common.tcl).
# Run as: klayout -zz -r image.py -rd boxes=FILE -rd png=FILE
# Cells are coloured by unit, macros grey, blockages hatched, pins red.
import pya

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939",
           "#8c6d31", "#843c39", "#7b4173", "#3182bd"]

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
sums = {}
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
        elif kind == "macro":
            target = layer("macro", "#606060", 2)
        elif kind == "blockage":
            target = layer("blockage", "#a0a0a0", 5)
        elif kind == "pin":
            target = layer("pin", "#ff0000", 0)
        elif kind == "physical":
            target = layer("physical", "#d0d0d0", 0)
        else:
            if label not in units:
                units.append(label)
            cx, cy, n = sums.get(label, (0.0, 0.0, 0))
            sums[label] = (cx + (x0 + x1) / 2, cy + (y0 + y1) / 2, n + 1)
            color = PALETTE[units.index(label) % len(PALETTE)]
            target = layer("unit " + label, color, 0)
        top.shapes(target).insert(box)

# unit names at the centre of their cells
labels = layer("labels", "#000000", 0)
for label, (cx, cy, n) in sums.items():
    top.shapes(labels).insert(pya.DText(label, pya.DTrans(pya.DVector(cx / n, cy / n))))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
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
width = 1600
height = max(200, int(width * bbox.height() / max(bbox.width(), 1e-3)))
view.save_image(png, width, height)
print("image: wrote", png, "units:", ", ".join(units))
