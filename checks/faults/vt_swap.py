# Deliberate test fault: half of the LVT cells swapped to SLVT

import os
import sys

import odb

if "CHECK_ODB" not in os.environ:
    sys.exit("vt_swap: set CHECK_ODB to the database to damage")
path = os.environ["CHECK_ODB"]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# swap every second LVT cell to its SLVT twin
swapped = 0
candidates = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")]
for inst in candidates[::2]:
    twin = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
if swapped == 0:
    sys.exit(f"vt_swap: no LVT cell could be swapped in {path}")
odb.write_db(db, path)
print(f"vt_swap: {swapped} of {len(candidates)} LVT cells swapped to SLVT in {path}")
