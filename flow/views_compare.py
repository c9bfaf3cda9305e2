# Timing model against the routed block

import argparse
import csv
import os
import sys

PREFIX = "views:"

# Agreement needed between a model arc and the block. The model's tables are
# interpolated, so allow 1% of the figure or 2 ps, whichever is larger.
RELATIVE = 0.01
ABSOLUTE_PS = 2.0

# The model lumps the wire from the last driver to an output pin into a pin
# capacitance and carries one delay per output arc. Its latest clock to output
# can therefore be early, and its earliest late. The top must add these
# margins at the block's outputs, and the comparison holds the model to them.
SETUP_MARGIN_PS = 10.0
HOLD_MARGIN_PS = 35.0

ARCS = ("setup", "hold", "output_max", "output_min")


def read_table(path):
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        print(f"{PREFIX} FAIL cannot read {path}: {error}")
        sys.exit(1)
    if not rows or set(rows[0]) != {"kind", "port", "clock", "ps"}:
        print(f"{PREFIX} FAIL {path} is not a table of kind, port, clock and ps")
        sys.exit(1)
    return {(row["kind"], row["port"]): (row["clock"], float(row["ps"])) for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    block = read_table(arguments.block)
    model = read_table(arguments.model)
    rows = [key for key in block if key[0] in ARCS]
    faults = []
    if not any(key[0] in ARCS for key in rows):
        faults.append(f"{arguments.block} holds no arc")

    # compare each arc at the model's own slew, and show the block at 20 ps beside it
    lines = [f"{'arc':12} {'port':14} {'clock':9} {'block ps':>9} {'model ps':>9} {'diff ps':>8} {'slew 20 ps':>10}"]
    early = 0.0
    late = 0.0
    for key in rows:
        clock, expected = block[key]
        if key not in model:
            faults.append(f"{key[0]} of {key[1]} is missing from the model")
            continue
        found = model[key][1]
        difference = found - expected
        slewed = block.get((key[0] + "_slew20", key[1]))
        lines.append(f"{key[0]:12} {key[1]:14} {clock:9} {expected:9.1f} {found:9.1f} {difference:+8.1f} "
                     + (f"{slewed[1]:10.1f}" if slewed else f"{'':10}"))
        tolerance = max(ABSOLUTE_PS, RELATIVE * abs(expected))
        if key[0] == "output_max":
            early = max(early, -difference)
            inside = -SETUP_MARGIN_PS <= difference <= tolerance
        elif key[0] == "output_min":
            late = max(late, difference)
            inside = -tolerance <= difference <= HOLD_MARGIN_PS
        else:
            inside = abs(difference) <= tolerance
        if not inside:
            faults.append(f"{key[0]} of {key[1]}: model {found:.1f} ps, block {expected:.1f} ps")
    for key in sorted(set(model) - set(block)):
        faults.append(f"{key[0]} of {key[1]} is missing from the block's table")

    # list the insertion the top must match
    lines.append("")
    lines.append(f"{'ports':12} {'clock':9} {'min ps':>9} {'mean ps':>9} {'max ps':>9}")
    groups = sorted({key[1] for key in block if key[0].startswith("insertion")})
    if not groups:
        faults.append("the block's table holds no clock insertion")
    for group in groups:
        clock = block[("insertion_mean", group)][0]
        values = [block[(f"insertion_{side}", group)][1] for side in ("min", "mean", "max")]
        lines.append(f"{group:12} {clock:9} {values[0]:9.1f} {values[1]:9.1f} {values[2]:9.1f}")

    # print and keep the comparison
    lines.append("")
    lines.append(f"latest clock to output up to {early:.1f} ps after the model's (margin {SETUP_MARGIN_PS:.0f} ps), "
                 f"earliest up to {late:.1f} ps before it (margin {HOLD_MARGIN_PS:.0f} ps)")
    for line in lines:
        print(f"{PREFIX} {line}")
    for fault in faults:
        print(f"{PREFIX} FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    result = (f"{verdict} model at {arguments.corner} against the block: {len(rows)} figures, "
              f"{len(faults)} outside {RELATIVE:.0%} or {ABSOLUTE_PS:.0f} ps and the output margins")
    print(f"{PREFIX} {result}")
    with open(arguments.out + ".part", "w") as file:
        file.write("\n".join(lines + [f"FAULT {fault}" for fault in faults] + [result]) + "\n")
    if faults:
        sys.exit(1)
    os.replace(arguments.out + ".part", arguments.out)


if __name__ == "__main__":
    main()
