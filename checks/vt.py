# Vt mix of the final database

import argparse
import os
import re
import sys

import odb

LIMIT_PCT = 25.0
FLAVOURS = ("R", "L", "SL")


def fail(message):
    print(f"check-vt: FAIL {message}", flush=True)
    sys.exit(1)


def share(counts, flavour):
    total = sum(counts.values())
    return 100.0 * counts[flavour] / total if total else 0.0


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# read the database
if not os.path.isfile(args.odb):
    fail(f"{args.odb} not found")
print(f"check-vt: reading {args.odb}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{args.odb} holds no block")

# count instances by kind and flavour
groups = {kind: dict.fromkeys(FLAVOURS, 0) for kind in ("logic", "fill", "tap")}
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    name = master.getName()
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
    if flavour is None:
        fail(f"{inst.getName()} is a {name}, which has no R, L or SL suffix")
    kind = {"CORE_SPACER": "fill", "CORE_WELLTAP": "tap"}.get(master.getType(), "logic")
    groups[kind][flavour.group(1)] += 1

logic = groups["logic"]
everything = {flavour: sum(groups[kind][flavour] for kind in groups) for flavour in FLAVOURS}
if sum(logic.values()) == 0:
    fail("no standard cells in the database")

# print the mix
lines = []
for kind, counts in list(groups.items()) + [("all", everything)]:
    lines.append(f"{kind:5} {sum(counts.values()):6d} cells: "
                 + ", ".join(f"{flavour} {counts[flavour]} ({share(counts, flavour):.2f}%)" for flavour in FLAVOURS))
lines.append(f"macros {macros}, not counted")
for line in lines:
    print(f"check-vt: {line}", flush=True)

# judge the SLVT share, without and with fill and taps
logic_pct = share(logic, "SL")
all_pct = share(everything, "SL")
worst = max(logic_pct, all_pct)
verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
result = (f"check-vt: {verdict} SLVT {logic_pct:.2f}% of {sum(logic.values())} logic cells, "
          f"{all_pct:.2f}% of {sum(everything.values())} with fill and taps (at most {LIMIT_PCT:.0f}%)")
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "vt.txt"), "w") as report:
    report.write("\n".join(lines + [result]) + "\n")
print(result, flush=True)
sys.exit(0 if verdict == "PASS" else 1)
