#!/usr/bin/env python3
"""Floorplan and scan check of the placed dgr database.

Run inside OpenROAD: openroad -python -exit flow/check_floorplan.py --config flow/config.mk
--start 2_1_floorplan.odb --odb 3_place.odb
"""

import argparse
import os
import re
import sys

import odb

MACRO = "fakeram_256x128"
HALO_UM = 1.5
TOP_SIGNAL_LAYER = 7
failures = []


def check(ok, message):
    print(("ok    " if ok else "FAIL  ") + message, flush=True)
    if not ok:
        failures.append(message)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no block")
    return db, chip.getBlock()


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    return used / (core.dx() * core.dy())


def source_port(net, cache):
    """Name of the port behind a net, through the buffers that repair inserted."""
    start = net.getName()
    if start in cache:
        return cache[start]
    for _ in range(64):
        if net.getBTerms():
            cache[start] = net.getBTerms()[0].getName()
            return cache[start]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            break
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            break
    cache[start] = None
    return None


def scan_successors(net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        found.extend(("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out"))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif re.match(r"(BUF|HB|INV)", master):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return found


def clock_port(inst, cache):
    """Port behind a flop's clock pin, through the tree's buffers and the clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|INV|CLK)", master):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--start", required=True, help="database written by the floorplan's first step")
    parser.add_argument("--odb", required=True, help="placed database")
    args = parser.parse_args()

    config = settings(args.config)
    for key in ("DGR_UTILIZATION", "DGR_ASPECT", "DIE_AREA", "CORE_AREA", "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER"):
        if key not in config:
            sys.exit(f"check_floorplan: {key} missing from {args.config}")

    # settings
    print("settings", flush=True)
    check(float(config["DGR_UTILIZATION"]) == 0.48, f"starting utilization set to {config['DGR_UTILIZATION']}")
    check(float(config["DGR_ASPECT"]) == 1.25, f"aspect ratio set to {config['DGR_ASPECT']}")
    check(config["MAX_ROUTING_LAYER"] == "M7", f"top routing layer {config['MAX_ROUTING_LAYER']}")
    check(config["MIN_ROUTING_LAYER"] in ("M1", "M2"), f"lowest routing layer {config['MIN_ROUTING_LAYER']}")

    # outline and starting utilization
    print("outline", flush=True)
    _, start = load(args.start)
    start_use = utilization(start)
    check(abs(start_use - 0.48) <= 0.01, f"starting utilization {100 * start_use:.1f}%")
    _, block = load(args.odb)
    core = block.getCoreArea()
    aspect = core.dx() / core.dy()
    check(abs(aspect - 1.25) <= 0.0125, f"core {um(block, core.dx()):.2f} x {um(block, core.dy()):.2f} um, aspect {aspect:.3f}")
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    check(abs(aspect - 1.25) <= 0.0125, f"die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, aspect {aspect:.3f}")
    print(f"      placed utilization {100 * utilization(block):.1f}%", flush=True)

    # frozen outline
    frozen_die = [float(value) for value in config["DIE_AREA"].split()]
    frozen_core = [float(value) for value in config["CORE_AREA"].split()]
    die_box = [um(block, value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    core_box = [um(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    check(frozen_die == [0.0, 0.0, 227.88, 182.25], f"die setting {config['DIE_AREA']} is the frozen 227.88 x 182.25 um")
    check(all(abs(a - b) < 0.001 for a, b in zip(die_box, frozen_die)), f"die {die_box} as set")
    check(all(abs(a - b) < 0.001 for a, b in zip(core_box, frozen_core)), f"core {core_box} as set")
    area = um(block, die.dx()) * um(block, die.dy())
    check(area <= 41532, f"die area {area:.1f} um2, at most 41532")

    # macro row, orientations and keep-outs
    print("macros", flush=True)
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    check(len(macros) == 8, f"{len(macros)} {MACRO} instances")
    banks = {}
    for inst in macros:
        wrapper = inst.getName().rsplit("/", 1)[0]
        number = re.search(r"(\d+)\D*$", wrapper)
        check(number is not None, f"bank number of {inst.getName()}")
        if number:
            banks.setdefault(int(number.group(1)), []).append(inst)
    check(sorted(banks) == [0, 1, 2, 3], f"banks {sorted(banks)}")
    previous = None
    for bank in sorted(banks):
        pair = sorted(banks[bank], key=lambda inst: inst.getName())
        check(len(pair) == 2, f"bank {bank} has two macros")
        if len(pair) != 2:
            continue
        west, east = sorted(pair, key=lambda inst: inst.getBBox().xMin())
        check(west is pair[0], f"bank {bank}: macro of the low record bits on the west")
        check(west.getOrient() == "R180" and east.getOrient() == "MX",
              f"bank {bank}: orientations {west.getOrient()} and {east.getOrient()}, pins facing the channel")
        channel = um(block, east.getBBox().xMin() - west.getBBox().xMax())
        check(8.0 <= channel <= 12.0, f"bank {bank}: pin channel {channel:.2f} um")
        for inst in pair:
            top_gap = um(block, core.yMax() - inst.getBBox().yMax())
            check(0 <= top_gap <= 0.5, f"{inst.getName()}: {top_gap:.2f} um below the north core edge")
        if previous is not None:
            check(west.getBBox().xMin() > previous, f"bank {bank} east of bank {bank - 1}")
        previous = east.getBBox().xMax()
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for macro in macros:
            keep_out = macro.getBBox()
            if (box.xMax() > keep_out.xMin() - halo and box.xMin() < keep_out.xMax() + halo
                    and box.yMax() > keep_out.yMin() - halo and box.yMin() < keep_out.yMax() + halo):
                intruders.append(inst.getName())
                break
    check(not intruders, f"{len(intruders)} cells inside the {HALO_UM} um keep-out around the macros"
          + (f" (first {intruders[0]})" if intruders else ""))

    # pins by edge
    print("pins", flush=True)
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    sides = {"west": [], "east": [], "south": [], "wrong": []}
    lane_y = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sides["wrong"].append(name)
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
            sides["wrong"].append(name)
        if name.startswith("in_"):
            side = "west" if box.xMin() <= die.xMin() else "wrong"
        elif name.startswith("out_"):
            side = "east" if box.xMax() >= die.xMax() else "wrong"
        else:
            near = abs((box.xMin() + box.xMax()) / 2 - centre) <= 25 * block.getDbUnitsPerMicron()
            side = "south" if box.yMin() <= die.yMin() and near else "wrong"
        sides[side].append(name)
        bit = re.match(r"(in|out)_data\[(\d+)\]", name)
        if bit:
            lane_y.setdefault((bit.group(1), int(bit.group(2)) // 256), []).append(box.yMin())
    check(len(sides["west"]) == 1032, f"{len(sides['west'])} lane pins on the west edge")
    check(len(sides["east"]) == 1032, f"{len(sides['east'])} lane pins on the east edge")
    check(len(sides["south"]) == 29, f"{len(sides['south'])} pins on the south edge near the centre")
    check(not sides["wrong"], f"{len(sides['wrong'])} pins off their edge or above M7"
          + (f" (first {sides['wrong'][0]})" if sides["wrong"] else ""))
    for direction in ("in", "out"):
        means = [sum(lane_y.get((direction, lane), [0])) / max(1, len(lane_y.get((direction, lane), [])))
                 for lane in range(4)]
        check(means == sorted(means, reverse=True), f"{direction}_data lanes 0 to 3 from north to south")

    # supplies on M8 and M9, block pins on M9
    print("supplies", flush=True)
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        check(net is not None, f"{name} net present")
        if net is None:
            continue
        layers = set()
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
        check({"M8", "M9"} <= layers, f"{name} straps on {' '.join(sorted(layers))}")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(pin_layers == {"M9"}, f"{name} block pins on {' '.join(sorted(pin_layers)) or 'no layer'}")

    # scan flops
    print("scan", flush=True)
    scan_enable = block.findBTerm("scan_en")
    check(scan_enable is not None and scan_enable.getNet() is not None, "scan_en port and net")
    plain, off_enable, scan, cache = [], [], 0, {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"(DFF|ASYNC_DFF|DHL|DLL|SDFL)", master):
            plain.append(inst.getName())
        elif master.startswith("SDFH"):
            scan += 1
            enable = inst.findITerm("SE").getNet()
            if enable is None or source_port(enable, cache) != "scan_en":
                off_enable.append(inst.getName())
    check(scan > 0, f"{scan} scan flops")
    check(not plain, f"{len(plain)} flops without scan" + (f" (first {plain[0]})" if plain else ""))
    check(not off_enable, f"{len(off_enable)} scan flops with SE off scan_en"
          + (f" (first {off_enable[0]})" if off_enable else ""))

    # Trace each chain from its scan_in port along the scan inputs to its
    # scan_out port, through any buffers that repair put in between.
    print("chains", flush=True)
    on_chain, faults, cache = {}, [], {}
    for chain in range(9):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        clock = "ring_clk" if chain == 8 else "clk"
        if start is None or start.getNet() is None:
            check(False, f"chain {chain}: scan_in port and net")
            continue
        net, length, previous = start.getNet(), 0, None
        while True:
            reached = scan_successors(net)
            if len(reached) != 1:
                faults.append(f"chain {chain} after {length} flops reaches {len(reached)} scan inputs or ports")
                break
            kind, item = reached[0]
            if kind == "port":
                if item != end:
                    faults.append(f"chain {chain} ends on {item}")
                break
            name = item.getName()
            if name in on_chain:
                faults.append(f"{name} is on chains {on_chain[name]} and {chain}")
                break
            on_chain[name] = chain
            if clock_port(item, cache) != clock:
                faults.append(f"chain {chain}: {name} is not clocked from {clock}")
            first = re.match(r"^(.*sync\\?/)meta(.*)$", previous) if previous else None
            if first and name != f"{first.group(1)}q{first.group(2)}":
                faults.append(f"chain {chain}: synchronizer stage {previous} is followed by {name}")
            length += 1
            previous = name
            net = item.findITerm("QN").getNet()
            if net is None:
                faults.append(f"chain {chain}: {name} has no QN net")
                break
        check(length > 0, f"chain {chain} on {clock}, {length} flops, ends on {end}")
    for fault in faults[:10]:
        print(f"      {fault}")
    check(not faults, f"{len(faults)} chain faults")
    check(len(on_chain) == scan, f"{len(on_chain)} of {scan} scan flops on the chains")

    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
