#!/usr/bin/env python3
# ============================================================================
# check_lef.py : abstract LEF against the block's final DEF
# ============================================================================

import argparse
import sys

from layout_pins import read_def_pins, read_lef_macro

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--macro", required=True)
arguments = parser.parse_args()

GRID = 0.001

die, layout_pins = read_def_pins(arguments.layout)
size, view_pins = read_lef_macro(arguments.lef, arguments.macro)
findings = []

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

width, height = die[2] - die[0], die[3] - die[1]
if abs(size[0] - width) > GRID or abs(size[1] - height) > GRID:
    findings.append(f"size {size[0]} x {size[1]} um, die {width:.3f} x {height:.3f} um")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

for name in sorted(set(layout_pins) - set(view_pins)):
    findings.append(f"pin {name} of the layout is missing")
for name in sorted(set(view_pins) - set(layout_pins)):
    findings.append(f"pin {name} is not in the layout")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(box, outer):
    return all((box[0] >= outer[0] - GRID, box[1] >= outer[1] - GRID,
                box[2] <= outer[2] + GRID, box[3] <= outer[3] + GRID))


# Each view shape lies within a layout shape of its layer, and each layer's
# shapes cover the same area, which allows a strap given as abutting pieces.
for name in sorted(set(layout_pins) & set(view_pins)):
    layout, view = layout_pins[name], view_pins[name]
    if layout["direction"] != view["direction"]:
        findings.append(f"pin {name}: direction {view['direction']}, layout {layout['direction']}")
    layout_layers = {layer for layer, _ in layout["shapes"]}
    view_layers = {layer for layer, _ in view["shapes"]}
    if layout_layers != view_layers:
        findings.append(f"pin {name}: layers {sorted(view_layers)}, layout {sorted(layout_layers)}")
        continue
    for layer, box in view["shapes"]:
        if not any(inside(box, (x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]))
                   for other, (x0, y0, x1, y1) in layout["shapes"] if other == layer):
            findings.append(f"pin {name}: {layer} shape {box} lies outside the layout's shapes")
            break
    for layer in layout_layers:
        view_area = sum(area(box) for other, box in view["shapes"] if other == layer)
        layout_area = sum(area(box) for other, box in layout["shapes"] if other == layer)
        if abs(view_area - layout_area) > max(1e-6, 1e-3 * layout_area):
            findings.append(f"pin {name}: {layer} area {view_area:.6f} um2, layout {layout_area:.6f} um2")

for finding in findings[:40]:
    print(f"LEF FAIL {finding}")
if findings:
    sys.exit(f"LEF FAIL: {len(findings)} findings, {arguments.lef} against {arguments.layout}")
layers = sorted({layer for pin in view_pins.values() for layer, _ in pin["shapes"]})
print(f"LEF PASS: {arguments.macro} {size[0]} x {size[1]} um, {len(view_pins)} pins on {', '.join(layers)}"
      f" as in {arguments.layout}")
