import hashlib
import re
import sys

# pin order of a level, edge by edge, from its DEF
def_path = sys.argv[1]
text = open(def_path).read()
digest = hashlib.sha256(text.encode()).hexdigest()[:12]
design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
width, height = [int(v) for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups()]
section = text[text.index("\nPINS "):text.index("\nEND PINS")]
pins = []
for block in re.split(r"\n\s*- ", section)[1:]:
    name = block.split()[0]
    if "+ SPECIAL" in block:
        continue
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    layer = re.search(r"\+ LAYER (\S+)", block)
    if not placed or not layer:
        sys.exit(f"FAIL: pin {name} has no place or layer")
    x, y = int(placed.group(1)), int(placed.group(2))
    edges = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(edges, key=edges.get)
    along = y if edge in ("west", "east") else x
    # pins away from every edge, such as the partition's cell bus lanes, are listed by height
    if edges[edge] > 0.3 * units:
        edge, along = "inside", y
    pins.append((edge, along, name, layer.group(1)))
if not pins:
    sys.exit("FAIL: no pins")
print(f"# pin order of {design}, written by scripts/pin_order.py from {def_path} "
      f"(sha256 {digest}...) by make pin-orders")
print("edge,order,pin,layer,position_um")
for edge in ("north", "east", "south", "west", "inside"):
    ordered = sorted(p for p in pins if p[0] == edge)
    for index, (_, along, name, layer) in enumerate(ordered):
        print(f"{edge},{index},{name},{layer},{along / units:.3f}")
