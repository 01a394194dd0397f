# Layout picture for the README
#
# Run with: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG

import pya

gds_file = gds
layer_properties = lyp
png_file = png
width = int(globals().get("width", "720"))

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Hide the fill and the cell interiors' lower layers, so the macros, straps and routing read clearly
layout = view.cellview(0).layout()
for properties in view.each_layer():
    if properties.source_datatype not in (0,):
        properties.visible = False
        continue
    if properties.source_layer in (1, 5, 6, 7, 14, 19, 31, 44):
        properties.visible = False

# Draw the whole die
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
die = layout.top_cell().dbbox()
height = int(width * die.height() / die.width())
view.zoom_box(die)
view.save_image(png_file, width, height)
print(f"layout picture: {png_file} ({width} x {height} px)")
