# Routes the at_limit ECO's nets with every other wire held, in a scratch
# session read from connect.tcl's DEF.
#   openroad -python route.py IN_DEF NETS BRANCHES BOTTOM TOP THREADS OUT_DEF
import os
import sys

import odb
from openroad import Design, Tech

in_def, nets_file, branches_file, bottom, top, threads, out_def = sys.argv[1:8]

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
def hold(net, owner, skip=None):
    wire = net.getWire()
    swire = odb.dbSWire_create(owner, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    shapes = 0
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if skip and box[0] < skip[2] and box[2] > skip[0] and box[1] < skip[3] and box[3] > skip[1]:
                continue
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), *box, "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    owner.setSpecial()
    return shapes


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def anchor_of(net, new_pins):
    new = [iterm for iterm in net.getITerms()
           if (iterm.getInst().getName(), iterm.getMTerm().getName()) in new_pins]
    if len(new) != len(new_pins):
        sys.exit(f"route: new pins of {net.getName()} not found")
    x = sum(centre(iterm)[0] for iterm in new) / len(new)
    y = sum(centre(iterm)[1] for iterm in new) / len(new)
    old = [iterm for iterm in net.getITerms() if iterm not in new]
    return min(old, key=lambda iterm: abs(centre(iterm)[0] - x) + abs(centre(iterm)[1] - y)), new


held = 0
shapes = 0
seen = set()
anchors = {}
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
        shapes += hold(net, owner, skip)
        for iterm in list(net.getITerms()):
            if iterm != anchor and iterm not in new:
                iterm.disconnect()
        anchors[name] = f"{anchor.getInst().getName()}/{anchor.getMTerm().getName()}"
        print(f"route: branch of {name} from {anchors[name]}")
        seen.add(name)
    elif not net.isSpecial() and net.getWire():
        shapes += hold(net, net)
        held += 1
missing = (routed | set(branches)) - seen
if missing:
    sys.exit(f"route: nets not in the DEF: {' '.join(sorted(missing))}")
print(f"route: {held} nets held with {shapes} shapes, {len(routed)} routed, {len(branches)} branches")

# ROUTE
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -verbose 1 -output_drc {out_def}.drc")
with open(f"{out_def}.drc") as file:
    violations = sum(1 for line in file if line.startswith("violation type"))
if violations:
    sys.exit(f"route: {violations} violations left (see {out_def}.drc)")
design.evalTclString(f"write_def {out_def}")
print(f"route: no violation, written to {out_def}")
