#!/usr/bin/env python3
"""Copy a SPEF with every coupling capacitor multiplied by a factor.

The timer grounds coupling capacitors, so a factor of 2 counts the coupling of a net whose neighbours switch
against it. The timer's own read_spef -coupling_reduction_factor was seen to change nothing.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    scaled = 0
    total = 0.0
    section = None
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*"):
                section = line.split()[0] if line.split() else None
            elif section == "*CAP":
                fields = line.split()
                if len(fields) == 4:
                    value = float(fields[3])
                    total += value
                    fields[3] = "%g" % (value * args.factor)
                    line = " ".join(fields) + "\n"
                    scaled += 1
            target.write(line)
    if scaled == 0:
        sys.exit("scale_coupling: no coupling capacitor in %s" % args.spef)
    print("scale_coupling: %d coupling capacitors, %.1f pF, times %g, to %s"
          % (scaled, total, args.factor, args.output))


if __name__ == "__main__":
    main()
