# Gate-level simulation of the final netlist

import glob
import os
import re
import subprocess
import sys
import threading
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
SRAM_MODEL = os.path.join(PLATFORM, "verilog", "fakeram_256x128.v")
SEQUENTIAL_LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_{}VT_TT_nldm_220123.lib")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class CheckFailure(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CheckFailure(f"{path} not found")
    return path


def flop_cells():
    """Names of the kit's cells that hold an ff group, in every flavour."""
    cells = set()
    for flavour in ("R", "L", "SL"):
        cell = None
        for line in open(need_file(SEQUENTIAL_LIBERTY.format(flavour))):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*ff\s*\(", line):
                cells.add(cell)
    if not cells:
        raise CheckFailure("no flop cell found in the kit's Liberty")
    return cells


def read_instances(path):
    """Instance name (unescaped) and cell of every instance in the netlist."""
    instances = {}
    for line in open(need_file(path)):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = match.group(2)
        instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not instances:
        raise CheckFailure(f"no instance found in {path}")
    return instances


def cell_modules():
    """The kit's cell model files, without the replacements that ORFS adds for Verilator."""
    files = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v")))
    if len(files) < 5:
        raise CheckFailure(f"cell models missing in {CELL_MODELS}")
    return files + [need_file(os.path.join(CELL_MODELS, "empty.v"))]


def module_ports(files, name):
    """Ports of a kit module as (direction, name) pairs, in header order."""
    for path in files:
        text = open(path).read()
        match = re.search(rf"^module\s+{name}\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S)
        if not match:
            continue
        order = [port.strip() for port in match.group(1).split(",")]
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
            for port in names.split(","):
                directions[port.strip()] = direction
        return [(directions[port], port) for port in order]
    raise CheckFailure(f"no model of {name} in the kit")


def prepare(netlist, out, flops):
    """Write the netlist for simulation, the flop wrappers and the SRAM model, and return the files."""
    os.makedirs(out, exist_ok=True)
    models = cell_modules()
    text = open(need_file(netlist)).read()

    # The kit has Verilog models of the RVT cells only, and every flavour has
    # the same function, so map LVT and SLVT cells to their RVT twins.
    text = re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)

    # Every cell has zero delay, so a flop whose clock passes more buffers
    # than its neighbour's could sample the neighbour's new output. Give every
    # flop output 1 ps through a wrapper, so that no result rests on the
    # depth of the clock tree.
    used = sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)) & {re.sub(r"_(L|SL)$", "_R", cell) for cell in flops})
    wrappers = ["// Flops with a delayed output", "`timescale 1ps / 1ps", ""]
    for cell in used:
        ports = module_ports(models, cell)
        outputs = [port for direction, port in ports if direction == "output"]
        wrappers.append(f"module {cell}_delayed ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            wrappers.append(f"  {direction} {port};")
        for port in outputs:
            wrappers.append(f"  wire {port}_cell;")
        connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for _, port in ports)
        wrappers.append(f"  {cell} model ({connections});")
        for port in outputs:
            wrappers.append(f"  assign #1 {port} = {port}_cell;")
        wrappers += ["endmodule", ""]
        text = re.sub(rf"^(\s*){cell}(\s)", rf"\1{cell}_delayed\2", text, flags=re.M)
    sim_netlist = os.path.join(out, "netlist_sim.v")
    with open(sim_netlist, "w") as file:
        file.write(text)
    wrapper_file = os.path.join(out, "flops_delayed.v")
    with open(wrapper_file, "w") as file:
        file.write("\n".join(wrappers))

    # Icarus cannot parse the edge-sensitive path in the SRAM model's specify
    # block, so it reads a copy without the block.
    sram = need_file(SRAM_MODEL)
    model, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\s*$", "", open(sram).read(), flags=re.M | re.S)
    if count != 1:
        raise CheckFailure(f"no specify block to drop in {sram}")
    sram = os.path.join(out, "fakeram_256x128_nospecify.v")
    with open(sram, "w") as file:
        file.write(model)
    return [sim_netlist, wrapper_file, sram] + models


def run(command, log_path, prefix, timeout):
    """Run a tool, echo its lines that start with prefix, and return its exit code and output."""
    print(f"{prefix} running {' '.join(command[:3])} ..., log in {log_path}", flush=True)
    start = time.time()
    lines = []
    verdict = prefix.rstrip(":").upper() + " "
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckFailure(f"{command[0]} did not start: {error}")
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(prefix) or line.startswith(verdict):
                print(line.rstrip("\n"), flush=True)
        code = process.wait()
        watchdog.cancel()
    if time.time() - start >= timeout:
        raise CheckFailure(f"{command[0]} stopped after {timeout} s")
    print(f"{prefix} {command[0]} took {time.time() - start:.0f} s, exit {code}", flush=True)
    return code, lines


def first_error(lines):
    errors = [line for line in lines if "error" in line.lower()]
    return errors[0] if errors else "no error line in its output"


def fail(prefix, message):
    print(f"{prefix} FAIL {message}", flush=True)
    sys.exit(1)
