# ============================================================================
# stream_gds.py : routed DEF merged with the cell layouts
# ============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[])
parser.add_argument("--blocks", nargs="*", default=[])
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning, so every LEF is given by
# its full path. So are the LEFs named here: a block whose LEF is not found
# becomes a macro without size, and its mirrored copies land a block's width
# off their place. Each cell first gets its LEF view, pins included.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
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

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

# A block's own GDS replaces its LEF view, read into the layout by cell
# name, so that its standard cells stay the library's cells. Its other
# cells (vias of its own routing) take the block's name as a prefix first,
# since they can share a name with the top's vias and differ in shape.
for path in args.blocks:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    if not layout.has_cell(block_top.name):
        print(f"block {block_top.name} of {path} is not placed in {top.name}")
        sys.exit(1)
    for index in range(block.cells()):
        cell = block.cell(index)
        shared = any(library.has_cell(cell.name) for library in libraries) \
            or any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty)
        if cell.name != block_top.name and not shared:
            block.rename_cell(index, f"{block_top.name}_{cell.name}")
    staged = args.out + f".{block_top.name}.gds"
    block.write(staged)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(staged, options)
    os.remove(staged)
    boxes = [name for name in boxes if name != block_top.name]
    missing = [name for name in missing if name != block_top.name]
    print(f"block {block_top.name}: layout from {path}")

for name in boxes:
    print(f"black box, LEF view only: {name}")
if missing:
    print("cells without layout: " + " ".join(missing))
    sys.exit(1)

layout.write(args.out)
print(f"{args.out}: {len(masters) - len(boxes) - vias} cells from the libraries, {len(boxes)} black boxes, {vias} vias")
