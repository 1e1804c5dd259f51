# Routes the at_limit ECO's nets with every other wire held, in a scratch
# session read from connect.tcl's DEF.
#   openroad -python route.py IN_DEF NETS BRANCHES BOTTOM TOP THREADS OUT_DEF
# Exit 3 asks for another attempt: OUT_DEF.avoid then names anchors that a
# new wire came too close to, which the next attempt does not take.
import os
import sys

import odb
from openroad import Design, Tech

in_def, nets_file, branches_file, bottom, top, threads, out_def = sys.argv[1:8]
avoid_file = f"{out_def}.avoid"

# DESIGN
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                    "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
tech = Tech()
tech.readLef(os.path.join(platform, "sg13g2_tech.lef"))
tech.readLef(os.path.join(platform, "sg13g2_stdcell.lef"))
tech.readLef(sram)
design = Design(tech)
design.readDef(in_def)
block = design.getBlock()
db_tech = block.getTech()

with open(nets_file) as file:
    routed = {line.strip() for line in file if line.strip()}
branches = {}
with open(branches_file) as file:
    for line in file:
        if line.strip():
            net, inst, pin = line.split()
            branches.setdefault(net, set()).add((inst, pin))


# HELD WIRES
# OpenROAD's router takes up every regular wire again, so each routed net
# that is not to change becomes a special net, with its wires as special
# wires in the same places. A net that gains pins keeps its wires: they are
# held on a special net of their own, and the net keeps only the pin of its
# own nearest to the new ones and the new pins, so that the router draws a
# branch from that pin. The held wires near that pin are left out, where
# the branch starts.
# Segments and vias come from the path iterator, and the patch rectangles
# from the decoder, whose own getRect takes no Python arguments: its offsets
# are read from the wire's operands, a rectangle opcode (14) and four values.
def shapes_of(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    found.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(),
                                  x + box.xMax(), y + box.yMax()))
            else:
                found.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                              shape.yMax()))
    offsets = [[wire.getData(index + step) for step in range(4)] for index in range(wire.length())
               if wire.getOpcode(index) & 0x1f == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = offsets[count]
            found.append((decoder.getLayer(), point[0] + dx1, point[1] + dy1, point[0] + dx2,
                          point[1] + dy2))
            count += 1
    if count != len(offsets):
        sys.exit(f"route: {wire.getNet().getName()} has {len(offsets)} patches, {count} decoded")
    return found


# Vias are held as their rectangles, so that each layer's shape is what the
# router sees. Returns the shapes left out.
def hold(net, owner, skip=None):
    wire = net.getWire()
    swire = odb.dbSWire_create(owner, "ROUTED")
    left = []
    for layer, x1, y1, x2, y2 in shapes_of(wire):
        pieces = [(x1, y1, x2, y2)]
        if skip and x1 < skip[2] and x2 > skip[0] and y1 < skip[3] and y2 > skip[1]:
            # Only the part inside the box is left out.
            left.append((layer.getName(), max(x1, skip[0]), max(y1, skip[1]), min(x2, skip[2]),
                         min(y2, skip[3])))
            pieces = [piece for piece in ((x1, y1, skip[0], y2), (skip[2], y1, x2, y2),
                                          (max(x1, skip[0]), y1, min(x2, skip[2]), skip[1]),
                                          (max(x1, skip[0]), skip[3], min(x2, skip[2]), y2))
                      if piece[0] < piece[2] and piece[1] < piece[3]]
        for piece in pieces:
            odb.dbSBox_create(swire, layer, *piece, "NONE")
    odb.dbWire_destroy(wire)
    owner.setSpecial()
    return left


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


avoid = set()
if os.path.exists(avoid_file):
    with open(avoid_file) as file:
        avoid = {line.strip() for line in file if line.strip()}


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def anchor_of(net, new_pins):
    new = [iterm for iterm in net.getITerms()
           if (iterm.getInst().getName(), iterm.getMTerm().getName()) in new_pins]
    if len(new) != len(new_pins):
        sys.exit(f"route: new pins of {net.getName()} not found")
    x = sum(centre(iterm)[0] for iterm in new) / len(new)
    y = sum(centre(iterm)[1] for iterm in new) / len(new)
    old = [iterm for iterm in net.getITerms() if iterm not in new and pin_name(iterm) not in avoid]
    if not old:
        sys.exit(f"route: no pin of {net.getName()} left to branch from")
    return min(old, key=lambda iterm: abs(centre(iterm)[0] - x) + abs(centre(iterm)[1] - y)), new


held = 0
seen = set()
anchors = {}
skipped = {}
for net in list(block.getNets()):
    name = net.getName()
    if name in routed:
        if net.getWire():
            sys.exit(f"route: {name} still has a wire")
        seen.add(name)
    elif name in branches:
        if not net.getWire():
            sys.exit(f"route: branch net {name} has no wire")
        anchor, new = anchor_of(net, branches[name])
        box = anchor.getBBox()
        margin = 600
        skip = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        owner = odb.dbNet_create(block, f"eco_held_{len(anchors)}")
        skipped[name] = hold(net, owner, skip)
        for iterm in list(net.getITerms()):
            if iterm != anchor and iterm not in new:
                iterm.disconnect()
        anchors[name] = pin_name(anchor)
        print(f"route: branch of {name} from {anchors[name]}")
        seen.add(name)
    elif not net.isSpecial() and net.getWire():
        hold(net, net)
        held += 1
missing = (routed | set(branches)) - seen
if missing:
    sys.exit(f"route: nets not in the DEF: {' '.join(sorted(missing))}")
print(f"route: {held} nets held, {len(routed)} routed, {len(branches)} branches")

# ROUTE
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -verbose 1 -output_drc {out_def}.drc")
with open(f"{out_def}.drc") as file:
    violations = sum(1 for line in file if line.startswith("violation type"))
if violations:
    sys.exit(f"route: {violations} violations left (see {out_def}.drc)")

# LEFT-OUT SHAPES
# The router did not see a branch net's own shapes at its anchor pin, so a
# new wire of another net must keep the layer's minimum spacing to them.
spacing = {layer.getName(): layer.getSpacing() for layer in db_tech.getLayers()
           if layer.getType() in ("ROUTING", "CUT")}
levels = {layer.getName(): layer.getRoutingLevel() for layer in db_tech.getLayers()
          if layer.getType() == "ROUTING"}
routing_layers = {name for name, level in levels.items() if levels[bottom] <= level <= levels[top]}
close = []
fills = []
for name in sorted(routed | set(branches)):
    wire = block.findNet(name).getWire()
    if not wire:
        continue
    for layer, x1, y1, x2, y2 in shapes_of(wire):
        gap = spacing.get(layer.getName(), 0)
        for other, shapes in skipped.items():
            for left_layer, a1, b1, a2, b2 in shapes:
                if left_layer != layer.getName() or not (x1 < a2 + gap and x2 > a1 - gap
                                                         and y1 < b2 + gap and y2 > b1 - gap):
                    continue
                if other != name:
                    close.append((name, other, left_layer, x1 / 1000, y1 / 1000))
                    continue
                # A notch between the branch and its own net's wire is filled
                # across the gap, as wide as the two shapes face each other.
                # On Metal1 both via plates stand on the anchor pin, which
                # closes the gap.
                if left_layer not in routing_layers:
                    continue
                if x1 < a2 and x2 > a1 and (y1 >= b2 or y2 <= b1):
                    fills.append((name, left_layer, max(x1, a1), min(y2, b2), min(x2, a2), max(y1, b1)))
                elif y1 < b2 and y2 > b1 and (x1 >= a2 or x2 <= a1):
                    fills.append((name, left_layer, min(x2, a2), max(y1, b1), max(x1, a1), min(y2, b2)))
                elif not (x1 < a2 and x2 > a1) and not (y1 < b2 and y2 > b1):
                    close.append((name, name, left_layer, x1 / 1000, y1 / 1000))
with open(f"{out_def}.fill", "w") as file:
    for name, layer, x1, y1, x2, y2 in sorted(set(fills)):
        file.write(f"{name} {layer} {min(x1, x2)} {min(y1, y2)} {max(x1, x2)} {max(y1, y2)}\n")
        print(f"route: notch of {name} on {layer} filled at {min(x1, x2) / 1000} {min(y1, y2) / 1000}")
if close:
    with open(avoid_file, "a") as file:
        for other in sorted({entry[1] for entry in close}):
            file.write(anchors[other] + "\n")
    for name, other, layer, x, y in sorted(set(close)):
        print(f"route: {name} too close to the wire of {other} left out at {anchors[other]}, "
              f"{layer} at {x} {y}")
    sys.exit(3)
design.evalTclString(f"write_def {out_def}")
print(f"route: no violation, written to {out_def}")
