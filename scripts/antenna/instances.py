"""Lists every instance of a database with its master and box in um, for scripts/antenna/report.py.

Usage: openroad -python -exit instances.py ODB OUT_TSV
"""
import sys

import odb

if len(sys.argv) != 3:
    raise SystemExit("usage: instances.py ODB OUT_TSV")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
count = 0
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        box = inst.getBBox()
        out.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{box.xMin() / units}\t{box.yMin() / units}"
                  f"\t{box.xMax() / units}\t{box.yMax() / units}\n")
        count += 1
if count == 0:
    raise SystemExit("instances.py: the database has no instances")
print(f"instances.py: {count} instances")
