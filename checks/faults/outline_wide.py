# Deliberate test fault: the die widened by 10 um

import os
import sys

import odb

if "CHECK_ODB" not in os.environ:
    sys.exit("outline_wide: set CHECK_ODB to the database to damage")
path = os.environ["CHECK_ODB"]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# widen the die to the east, keeping the core
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 10 * block.getDbUnitsPerMicron(), die.yMax()))
odb.write_db(db, path)
print(f"outline_wide: die widened by 10 um in {path}")
