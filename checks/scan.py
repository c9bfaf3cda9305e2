# Scan shift through every chain of the final netlist

import argparse
import collections
import os
import re

import gatesim

PREFIX = "check-scan:"
CHAIN_CLOCKS = {chain: "clk" for chain in range(8)} | {8: "ring_clk"}
HEADER = ["chain", "clock", "position", "instance"]


def read_chains(path):
    """Instances of each chain from the stitch step's list, position 0 first."""
    lines = open(gatesim.need_file(path)).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise gatesim.CheckFailure(f"{path}: first line is not the header {' '.join(HEADER)}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise gatesim.CheckFailure(f"{path}:{number}: cannot read '{line}'")
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
        if CHAIN_CLOCKS.get(chain) != clock:
            raise gatesim.CheckFailure(f"{path}:{number}: chain {chain} on {clock}, planned on {CHAIN_CLOCKS.get(chain)}")
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise gatesim.CheckFailure(f"{path}:{number}: chain {chain} position {position} after {len(members) - 1}")
        members.append(re.sub(r"\\(.)", r"\1", instance))
    if sorted(chains) != sorted(CHAIN_CLOCKS):
        raise gatesim.CheckFailure(f"{path}: chains {sorted(chains)}, planned 0 to 8")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # read the chain list and the netlist
    print(f"{PREFIX} reading {args.chains}", flush=True)
    chains = read_chains(args.chains)
    for chain, members in sorted(chains.items()):
        print(f"{PREFIX} chain {chain} on {CHAIN_CLOCKS[chain]}, {len(members)} stages", flush=True)
    print(f"{PREFIX} reading {args.netlist}", flush=True)
    instances = gatesim.read_instances(args.netlist)
    flops = gatesim.flop_cells()

    # check that the chains hold every flop exactly once
    netlist_flops = {name for name, cell in instances.items() if cell in flops}
    listed = [name for members in chains.values() for name in members]
    repeated = sorted(name for name, count in collections.Counter(listed).items() if count > 1)
    missing = sorted(netlist_flops - set(listed))
    strangers = sorted(set(listed) - netlist_flops)
    print(f"{PREFIX} {len(netlist_flops)} flops in the netlist, {len(listed)} chain stages", flush=True)
    problems = []
    if missing:
        problems.append(f"{len(missing)} flops on no chain (first {missing[0]})")
    if repeated:
        problems.append(f"{len(repeated)} flops listed twice (first {repeated[0]})")
    if strangers:
        problems.append(f"{len(strangers)} listed stages not flops of the netlist (first {strangers[0]})")
    for problem in problems:
        print(f"{PREFIX} {problem}", flush=True)

    # build the simulation
    files = gatesim.prepare(args.netlist, args.out, flops)
    bench = gatesim.need_file(os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_tb.sv"))
    plusargs = [f"+length{chain}={len(members)}" for chain, members in sorted(chains.items())]
    image = os.path.join(args.out, "scan.vvp")
    build = ["iverilog", "-g2012", "-o", image, "-s", "scan_tb", bench] + files
    run = ["vvp", "-n", image] + plusargs
    code, output = gatesim.run(build, os.path.join(args.out, "build.log"), PREFIX, timeout=3600)
    if code != 0:
        gatesim.fail(PREFIX, f"iverilog failed: {gatesim.first_error(output)}")

    # shift every chain
    code, lines = gatesim.run(run, os.path.join(args.out, "shift.log"), "scan:", timeout=3600)
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    if code != 0 or len(verdicts) != 1:
        gatesim.fail(PREFIX, f"the simulation ended with exit {code} and {len(verdicts)} verdict lines")
    passed = sum(1 for line in lines if re.match(r"scan: chain \d+ passes", line))
    failed = [line for line in lines if re.match(r"scan: chain \d+ FAILS", line)]
    if verdicts[0].startswith("SCAN PASS") and passed == len(chains) and not problems:
        lengths = "/".join(str(len(chains[chain])) for chain in sorted(chains))
        print(f"{PREFIX} PASS {passed} chains shift through {lengths} stages, {len(listed)} flops each on one chain",
              flush=True)
        return
    reasons = [line.split(": ", 1)[1] for line in failed] + problems
    if not reasons:
        reasons = [verdicts[0]]
    gatesim.fail(PREFIX, f"{len(failed)} of {len(chains)} chains fail the shift; " + "; ".join(reasons))


if __name__ == "__main__":
    try:
        main()
    except gatesim.CheckFailure as failure:
        gatesim.fail(PREFIX, str(failure))
