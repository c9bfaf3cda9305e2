# Outline, macros and starting utilization

import argparse
import os
import re
import subprocess
import sys

import odb

ASPECT = 1.25
failures = []


def check(ok, message):
    print(f"check-outline: {'ok  ' if ok else 'FAIL'} {message}", flush=True)
    if not ok:
        failures.append(message)


def stop(message):
    print(f"check-outline: FAIL {message}", flush=True)
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        stop(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"{path} holds no block")
    return db.getChip().getBlock()


def inside(inner, outer):
    return (inner.xMin() >= outer.xMin() and inner.yMin() >= outer.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


# The core polygon runs along every row end, so collinear points are allowed: a
# polygon is a rectangle when its points lie on its box and include all four corners.
def is_rectangle(polygon):
    box = polygon.getEnclosingRect()
    points = {(point.x(), point.y()) for point in polygon.getPoints()}
    corners = {(box.xMin(), box.yMin()), (box.xMin(), box.yMax()),
               (box.xMax(), box.yMin()), (box.xMax(), box.yMax())}
    on_edge = all(x in (box.xMin(), box.xMax()) or y in (box.yMin(), box.yMax()) for x, y in points)
    return on_edge and corners <= points


def rectangle(name, polygon, box, site, row, micron):
    width = box.dx() / micron
    height = box.dy() / micron
    enclosing = polygon.getEnclosingRect()
    same = (enclosing.xMin(), enclosing.yMin(), enclosing.xMax(), enclosing.yMax()) == \
        (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    check(is_rectangle(polygon) and same, f"{name} is a rectangle of {width:.3f} x {height:.3f} um")
    off_width = abs(width - ASPECT * height)
    off_height = abs(height - width / ASPECT)
    check(off_width <= site or off_height <= row,
          f"{name} aspect {width / height:.4f}, width {off_width:.3f} um from {ASPECT} x height "
          f"(site {site:.3f} um), height {off_height:.3f} um from width / {ASPECT} (row {row:.3f} um)")


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="final database")
parser.add_argument("--floorplan", required=True, help="database of the floorplan's first step")
parser.add_argument("--config", required=True, help="flow settings")
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# read the final database
print(f"check-outline: reading {args.odb}", flush=True)
block = load(args.odb)
micron = block.getDbUnitsPerMicron()
rows = block.getRows()
if not rows:
    stop(f"{args.odb} has no rows")
site = rows[0].getSite()
site_width = site.getWidth() / micron
row_height = site.getHeight() / micron

# check die and core shapes
die = block.getDieArea()
core = block.getCoreArea()
rectangle("die", block.getDieAreaPolygon(), die, site_width, row_height, micron)
rectangle("core", block.getCoreAreaPolygon(), core, site_width, row_height, micron)
check(inside(core, die), "core inside the die")

# check macros against the core
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 8, f"{len(macros)} macros")
outside = [inst.getName() for inst in macros if not inside(inst.getBBox(), core)]
check(not outside, f"{len(macros) - len(outside)} of {len(macros)} macros inside the core"
      + (f" (first outside {outside[0]})" if outside else ""))
unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
check(not unplaced, f"{len(unplaced)} macros unplaced" + (f" (first {unplaced[0]})" if unplaced else ""))

# run the flow's floorplan check for utilization, macro row, pins and scan
print("check-outline: running flow/check_floorplan.py", flush=True)
command = ["openroad", "-python", "-no_splash", "-exit", "flow/check_floorplan.py",
           "--config", args.config, "--start", args.floorplan, "--odb", args.odb]
try:
    run = subprocess.run(command, capture_output=True, text=True, timeout=600)
except (OSError, subprocess.TimeoutExpired) as error:
    stop(f"check_floorplan.py did not run: {error}")
log = run.stdout + run.stderr
with open(os.path.join(args.out, "check_floorplan.log"), "w") as file:
    file.write(log)
for line in log.splitlines():
    if line.startswith("FAIL") or line.startswith("check_floorplan"):
        print(f"check-outline:      {line}", flush=True)
start = re.search(r"^(ok|FAIL)\s+starting utilization (\d+\.\d+)%", log, re.M)
summary = re.search(r"^check_floorplan: (\d+) failed", log, re.M)
check(summary is not None and run.returncode == 0 and summary.group(1) == "0",
      f"check_floorplan.py exit {run.returncode}"
      + (f", {summary.group(1)} failed" if summary else ", no summary line"))
if start is None:
    check(False, "starting utilization not reported by check_floorplan.py")
else:
    check(start.group(1) == "ok", f"starting utilization {start.group(2)}%, to be within 1 point of 48%")

# print the one-line result
width = die.dx() / micron
height = die.dy() / micron
figure = (f"die {width:.2f} x {height:.2f} um ({width / height:.4f}:1), "
          f"core {core.dx() / micron:.2f} x {core.dy() / micron:.2f} um ({core.dx() / core.dy():.4f}:1), "
          f"starting utilization {start.group(2) if start else '?'}%")
if failures:
    print(f"check-outline: FAIL {len(failures)} failed, {figure}; first: {failures[0]}", flush=True)
    sys.exit(1)
print(f"check-outline: PASS {figure}", flush=True)
