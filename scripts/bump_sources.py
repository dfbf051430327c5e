import re, sys
# feed points: one on each of a pad's own M9 straps, at the pad's centre row
def_path = sys.argv[1]
text = open(def_path).read()
w, h = [int(v) / 1000 for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
straps = {}
net = None
for line in special.splitlines():
    m = re.match(r"\s*- (\S+)", line)
    if m:
        net = m.group(1)
    m = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) 0 \)", line)
    if m:
        straps.setdefault(net, set()).add(int(m.group(1)) / 1000)
pitch, half_pad = 50.0, 8.0
origin = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
for net in ("VDD", "VSS"):
    points = []
    x0, y0 = origin[net]
    y = y0
    while y + half_pad <= h:
        x = x0
        while x + half_pad <= w:
            points += [["M9", s, y] for s in sorted(straps[net]) if abs(s - x) <= half_pad]
            x += pitch
        y += pitch
    print(f"# {net}: {len(points)} points", file=sys.stderr)
    print(f"sources.{net} = [" + ", ".join(f'["M9", {s:.3f}, {y:.1f}]' for _, s, y in points) + "]")
print(f"die {w} x {h}", file=sys.stderr)
