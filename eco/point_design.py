#!/usr/bin/env python3
"""Points the design.json of a patched copy at the copy's own sources."""
import argparse
import json
import pathlib
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the copy's folder, relative to the project root")
    args = parser.parse_args(argv)

    copy = pathlib.Path(args.copy)
    path = copy / "design.json"
    design = json.loads(path.read_text())
    bench = design["bench"]
    missing = []

    # Sign-off reads every path from the project root, so each one gets the copy's folder in front.
    def moved(name):
        target = copy / name
        if not target.exists():
            missing.append(str(target))
        return str(target)

    def moved_plusarg(word):
        if word.startswith("+case_dir="):
            return "+case_dir=" + moved(word.split("=", 1)[1])
        return word

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench[key]]
    for key in ("spec", "model"):
        if design[key] is not None:
            design[key] = moved(design[key])
    bench["plusargs"] = [" ".join(moved_plusarg(word) for word in entry.split()) for entry in bench["plusargs"]]

    if missing:
        for name in missing:
            print(f"point_design: {name} is not in the copy", file=sys.stderr)
        return 1
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"point_design: {path} reads {len(design['files'])} RTL files and the bench from {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
