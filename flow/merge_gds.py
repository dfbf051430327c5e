import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="layer technology file with the LEF and DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="cell and block layouts")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# routed design with the kit's layer map
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"{top.name}: {layout.cells()} cells from the DEF")

# the DEF reader places a mirrored or rotated block as if its origin were the DEF point; the DEF point is the
# lower left corner of the placed outline, so such instances are moved there by their LEF outline
sizes = {}
blocks = set()
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:2] == ["CLASS", "BLOCK"] and macro:
            blocks.add(macro)
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = db.Box(0, 0, round(float(words[1]) / layout.dbu), round(float(words[3]) / layout.dbu))
moved = 0
for inst in list(top.each_inst()):
    if inst.cell.name not in blocks or inst.trans.rot == 0 and not inst.trans.is_mirror():
        continue
    placed = sizes[inst.cell.name].transformed(inst.trans)
    shift = db.Vector(inst.trans.disp.x - placed.left, inst.trans.disp.y - placed.bottom)
    inst.transform(db.Trans(shift))
    moved += 1
print(f"{moved} mirrored or rotated blocks placed by their outline")

# placed masters lose the LEF shapes and take the streams' own; vias keep theirs
masters = {}
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if not child.name.upper().startswith("VIA"):
        child.clear()
        masters[child.name] = child.cell_index()

# streams into the same cells, unused library cells dropped
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in args.gds:
    layout.read(stream, merge)
    print(f"read {stream}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name, index in masters.items() if layout.cell(index).is_empty())
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
for name in empty:
    print(f"{name}: no layout{'' if name in missing else ', allowed'}")
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# no time stamps in the stream, so the same layout gives the same bytes and the same digest
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.output, save)
print(f"{args.output}: {len(masters)} masters, {len(empty)} without layout")
