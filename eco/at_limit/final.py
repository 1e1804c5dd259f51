# The at_limit partition: connect.tcl's database with the wiring of the
# spliced DEF for the nets that changed, written as the flow variant's final
# database, DEF and netlist. The database keeps the release's hierarchy,
# which a database read from the DEF would lose.
#   openroad -python final.py CONNECTED_ODB CONNECTED_DEF SPLICED_DEF NETS BRANCHES FILLS OUT_ODB OUT_DEF OUT_V
import re
import sys

import odb
from openroad import Design, Tech

connected, connected_def, spliced, nets_file, branches_file, fills_file, out_odb, out_def, out_verilog = \
    sys.argv[1:10]

tech = Tech()
design = Design(tech)
design.readDb(connected)
block = design.getBlock()
db_tech = block.getTech()

with open(nets_file) as file:
    routed = {line.strip() for line in file if line.strip()}
with open(branches_file) as file:
    branched = {line.split()[0] for line in file if line.strip()}
names = routed | branched


# DEF WIRING
# The statements that OpenROAD's write_def gives a regular net: a layer,
# points with an optional extension, vias and RECT patches after a point.
# A path is its layer and a list of steps [x, y, extension, rects, via].
def wiring(entry):
    text = " ".join(entry)
    start = text.find("+ ROUTED")
    if start < 0:
        return []
    end = len(text)
    for match in re.finditer(r"\s\+ (?!ROUTED)|;", text[start + 8:]):
        end = start + 8 + match.start()
        break
    tokens = text[start + 8:end].replace("(", " ( ").replace(")", " ) ").split()
    paths = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "NEW":
            index += 1
            continue
        layer = db_tech.findLayer(tokens[index])
        if layer is None:
            sys.exit(f"final: unknown layer or statement {tokens[index]}")
        steps = []
        x = y = None
        index += 1
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                value = tokens[index + 1:close]
                x = x if value[0] == "*" else int(value[0])
                y = y if value[1] == "*" else int(value[1])
                steps.append([x, y, int(value[2]) if len(value) > 2 else None, [], None])
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                steps[-1][3].append([int(value) for value in tokens[index + 2:close]])
                index = close + 1
            elif token == "TAPER":
                index += 1
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                sys.exit(f"final: {token} is not handled")
            else:
                via = db_tech.findVia(token) or block.findVia(token)
                if via is None:
                    sys.exit(f"final: unknown via {token}")
                steps[-1][4] = via
                index += 1
        paths.append((layer, steps))
    return paths


def via_layers(via):
    if isinstance(via, odb.dbTechVia):
        return via.getBottomLayer(), via.getTopLayer()
    return via.getBottomLayer(), via.getTopLayer()


# The same path from its other end: the layer it ends on, and its steps
# backwards, each via still at its own point.
def reverse(path):
    layer, steps = path
    for step in steps:
        if step[4] is not None:
            bottom, top = via_layers(step[4])
            layer = top if layer.getName() == bottom.getName() else bottom
    return layer, list(reversed(steps))


# The extraction reads a wire as one tree only where each path starts on a
# point that an earlier path has, and the router's own order starts inside
# the tree (run e7: three branches read apart). A branch's paths are put
# after the net's own wiring, each starting from a point already drawn,
# turned round where its far end is the one that joins. A branch that
# meets the wiring on a shape and not at a point keeps the router's order,
# which the extraction reads whole.
def order(own, branch):
    known = {(step[0], step[1]) for layer, steps in own for step in steps}
    vias = {(step[0], step[1], step[4].getName()) for layer, steps in own for step in steps
            if step[4] is not None}
    placed = []
    # A via that the net's own wiring already has at the same point is left
    # out: the extraction reads the branch apart from the tree there.
    left = [path for path in branch
            if not (len(path[1]) == 1 and path[1][0][4] is not None
                    and (path[1][0][0], path[1][0][1], path[1][0][4].getName()) in vias)]
    while left:
        for index, path in enumerate(left):
            first = (path[1][0][0], path[1][0][1])
            last = (path[1][-1][0], path[1][-1][1])
            if first in known or last in known:
                if first not in known:
                    path = reverse(path)
                placed.append(path)
                known |= {(step[0], step[1]) for step in path[1]}
                del left[index]
                break
        else:
            # The branch meets the wiring only on a shape: the router's order.
            placed += left
            break
    return own + placed


def encode(net, paths):
    if net.getWire():
        odb.dbWire_destroy(net.getWire())
    if not paths:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, steps in paths:
        encoder.newPath(layer, "ROUTED")
        for x, y, extension, rects, via in steps:
            if extension is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, extension)
            for rect in rects:
                encoder.addRect(*rect)
            if isinstance(via, odb.dbTechVia):
                encoder.addTechVia(via)
            elif via is not None:
                encoder.addVia(via)
    encoder.end()


def read_entries(path):
    found = {}
    inside = False
    name = None
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                found[name] = [line] if name in names else None
            elif inside and found.get(name) is not None:
                found[name].append(line)
    return found


entries = read_entries(spliced)
original = read_entries(connected_def)
# Patches that route.py found for notches between a branch and its net's
# own wire, each as a path of one point.
fills = {}
with open(fills_file) as file:
    for line in file:
        if line.strip():
            name, layer, *box = line.split()
            fills.setdefault(name, []).append((layer, *[int(value) for value in box]))

written = 0
for name in sorted(names):
    net = block.findNet(name)
    if net is None or entries.get(name) is None:
        sys.exit(f"final: {name} is not in the database or the DEF")
    if net.getNonDefaultRule() is not None:
        sys.exit(f"final: {name} has a non-default rule")
    paths = wiring(entries[name])
    if name in branched:
        own = len(wiring(original[name]))
        paths = order(paths[:own], paths[own:])
    for layer, x1, y1, x2, y2 in fills.get(name, []):
        x = (x1 + x2) // 2
        y = (y1 + y2) // 2
        paths.append((db_tech.findLayer(layer), [[x, y, None, [[x1 - x, y1 - y, x2 - x, y2 - y]], None]]))
    encode(net, paths)
    written += 1
print(f"final: wiring of {written} nets written")

# DONT_TOUCH
# connect.tcl lifted the flag on the spares that it used and on their ties.
# It is set again as flow/scripts/spares.tcl sets it: every spare cell but
# the flops and the clock gate, the ties and their nets.
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_") and not name.endswith("_flop") and name != "spare_clock_gate":
        inst.setDoNotTouch(True)
for net in block.getNets():
    if re.match(r"^spare_(.*_tie[0-9]+|clock_tie)_lo$", net.getName()):
        net.setDoNotTouch(True)

# CHECKS AND VIEWS
design.evalTclString("check_placement -verbose")
violations = int(design.evalTclString("check_antennas") or 0)
if violations:
    sys.exit(f"final: {violations} nets break the antenna rule")
design.evalTclString(f"write_db {out_odb}")
design.evalTclString(f"write_def {out_def}")
design.evalTclString(f"write_verilog {out_verilog}")
