# Layout picture

import argparse
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()

# Show the routing layers only (li1 and met1 to met5 drawing), so the wells and the
# boundary layers don't cover the picture
shown = {(67, 20), (68, 20), (69, 20), (70, 20), (71, 20), (72, 20)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Keep the die's aspect ratio in the picture
box = view.active_cellview().layout().top_cell().dbbox()
if box.empty():
    sys.exit(f"layout_picture: {args.gds} has an empty top cell")
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
print(f"layout_picture: {args.png} ({args.width} x {height}) from {args.gds}")
