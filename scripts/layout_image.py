import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
lef_files = sys.argv[5:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# one colour a kind of instance, drawn by outline
colours = {
    "die": 0x000000,
    "macro": 0x9fb8d8,
    "tap": 0xc0c0c0,
    "logic": 0x2f8f2f,
    "flop": 0xd04020,
    "buffer": 0xe0a000,
}
picture = db.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell(top.name)
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = picture.layer(db.LayerInfo(number + 1, 0, kind))
cell.shapes(layers["die"]).insert(top.bbox())

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("trg_"):
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith(("SDF", "DFF", "ICG")):
        kind = "flop"
    elif name.startswith(("BUF", "HB")):
        kind = "buffer"
    else:
        kind = "logic"
    cell.shapes(layers[kind]).insert(instance.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    kind = picture.get_info(properties.layer_index()).name
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, width, height)
