#!/opt/eda/bin/python3
"""Copy of a block GDS with one standard-cell instance of the top cell moved."""
# Run with $PYTHON_EXE (/opt/eda/bin/python3), whose klayout module is used.
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="kpd")
parser.add_argument("--instance", help="instance name to move (default: the first logic cell)")
parser.add_argument("--dx", type=float, default=0.48, help="move in x, um (default: one site)")
parser.add_argument("--dy", type=float, default=0.0, help="move in y, um")
arguments = parser.parse_args()

# Layout
if not os.path.isfile(arguments.gds):
    sys.exit(f"ERROR: no GDS file at {arguments.gds}")
layout = db.Layout()
layout.read(arguments.gds)
if not layout.has_cell(arguments.top):
    sys.exit(f"ERROR: {arguments.gds} has no cell {arguments.top}")
top = layout.cell(arguments.top)
gate_poly = layout.find_layer(5, 0)

# Instance to move
# The router names each instance in GDS property 1. Fill, decap and tap
# cells are passed over, because the move must show on the device layers.
chosen = None
for instance in top.each_inst():
    cell_name = instance.cell.name
    instance_name = instance.property(1)
    if arguments.instance:
        if instance_name == arguments.instance:
            chosen = instance
            break
        continue
    if not cell_name.startswith("sg13g2_") or any(word in cell_name for word in ("fill", "decap", "tap")):
        continue
    if gate_poly is None or instance.cell.bbox_per_layer(gate_poly).empty():
        continue
    chosen = instance
    break
if chosen is None:
    sys.exit(f"ERROR: no instance to move in {arguments.top}")

# Move and write
before = chosen.trans
moved = db.Trans(db.Vector(round(arguments.dx / layout.dbu), round(arguments.dy / layout.dbu))) * before
chosen.trans = moved
layout.write(arguments.out)
print(f"moved {chosen.property(1)} ({chosen.cell.name}) from {before.disp.x * layout.dbu:.3f},"
      f"{before.disp.y * layout.dbu:.3f} to {moved.disp.x * layout.dbu:.3f},{moved.disp.y * layout.dbu:.3f} um"
      f" into {arguments.out}")
