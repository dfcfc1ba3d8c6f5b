#!/usr/bin/env python3
"""Static IR drop at the PLL's supply pins, from sign-off's voltage files."""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_RESULTS = Path("build/bfp_top/results/asap7/bfp_top/base")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# pin shapes of the placed instance

def transform(box, orient, origin, size):
    """A master box (x0, y0, x1, y1) placed at the origin of its bounding box in a DEF orientation."""
    x, y = origin
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        corners = [(x + x0, y + y0), (x + x1, y + y1)]
    elif orient == "S":
        corners = [(x + width - x0, y + height - y0), (x + width - x1, y + height - y1)]
    elif orient == "FN":
        corners = [(x + width - x0, y + y0), (x + width - x1, y + y1)]
    elif orient == "FS":
        corners = [(x + x0, y + height - y0), (x + x1, y + height - y1)]
    else:
        raise CheckError(f"orientation {orient} is not handled")
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def lef_pins(lef, macro, pins):
    """{pin: [(layer, box)]} and the macro's size, from a LEF file."""
    shapes = {pin: [] for pin in pins}
    size = None
    inside = pin = layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in shapes else None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes[pin].append((layer, tuple(float(word) for word in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None:
        raise CheckError(f"no macro {macro} in {lef}")
    return shapes, size


def def_instance(def_file, instance, lef, pins):
    units = None
    with open(def_file) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            words = line.split()
            if len(words) > 2 and words[0] == "-" and plain(words[1]) == instance:
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    line += next(stream, "")
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise CheckError(f"{instance} is not placed in {def_file}")
                origin = (int(match.group(1)) / units, int(match.group(2)) / units)
                shapes, size = lef_pins(lef, words[2], pins)
                return {pin: [(layer, transform(box, match.group(3), origin, size)) for layer, box in boxes]
                        for pin, boxes in shapes.items()}
    raise CheckError(f"no instance {instance} in {def_file}")


ODB_SCRIPT = r"""
read_db $::env(PLL_IR_ODB)
set block [ord::get_db_block]
set instance [$block findInst $::env(PLL_IR_INSTANCE)]
if {$instance eq "NULL"} {
    # the database keeps the escaped name of an instance from a generate block
    set instance [$block findInst [string map [list {[} {\[} {]} {\]}] $::env(PLL_IR_INSTANCE)]]
}
if {$instance eq "NULL"} {
    puts "PLL_IR none"
    exit 0
}
set units [$block getDbUnitsPerMicron]
set master [$instance getMaster]
set box [$instance getBBox]
puts "PLL_IR place [$instance getOrient] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} continue
            puts "PLL_IR shape [$mterm getName] [$layer getName] [expr {[$shape xMin] / double($units)}] [expr {[$shape yMin] / double($units)}] [expr {[$shape xMax] / double($units)}] [expr {[$shape yMax] / double($units)}]"
        }
    }
}
"""

ORIENTS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


def odb_instance(odb, instance, pins):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "pins.tcl"
        script.write_text(ODB_SCRIPT)
        environment = dict(os.environ, PLL_IR_ODB=str(odb), PLL_IR_INSTANCE=instance)
        result = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit", str(script)],
                                env=environment, capture_output=True, text=True, timeout=1800)
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("PLL_IR ")]
    if result.returncode != 0 or not lines:
        raise CheckError(f"openroad could not read {odb}: {(result.stdout + result.stderr)[-300:]}")
    if lines[0] == ["none"]:
        raise CheckError(f"no instance {instance} in {odb}")
    _, orient, x, y, width, height = lines[0]
    origin, size = (float(x), float(y)), (float(width), float(height))
    shapes = {pin: [] for pin in pins}
    for words in lines[1:]:
        if words[1] in shapes:
            box = tuple(float(word) for word in words[3:7])
            shapes[words[1]].append((words[2], transform(box, ORIENTS.get(orient, orient), origin, size)))
    return shapes


# voltage files

def columns_of(header, path):
    columns = {}
    for index, word in enumerate(word.strip().lower() for word in header):
        if "instance" in word:
            columns["instance"] = index
        elif "terminal" in word or word == "pin":
            columns["terminal"] = index
        elif "layer" in word:
            columns["layer"] = index
        elif word.startswith("x"):
            columns["x"] = index
        elif word.startswith("y"):
            columns["y"] = index
        elif "volt" in word:
            columns["volts"] = index
    lacking = [key for key in ("x", "y", "volts") if key not in columns]
    if lacking:
        raise CheckError(f"{path} header has no {', '.join(lacking)} column: {header}")
    return columns


def parse_row(row, columns):
    """(instance, terminal, layer, x, y, volts); the first three may be empty."""
    def text(key):
        return row[columns[key]].strip() if key in columns else ""
    return (plain(text("instance")), text("terminal"), text("layer"),
            float(row[columns["x"]]), float(row[columns["y"]]), float(row[columns["volts"]]))


def read_voltages(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        columns = columns_of(next(reader, []), path)
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                rows.append(parse_row(row, columns))
            except (ValueError, IndexError):
                raise CheckError(f"unparsed line {number} of {path}: {','.join(row)}")
    if not rows:
        raise CheckError(f"{path} holds no voltage")
    return rows


def on_pin(point, instance, pin, shapes, margin):
    """A point of the pin itself, or one on or within the margin of its shapes."""
    if point[0] == instance and point[1] == pin:
        return True
    x, y = point[3], point[4]
    return any(box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin
               for _, box in shapes)


def pin_shapes(arguments, pins):
    layout = Path(arguments.layout)
    if not layout.is_file():
        raise CheckError(f"missing {layout}")
    if layout.suffix == ".odb":
        shapes = odb_instance(layout, arguments.instance, pins)
    else:
        shapes = def_instance(layout, arguments.instance, arguments.lef, pins)
    empty = [pin for pin, boxes in shapes.items() if not boxes]
    if empty:
        raise CheckError(f"{arguments.instance} has no shape for pin {', '.join(empty)}")
    return shapes


def run_check(arguments, folder, shapes):
    """Returns (passed, lines)."""
    folder = Path(folder) / "ir"
    pins = arguments.pins
    voltages = {net: read_voltages(folder / f"{net}.voltage.csv") for net in pins.values()}
    power_pin = next(iter(pins))
    supply = arguments.supply or max(row[5] for row in voltages[pins[power_pin]])
    source = "given" if arguments.supply else f"highest voltage in {pins[power_pin]}.voltage.csv"
    lines = [f"IR drop at {arguments.instance}'s supply pins, from {folder}",
             f"supply {supply * 1000:.1f} mV ({source}), limit {arguments.limit_pct}% of it, "
             f"points within {arguments.margin_um} um of the pin shapes", "",
             f"{'pin':6} {'net':6} {'points':>6} {'layers':14} {'worst V':>9} {'drop mV':>8} {'drop %':>7}"]
    passed = True
    for pin, net in pins.items():
        points = [row for row in voltages[net]
                  if on_pin(row, arguments.instance, pin, shapes[pin], arguments.margin_um)]
        if not points:
            raise CheckError(f"no voltage point of {net} falls on {arguments.instance}/{pin}")
        power = pin == power_pin
        worst = min(row[5] for row in points) if power else max(row[5] for row in points)
        drop = supply - worst if power else worst
        percent = 100 * drop / supply
        layers = ",".join(sorted({row[2] for row in points if row[2]})) or "-"
        over = percent > arguments.limit_pct
        passed &= not over
        lines.append(f"{pin:6} {net:6} {len(points):6d} {layers:14} {worst:9.5f} {1000 * drop:8.2f} "
                     f"{percent:7.3f}" + ("  over the limit" if over else ""))
    return passed, lines


def self_test(arguments):
    """Plants one fault in a temporary copy of the voltage files for each way the check can fail."""
    pins = arguments.pins
    power_pin = next(iter(pins))
    source = Path(arguments.signoff_out) / "ir"
    out = ROOT / arguments.out / "self_test"
    out.mkdir(parents=True, exist_ok=True)
    scratch = Path(tempfile.mkdtemp(prefix="pll_ir_", dir=out))
    try:
        shapes = pin_shapes(arguments, pins)
        start_passed, lines = run_check(arguments, arguments.signoff_out, shapes)
    except CheckError as error:
        print(f"PLL IR SELF-TEST FAIL: the unchanged files can't be checked: {error}")
        return 1
    print("unchanged files " + ("pass" if start_passed else "are already over the limit"))
    print("\n".join(lines))
    supply = arguments.supply or max(row[5] for row in read_voltages(source / f"{pins[power_pin]}.voltage.csv"))

    def rewrite(copy, net, edit):
        path = copy / f"{net}.voltage.csv"
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
        columns = columns_of(rows[0], path)
        kept = [rows[0]]
        for row in rows[1:]:
            point = parse_row(row, columns)
            changed = edit(row, columns, point)
            if changed is not None:
                kept.append(changed)
        with open(path, "w", newline="") as stream:
            csv.writer(stream).writerows(kept)

    def over_limit(copy):
        for pin, net in pins.items():
            bad = supply * (1 - 2 * arguments.limit_pct / 100) if pin == power_pin \
                else supply * 2 * arguments.limit_pct / 100

            def edit(row, columns, point, pin=pin, bad=bad):
                if on_pin(point, arguments.instance, pin, shapes[pin], arguments.margin_um):
                    row[columns["volts"]] = f"{bad:.6f}"
                return row
            rewrite(copy, net, edit)

    def no_points(copy):
        def edit(row, columns, point):
            return None if on_pin(point, arguments.instance, power_pin, shapes[power_pin], arguments.margin_um) else row
        rewrite(copy, pins[power_pin], edit)

    def missing(copy):
        (copy / f"{list(pins.values())[-1]}.voltage.csv").unlink()

    def garbled(copy):
        with open(copy / f"{pins[power_pin]}.voltage.csv", "a") as stream:
            stream.write("u_planted,VDD,M7,not-a-number,1.0,0.7\n")

    cases = {"drop over the limit": (over_limit, "over the limit"),
             "no point on the pins": (no_points, "no voltage point"),
             "missing file": (missing, "missing"),
             "unparsed line": (garbled, "unparsed line")}
    caught_all = True
    for name, (change, expected) in cases.items():
        copy = scratch / name.replace(" ", "_")
        shutil.copytree(source, copy / "ir")
        change(copy / "ir")
        try:
            passed, lines = run_check(arguments, copy, shapes)
            text = "\n".join(lines)
        except CheckError as error:
            passed, text = False, str(error)
        caught = not passed and expected in text
        caught_all &= caught
        print(f"{'caught' if caught else 'MISSED'}  {name}: {text.splitlines()[-1]}")
    shutil.rmtree(scratch, ignore_errors=True)
    print("PLL IR SELF-TEST " + ("PASS" if caught_all else "FAIL"))
    return 0 if caught_all else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="the --out folder of a sign-off run with the ir item")
    parser.add_argument("--layout", default=str(TOP_RESULTS / "6_final.odb"), help="final odb or DEF")
    parser.add_argument("--lef", default="views/bfp_pll.lef", help="the macro's LEF, read with a DEF")
    parser.add_argument("--instance", default="u_pll")
    parser.add_argument("--pin", action="append", help="PIN=NET, the power pin first (default VDD=VDD VSS=VSS)")
    parser.add_argument("--supply", type=float, help="volts; default the highest voltage on the power net")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    parser.add_argument("--margin-um", type=float, default=0.5)
    parser.add_argument("--out", default="build/checks/pll_ir")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    arguments.pins = dict(pair.split("=", 1) for pair in arguments.pin or ["VDD=VDD", "VSS=VSS"])
    os.chdir(ROOT)

    if arguments.self_test:
        return self_test(arguments)
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    try:
        passed, lines = run_check(arguments, arguments.signoff_out, pin_shapes(arguments, arguments.pins))
    except CheckError as error:
        passed, lines = False, [f"FAILED {error}"]
    lines.append("PLL IR " + ("PASS" if passed else "FAIL"))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
