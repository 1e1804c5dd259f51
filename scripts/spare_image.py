import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import load_def, new_view, style_layers  # noqa: E402

def_path, png_path = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

layout = load_def(def_path, lefs,
                  produce_routing=False, produce_special_routing=False, produce_pins=False,
                  produce_lef_pins=False, produce_obstructions=True, instance_property_name="NAME")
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
view = new_view(layout)
styles = {
    "OUTLINE": ("#909090", 1),
    "Metal2.OBS": ("#c8c8c8", 0),
    "SPARE": ("#e02020", 0),
}
style_layers(view, styles)

extent = top.dbbox()
view.zoom_box(extent)
view.save_image(png_path, 900, int(900 * extent.height() / extent.width()) + 10)
print(f"{png_path}: {len(boxes)} spare clusters marked")
