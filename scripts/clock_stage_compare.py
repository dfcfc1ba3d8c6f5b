#!/usr/bin/env python3
"""Compares clock arrivals written by scripts/clock_stage_arrivals.tcl for one database read
with different parasitics: the mean arrival at the leaf buffers of each clock group, the lane
clock pins, and the chain of tree pins from the source down to chosen pins.

    clock_stage_compare.py REFERENCE OTHER... [--chain PIN...]

REFERENCE is the routed reading (spef); each OTHER column shows its arrival and its difference
from the reference (reference minus other, so a positive difference means the other reading is
early). An unparsed line, a missing pin or an empty file stops the script."""
import argparse
import collections
import re
import sys


def load(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f"{path}:{number}: unparsed line")
            try:
                pins[fields[0]] = {"arrival": float(fields[2]), "driver": fields[3],
                                   "hpwl": float(fields[4])}
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line")
    if not pins:
        sys.exit(f"{path}: no pins")
    return pins


def driver_input(pins, pin):
    driver = pins[pin]["driver"]
    for suffix in ("/A", "/CLK"):
        if driver + suffix in pins:
            return driver + suffix
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("others", nargs="+")
    parser.add_argument("--chain", nargs="*", default=[])
    args = parser.parse_args()
    reference = load(args.reference)
    others = [load(path) for path in args.others]
    for path, pins in zip(args.others, others):
        if set(pins) != set(reference):
            sys.exit(f"{path}: not the same clock pins as {args.reference}")

    groups = collections.defaultdict(list)
    for pin in reference:
        match = re.match(r"clkbuf_leaf_\d+_(\S+)/A$", pin)
        if match:
            groups[match.group(1)].append(pin)
    if not groups:
        sys.exit("no leaf buffers of the tree builder")
    print("group leaves reference " + " ".join(args.others))
    for group, members in sorted(groups.items()):
        means = [sum(p[m]["arrival"] for m in members) / len(members) for p in [reference] + others]
        print(f"{group} {len(members)} {means[0]:.1f} " +
              " ".join(f"{m:.1f} ({means[0] - m:+.1f})" for m in means[1:]))
    for pin in sorted(p for p in reference if re.match(r"u_lane_\w+/clk$", p)):
        print(f"{pin} - {reference[pin]['arrival']:.1f} " +
              " ".join(f"{o[pin]['arrival']:.1f} ({reference[pin]['arrival'] - o[pin]['arrival']:+.1f})"
                       for o in others))
    for end in args.chain:
        if end not in reference:
            sys.exit(f"no pin {end}")
        chain = [end]
        while (up := driver_input(reference, chain[-1])) is not None and len(chain) < 64:
            chain.append(up)
        print(f"chain to {end}: pin, net hpwl um, arrival reference / others")
        for pin in reversed(chain):
            print(f"  {pin} {reference[pin]['hpwl']:.0f} {reference[pin]['arrival']:.1f} " +
                  " ".join(f"{o[pin]['arrival']:.1f}" for o in others))
    return 0


if __name__ == "__main__":
    sys.exit(main())
