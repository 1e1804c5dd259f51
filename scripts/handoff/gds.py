import re
import sys

import klayout.db as kdb

gds, lef, name = sys.argv[1:4]
black_boxes = sys.argv[4:]

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
if not size:
    sys.exit(f"FAIL {lef} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

layout = kdb.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    sys.exit(f"FAIL {gds}: top cells {tops}, expected {name}")

# The layout must lie within the abstract's outline and reach its corners.
box = layout.top_cell().dbbox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    sys.exit(f"FAIL {gds}: bounding box {box} is outside {width} x {height} um")
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    sys.exit(f"FAIL {gds}: bounding box {box} does not fill {width} x {height} um")

# A black box is referenced without a layout, which the chip merges from its own GDS.
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if ghosts != sorted(black_boxes):
    sys.exit(f"FAIL {gds}: cells without a layout {ghosts}, expected {sorted(black_boxes)}")

print(f"RESULT size_um={box.width():.3f}x{box.height():.3f} cells={layout.cells()} black_boxes={','.join(ghosts) or '-'}")
