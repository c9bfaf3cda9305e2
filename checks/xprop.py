# Four-state reset simulation of the final netlist

import argparse
import os
import re

import gatesim

PREFIX = "check-xprop:"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # build the simulation in Icarus, whose flops and SRAM start unknown
    print(f"{PREFIX} reading {args.netlist}", flush=True)
    files = gatesim.prepare(args.netlist, args.out, gatesim.flop_cells())
    bench = gatesim.need_file(os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_tb.sv"))
    image = os.path.join(args.out, "xprop.vvp")
    code, output = gatesim.run(["iverilog", "-g2012", "-o", image, "-s", "xprop_tb", bench] + files,
                               os.path.join(args.out, "build.log"), PREFIX, timeout=1800)
    if code != 0:
        gatesim.fail(PREFIX, f"iverilog failed: {gatesim.first_error(output)}")

    # reset and watch the control outputs
    code, lines = gatesim.run(["vvp", "-n", image], os.path.join(args.out, "reset.log"), "xprop:", timeout=1800)
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    checked = [line for line in lines if line.startswith("xprop: checked")]
    if code != 0 or len(verdicts) != 1 or len(checked) != 2:
        gatesim.fail(PREFIX, f"the simulation ended with exit {code}, {len(verdicts)} verdict lines "
                             f"and {len(checked)} of 2 lines of what was checked")
    samples = sum(int(number) for number in re.findall(r"at (\d+) \S+ falling edges", " ".join(checked)))
    if samples == 0:
        gatesim.fail(PREFIX, "no output was sampled")
    if verdicts[0].startswith("XPROP PASS"):
        print(f"{PREFIX} PASS no unknown at in_ready, out_valid, ring_out or scan_out over {samples} clock edges "
              "after the minimum resets", flush=True)
        return
    first = [line.split(": ", 1)[1] for line in lines if re.match(r"xprop: \S+ is [xXzZ]", line)]
    gatesim.fail(PREFIX, f"{verdicts[0].split(' ', 2)[2]} over {samples} clock edges after the minimum resets; "
                         f"first: {', '.join(first[:6])}" + (" ..." if len(first) > 6 else ""))


if __name__ == "__main__":
    try:
        main()
    except gatesim.CheckFailure as failure:
        gatesim.fail(PREFIX, str(failure))
