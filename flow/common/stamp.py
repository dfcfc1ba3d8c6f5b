#!/usr/bin/env python3
"""Content stamps that decide whether a flow stage must run again."""
import argparse
import hashlib
import pathlib
import sys


def digest(inputs, settings):
    hasher = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: input {name} is missing")
        hasher.update(name.encode() + b"\0")
        hasher.update(path.read_bytes())
    for setting in settings:
        hasher.update(setting.encode() + b"\0")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--products", nargs="*", default=[])
    args = parser.parse_args()

    stamp = pathlib.Path(args.stamp)
    current = digest(args.inputs, args.settings)
    if args.action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(current + "\n")
        return 0

    missing = [name for name in args.products if not pathlib.Path(name).is_file()]
    if missing:
        print(f"stamp: {stamp.stem} runs, {missing[0]} is missing")
        return 1
    if not stamp.is_file() or stamp.read_text().strip() != current:
        print(f"stamp: {stamp.stem} runs, its inputs changed")
        return 1
    print(f"stamp: {stamp.stem} is up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
