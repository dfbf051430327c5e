#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MY90", "FW": "MX90"}
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def sections(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (float(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    regions = {}
    for match in re.finditer(r"- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", sections(text, "REGIONS")):
        regions[match.group(1)] = [float(v) / scale for v in match.groups()[1:]]
    members = {}
    components = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        region = re.search(r"\+ REGION (\S+)", entry)
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if match and region:
            members.setdefault(region.group(1), []).append(match.group(1))
        if match:
            name, master, status, x, y, orientation = match.groups()
            components[name] = (master, status, float(x) / scale, float(y) / scale, orientation)
        elif entry.strip():
            words = entry.split()
            components[words[1]] = (words[2], "UNPLACED", None, None, None)
    pins = {}
    for entry in sections(text, "PINS").split(";"):
        name = re.search(r"- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and place and "SPECIAL" not in entry:
            pins[name.group(1)] = (float(place.group(1)) / scale, float(place.group(2)) / scale, layer.group(1))
    nets = {}
    for entry in sections(text, "NETS").split(";"):
        name = re.search(r"- (\S+)", entry)
        if name:
            head = entry.split("+")[0]
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", sections(text, "NETS")))
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", sections(text, "SPECIALNETS")))
    return die, rows, components, pins, nets, routed_layers, special_layers, regions, members


class Checker:
    def __init__(self, pending):
        self.failures = 0
        self.open = 0
        self.pending = pending

    # a miss whose key stands in the pending list is printed as open and does not fail the run, as the
    # sign-off command treats its own
    def check(self, passed, text, key=None):
        if passed:
            print("pass  " + text)
        elif key in self.pending:
            print("OPEN  %s (pending: %s)" % (text, key))
            self.open += 1
        else:
            print("FAIL  " + text)
            self.failures += 1


def read_pending(path):
    keys = set()
    try:
        for line in open(path):
            if line.strip():
                keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def box(components, macros, name):
    master, _, x, y, orientation = components[name]
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def contains(outer, inner):
    return inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef(args.lef)
    die, rows, components, pins, nets, routed_layers, special_layers, regions, members = read_def(args.def_file)
    checker = Checker(read_pending(args.pending))
    check = checker.check

    # every instance placed
    unplaced = [name for name, item in components.items() if item[2] is None]
    check(not unplaced, "%d instances, %d unplaced" % (len(components), len(unplaced)))
    if unplaced:
        return 1
    missing = {item[0] for item in components.values()} - set(macros)
    check(not missing, "every master has a LEF: %s" % (" ".join(sorted(missing)) or "yes"))
    if missing:
        return 1

    # core and utilization
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocks = [n for n, c in components.items() if macros[c[0]]["class"] == "BLOCK"]
    placed_area = sum(macros[c[0]]["size"][0] * macros[c[0]]["size"][1] for c in components.values())
    row_count = len({r[1] for r in rows})
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    print("die %.3f x %.3f um, core %.3f x %.3f um, %d rows" % (die_width, die_height, core[2] - core[0], core[3] - core[1], row_count))

    if args.design == "cbfc_link_group":
        target = float(settings["core_utilization"][0])
        utilization = 100 * placed_area / core_area
        check(abs(utilization - target) <= 2.0, "utilization %.1f%% against %.0f%% (within 2 points)" % (utilization, target),
              "partition_utilization")
        ratio = die_width / die_height
        check(abs(ratio - float(settings["core_aspect_ratio"][0])) <= 0.25, "outline %.2f:1 against %s:1" % (ratio, settings["core_aspect_ratio"][0]))
        check(core[3] - core[1] >= float(settings["min_core_height"][0]), "core height %.2f um, at least %s" % (core[3] - core[1], settings["min_core_height"][0]))
        check(row_count % 2 == 0, "even number of rows (%d)" % row_count)

        # register files: returned west mirrored, freed east, pins towards the logic
        expected = {"u_returned_even": ("MY", "west", "south"), "u_returned_odd": ("MY", "west", "north"),
                    "u_freed_even": ("R0", "east", "south"), "u_freed_odd": ("R0", "east", "north")}
        for bank, (orientation, end, row) in expected.items():
            found = [n for n in blocks if components[n][0] == "fakeregfile_64x64" and n.startswith(bank)]
            check(len(found) == 1, "%s: one fakeregfile_64x64" % bank)
            if len(found) != 1:
                continue
            name = found[0]
            placed = box(components, macros, name)
            actual = ORIENTATIONS[components[name][4]]
            check(actual == orientation, "%s orientation %s, expected %s" % (name, actual, orientation))
            check(components[name][1] in ("FIXED", "FIRM"), "%s is fixed" % name)
            at_end = placed[2] <= core[0] + 12 if end == "west" else placed[0] >= core[2] - 12
            in_row = placed[1] < (core[1] + core[3]) / 2 if row == "south" else placed[1] > (core[1] + core[3]) / 2
            check(at_end and in_row, "%s at the %s end, %s" % (name, end, row))
            inside = placed[0] >= core[0] - 1e-6 and placed[2] <= core[2] + 1e-6 and placed[1] >= core[1] - 1e-6 and placed[3] <= core[3] + 1e-6
            check(inside, "%s inside the core" % name)

        # pins on the north edge, clock in the middle, the cell bus's through pins on m5 at their repeaters
        through = {p: v for p, v in pins.items() if p.startswith("cell_through_")}
        edge_pins = {p: v for p, v in pins.items() if p not in through}
        off_edge = [p for p, (x, y, layer) in edge_pins.items() if abs(y - die[3]) > 0.1]
        check(not off_edge, "all %d other pins on the north edge%s" % (len(edge_pins), (": " + " ".join(off_edge[:5])) if off_edge else ""))
        positions = [float(v) * die_width for v in settings["through_positions"]]
        lanes = len(through) // (2 * len(positions))
        off_place = []
        for name, (x, y, layer) in through.items():
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            if bit // lanes >= len(positions) or abs(x - positions[bit // lanes]) > 2.0 or layer != "M5":
                off_place.append(name)
        check(through and not off_place, "%d cell bus through pins on M5 within 2 um of their repeaters at x %s%s" % (
            len(through), " ".join("%.2f" % x for x in positions), (": " + " ".join(off_place[:5])) if off_place else ""))
        clock = pins.get("core_clk")
        check(clock is not None and abs(clock[0] - die_width / 2) <= 2.0, "clock pin at the middle of the north edge (x %.2f)" % (clock[0] if clock else -1))
        top_layer = int(settings["signal_layers"][1][1:])
        high_pins = [p for p, (x, y, layer) in pins.items() if int(layer[1:]) > top_layer]
        check(not high_pins, "pins on %s or below" % settings["signal_layers"][1])
    else:
        # partitions in two rows of two, pins facing the middle channel
        partitions = sorted((n for n in blocks if components[n][0] == "cbfc_link_group"), key=lambda n: (components[n][3], components[n][2]))
        check(len(partitions) == 4, "four partitions placed")
        if len(partitions) == 4:
            boxes = [box(components, macros, n) for n in partitions]
            south, north = boxes[:2], boxes[2:]
            for name in partitions[:2]:
                check(ORIENTATIONS[components[name][4]] == "R0", "%s in the south row, R0" % name)
            for name in partitions[2:]:
                check(ORIENTATIONS[components[name][4]] == "MX", "%s in the north row, MX" % name)
            limit = float(settings["max_channel_width"][0])
            channels = {
                "south": min(b[1] for b in south) - die[1],
                "middle": min(b[1] for b in north) - max(b[3] for b in south),
                "north": die[3] - max(b[3] for b in north),
                "column": min(sorted(south)[1][0], sorted(north)[1][0]) - max(sorted(south)[0][2], sorted(north)[0][2]),
                "east": die[2] - max(b[2] for b in boxes),
            }
            for channel, width in channels.items():
                check(0 < width <= limit + 1e-6, "%s channel %.2f um, at most %.0f" % (channel, width, limit))
            for region in ("south", "middle", "north", "east", "west"):
                inside = [n for n in members.get(region, []) if not contains(regions[region], box(components, macros, n))]
                check(region in regions and members.get(region) and not inside,
                      "%s region: %d cells, %d outside" % (region, len(members.get(region, [])), len(inside)))
            west = min(b[0] for b in boxes)
            rams = [n for n in blocks if components[n][0] == "fakeram_256x64"]
            check(len(rams) == 4 and all(box(components, macros, n)[2] <= west for n in rams), "four fakeram_256x64 in the west region")

    # keep-outs around blocks
    halo_x, halo_y = (float(v) for v in settings["macro_halo"])
    cells = [n for n, c in components.items() if macros[c[0]]["class"] == "CORE"]
    intruders = []
    for block in blocks:
        b = box(components, macros, block)
        keep_out = (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)
        intruders += [c for c in cells if overlaps(box(components, macros, c), keep_out)]
    check(not intruders, "no cell within the halo of a block%s" % ((": " + " ".join(intruders[:3])) if intruders else ""))

    # routing layers
    signal_top = int(settings["signal_layers"][1][1:])
    clock_top = int(settings["clock_trunk_layers"][1][1:])
    check(signal_top == (5 if args.design == "cbfc_link_group" else 7), "signal layers %s" % "-".join(settings["signal_layers"]))
    check(clock_top == (6 if args.design == "cbfc_link_group" else 7), "clock trunk layers %s" % "-".join(settings["clock_trunk_layers"]))
    too_high = [layer for layer in routed_layers if int(layer[1:]) > clock_top]
    check(not too_high, "signal wires on %s or below" % settings["clock_trunk_layers"][1])
    grid_layers = sorted(special_layers, key=lambda layer: int(layer[1:]))
    if args.design == "cbfc_link_group":
        check(all(int(layer[1:]) <= 5 for layer in grid_layers), "power grid on M5 and below, M6 free: %s" % " ".join(grid_layers))
    else:
        check({"M8", "M9"} <= set(grid_layers), "power grid reaches M8 and M9: %s" % " ".join(grid_layers))

    # scan chains
    pin_net = {}
    for net, members in nets.items():
        for member in members:
            pin_net[member] = net
    flops = {n for n, c in components.items() if c[0].startswith("SDF")}
    plain = [n for n, c in components.items() if c[0].startswith("DFF")]
    check(not plain, "every register is a scan register (%d scan, %d plain)" % (len(flops), len(plain)))

    def driver_input(instance):
        master = components[instance][0]
        for pin in ("CLK", "A"):
            if pin in macros[master]["pins"]:
                return pin_net.get((instance, pin))
        return None

    def clock_domain(instance):
        net = pin_net.get((instance, "CLK"))
        while net:
            members = nets[net]
            ports = [p for i, p in members if i == "PIN"]
            if ports:
                return ports[0]
            drivers = [i for i, p in members if i != "PIN" and macros[components[i][0]]["pins"].get(p) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            for source in settings.get("scan_clock_sources", []):
                if drivers[0].startswith(source):
                    return source
            net = driver_input(drivers[0])
        return None

    def next_in_chain(net):
        found = []
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in nets[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI" and instance in flops:
                    found.append((instance, pin))
                elif components[instance][0].startswith(PASS_THROUGH) and pin == "A":
                    out = pin_net.get((instance, "Y"))
                    if out:
                        queue.append(out)
        return found

    chained = set()
    for chain in settings["scan_chains"]:
        start = "scan_in[%s]" % chain
        net = pin_net.get(("PIN", start))
        length = 0
        domains = set()
        end = None
        while net:
            following = next_in_chain(net)
            if len(following) != 1:
                break
            instance, pin = following[0]
            if instance == "PIN":
                end = pin
                break
            if instance in chained:
                break
            chained.add(instance)
            length += 1
            domains.add((clock_domain(instance), components[instance][0][3]))
            net = pin_net.get((instance, "QN"))
        check(end == "scan_out[%s]" % chain, "chain %s: %s to %s, %d registers" % (chain, start, end, length))
        out_net = pin_net.get(("PIN", "scan_out[%s]" % chain))
        drivers = [i for i, p in nets.get(out_net, []) if i != "PIN" and macros[components[i][0]]["pins"].get(p) == "OUTPUT"]
        check(len(drivers) == 1, "scan_out[%s] has one driver (%s)" % (chain, " ".join(drivers)))
        check(len(domains) == 1 and None not in {d[0] for d in domains},
              "chain %s on one clock and edge: %s" % (chain, ", ".join("%s %s" % d for d in sorted(domains, key=str))))
    loose = flops - chained
    check(not loose, "every scan register on a chain (%d left)" % len(loose))
    scan_enable = [f for f in flops if pin_net.get((f, "SE")) is None]
    check(not scan_enable, "every scan register has its scan enable connected")

    print("%d failed, %d open" % (checker.failures, checker.open))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
