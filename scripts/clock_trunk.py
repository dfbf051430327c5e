#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

TRUNK_LAYERS = {"cbfc_link_group": ["M5", "M6"], "cbfc_top": ["M6", "M7"]}
BLOCKS = {"cbfc_link_group"}
REPEATER = re.compile(r"^(BUF|INV|HB\d)\w*_ASAP7")
GATE = re.compile(r"^ICG\w*_ASAP7")


def fail(message):
    sys.exit(f"clock trunk: FAIL: {message}")


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


# wire length by layer of a net's routing, in database units
def wire_by_layer(routing, vias):
    lengths = defaultdict(int)
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, last = tokens[index + 1], None
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            last = None if token == "VIRTUAL" else last
            index = close + 1
        elif token in ("TAPER", "NOSHIELD"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token in vias:
            lower, upper = vias[token]
            layer = upper if layer == lower else lower
            index += 1
        elif token == "+":
            break
        else:
            fail(f"unparsed routing token {token}")
    return lengths


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--level", choices=sorted(TRUNK_LAYERS), required=True)
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--limit", type=float, default=95.0, help="percent")
args = parser.parse_args()
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    fail("no UNITS in the DEF")
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M))
vias = {name: (f"M{lower}", f"M{upper}") for name, lower, upper in re.findall(r"\b(VIA(\d)(\d))\b", text)}
for name, lower, upper in re.findall(r"^\s*-\s+(\S+).*?\+ LAYERS (\S+) \S+ (\S+)", section(text, "VIAS"), re.M | re.S):
    vias[name] = (lower, upper)

# nets, their pins and their routing
nets = {}
pin_net = {}
for statement in section(text, "NETS").split(";"):
    header = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
    if not header:
        continue
    net, body = header.groups()
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
    routing = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b.*", body, re.S)
    nets[net] = (connections, routing.group(0)[1:] if routing else "")
    for inst, pin in connections:
        pin_net[(inst, pin)] = net
if not nets:
    fail("no NETS in the DEF")

# the clock network from the port through repeaters and gates
root = next((net for net, (connections, _) in nets.items() if ("PIN", args.clock) in connections), None)
if root is None:
    fail(f"no net on port {args.clock}")
trunk = []
repeaters = 0
queue = [root]
seen = {root}
while queue:
    net = queue.pop()
    drives_tree = False
    for inst, pin in nets[net][0]:
        master = masters.get(inst, "")
        outputs = {"A": "Y"} if REPEATER.match(master) else {"CLK": "GCLK"} if GATE.match(master) else {}
        if pin in outputs or master in BLOCKS:
            drives_tree = True
        if pin in outputs:
            repeaters += bool(REPEATER.match(master))
            following = pin_net.get((inst, outputs[pin]))
            if following and following not in seen:
                seen.add(following)
                queue.append(following)
    if drives_tree:
        trunk.append(net)
if repeaters == 0:
    fail(f"no clock tree: no buffer or inverter on {args.clock}")

# wire by layer
by_layer = defaultdict(int)
for net in trunk:
    for layer, length in wire_by_layer(nets[net][1], vias).items():
        by_layer[layer] += length
total = sum(by_layer.values())
if total == 0:
    fail(f"{len(trunk)} trunk nets, none routed")
scale = float(units.group(1))
layers = TRUNK_LAYERS[args.level]
digest = hashlib.sha256(text.encode()).hexdigest()[:12]
print(f"# clock trunk of {args.level}, written by scripts/clock_trunk.py from {args.def_file} "
      f"(sha256 {digest}...) by make clock-trunk-reports")
print(f"clock trunk of {args.level}: {len(trunk)} nets, {repeaters} buffers and inverters")
print(f"{'layer':8}{'wire um':>12}{'share':>9}")
for layer in sorted(by_layer, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
    print(f"{layer:8}{by_layer[layer] / scale:12.1f}{100.0 * by_layer[layer] / total:8.1f}%")
share = 100.0 * sum(by_layer[layer] for layer in layers) / total
print(f"clock trunk: {share:.1f}% of {total / scale:.1f} um on {'-'.join(layers)}, limit {args.limit:.0f}%")
if share < args.limit:
    fail(f"{share:.1f}% on {'-'.join(layers)} is below {args.limit:.0f}%")
print("clock trunk: PASS")
