#!/usr/bin/env python3
# ============================================================================
# pin_order_view.py : south-edge pin order read back from the tile's DEF
# ============================================================================

import argparse
import sys

from layout_pins import read_def_pins

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--expected", required=True, help="the order that the floorplan was given")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

GRID = 0.001

die, pins = read_def_pins(arguments.layout)

# Signal pins with a shape on the die's south edge, west to east
south = []
for name, pin in pins.items():
    if pin["use"] != "SIGNAL":
        continue
    edge = [(layer, box) for layer, box in pin["shapes"] if abs(box[1] - die[1]) <= GRID]
    if edge:
        layer, box = edge[0]
        south.append(((box[0] + box[2]) / 2, name, layer))
south.sort()

with open(arguments.out, "w") as out:
    out.write("# South-edge pins of gkr_tile, west to east, read from the tile's final DEF\n")
    out.write("# by scripts/pin_order_view.py. Columns: pin, layer and centre x in um.\n")
    for x, name, layer in south:
        out.write(f"{name:<20} {layer:<4} {x:10.3f}\n")

expected = [line.strip() for line in open(arguments.expected) if line.strip() and not line.startswith("#")]
found = [name for _, name, _ in south]
if found != expected:
    for position, (have, want) in enumerate(zip(found, expected)):
        if have != want:
            print(f"PIN ORDER FAIL at position {position}: layout has {have}, the order gives {want}")
            break
    sys.exit(f"PIN ORDER FAIL: {len(found)} south pins in {arguments.layout}, {len(expected)} in {arguments.expected}")
print(f"PIN ORDER PASS: {len(found)} south-edge pins of {arguments.layout} in the order of {arguments.expected}")
