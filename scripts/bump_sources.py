import re, sys
# feed points: every M9 strap of the pad's net under the pad, along the pad's whole length,
# one point per strap width, since each point is taken as a square of the strap's width
def_path = sys.argv[1]
text = open(def_path).read()
w, h = [int(v) / 1000 for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
straps = {}
width = None
net = None
for line in special.splitlines():
    m = re.match(r"\s*- (\S+)", line)
    if m:
        net = m.group(1)
    m = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) 0 \)", line)
    if m:
        width = int(m.group(1)) / 1000
        straps.setdefault(net, set()).add(int(m.group(2)) / 1000)

pitch, half_pad = 50.0, 8.0
origin = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
steps = int(2 * half_pad / width)
offsets = [-half_pad + width * (k + 0.5) for k in range(steps)]
for net in ("VDD", "VSS"):
    points = []
    x0, y0 = origin[net]
    y = y0
    while y + half_pad <= h:
        x = x0
        while x + half_pad <= w:
            for s in sorted(straps[net]):
                if abs(s - x) <= half_pad:
                    points.append([(s, y + dy) for dy in offsets])
            x += pitch
        y += pitch
    print(f"# {net}: {len(points)} straps under pads, {len(points) * steps} points", file=sys.stderr)
    lines = [", ".join(f'["M9", {s:.3f}, {y:.3f}]' for s, y in strap) for strap in points]
    print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")
print(f"die {w} x {h}, strap width {width}", file=sys.stderr)
