#!/usr/bin/env python3
# Register correspondence of the miter

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--skip", action="append", default=[], help="register of the mutant left apart, as a regular expression")
parser.add_argument("netlist", type=pathlib.Path, help="RTLIL of the miter, with plain $dff flops")
parser.add_argument("out", type=pathlib.Path)
args = parser.parse_args()

text = args.netlist.read_text()

# accept only plain flops, so that D is the whole next state
other = sorted(set(re.findall(r"^  cell \$(\w*(?:ff|dlatch|sr)\w*) ", text, re.M)) - {"dff"})
if other:
    sys.exit(f"merge: storage cells other than $dff: {' '.join(other)}")

# read the flops
cell_pattern = re.compile(r"^(  attribute [^\n]*\n)*  cell \$dff (\S+)\n(.*?)^  end\n", re.M | re.S)
flops = {}
for match in cell_pattern.finditer(text):
    body = match.group(3)
    ports = dict(re.findall(r"^    connect \\(\w+) (.*)$", body, re.M))
    width = int(re.search(r"^    parameter \\WIDTH (\d+)$", body, re.M).group(1))
    flops[match.group(2)] = (match.start(), match.end(), ports, width)


def twin_name(name, side):
    match = re.fullmatch(r"\$driver\$(gold|gate)\.(.+)", name)
    if not match or match.group(1) != side:
        return None
    return match.group(2)


gold = {twin_name(name, "gold"): name for name in flops if twin_name(name, "gold")}
gate = {twin_name(name, "gate"): name for name in flops if twin_name(name, "gate")}
others = [name for name in flops if not twin_name(name, "gold") and not twin_name(name, "gate")]
if others:
    sys.exit(f"merge: flops without a design name: {' '.join(others[:10])}")

# pair the flops
skipped = sorted(name for name in set(gold) | set(gate) if any(re.fullmatch(p, name) for p in args.skip))
unpaired = sorted((set(gold) ^ set(gate)) - set(skipped))
if unpaired:
    sys.exit(f"merge: {len(unpaired)} flops with no twin and not skipped: {' '.join(unpaired[:10])}")
for pattern in args.skip:
    if not any(re.fullmatch(pattern, name) for name in skipped):
        sys.exit(f"merge: skip pattern {pattern} matches no flop")
paired = sorted(set(gold) & set(gate) - set(skipped))

# Drop the mutant's flops, tie their outputs to the original's, and assert
# that both next states agree. If every assertion holds in every reachable
# state, the tied flops of the two designs never part, so this reduced miter
# stands for the whole one, and yosys can merge the logic they drive.
removed = sorted((flops[gate[name]][0], flops[gate[name]][1]) for name in paired)
pieces = []
position = 0
for start, end in removed:
    pieces.append(text[position:start])
    position = end
pieces.append(text[position:])
text = "".join(pieces)

added = []
for index, name in enumerate(paired):
    _, _, gold_ports, width = flops[gold[name]]
    _, _, gate_ports, gate_width = flops[gate[name]]
    if width != gate_width or gold_ports["CLK"] != gate_ports["CLK"]:
        sys.exit(f"merge: {name} differs in width or clock between the designs")
    same = f"$merge${index}$same"
    added.append(
        f"  wire {same}\n"
        f"  cell $eq $merge${index}$compare\n"
        f"    parameter \\A_SIGNED 0\n"
        f"    parameter \\B_SIGNED 0\n"
        f"    parameter \\A_WIDTH {width}\n"
        f"    parameter \\B_WIDTH {width}\n"
        f"    parameter \\Y_WIDTH 1\n"
        f"    connect \\A {gold_ports['D']}\n"
        f"    connect \\B {gate_ports['D']}\n"
        f"    connect \\Y {same}\n"
        f"  end\n"
        f"  attribute \\src \"formal/merge.py: next state of {name}\"\n"
        f"  cell $check $merge${index}$assert\n"
        f"    parameter \\TRG_ENABLE 0\n"
        f"    parameter \\TRG_WIDTH 0\n"
        f"    parameter \\TRG_POLARITY 0'x\n"
        f"    parameter \\FLAVOR \"assert\"\n"
        f"    parameter \\FORMAT \"\"\n"
        f"    parameter \\ARGS_WIDTH 0\n"
        f"    parameter \\PRIORITY 32'11111111111111111111111111111111\n"
        f"    connect \\EN 1'1\n"
        f"    connect \\TRG {{ }}\n"
        f"    connect \\ARGS {{ }}\n"
        f"    connect \\A {same}\n"
        f"  end\n"
        f"  connect {gate_ports['Q']} {gold_ports['Q']}\n"
    )

# insert before the end of the miter module
module_start = text.index("module \\dgr_miter\n")
module_end = text.index("\nend\n", module_start)
text = text[:module_end + 1] + "".join(added) + text[module_end + 1:]
args.out.write_text(text)
print(f"merge: {len(paired)} flops tied, {len(skipped)} left apart")
