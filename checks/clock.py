# Clock tree at SS, FF and TT

import argparse
import os
import re
import subprocess
import sys

LEAD_MIN_PS = 10.0
INSERTION_AIM_PS = 400.0
SKEW_AIM_PS = 30.0
SLEW_AIM_PS = 60.0
CORNERS = ("slow", "fast", "typical")


sessions = {}


def stop(message):
    for session, _ in sessions.values():
        if session.poll() is None:
            session.kill()
    print(f"check-clock: FAIL {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
for path in (args.odb, args.spef, args.sdc):
    if not os.path.isfile(path):
        stop(f"{path} not found")

# Run one OpenROAD session a corner, side by side, so that each has only its
# own corner loaded.
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock.tcl")
for corner in CORNERS:
    env = dict(os.environ, CHECK_NAME="check-clock", CHECK_CORNER=corner, CHECK_ODB=args.odb,
               CHECK_SPEF=args.spef, CHECK_SDC=args.sdc, CHECK_OUT=args.out)
    log = open(os.path.join(args.out, f"{corner}.log"), "w")
    print(f"check-clock: starting the {corner} corner, log in {log.name}", flush=True)
    sessions[corner] = (subprocess.Popen(["openroad", "-no_splash", "-exit", script], env=env,
                                         stdout=log, stderr=subprocess.STDOUT), log)
outputs = {}
for corner, (session, log) in sessions.items():
    try:
        code = session.wait(timeout=1800)
    except subprocess.TimeoutExpired:
        stop(f"the {corner} session ran past 30 minutes")
    log.close()
    outputs[corner] = open(log.name).read()
    for line in outputs[corner].splitlines():
        if line.startswith("check-clock:") and ("FAIL" in line or "done" in line or "register clock pins" in line):
            print(line, flush=True)
    if code != 0 or f"check-clock: {corner} done" not in outputs[corner]:
        stop(f"the {corner} session ended with exit {code}, see {log.name}")


def figure(corner, name):
    match = re.search(rf"^figure {name} (-?[0-9.]+)$", outputs[corner], re.M)
    if match is None:
        stop(f"no figure {name} at the {corner} corner")
    return float(match.group(1))


def sram_lines(corner, field):
    found = re.findall(rf"^sram (\S+) .*\b{field} (-?[0-9.]+)", outputs[corner], re.M)
    if len(found) != 8:
        stop(f"{len(found)} SRAM lines with {field} at the {corner} corner, not 8")
    return {name: float(value) for name, value in found}


# read the figures
insertion = figure("slow", "clk_insertion_max_ps")
insertion_mean = figure("slow", "clk_insertion_mean_ps")
spread = figure("slow", "clk_register_spread_ps")
path_skew = figure("slow", "clk_path_skew_ps")
leads = sram_lines("fast", "lead_ps")
holds = sram_lines("fast", "hold_slack_ps")
slews = sram_lines("typical", "slew_ps")

# print a table of the SRAMs
lines = [f"{'SRAM':28} {'lead FF':>9} {'hold FF':>9} {'slew TT':>9}"]
for name in sorted(leads):
    lines.append(f"{name:28} {leads[name]:8.1f}  {holds[name]:8.1f}  {slews[name]:8.1f}")
lines += [
    f"insertion at SS: {insertion:.1f} ps latest, {insertion_mean:.1f} ps mean (aim under {INSERTION_AIM_PS:.0f})",
    f"register arrivals at SS spread over {spread:.1f} ps (aim {SKEW_AIM_PS:.0f})",
    f"worst setup skew at SS with derates: {path_skew:.1f} ps (SRAMs included)",
    f"SRAM clock slew at TT: {max(slews.values()):.1f} ps at most (aim under {SLEW_AIM_PS:.0f}, "
    "held by the sign-off clocks check)",
    "the SRAM has a typical view only, so its hold slack is an estimate",
]
for line in lines:
    print(f"check-clock: {line}", flush=True)

# judge the lead, the only bar of the four
short = sorted(name for name, lead in leads.items() if lead < LEAD_MIN_PS)
aims = [f"insertion {insertion:.1f} ps ({'met' if insertion < INSERTION_AIM_PS else 'missed'})",
        f"spread {spread:.1f} ps ({'met' if spread <= SKEW_AIM_PS else 'missed'})",
        f"SRAM slew {max(slews.values()):.1f} ps ({'met' if max(slews.values()) < SLEW_AIM_PS else 'missed'})"]
verdict = "FAIL" if short else "PASS"
result = (f"check-clock: {verdict} SRAM clock lead at FF {min(leads.values()):.1f} ps at least "
          f"(at least {LEAD_MIN_PS:.0f})" + (f", short at {' '.join(short)}" if short else "")
          + "; aims: " + ", ".join(aims))
with open(os.path.join(args.out, "clock.txt"), "w") as report:
    report.write("\n".join(lines + [result]) + "\n")
print(result, flush=True)
sys.exit(1 if short else 0)
