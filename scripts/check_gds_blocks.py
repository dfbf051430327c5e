import argparse
import re
import sys

import klayout.db as db

# DEF orientation as rotation in quarter turns and mirror at the x axis, in the stream's terms
ORIENTATIONS = {"N": (0, False), "S": (2, False), "FS": (0, True), "FN": (2, True),
                "W": (1, False), "E": (3, False), "FW": (1, True), "FE": (3, True)}


def fail(message):
    sys.exit(f"gds blocks: FAIL: {message}")


def outline(lef, macro):
    inside = False
    for line in open(lef):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    fail(f"no SIZE of {macro} in {lef}")


def signature(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        box = cell.bbox_per_layer(index)
        if count or not box.empty():
            layers[(info.layer, info.datatype)] = (count, str(box))
    children = sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())
    return layers, children


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the level's stream")
parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
parser.add_argument("--block", required=True, help="name of the hardened block")
parser.add_argument("--block-gds", required=True, help="the block's own stream")
parser.add_argument("--block-lef", required=True)
args = parser.parse_args()

# placements in the DEF
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
placed = re.findall(rf"^\s*-\s+(\S+)\s+{re.escape(args.block)}\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                    text, re.M)
if not placed:
    fail(f"no placed {args.block} in {args.def_file}")
width, height = outline(args.block_lef, args.block)

# instances in the stream, each by its placed outline and orientation
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
block = layout.cell(args.block)
if block is None:
    fail(f"{args.gds} has no cell {args.block}")
found = []
for inst in top.each_inst():
    if inst.cell_index != block.cell_index():
        continue
    trans = inst.dcplx_trans
    box = trans * db.DBox(0, 0, width, height)
    found.append((round(box.left, 3), round(box.bottom, 3), int(round(trans.angle / 90)) % 4, trans.is_mirror()))
if len(found) != len(placed):
    fail(f"{len(found)} instances of {args.block} in {top.name}, the DEF places {len(placed)}")

misses = 0
for name, x, y, orientation in placed:
    wanted = (round(int(x) / units, 3), round(int(y) / units, 3), *ORIENTATIONS[orientation])
    if wanted in found:
        print(f"{name}: at {wanted[0]:.3f} {wanted[1]:.3f} {orientation} in the stream as in the DEF")
    else:
        print(f"{name}: not in the stream at {wanted[0]:.3f} {wanted[1]:.3f} {orientation}")
        misses += 1
if misses:
    fail(f"{misses} of {len(placed)} {args.block} not at their DEF places")

# the block's cell in the stream equals its own stream: shapes and extent on every layer, and its children
own = db.Layout()
own.read(args.block_gds)
own_block = own.cell(args.block)
if own_block is None:
    fail(f"{args.block_gds} has no cell {args.block}")
if own.dbu != layout.dbu:
    fail(f"database units differ: {own.dbu} and {layout.dbu}")
merged_layers, merged_children = signature(layout, block)
own_layers, own_children = signature(own, own_block)
if not own_layers:
    fail(f"{args.block} in {args.block_gds} has no shapes")
if merged_layers != own_layers or merged_children != own_children:
    differ = sorted(set(merged_layers.items()) ^ set(own_layers.items()))
    fail(f"{args.block} in {args.gds} differs from {args.block_gds}: layers {differ[:4]}, "
         f"{len(merged_children)} and {len(own_children)} child instances")
shapes = sum(count for count, _ in own_layers.values())
print(f"gds blocks: {len(placed)} {args.block} in {top.name} at their DEF places, each equal to {args.block_gds} "
      f"({len(own_layers)} layers, {shapes} shapes, {len(own_children)} child instances)")
print("gds blocks: PASS")
