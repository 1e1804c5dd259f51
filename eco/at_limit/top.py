# The top's at_limit database: release 1.5's top read again from its DEF with
# the partition's at_limit abstract, so that sign-off's [frozen] check has a
# database of its own to compare with release 1.5's (the same file is
# refused). Its layout is the release's, which that check holds on every
# layer.
#   openroad -python top.py TOP_ODB TOP_DEF OUT_ODB LEF ...
import re
import sys

import odb
from openroad import Design, Tech

top_odb, top_def, out_odb = sys.argv[1:4]
lefs = sys.argv[4:]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(top_def)
block = design.getBlock()

# CORE
# A DEF gives the die but not the core, which the reader takes from the rows
# (run e10: the centre column alone), so the release database's core is set.
release = odb.dbDatabase.create()
odb.read_db(release, top_odb)
core = release.getChip().getBlock().getCoreArea()
block.setCoreArea(core)
print(f"top: core {core.xMin()} {core.yMin()} {core.xMax()} {core.yMax()}")

# SEQUENTIAL MASTERS
# The flow marks the masters that its Liberty gives as sequential, which a
# LEF does not say and the top's floorplan check reads (run e11: no ADC
# capture flop found).
sequential = {master.getName() for library in release.getLibs() for master in library.getMasters()
              if master.isSequential()}
marked = 0
for library in design.getDb().getLibs():
    for master in library.getMasters():
        if master.getName() in sequential:
            master.setSequential(True)
            marked += 1
print(f"top: {marked} masters marked sequential")

# DONT_TOUCH
# A DEF carries no dont_touch, so the flags of flow/scripts/spares.tcl are
# set again: every spare cell but the flops and the clock gate, the ties and
# their nets.
cells = 0
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_") and not name.endswith("_flop") and name != "spare_clock_gate":
        inst.setDoNotTouch(True)
        cells += 1
nets = 0
for net in block.getNets():
    if re.match(r"^spare_(.*_tie[0-9]+|clock_tie)_lo$", net.getName()):
        net.setDoNotTouch(True)
        nets += 1
print(f"top: dont_touch on {cells} spare cells and {nets} tie nets")

design.evalTclString("check_placement -verbose")
design.evalTclString(f"write_db {out_odb}")
