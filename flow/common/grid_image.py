import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# LAYERS
# Supply straps from the top's M9 down to the partition's M6 pins, each drawn over the one before.
# M9 and M8 are hatched so that the straps under them show.
layers = {
    "M9": ((90, 0), 0xde2d26, 5),
    "M8": ((80, 0), 0x3182bd, 9),
    "M7": ((70, 0), 0x31a354, 0),
    "M6": ((60, 0), 0x756bb1, 0),
}

# STRAPS IN THE WINDOW
# Signal wires are at most 0.1 um wide, so only shapes wider than 0.2 um in both directions are kept.
source = db.Layout()
source.read(arguments.gds_file)
top = source.top_cell()
unit = source.dbu
window = db.Box(*(round(value / unit) for value in arguments.box))
straps = db.Layout()
straps.dbu = unit
cell = straps.create_cell("grid")
for name, ((layer, datatype), _, _) in layers.items():
    shapes = db.Region(top.begin_shapes_rec(source.layer(layer, datatype))) & db.Region(window)
    shapes = shapes.merged().with_bbox_min(round(0.2 / unit), None, False)
    cell.shapes(straps.layer(layer, datatype)).insert(shapes)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(arguments.gds_file, False)
view.cellview(index).layout().assign(straps)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for name, ((layer, datatype), colour, pattern) in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(*arguments.box))

# IMAGE
x0, y0, x1, y1 = arguments.box
height = int(arguments.width * (y1 - y0) / (x1 - x0))
view.save_image(arguments.png_file, arguments.width, height)
print(f"wrote {arguments.png_file} ({arguments.width} x {height} pixels)")
