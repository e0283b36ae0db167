#!/usr/bin/env python3
"""Horizontal demand along the top's spine: for each vertical cut line, the nets whose pins lie on
both sides of it and that have a pin in the spine within 60 um of it, by the top-level units that
they join. A lower bound: each such net crosses the cut at least once. Reads the pin file of
scripts/spine_cuts.tcl.

    scripts/spine_cuts.py build/net_pins.txt --spine 262.44 322.38 --cuts 100 200 300
"""
import argparse
import collections
import sys


def read_nets(path):
    nets = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields and fields[0] == "NET" and len(fields) == 3:
                nets.append((fields[1], []))
            elif len(fields) == 3 and nets:
                nets[-1][1].append((float(fields[0]), float(fields[1]), fields[2]))
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def unit(instance):
    if instance == "PORT":
        return "port"
    if instance.startswith("u_part"):
        return "partition"
    return instance.split("/")[0] if "/" in instance else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pins")
    parser.add_argument("--spine", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--cuts", nargs="+", type=float, required=True)
    parser.add_argument("--reach", type=float, default=60.0)
    parser.add_argument("--top", type=int, default=6, help="unit groups listed for each cut")
    args = parser.parse_args()
    low, high = args.spine
    nets = read_nets(args.pins)
    for cut in args.cuts:
        groups = collections.Counter()
        for _, pins in nets:
            if len(pins) < 2:
                continue
            xs = [x for x, _, _ in pins]
            spine = [x for x, y, _ in pins if low <= y <= high]
            if not spine or not min(xs) < cut < max(xs):
                continue
            if min(spine) >= cut + args.reach or max(spine) <= cut - args.reach:
                continue
            groups["+".join(sorted({unit(name) for _, _, name in pins}))] += 1
        listed = ", ".join(f"{name} {count}" for name, count in groups.most_common(args.top))
        print(f"cut {cut:6.1f} um: {sum(groups.values()):5d} nets ({listed})")


if __name__ == "__main__":
    main()
