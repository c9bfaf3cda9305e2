# Deliberate test fault: one SRAM clocked through a chain of hold buffers

import os
import sys

import odb

if "CHECK_ODB" not in os.environ:
    sys.exit("clock_late: set CHECK_ODB to the database to damage")
path = os.environ["CHECK_ODB"]
stages = 24
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
master = db.findMaster("HB1xp67_ASAP7_75t_R")
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
                key=lambda inst: inst.getName())
if master is None or len(macros) != 8:
    sys.exit(f"clock_late: no HB1xp67 master or not 8 SRAMs in {path}")

# put the buffers between the clock net and the clock pin of the fifth SRAM
macro = macros[4]
clock_pin = macro.findITerm("clk")
net = clock_pin.getNet()
x, y = macro.getLocation()
clock_pin.disconnect()
for stage in range(stages):
    buffer = odb.dbInst_create(block, master, f"fault_clock_delay_{stage}")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"fault_clock_delay_{stage}")
    net.setSigType("CLOCK")
    buffer.findITerm("Y").connect(net)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
clock_pin.connect(net)
odb.write_db(db, path)
print(f"clock_late: {stages} hold buffers ahead of {macro.getName()}/clk in {path}")
