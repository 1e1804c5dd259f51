"""Draws the layouts on which the antenna check (scripts/antenna/run.sh) is tested.

Usage: python3 draw.py OUT_DIR

Each case is one GDS with a top cell named after it: one gate of 0.2 um2 (GatPoly over Activ),
its poly contacted off the active area and taken up to a Metal3 wire. The layer numbers are the
IHP SG13G2 drawing layers that the kit's antenna deck reads.

  short        a 10 um Metal3 wire (ratio 10): passes
  long         a 300 um Metal3 wire (ratio 300) and no diode: fails on Metal3
  diode_m1     the long wire with an n-diffusion diode of 1 um2 joined on Metal1: passes
  diode_m4     the long wire with the same diode joined only through Metal4, so that the Metal3
               wire meets the gate before it meets the diode: fails on Metal3
  small_m1     as diode_m1 with a diode of 0.12 um2, under the deck's 0.16 um2: fails on Metal3
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
    "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    """Adds a rectangle, corners in um."""
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """A contact-free stack of pads and vias from Metal1 up to the layer `top` at (x, y)."""
    metals = ["Metal1", "Metal2", "Metal3", "Metal4"]
    vias = ["Via1", "Via2", "Via3"]
    for i, metal in enumerate(metals[: metals.index(top) + 1]):
        box(cell, layout, metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if i > 0:
            box(cell, layout, vias[i - 1], x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def gate_with_wire(cell, layout, length):
    """The gate, its contact and stack at (1.0, 1.5), and a Metal3 wire of `length` um to the east."""
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.9, -0.3, 1.1, 1.3)
    box(cell, layout, "GatPoly", 0.8, 1.3, 1.2, 1.7)
    box(cell, layout, "Cont", 0.92, 1.42, 1.08, 1.58)
    stack(cell, layout, 1.0, 1.5, "Metal3")
    box(cell, layout, "Metal3", 1.0, 1.4, 1.0 + length, 1.6)


def diode(cell, layout, x, width, height):
    """An n-diffusion region of `width` x `height` um from x, centred on y = 5.5, with a contact at
    (x + 0.15, 5.5) and a Metal1 pad from x to x + 0.5."""
    box(cell, layout, "Activ", x, 5.5 - height / 2, x + width, 5.5 + height / 2)
    box(cell, layout, "Cont", x + 0.07, 5.42, x + 0.23, 5.58)
    box(cell, layout, "Metal1", x, 5.3, x + 0.5, 5.7)


def draw(name, out_dir):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    if name == "short":
        gate_with_wire(cell, layout, 10.0)
    elif name == "long":
        gate_with_wire(cell, layout, 300.0)
    elif name in ("diode_m1", "small_m1"):
        gate_with_wire(cell, layout, 300.0)
        if name == "diode_m1":
            diode(cell, layout, 3.0, 1.0, 1.0)
        else:
            diode(cell, layout, 3.0, 0.3, 0.4)
        # Metal1 from the diode's pad to the gate's stack.
        box(cell, layout, "Metal1", 0.8, 1.3, 1.2, 5.7)
        box(cell, layout, "Metal1", 0.8, 5.3, 3.5, 5.7)
    elif name == "diode_m4":
        gate_with_wire(cell, layout, 300.0)
        diode(cell, layout, 3.0, 1.0, 1.0)
        # The diode's own stack up to Metal4, and a Metal4 strap down onto the far end of the wire.
        stack(cell, layout, 3.25, 5.5, "Metal4")
        box(cell, layout, "Metal4", 3.05, 5.3, 200.2, 5.7)
        box(cell, layout, "Metal4", 199.8, 1.4, 200.2, 5.7)
        box(cell, layout, "Via3", 199.905, 1.405, 200.095, 1.595)
    else:
        raise SystemExit(f"draw.py: unknown case {name}")
    layout.write(os.path.join(out_dir, f"{name}.gds"))


CASES = ["short", "long", "diode_m1", "small_m1", "diode_m4"]

if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: draw.py OUT_DIR")
    os.makedirs(sys.argv[1], exist_ok=True)
    for case in CASES:
        draw(case, sys.argv[1])
    print(" ".join(CASES))
