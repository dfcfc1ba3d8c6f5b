#!/usr/bin/env python3
"""SLVT share of a netlist's standard cells, by count and by area."""

import argparse
import os
import pathlib
import re
import sys
import tempfile

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms/asap7/lef"
LEF_FILES = {flavour: LEF_DIR / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")}
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
LIMIT_PCT = 35.0
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram\w*|bfp_lane|bfp_pll)$")


class ShareError(Exception):
    pass


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    # Escaped names end at white space and may hold ';'.
    text = re.sub(r"\\\S+", "NAME", text)
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement:
            yield statement


def count_cells(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ShareError(f"{path}: cannot read ({error.strerror})")
    cells = {}
    physical = 0
    macros = {}
    modules = 0
    for statement in statements(text):
        words = statement.split()
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if not re.fullmatch(r"[A-Za-z_]\w*", words[0]) or len(words) < 2 or "(" not in statement:
            raise ShareError(f"{path}: unparsed statement '{statement[:80]}'")
        cell = words[0]
        if PHYSICAL.match(cell):
            physical += 1
        elif STANDARD_CELL.match(cell):
            cells[cell] = cells.get(cell, 0) + 1
        elif MACROS.match(cell):
            macros[cell] = macros.get(cell, 0) + 1
        else:
            raise ShareError(f"{path}: cell {cell} is neither an ASAP7 standard cell nor a known macro")
    if modules != 1:
        raise ShareError(f"{path}: {modules} modules, where a flat netlist has one")
    if not cells:
        raise ShareError(f"{path}: no standard cells")
    return cells, physical, macros


def read_sizes():
    sizes = {}
    for flavour, path in LEF_FILES.items():
        try:
            text = path.read_text()
        except OSError as error:
            raise ShareError(f"{path}: cannot read ({error.strerror})")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise ShareError(f"{LEF_DIR}: no cell sizes")
    return sizes


def share(path, limit):
    cells, physical, macros = count_cells(path)
    sizes = read_sizes()
    counts = {flavour: 0 for flavour in FLAVOURS}
    areas = {flavour: 0.0 for flavour in FLAVOURS}
    for cell, number in cells.items():
        flavour = STANDARD_CELL.match(cell).group(2)
        if cell not in sizes:
            raise ShareError(f"{cell}: no size in the kit's LEF")
        counts[flavour] += number
        areas[flavour] += number * sizes[cell]

    total_count = sum(counts.values())
    total_area = sum(areas.values())
    print(f"netlist {path}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    for flavour, label in FLAVOURS.items():
        print(f"{label:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total_count:>6.1f}% "
              f"{areas[flavour]:>10.1f} {100.0 * areas[flavour] / total_area:>6.1f}%")
    print(f"{'total':<8} {total_count:>8} {'':>7} {total_area:>10.1f}")
    print(f"not counted: {physical} tap, fill and decap cells; macros "
          + (", ".join(f"{cell} x{number}" for cell, number in sorted(macros.items())) or "none"))

    count_pct = 100.0 * counts["SL"] / total_count
    area_pct = 100.0 * areas["SL"] / total_area
    print(f"FIGURE slvt_cells_pct {count_pct:.2f}")
    print(f"FIGURE slvt_area_pct {area_pct:.2f}")
    failed = []
    if count_pct > limit:
        failed.append(f"SLVT is {count_pct:.1f}% of the cells")
    if area_pct > limit:
        failed.append(f"SLVT is {area_pct:.1f}% of the cell area")
    return failed


def self_test(path, limit):
    """Every RVT cell of a copy turned SLVT must fail, and the copy must still be read."""
    text = pathlib.Path(path).read_text()
    faulty_text, count = re.subn(r"\b(\w+)_ASAP7_75t_R\b(?=\s)", r"\1_ASAP7_75t_SL", text)
    if count == 0:
        raise ShareError(f"{path}: no RVT cell to turn SLVT")
    with tempfile.TemporaryDirectory() as folder:
        faulty = pathlib.Path(folder) / "faulty.v"
        faulty.write_text(faulty_text)
        failed = share(faulty, limit)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist of one level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("--self-test", action="store_true", help="turn the RVT cells of a copy SLVT and expect a failure")
    args = parser.parse_args()

    try:
        if args.self_test:
            failed = self_test(args.netlist, args.limit)
            if not failed:
                print("VT SELF-TEST FAIL: a copy with every RVT cell turned SLVT passed")
                return 1
            print(f"VT SELF-TEST PASS: the planted copy failed ({'; '.join(failed)})")
            return 0
        failed = share(args.netlist, args.limit)
    except ShareError as error:
        print(f"VT FAIL: {error}")
        return 1
    if failed:
        print(f"VT FAIL: {'; '.join(failed)}, above {args.limit:g}%")
        return 1
    print(f"VT PASS: SLVT within {args.limit:g}% of the cells and of their area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
