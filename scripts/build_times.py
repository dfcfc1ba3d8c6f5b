#!/usr/bin/env python3
"""Time by step of a build, from the log that the flow stages and make signoff append to."""

import argparse
import sys
from pathlib import Path


def read_log(path):
    if not path.is_file():
        raise SystemExit(f"build times: no log {path}")
    steps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            name, start, end = fields[0], int(fields[1]), int(fields[2])
        except (IndexError, ValueError):
            raise SystemExit(f"build times: unparsed line {number} of {path}: {line!r}")
        if end < start:
            raise SystemExit(f"build times: line {number} of {path} ends before it starts")
        steps.append((name, start, end))
    if not steps:
        raise SystemExit(f"build times: {path} is empty")
    return steps


def clock(seconds):
    return f"{seconds // 3600}:{seconds % 3600 // 60:02d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    args = parser.parse_args()

    steps = read_log(args.log)
    first = min(start for _, start, _ in steps)
    last = max(end for _, _, end in steps)
    width = max(len(name) for name, _, _ in steps)
    print(f"{'step':<{width}}  start  minutes")
    for name, start, end in sorted(steps, key=lambda step: (step[1], step[2])):
        print(f"{name:<{width}}  {clock(start - first):>5}  {(end - start) / 60:7.1f}")
    print(f"build: {clock(last - first)} (h:mm) from the first step's start to the last step's end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
