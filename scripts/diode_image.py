"""Pictures of a level's pin diodes (flow/scripts/pin_diodes.tcl): the whole level with each diode
marked in red, and a detail of the window X1,Y1,X2,Y2 (um) with the cells and the Metal2 and
Metal3 wires, the diodes filled in red.

Usage: diode_image.py DEF WHOLE_PNG DETAIL_PNG X1,Y1,X2,Y2 LEF...
"""
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import load_def, new_view, style_layers  # noqa: E402

if len(sys.argv) < 6:
    sys.exit("usage: diode_image.py DEF WHOLE_PNG DETAIL_PNG X1,Y1,X2,Y2 LEF...")
def_path, whole_png, detail_png, window = sys.argv[1:5]
lefs = sys.argv[5:]
x1, y1, x2, y2 = (float(v) for v in window.split(","))

layout = load_def(def_path, lefs,
                  produce_routing=True, produce_special_routing=False, produce_pins=False,
                  produce_lef_pins=False, produce_obstructions=True, instance_property_name="NAME")
top = layout.top_cell()

diodes = []
for instance in top.each_inst():
    if str(instance.property("NAME")).startswith("pin_diode_"):
        diodes.append(instance.dbbox())
if not diodes:
    sys.exit(f"no pin diodes in {def_path}")
marker = layout.layer(db.LayerInfo(1000, 0, "DIODE"))
fill = layout.layer(db.LayerInfo(1001, 0, "DIODE_CELL"))
for box in diodes:
    centre = box.center()
    top.shapes(marker).insert(db.DBox(centre.x - 5, centre.y - 5, centre.x + 5, centre.y + 5))
    top.shapes(fill).insert(box)

# WHOLE LEVEL
view = new_view(layout)
style_layers(view, {"OUTLINE": ("#b0b0b0", 1), "DIODE ": ("#e02020", 0), "DIODE": ("#e02020", 0)},
             accept=lambda source: not source.startswith("DIODE_CELL"))
extent = top.dbbox()
view.zoom_box(extent)
view.save_image(whole_png, 900, int(900 * extent.height() / extent.width()) + 10)

# DETAIL
view = new_view(layout)
style_layers(view, {"OUTLINE": ("#909090", 1), "Metal2": ("#4070e0", 1), "Metal3": ("#30a030", 1),
                    "DIODE_CELL": ("#e02020", 0)},
             accept=lambda source: not source.startswith("Metal2.OBS") and not source.startswith("Metal3.OBS")
             and not source.startswith("Metal2.VIA") and not source.startswith("Metal3.VIA"))
view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(detail_png, 900, int(900 * (y2 - y1) / (x2 - x1)) + 10)
inside = sum(1 for box in diodes if box.overlaps(db.DBox(x1, y1, x2, y2)))
print(f"{whole_png}: {len(diodes)} pin diodes; {detail_png}: {inside} in the window")
