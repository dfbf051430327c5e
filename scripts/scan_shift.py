#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

PARTITION = "cbfc_link_group"
TOP = "cbfc_top"
INVERTING = re.compile(r"^INV")
BUFFERING = re.compile(r"^(BUF|HB\d)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def fail(message):
    sys.exit(f"scan shift: FAIL: {message}")


def name(token):
    token = token.strip()
    return token if token.startswith("\\") else re.sub(r"\s+", "", token)


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = re.sub(r"//[^\n]*", "", open(path).read())
    widths = {}
    loads = {}
    pins = {}
    masters = {}
    physical = set()
    for statement in text.split(";"):
        statement = re.sub(r"^endmodule\b", "", statement.strip()).strip()
        if not statement or statement.startswith("module"):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign not followed: {statement[:80]}")
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            for net in declaration.group(4).split(","):
                if declaration.group(2):
                    widths[name(net)] = (int(declaration.group(2)), int(declaration.group(3)))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, inst = instance.group(1), name(instance.group(2))
        masters[inst] = master
        pins[inst] = {}
        if not instance.group(3).strip():
            physical.add(master)
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
            expression = expression.strip()
            if not expression:
                continue
            nets = []
            for part in expression.strip("{}").split(","):
                part = name(part)
                if part in widths:
                    high, low = widths[part]
                    step = -1 if high >= low else 1
                    nets += [f"{part}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    nets.append(part)
            bits = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
            for bit, net in zip(bits, nets):
                pins[inst][bit] = net
                loads.setdefault(net, []).append((inst, bit))
    if not masters:
        fail(f"{path}: no instances")
    return {"masters": masters, "pins": pins, "loads": loads, "physical": physical}


# next scan stage behind a net: a scan flop, a partition chain or a scan output
def next_stages(netlist, net, inverted, seen, depth=0):
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("out", net, inverted))
    for inst, pin in netlist["loads"].get(net, []):
        master = netlist["masters"][inst]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", inst, inverted))
        elif master == PARTITION and pin.startswith("scan_in"):
            found.append(("partition", (inst, pin), inverted))
        elif (INVERTING.match(master) or BUFFERING.match(master)) and pin == "A" and depth < 64:
            output = netlist["pins"][inst].get("Y")
            if output and output not in seen:
                seen.add(output)
                flip = inverted ^ bool(INVERTING.match(master))
                found += next_stages(netlist, output, flip, seen, depth + 1)
    return found


def trace(netlist, chain, partition_chains):
    net = f"scan_in[{chain}]"
    registers = 0
    inverted = False
    through = []
    seen = {net}
    while True:
        stages = next_stages(netlist, net, inverted, seen)
        if len(stages) != 1:
            what = "breaks" if not stages else f"forks into {len(stages)}"
            fail(f"chain {chain} {what} after {registers} registers at net {net}")
        kind, where, inverted = stages[0]
        if kind == "out":
            if where != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {where}")
            return registers, inverted, through
        if kind == "flop":
            registers += 1
            inverted = not inverted
            net = netlist["pins"][where].get("QN")
        else:
            inst, pin = where
            sub_chain = int(re.search(r"\d+", pin).group())
            length, sub_inverted, _ = partition_chains[sub_chain]
            registers += length
            inverted ^= sub_inverted
            through.append(f"{inst} chain {sub_chain}")
            net = netlist["pins"][inst].get(f"scan_out[{sub_chain}]")
        if net is None or net in seen:
            fail(f"chain {chain} has no way on after {registers} registers")
        seen.add(net)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        print(open(log).read()[-3000:])
        fail(f"{command[0]} exited {result.returncode} (see {log})")


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=[PARTITION, TOP], required=True)
parser.add_argument("--netlist", help="netlist of the level")
parser.add_argument("--partition-netlist", default=f"build/{PARTITION}/2_place.v")
parser.add_argument("--work", default=None)
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()
libs = os.environ.get("LIB_FILES", "").split()
if not libs:
    fail("LIB_FILES is not set")
work = args.work or f"build/checks/scan/{args.level}"
os.makedirs(work, exist_ok=True)

# chains from the netlists
partition_netlist = read_netlist(args.partition_netlist if args.level == TOP else args.netlist or args.partition_netlist)
partition_chains = [trace(partition_netlist, chain, None) for chain in range(4)]
netlists = [args.partition_netlist if args.level == TOP else args.netlist or args.partition_netlist]
chains = partition_chains
if args.level == TOP:
    netlists.append(args.netlist or f"build/{TOP}/2_place.v")
    top_netlist = read_netlist(netlists[-1])
    chains = [trace(top_netlist, chain, partition_chains) for chain in range(20)]
    used = [part for _, _, through in chains for part in through]
    for group in range(4):
        for sub_chain in range(4):
            if used.count(f"u_group{group} chain {sub_chain}") != 1:
                fail(f"u_group{group} chain {sub_chain} is on {used.count(f'u_group{group} chain {sub_chain}')} top chains")
for chain, (registers, inverted, through) in enumerate(chains):
    if registers == 0:
        fail(f"chain {chain} holds no register")
    via = f" through {', '.join(through)}" if through else ""
    print(f"chain {chain}: {registers} registers, {'inverted' if inverted else 'not inverted'}{via}")
with open(f"{work}/chains.hex", "w") as spec:
    for registers, inverted, _ in chains:
        spec.write(f"{(int(inverted) << 31) | registers:08x}\n")

# cell models; the clock gate model is written here because the liberty reader leaves it out,
# and cells without pins (taps, fill) get empty modules
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libs)}; write_verilog -noattr {work}/cells.v"],
    f"{work}/cells.log")
gates = sorted({master for path in netlists for master in re.findall(r"^\s*(ICG\w+)\s", open(path).read(), re.M)})
physical = partition_netlist["physical"] | (top_netlist["physical"] if args.level == TOP else set())
with open(f"{work}/extra_cells.v", "w") as out:
    for master in sorted(physical):
        out.write(f"module {master};\nendmodule\n")
    for gate in gates:
        out.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n  reg open;\n"
                  "  always @(CLK or ENA or SE)\n    if (!CLK)\n      open = ENA | SE;\n"
                  "  assign GCLK = CLK & open;\nendmodule\n")

# build and shift
models = ["tb/models/fakeregfile_64x64.v"] + (["tb/models/fakeram_256x64.v"] if args.level == TOP else [])
files = [f"{work}/cells.v", f"{work}/extra_cells.v", *models, *netlists, "tb/cbfc_scan_tb.sv"]
run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "cbfc_scan_tb", "-O1",
     "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
     "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", f"-DSCAN_DUT={args.level}",
     f"-DSCAN_CHAINS={len(chains)}", "--Mdir", f"{work}/obj", "-o", "scan_tb", *files], f"{work}/build.log")
run([f"{work}/obj/scan_tb", f"+chains={work}/chains.hex", "+verilator+rand+reset+2", "+verilator+seed+7"],
    f"{work}/shift.log")
summary = [line for line in open(f"{work}/shift.log") if line.startswith("scan shift:")]
print("".join(summary), end="")
if not summary or "passed" not in summary[-1]:
    fail(f"no result in {work}/shift.log")
