import sys

import klayout.db as db
import klayout.lay as lay

def_path, out_dir = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_routing = True
config.produce_via_geometry = True
config.produce_lef_pins = True
config.produce_pins = True
config.produce_obstructions = True
config.produce_blockages = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = db.Layout()
layout.read(def_path, options)
view.show_layout(layout, True)
view.add_missing_layers()
view.max_hier()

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
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source
    chosen = None
    for key, style in styles.items():
        if name.startswith(key) and "VIA" not in name.upper():
            chosen = style
    if chosen is None:
        properties.visible = False
    else:
        properties.fill_color = int(chosen[0][1:], 16)
        properties.frame_color = int(chosen[0][1:], 16)
        properties.dither_pattern = chosen[1]
        properties.visible = True
    view.set_layer_properties(iterator, properties)
    iterator.next()

box = layout.top_cell().dbbox()
view.zoom_box(box)
view.save_image(out_dir + "/placed.png", 1200, int(1200 * box.height() / box.width()) + 20)

# The ADC, its halo and the register strip.
centre = box.center()
detail = db.DBox(centre.x - 620, box.bottom, centre.x + 620, box.bottom + 700)
view.zoom_box(detail)
view.save_image(out_dir + "/placed_adc.png", 1100, 620)
