import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# routing layers of the kit's stream map (layer, colour), drawn over the cell rows
metals = [
    (19, 0x5a8fd8), (20, 0xd85a5a), (30, 0x5ad87a), (40, 0xd8b85a),
    (50, 0x8a5ad8), (60, 0x5ad8d8), (70, 0xd85ab8), (80, 0x909090), (90, 0x303030),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(index).layout()
drawn = 0
for layer, colour in metals:
    found = layout.find_layer(layer, 0)
    if found is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
    drawn += 1
if not drawn:
    sys.exit(f"gds_image: no routing layer found in {gds_file}")
view.zoom_fit()
view.save_image(png_file, width, height)
print(f"gds_image: {drawn} layers of {gds_file} drawn to {png_file}")
