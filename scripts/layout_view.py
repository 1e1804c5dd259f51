"""Shared pieces of the layout pictures: a DEF read with its LEFs, a plain
view of it, and layer styles (flow/pimc/layout_image.py,
scripts/spare_image.py)."""
import klayout.db as db
import klayout.lay as lay


def load_def(def_path, lefs, **produce):
    """The layout of DEF_PATH with cell outlines on the layer OUTLINE, and the
    LEF/DEF reader's other settings from PRODUCE."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    for key, value in produce.items():
        setattr(config, key, value)
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def new_view(layout):
    """A view of LAYOUT on white, without grid, texts or ghost cells."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, True)
    view.add_missing_layers()
    view.max_hier()
    return view


def style_layers(view, styles, accept=lambda name: True):
    """Shows each layer whose source starts with a key of STYLES, and that
    ACCEPT takes, in the key's (colour, dither pattern); hides the rest."""
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        chosen = None
        for key, style in styles.items():
            if properties.source.startswith(key) and accept(properties.source):
                chosen = style
        properties.visible = chosen is not None
        if chosen is not None:
            colour = int(chosen[0][1:], 16)
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = chosen[1]
        view.set_layer_properties(iterator, properties)
        iterator.next()
