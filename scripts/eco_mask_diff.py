#!/usr/bin/env python3
"""Compare two GDS files of one design mask by mask, by XOR of each drawn layer."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--frozen", default="", help="layers that must not change, comma separated")
args = parser.parse_args()

# DRAWN LAYERS
# The base layers up to V0 and the metal and via layers, drawn datatype only.
LAYERS = [("well", 1), ("fin", 2), ("Gate", 7), ("Dummy", 8), ("GCut", 10), ("Active", 11), ("Nselect", 12),
          ("Pselect", 13), ("LIG", 16), ("LISD", 17), ("V0", 18), ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25),
          ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65),
          ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95)]

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    if layout.cell(args.top) is None:
        sys.exit(f"{path} has no cell {args.top}")
    layouts.append(layout)

# Deep regions keep the hierarchy, so the partitions' cells compare once.
store = db.DeepShapeStore()
lines = ["layer\tbefore_shapes\tafter_shapes\txor_polygons\txor_area_um2"]
changed = []
for name, number in LAYERS:
    regions = []
    for layout in layouts:
        index = layout.find_layer(number, 0)
        if index is None:
            regions.append(db.Region())
            continue
        regions.append(db.Region(layout.cell(args.top).begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    polygons = difference.count()
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    lines.append(f"{name}\t{regions[0].count()}\t{regions[1].count()}\t{polygons}\t{area:.4f}")
    if polygons:
        changed.append(name)

with open(args.report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("layers changed: " + (", ".join(changed) if changed else "none"))
frozen = [name for name in args.frozen.split(",") if name]
unknown = [name for name in frozen if name not in dict(LAYERS)]
if unknown:
    sys.exit(f"unknown layers {unknown}")
broken = [name for name in frozen if name in changed]
if broken:
    print("MISS: frozen layers changed: " + ", ".join(broken))
    sys.exit(1)
