import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = True
config.instance_property_name = "NAME"

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CLUSTERS
# Each cluster's box, widened to 16 um so that it shows at the picture's scale.
boxes = {}
for instance in top.each_inst():
    name = instance.property("NAME")
    match = re.match(r"(spare_(?:r\d+c\d+|g\d+))_", str(name))
    if match:
        box = instance.dbbox()
        boxes[match.group(1)] = boxes[match.group(1)] + box if match.group(1) in boxes else box
if not boxes:
    sys.exit(f"no spare cells in {def_path}")
marker = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
for box in boxes.values():
    centre = box.center()
    top.shapes(marker).insert(db.DBox(centre.x - 8, centre.y - 8, centre.x + 8, centre.y + 8))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, True)
view.add_missing_layers()
view.max_hier()
styles = {
    "OUTLINE": ("#909090", 1),
    "Metal2.OBS": ("#c8c8c8", 0),
    "SPARE": ("#e02020", 0),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    chosen = None
    for key, style in styles.items():
        if properties.source.startswith(key):
            chosen = style
    properties.visible = chosen is not None
    if chosen is not None:
        properties.fill_color = int(chosen[0][1:], 16)
        properties.frame_color = int(chosen[0][1:], 16)
        properties.dither_pattern = chosen[1]
    view.set_layer_properties(iterator, properties)
    iterator.next()

extent = top.dbbox()
view.zoom_box(extent)
view.save_image(png_path, 900, int(900 * extent.height() / extent.width()) + 10)
print(f"{png_path}: {len(boxes)} spare clusters marked")
