import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_view import load_def, new_view, style_layers  # noqa: E402

def_path, start_def, png_path, cells_file, nets_file, branches_file = sys.argv[1:7]
lefs = sys.argv[7:]

with open(cells_file) as file:
    used = {line.strip() for line in file if line.strip()}
changed = set()
for path in (nets_file, branches_file):
    with open(path) as file:
        changed |= {line.split()[0] for line in file if line.strip()}

settings = dict(produce_routing=True, produce_special_routing=False, produce_pins=False,
                produce_lef_pins=False, produce_obstructions=False, produce_via_geometry=False,
                instance_property_name="NAME", net_property_name="NET")
layout = load_def(def_path, lefs, **settings)
top = layout.top_cell()
start = load_def(start_def, lefs, **settings)


# The wires of the changed nets on Metal2 and Metal3, in um.
def wiring(source):
    found = db.Region()
    for index in source.layer_indexes():
        if not source.get_info(index).name.startswith(("Metal2", "Metal3")):
            continue
        for shape in source.top_cell().shapes(index).each():
            net = shape.property("NET")
            if net is not None and str(net) in changed:
                found.insert(shape.polygon.transformed(db.ICplxTrans(source.dbu / layout.dbu)))
    return found

# MARKERS
# Clusters as 16 um squares, the used spares' clusters apart, and the wires
# that the change drew (the changed nets' wires less the release's) on
# their own layer, widened to show. DEF names keep their escapes.
spare = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
taken = layout.layer(db.LayerInfo(1001, 0, "USED"))
wires = layout.layer(db.LayerInfo(1002, 0, "ECO"))
boxes = {}
for instance in top.each_inst():
    name = str(instance.property("NAME"))
    if name.startswith("spare_") and name.count("_") >= 2 and not name.startswith("spare_clock"):
        cluster = name.rsplit("_", 1)[0]
        boxes.setdefault(cluster, [db.DBox(), False])
        boxes[cluster][0] += instance.dbbox()
        boxes[cluster][1] |= name in used
for box, is_used in boxes.values():
    centre = box.center()
    top.shapes(taken if is_used else spare).insert(
        db.DBox(centre.x - 8, centre.y - 8, centre.x + 8, centre.y + 8))
drawn = (wiring(layout) - wiring(start)).merged()
count = drawn.count()
if count == 0:
    sys.exit(f"no wire of the changed nets in {def_path} that {start_def} lacks")
top.shapes(wires).insert(drawn.sized(int(1.0 / layout.dbu)))

# PICTURE
# The whole partition, and the corner that the change is in at full width.
view = new_view(layout)
styles = {
    "OUTLINE": ("#b0b0b0", 1),
    "SPARE": ("#4060d0", 0),
    "ECO": ("#e02020", 0),
    "USED": ("#10a010", 0),
}
style_layers(view, styles, accept=lambda name: not name.startswith(("Metal", "Via")))
extent = top.dbbox()
view.zoom_box(extent)
view.save_image(png_path, 900, int(900 * extent.height() / extent.width()) + 10)
region = db.DBox()
for shape in top.shapes(wires).each():
    region += shape.dbbox()
region = region.enlarged(20, 20)
view.zoom_box(region)
detail = png_path.replace(".png", "_detail.png")
view.save_image(detail, 600, int(600 * region.height() / region.width()) + 10)
print(f"{png_path}, {detail}: {len(boxes)} clusters, {sum(used for box, used in boxes.values())} used, "
      f"{count} new wire polygons on {len(changed)} nets")
