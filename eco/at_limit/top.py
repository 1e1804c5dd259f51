# The top's at_limit database: release 1.5's top read again from its DEF with
# the partition's at_limit abstract, so that sign-off's [frozen] check has a
# database of its own to compare with release 1.5's (the same file is
# refused). Its layout is the release's, which that check holds on every
# layer.
#   openroad -python top.py TOP_DEF OUT_ODB LEF ...
import re
import sys

from openroad import Design, Tech

top_def, out_odb = sys.argv[1:3]
lefs = sys.argv[3:]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(top_def)
block = design.getBlock()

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
