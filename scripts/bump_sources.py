import re, sys
# bumps of one rail on a square grid, the other rail's offset by half a pitch both ways, the array centred on
# the die; each bump feeds every M9 strap of its net under its pad, along the pad's whole length, one point
# per strap width, since each point is taken as a square of the strap's width
def_path = sys.argv[1]
pitch = float(sys.argv[2]) if len(sys.argv) > 2 else 40.0
half_pad = 8.0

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

# bump sites every half pitch, as many as fit with the pads inside the die
step = pitch / 2
columns = int((w - 2 * half_pad) // step) + 1
rows = int((h - 2 * half_pad) // step) + 1
x0 = (w - step * (columns - 1)) / 2
y0 = (h - step * (rows - 1)) / 2
offsets = [-half_pad + width * (k + 0.5) for k in range(int(2 * half_pad / width))]

for net, parity in (("VDD", 0), ("VSS", 1)):
    lines = []
    bumps = 0
    for row in range(parity, rows, 2):
        y = y0 + step * row
        for column in range(parity, columns, 2):
            x = x0 + step * column
            bumps += 1
            for s in sorted(straps[net]):
                if abs(s - x) <= half_pad:
                    lines.append(", ".join(f'["M9", {s:.3f}, {y + dy:.3f}]' for dy in offsets))
    print(f"# {net}: {bumps} bumps, {len(lines)} straps under them", file=sys.stderr)
    print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")
print(f"die {w} x {h}, pitch {pitch}, first site ({x0:.2f}, {y0:.2f}), strap width {width}", file=sys.stderr)
