# Abstract against the layout, run by openroad -python

import collections
import os
import re
import sys

import odb

PREFIX = "views:"

# planned edge of every port, by bus name
EDGES = {"in_valid": "west", "in_data": "west", "in_ready": "west",
         "out_valid": "east", "out_data": "east", "out_ready": "east"}
SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}
SUPPLY_LAYER = "M9"

faults = []
lines = []


def say(text):
    print(f"{PREFIX} {text}")
    lines.append(text)


def fault(text):
    say(f"FAULT {text}")
    faults.append(text)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rects(block, boxes):
    """Layer and rectangle of each box, in microns rounded to the nanometre."""
    found = set()
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None:
            continue
        found.add((layer.getName(), *(round(microns(block, value), 3)
                                      for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
    return found


def wire_layers(net):
    """Layers that the signal wire of a net uses, vias by their metal ends."""
    found = set()
    wire = net.getWire()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT, odb.dbWireDecoder.ITERM,
                      odb.dbWireDecoder.BTERM, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layer = decoder.getLayer()
            if layer is not None:
                found.add(layer.getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            found.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            found.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
    return found


def edge_of(rect, die):
    """Edge of the die that a pin rectangle touches."""
    _, x0, y0, x1, y1 = rect
    width, height = die
    touching = [name for name, hit in (("west", x0 == 0), ("east", x1 == width),
                                       ("south", y0 == 0), ("north", y1 == height)) if hit]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


# read the layout
layout_path = os.environ["DGR_VIEWS_DB"]
layout = odb.dbDatabase.create()
if odb.read_db(layout, layout_path) is None:
    print(f"{PREFIX} FAIL cannot read {layout_path}")
    sys.exit(1)
block = layout.getChip().getBlock()
die_box = block.getDieArea()
if die_box.xMin() != 0 or die_box.yMin() != 0:
    print(f"{PREFIX} FAIL the die of {layout_path} does not start at the origin")
    sys.exit(1)
die = (round(microns(block, die_box.xMax()), 3), round(microns(block, die_box.yMax()), 3))
say(f"read {layout_path}: die {die[0]:.3f} x {die[1]:.3f} um, {len(block.getBTerms())} ports")

# read the abstract over the technology
abstract_path = os.environ["DGR_VIEWS_LEF"]
abstract = odb.dbDatabase.create()
odb.read_lef(abstract, os.environ["DGR_VIEWS_TECH_LEF"])
odb.read_lef(abstract, abstract_path)
master = abstract.findMaster(block.getName())
if master is None:
    print(f"{PREFIX} FAIL {abstract_path} has no macro {block.getName()}")
    sys.exit(1)
size = (round(microns(block, master.getWidth()), 3), round(microns(block, master.getHeight()), 3))
say(f"read {abstract_path}: macro {master.getName()} {size[0]:.3f} x {size[1]:.3f} um, class {master.getType()}, "
    f"{len(master.getMTerms())} pins")

# compare outline and class
if size != die:
    fault(f"abstract size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
if master.getType() != "BLOCK":
    fault(f"abstract class {master.getType()}, not BLOCK")

# compare every port's direction, use and shapes
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
pins = {mterm.getName(): mterm for mterm in master.getMTerms()}
for name in sorted(set(pins) - set(ports)):
    fault(f"abstract pin {name} is no port of the layout")
buses = collections.defaultdict(list)
for name, bterm in sorted(ports.items()):
    mterm = pins.get(name)
    if mterm is None:
        fault(f"port {name} has no abstract pin")
        continue
    if mterm.getIoType() != bterm.getIoType() or mterm.getSigType() != bterm.getSigType():
        fault(f"{name} is {bterm.getIoType()} {bterm.getSigType()} in the layout, "
              f"{mterm.getIoType()} {mterm.getSigType()} in the abstract")
    drawn = set()
    for bpin in bterm.getBPins():
        drawn |= rects(block, bpin.getBoxes())
    abstracted = set()
    for mpin in mterm.getMPins():
        abstracted |= rects(block, mpin.getGeometry())
    if bterm.getSigType() in ("POWER", "GROUND"):
        # The abstract adds a sliver at each end of a strap, inside the strap.
        missing = drawn - abstracted
        outside = {rect for rect in abstracted - drawn if not any(
            rect[0] == other[0] and other[1] <= rect[1] and rect[3] <= other[3]
            and other[2] <= rect[2] and rect[4] <= other[4] for other in drawn)}
        if missing or outside:
            fault(f"{name}: {len(missing)} layout shapes missing from the abstract, {len(outside)} abstract shapes "
                  f"outside the layout's")
        layers = sorted({rect[0] for rect in drawn})
        say(f"{name}: {len(drawn)} shapes on {' '.join(layers)}, all in the abstract")
        if layers != [SUPPLY_LAYER]:
            fault(f"{name} is on {' '.join(layers)}, planned on {SUPPLY_LAYER}")
        continue
    if drawn != abstracted:
        fault(f"{name}: layout shapes {sorted(drawn)}, abstract shapes {sorted(abstracted)}")
    if len(drawn) != 1:
        fault(f"{name} has {len(drawn)} shapes, one planned")
        continue
    rect = next(iter(drawn))
    bus = re.sub(r"\[\d+\]$", "", name)
    buses[bus].append((name, rect, edge_of(rect, die)))

# sum up each bus by edge and layer
say("bus           pins  edge   layers  from (um)  to (um)")
for bus, members in sorted(buses.items()):
    edges = sorted({edge for _, _, edge in members})
    layers = sorted({rect[0] for _, rect, _ in members})
    along = [(rect[2] + rect[4]) / 2 if edges[0] in ("west", "east") else (rect[1] + rect[3]) / 2
             for _, rect, _ in members]
    say(f"{bus:13} {len(members):5d}  {'/'.join(edges):6} {' '.join(layers):7} {min(along):9.3f}  {max(along):8.3f}")
    planned = EDGES.get(bus, "south")
    if edges != [planned]:
        fault(f"{bus} on the {'/'.join(edges)} edge, planned on the {planned}")
    if not set(layers) <= SIGNAL_LAYERS:
        fault(f"{bus} on {' '.join(layers)}, outside the signal layers M1 to M7")

# gather the layers that the layout draws on
used = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    used |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    used.add(box.getTechLayer().getName())
    else:
        signal = wire_layers(net)
        above = signal - SIGNAL_LAYERS - {layer for layer in signal if not layer.startswith("M")}
        if above:
            fault(f"signal net {net.getName()} is routed on {' '.join(sorted(above))}")
        used |= signal
for cell in {instance.getMaster().getName(): instance.getMaster() for instance in block.getInsts()}.values():
    for mterm in cell.getMTerms():
        for mpin in mterm.getMPins():
            used |= {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer()}
    used |= {box.getTechLayer().getName() for box in cell.getObstructions() if box.getTechLayer()}
tech = layout.getTech()
drawn_layers = {name for name in used if tech.findLayer(name).getType() != "CUT"}

# compare them with the abstract's obstructions, each over the whole outline
blocked = {}
for box in master.getObstructions():
    layer = box.getTechLayer()
    if layer is not None:
        blocked.setdefault(layer.getName(), set()).add(rects(block, [box]).pop()[1:])
full = (0.0, 0.0, size[0], size[1])
partial = sorted(name for name, boxes in blocked.items() if full not in boxes)
say(f"layout draws on {' '.join(sorted(drawn_layers, key=lambda name: (len(name), name)))}")
say(f"abstract blocks {' '.join(sorted(blocked, key=lambda name: (len(name), name)))}")
if drawn_layers != set(blocked):
    fault(f"layers drawn but not blocked: {' '.join(sorted(drawn_layers - set(blocked))) or 'none'}; "
          f"blocked but not drawn: {' '.join(sorted(set(blocked) - drawn_layers)) or 'none'}")
if partial:
    fault(f"blocked over part of the outline only: {' '.join(partial)}")

# print the result
result = (f"{abstract_path} against {layout_path}: {len(ports)} ports, {len(blocked)} blocked layers, "
          f"{len(faults)} faults")
say(("FAIL " if faults else "PASS ") + result)
with open(os.environ["DGR_VIEWS_REPORT"], "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
