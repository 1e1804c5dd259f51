import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_view import load_def, new_view, style_layers  # noqa: E402

def_path, out_dir = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

layout = load_def(def_path, lefs,
                  produce_regions=True, region_layer="REGIONS",
                  produce_placement_blockages=True, placement_blockage_layer="PLACEMENT_BLK",
                  produce_routing=True, produce_via_geometry=True, produce_lef_pins=True,
                  produce_pins=True, produce_obstructions=True, produce_blockages=True)
view = new_view(layout)

# Cells by their Metal1 pins, macros by their Metal2 obstructions, supply
# straps in colour, everything else hidden.
styles = {
    "OUTLINE": ("#505050", 1),
    "Metal1.PIN": ("#202020", 0),
    "Metal2.OBS": ("#c0c0c0", 0),
    "TopMetal1 ": ("#d04040", 5),
    "TopMetal2 ": ("#3070d0", 5),
    "TopMetal1.BLK": ("#40a040", 9),
    "PLACEMENT_BLK": ("#e0a000", 9),
}
style_layers(view, styles, accept=lambda name: "VIA" not in name.upper())

box = layout.top_cell().dbbox()
view.zoom_box(box)
view.save_image(out_dir + "/placed.png", 1200, int(1200 * box.height() / box.width()) + 20)

# The ADC, its halo and the register strip.
centre = box.center()
detail = db.DBox(centre.x - 620, box.bottom, centre.x + 620, box.bottom + 700)
view.zoom_box(detail)
view.save_image(out_dir + "/placed_adc.png", 1100, 620)
