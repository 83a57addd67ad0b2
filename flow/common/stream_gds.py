# ============================================================================
# stream_gds.py : routed DEF merged with the cell layouts
# ============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[])
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning, so every LEF is given by
# its full path. Each cell first gets its LEF view, pins included.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
masters = sorted(layout.cell(index).name for index in top.each_child_cell())
print(f"{args.def_file}: top {top.name}, {len(masters)} cell masters")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Each cell's LEF view is replaced by its layout from the libraries. A cell
# that no library holds keeps its LEF view and fails the merge, unless it is
# a black box by name. Via cells keep the geometry that the DEF gives them.
libraries = []
for path in args.cells:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

missing = []
boxes = []
vias = 0
for name in masters:
    source = next((library.cell(name) for library in libraries if library.has_cell(name)), None)
    cell = layout.cell(name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
        boxes.append(name)
    elif name.startswith("VIA_"):
        vias += 1
    else:
        missing.append(name)

for name in boxes:
    print(f"black box, LEF view only: {name}")
if missing:
    print("cells without layout: " + " ".join(missing))
    sys.exit(1)

layout.write(args.out)
print(f"{args.out}: {len(masters) - len(boxes) - vias} cells from the libraries, {len(boxes)} black boxes, {vias} vias")
