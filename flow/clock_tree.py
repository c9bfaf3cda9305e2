# clock tree segments for the picture, run by openroad -python

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()


def centre(iterm):
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# write the die, the macros and one line from each clock driver to each load
with open(args.out, "w") as out:
    die = block.getDieArea()
    out.write(f"die\t{die.xMin()}\t{die.yMin()}\t{die.xMax()}\t{die.yMax()}\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            out.write(f"macro\t{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}\n")
    segments = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if drivers:
            kind = "gated" if drivers[0].getInst().getMaster().getName().startswith("ICG") else "tree"
            start = centre(drivers[0])
        elif net.getBTerms():
            kind = "tree"
            box = net.getBTerms()[0].getBBox()
            start = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        else:
            continue
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            master = iterm.getInst().getMaster()
            load = "sram" if master.isBlock() else kind
            end = centre(iterm)
            out.write(f"{load}\t{start[0]}\t{start[1]}\t{end[0]}\t{end[1]}\n")
            segments += 1
print(f"clock_tree: {segments} segments written to {args.out}")
