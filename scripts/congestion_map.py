# ============================================================================
# congestion_map.py : routing demand per gcell from the route guides
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--guides", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layers", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Tracks per gcell
# ----------------------------------------------------------------------------

text = open(args.tech_lef).read()
units = 1000
match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
if match:
    units = int(match.group(1))
pitch = {}
# A pitch of two values is x then y, and tracks of a horizontal layer
# follow the y pitch.
for block in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
    name, body = block.group(1), block.group(2)
    if name not in args.layers or name in pitch or "ROUTING" not in body:
        continue
    values = [float(value) for value in re.search(r"PITCH\s+([\d.]+(?:\s+[\d.]+)?)", body).group(1).split()]
    horizontal = re.search(r"DIRECTION\s+(\w+)", body).group(1) == "HORIZONTAL"
    pitch[name] = values[-1] if horizontal else values[0]
missing = [layer for layer in args.layers if layer not in pitch]
if missing:
    sys.exit("no pitch in the technology LEF for " + " ".join(missing))

# ----------------------------------------------------------------------------
# Demand from the guides
# ----------------------------------------------------------------------------

# Guides are whole gcells, so the narrowest side of any guide is one gcell.
gcell = None
with open(args.guides) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 5:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            side = min(x1 - x0, y1 - y0)
            if side > 0 and (gcell is None or side < gcell):
                gcell = side
if gcell is None:
    sys.exit(f"{args.guides}: no guides")
gcell_um = gcell / units
tracks = {layer: gcell_um / pitch[layer] for layer in args.layers}

# Each net counts once in each gcell that a guide of its covers on a layer.
demand = {}
width = 0
height = 0
nets = 0
used = set()
with open(args.guides) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            nets += 1
            used = set()
        elif len(fields) == 5 and fields[4] in tracks:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            layer = fields[4]
            for column in range(int(x0 // gcell), int((x1 - 1) // gcell) + 1):
                for row in range(int(y0 // gcell), int((y1 - 1) // gcell) + 1):
                    key = (column, row, layer)
                    if key in used:
                        continue
                    used.add(key)
                    demand[key] = demand.get(key, 0) + 1
                    width = max(width, column + 1)
                    height = max(height, row + 1)
if not demand:
    sys.exit(f"{args.guides}: no guides on the layers {' '.join(args.layers)}")

capacity = sum(tracks.values())
usage = [[0.0] * width for _ in range(height)]
for (column, row, layer), count in demand.items():
    usage[row][column] += count / capacity

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

cells = sorted(value for row in usage for value in row)
print(f"{nets} nets, {width} x {height} gcells of {gcell_um} um, {capacity:.0f} tracks a gcell on {' '.join(args.layers)}")
for share in (0.5, 0.9, 0.99, 1.0):
    print(f"usage at {share * 100:5.1f}th percentile of gcells: {100 * cells[min(len(cells) - 1, int(share * len(cells)))]:5.1f}%")
for layer in args.layers:
    peak = max((count for (column, row, name), count in demand.items() if name == layer), default=0)
    print(f"{layer}: peak {peak} nets in a gcell of {tracks[layer]:.0f} tracks ({100 * peak / tracks[layer]:.0f}%)")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Blue is empty, green half full, red full or over. North is up.
def colour(value):
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        return (0, int(510 * value), int(255 * (1 - 2 * value)))
    return (int(510 * (value - 0.5)), int(255 * (2 - 2 * value)), 0)

rows = []
for row in reversed(range(height)):
    line = bytearray([0])
    for column in range(width):
        line.extend(bytes(colour(usage[row][column])) * args.scale)
    rows.extend([bytes(line)] * args.scale)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

header = struct.pack(">IIBBBBB", width * args.scale, height * args.scale, 8, 2, 0, 0, 0)
with open(args.png, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", header))
    picture.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    picture.write(chunk(b"IEND", b""))
print(f"{args.png}: written")
