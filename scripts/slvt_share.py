#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    sys.exit(f"slvt share: FAIL: {message}")


def masters_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        text = opener(path, "rt").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if path.endswith((".def", ".def.gz")):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            fail(f"{path}: no COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(masters) != int(section.group(1)):
            fail(f"{path}: {len(masters)} components read, {section.group(1)} declared")
        return masters
    text = re.sub(r"//[^\n]*", "", text)
    masters = re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|[\w$\[\]]+)\s*\(", text, re.M)
    return [master for master in masters if master != "module"]


parser = argparse.ArgumentParser()
parser.add_argument("layouts", nargs="+", help="DEF or netlist, as PATH or PATH:COPIES")
parser.add_argument("--limit", type=float, default=32.0, help="percent")
args = parser.parse_args()

total = 0
slvt = 0
for layout in args.layouts:
    path, _, copies = layout.partition(":")
    masters = masters_of(path)
    cells = [master for master in masters if STANDARD.search(master) and not PHYSICAL.match(master)]
    others = sorted({master for master in masters if not STANDARD.search(master)})
    if not cells:
        fail(f"{path}: no standard cells")
    share = sum(master.endswith("_SL") for master in cells)
    print(f"{path}: {share} SLVT of {len(cells)} cells, {100.0 * share / len(cells):.1f}%"
          f"{' (not counted: ' + ', '.join(others) + ')' if others else ''}")
    total += len(cells) * int(copies or 1)
    slvt += share * int(copies or 1)

percent = 100.0 * slvt / total
print(f"slvt share: {percent:.1f}% of {total} cells, limit {args.limit:.0f}%")
if percent > args.limit:
    fail(f"{percent:.1f}% is above {args.limit:.0f}%")
print("slvt share: PASS")
