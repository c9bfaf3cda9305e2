# GDS read-back, run by klayout -zz

import os
import sys

import klayout.db as db

path = os.environ["DGR_VIEWS_GDS"]

# read the stream and find its top cell
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"views: {path} does not load: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["dgr"]:
    print(f"views: {path} has the top cells {tops}, not dgr alone")
    sys.exit(1)

# report its size
box = layout.top_cell().dbbox()
print(f"views: {path} loads, top cell dgr {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
