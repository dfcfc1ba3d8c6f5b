#!/usr/bin/env python3
"""Hold the PLL views (LEF, Liberty, model and stub) to each other and to the PLL figures."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

WIDTH = 30.0
HEIGHT = 24.0
AREA = 720.0
PIN_LAYER = "M5"
PIN_PITCH = 0.048
SUPPLY_LAYER = "M7"
SUPPLY_SPACING = 0.032
# M5 is open this far around a signal pin: the spacing to the wide metal of the obstruction
PIN_CLEARANCE = 0.096
# M6 is open above the pin row, this far past the outer pins and from this far below the pin
# ends, so that the router has room for its via access (an obstructed M6 left no access point)
M6_ACCESS_X = 0.2
M6_ACCESS_Y = 0.048
GRID = 0.001
WINDOW_PS = 150.0
CONTROL_PINS = ["enable", "bandwidth[1]", "bandwidth[0]", "trim[3]", "trim[2]", "trim[1]", "trim[0]"]
SIGNAL_PINS = {
    "ref_clk": "input",
    "byp_clk": "input",
    "bypass": "input",
    "enable": "input",
    "bandwidth[1]": "input",
    "bandwidth[0]": "input",
    "trim[3]": "input",
    "trim[2]": "input",
    "trim[1]": "input",
    "trim[0]": "input",
    "clk_out": "output",
    "lock": "output",
}
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}


class ViewError(Exception):
    pass


# LEF

def read_lef(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ViewError(f"{path}: cannot read ({error.strerror})")
    tokens = re.sub(r"#[^\n]*", " ", text).replace(";", " ; ").split()

    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    position = 0
    while position < len(tokens):

        # END closes a pin or the macro by name, and a port or OBS bare
        if tokens[position] == "END":
            following = tokens[position + 1] if position + 1 < len(tokens) else None
            if pin is not None and following == pin["name"]:
                pin = None
                position += 2
            elif macro is not None and following == macro["name"] or following == "LIBRARY":
                position += 2
            else:
                in_obs = False
                position += 1
            continue

        # one statement up to its semicolon, after any block headers
        end = position
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise ViewError(f"{path}: statement without a semicolon at {' '.join(tokens[position:position + 4])}")
        words = tokens[position:end]
        position = end + 1
        while words and words[0] in ("MACRO", "PIN", "PORT", "OBS"):
            if words[0] == "MACRO":
                macro = {"name": words[1], "class": None, "size": None}
                words = words[2:]
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "rects": [], "antenna": []}
                pins[pin["name"]] = pin
                layer = None
                words = words[2:]
            else:
                in_obs = words[0] == "OBS"
                layer = None
                words = words[1:]
        if not words or macro is None:
            continue

        keyword = words[0]
        try:
            if keyword == "CLASS":
                macro["class"] = words[1]
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ValueError
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
                pin["antenna"].append((keyword, float(words[1])))
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if len(words) != 5 or layer is None:
                    raise ValueError
                rect = tuple(float(value) for value in words[1:])
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["rects"].append((layer, rect))
                else:
                    raise ValueError
        except (ValueError, IndexError):
            raise ViewError(f"{path}: cannot parse '{' '.join(words)}'")
    if macro is None or macro["name"] != "bfp_pll":
        raise ViewError(f"{path}: no MACRO bfp_pll")
    return macro, pins, obstructions


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def uncovered(body, rects):
    """Pieces of the body that no rectangle covers, on the rectangles' own grid."""
    xs = sorted({body[0], body[2]} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({body[1], body[3]} | {r[1] for r in rects} | {r[3] for r in rects})
    xs = [x for x in xs if body[0] <= x <= body[2]]
    ys = [y for y in ys if body[1] <= y <= body[3]]
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            xm = (x0 + x1) / 2
            ym = (y0 + y1) / 2
            if not any(r[0] <= xm <= r[2] and r[1] <= ym <= r[3] for r in rects):
                holes.append((x0, y0, x1, y1))
    return holes


def inside(rect, outer):
    return rect[0] >= outer[0] - 1e-9 and rect[1] >= outer[1] - 1e-9 and rect[2] <= outer[2] + 1e-9 and rect[3] <= outer[3] + 1e-9


def bloat(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def check_lef(path, misses):
    macro, pins, obstructions = read_lef(path)
    if macro["class"] != "BLOCK":
        misses.append(f"LEF: CLASS is {macro['class']}, not BLOCK")
    if macro["size"] != (WIDTH, HEIGHT):
        misses.append(f"LEF: SIZE is {macro['size']}, not {WIDTH} x {HEIGHT}")
    body = (0.0, 0.0, WIDTH, HEIGHT)

    signal = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK", None)}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    # signal pins
    for name, pin in signal.items():
        if not pin["rects"]:
            misses.append(f"LEF: pin {name} has no shape")
        for layer, rect in pin["rects"]:
            if layer != PIN_LAYER:
                misses.append(f"LEF: pin {name} is on {layer}, not {PIN_LAYER}")
            if abs(rect[3] - HEIGHT) > 1e-9:
                misses.append(f"LEF: pin {name} does not reach the north edge")
            if not inside(rect, body):
                misses.append(f"LEF: pin {name} leaves the body")
            if not all(on_grid(value, GRID) for value in rect):
                misses.append(f"LEF: pin {name} is off the manufacturing grid")
            if not on_grid((rect[0] + rect[2]) / 2, PIN_PITCH):
                misses.append(f"LEF: pin {name} is off the {PIN_LAYER} track grid")
        wanted = "ANTENNAGATEAREA" if pin["direction"] == "input" else "ANTENNADIFFAREA"
        if not any(kind == wanted and value > 0 for kind, value in pin["antenna"]):
            misses.append(f"LEF: pin {name} has no {wanted}")

    # supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supply.get(name)
        if pin is None or pin["use"] != use:
            misses.append(f"LEF: no {use} pin {name}")
            continue
        for layer, rect in pin["rects"]:
            if layer != SUPPLY_LAYER or not inside(rect, body):
                misses.append(f"LEF: {name} shape on {layer} is not an {SUPPLY_LAYER} stripe inside the body")

    # obstructions
    for number in range(1, 8):
        layer = f"M{number}"
        holes = uncovered(body, obstructions.get(layer, []))
        if layer == PIN_LAYER:
            allowed = [bloat(rect, PIN_CLEARANCE) for pin in signal.values() for lay, rect in pin["rects"] if lay == layer]
        elif layer == "M6":
            ends = [rect for pin in signal.values() for lay, rect in pin["rects"] if lay == PIN_LAYER]
            allowed = [(min(r[0] for r in ends) - M6_ACCESS_X, min(r[1] for r in ends) - M6_ACCESS_Y,
                        max(r[2] for r in ends) + M6_ACCESS_X, body[3])] if ends else []
        elif layer == SUPPLY_LAYER:
            allowed = [bloat(rect, SUPPLY_SPACING) for pin in supply.values() for lay, rect in pin["rects"] if lay == layer]
        else:
            allowed = []
        for hole in holes:
            if not any(inside(hole, room) for room in allowed):
                misses.append(f"LEF: {layer} is not obstructed over {hole}")
                break
    return {name: pin["direction"] for name, pin in signal.items()}, set(supply)


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(tokens, position=0):
    """Returns a list of (kind, name, args, body) for attributes and groups."""
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return items, position + 1
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            items.append(("attr", name, " ".join(value).strip('"'), None))
            position += 1
        elif position < len(tokens) and tokens[position] == "(":
            args = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                body, position = parse_liberty(tokens, position + 1)
                items.append(("group", name, args, body))
            else:
                if tokens[position] == ";":
                    position += 1
                items.append(("complex", name, args, None))
        elif position < len(tokens) and tokens[position] == ";":
            position += 1
        else:
            raise ViewError(f"unexpected Liberty token {token!r}")
    return items, position


def attr(items, name):
    for kind, key, value, _ in items:
        if kind == "attr" and key == name:
            return value
    return None


def groups(items, name):
    return [(args, body) for kind, key, args, body in items if kind == "group" and key == name]


def read_liberty(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ViewError(f"{path}: cannot read ({error.strerror})")
    try:
        items, _ = parse_liberty(liberty_tokens(text))
    except (ViewError, IndexError) as error:
        raise ViewError(f"{path}: cannot parse ({error or 'unexpected end'})")
    libraries = groups(items, "library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group")
    return libraries[0][1]


def check_liberty(path, corner, misses):
    library = read_liberty(path)
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(attr(library, "time_unit"))
    if scale is None:
        raise ViewError(f"{path}: unknown time_unit {attr(library, 'time_unit')}")
    voltage, temperature = CORNERS[corner]
    conditions = groups(library, "operating_conditions")
    if len(conditions) != 1:
        misses.append(f"{path.name}: expected one operating_conditions group")
    else:
        got = (float(attr(conditions[0][1], "voltage")), float(attr(conditions[0][1], "temperature")))
        if got != (voltage, temperature):
            misses.append(f"{path.name}: operating conditions {got}, not {(voltage, temperature)}")

    types = {}
    for args, body in groups(library, "type"):
        types[args[0]] = (int(attr(body, "bit_from")), int(attr(body, "bit_to")))
    cells = [body for args, body in groups(library, "cell") if args == ["bfp_pll"]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell bfp_pll")
    cell = cells[0]

    if attr(cell, "area") is None or float(attr(cell, "area")) != AREA:
        misses.append(f"{path.name}: area is {attr(cell, 'area')}, not {AREA}")
    if not attr(cell, "cell_leakage_power"):
        misses.append(f"{path.name}: no cell_leakage_power")

    pins = {}
    for kind in ("pin", "bus"):
        for args, body in groups(cell, kind):
            if kind == "bus":
                bus_type = attr(body, "bus_type")
                if bus_type not in types:
                    raise ViewError(f"{path}: bus {args[0]} has unknown type {bus_type}")
                high, low = types[bus_type]
                step = -1 if high >= low else 1
                names = [f"{args[0]}[{bit}]" for bit in range(high, low + step, step)]
            else:
                names = [args[0]]
            for name in names:
                pins[name] = body
    directions = {name: attr(body, "direction") for name, body in pins.items()}
    supplies = {args[0] for args, _ in groups(cell, "pg_pin")}

    # pin limits
    for name, body in pins.items():
        if directions[name] == "input":
            if attr(body, "capacitance") is None or attr(body, "max_transition") is None:
                misses.append(f"{path.name}: input {name} lacks capacitance or max_transition")
        elif attr(body, "max_capacitance") is None:
            misses.append(f"{path.name}: output {name} lacks max_capacitance")

    # control window
    for name in CONTROL_PINS:
        if name not in pins:
            continue
        found = set()
        for _, timing in groups(pins[name], "timing"):
            kind = attr(timing, "timing_type")
            if attr(timing, "related_pin") != "ref_clk" or kind not in ("setup_rising", "hold_rising"):
                continue
            values = []
            for table in ("rise_constraint", "fall_constraint"):
                for _, body in groups(timing, table):
                    for item_kind, key, args, _ in body:
                        if item_kind == "complex" and key == "values":
                            values += [float(v) * scale for arg in args for v in arg.split(",") if v.strip()]
            if len(groups(timing, "rise_constraint")) == 1 and len(groups(timing, "fall_constraint")) == 1 and values and all(abs(v - WINDOW_PS) < 1e-6 for v in values):
                found.add(kind)
        for kind in ("setup_rising", "hold_rising"):
            if kind not in found:
                misses.append(f"{path.name}: {name} lacks a {WINDOW_PS:g} ps {kind} check against ref_clk")

    # arcs
    for name, body in pins.items():
        for _, timing in groups(body, "timing"):
            related = attr(timing, "related_pin")
            if name == "lock" or related == "lock":
                misses.append(f"{path.name}: lock has an arc ({related} to {name})")
            if directions[name] == "output" and name != "lock":
                if related != "byp_clk" or attr(timing, "timing_type") not in (None, "combinational"):
                    misses.append(f"{path.name}: {name} has an arc other than the bypass ({related})")
    if "clk_out" in pins:
        bypass_arcs = [t for _, t in groups(pins["clk_out"], "timing") if attr(t, "related_pin") == "byp_clk"]
        if len(bypass_arcs) != 1:
            misses.append(f"{path.name}: clk_out lacks its combinational arc from byp_clk")
    return directions, supplies


# SystemVerilog ports

def read_ports(path, misses):
    try:
        text = path.read_text()
    except OSError as error:
        raise ViewError(f"{path}: cannot read ({error.strerror})")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+bfp_pll\s*\((.*?)\);", text, flags=re.S)
    if match is None:
        raise ViewError(f"{path}: no module bfp_pll with an ANSI port list")
    ports = {}
    for declaration in match.group(1).split(","):
        words = re.match(r"\s*(input|output)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", declaration)
        if words is None:
            raise ViewError(f"{path}: cannot parse port {declaration.strip()!r}")
        direction, _, high, low, name = words.groups()
        if high is None:
            ports[name] = direction
        else:
            high, low = int(high), int(low)
            for bit in range(high, low - 1, -1) if high >= low else range(high, low + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports, text


def compare(label, got, misses):
    if got != SIGNAL_PINS:
        missing = sorted(set(SIGNAL_PINS) - set(got))
        extra = sorted(set(got) - set(SIGNAL_PINS))
        turned = sorted(name for name in set(got) & set(SIGNAL_PINS) if got[name] != SIGNAL_PINS[name])
        misses.append(f"{label}: pins differ (missing {missing}, extra {extra}, direction {turned})")


def check(views, rtl):
    misses = []
    lef_pins, lef_supplies = check_lef(views / "bfp_pll.lef", misses)
    compare("LEF", lef_pins, misses)
    for corner in CORNERS:
        path = views / f"bfp_pll_{corner}.lib"
        directions, supplies = check_liberty(path, corner, misses)
        compare(path.name, directions, misses)
        if supplies != lef_supplies:
            misses.append(f"{path.name}: supply pins {sorted(supplies)}, LEF has {sorted(lef_supplies)}")
    model, model_text = read_ports(views / "bfp_pll_model.sv", misses)
    compare("model", model, misses)
    if "`timescale 1ns/1ps" not in model_text:
        misses.append("model: no `timescale 1ns/1ps")
    stub, _ = read_ports(rtl / "bfp_pll.sv", misses)
    compare("stub", stub, misses)
    return misses


def run(views, rtl):
    try:
        misses = check(views, rtl)
    except ViewError as error:
        print(f"PLL VIEWS FAIL: {error}")
        return 1
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"PLL VIEWS FAIL: {len(misses)} misses")
        return 1
    print("PLL VIEWS PASS")
    return 0


# self-test

def self_test(views, rtl):
    cases = [
        ("trim[0] moved to M4", "bfp_pll.lef", r"(PIN trim\[0\].*?PORT\s*LAYER )M5", r"\1M4", "trim[0] is on M4"),
        ("M3 obstruction cut short", "bfp_pll.lef", r"(LAYER M3 ;\s*RECT 0.000 0.000 )30.000", r"\g<1>29.000", "M3 is not obstructed"),
        ("M6 opened below the pin band", "bfp_pll.lef", r"(LAYER M6 ;\s*RECT 0.000 0.000 30.000 )23.712", r"\g<1>23.000", "M6 is not obstructed"),
        ("trim hold at 140 ps in SS", "bfp_pll_ss.lib", r"(hold_rising;\s*rise_constraint \(bfp_pll_constraint_2x2\) \{\s*values \()\"150", r'\1"140', "hold_rising"),
        ("arc on lock in FF", "bfp_pll_ff.lib", r"(pin \(lock\) \{)", r'\1\n      timing () {\n        related_pin : "ref_clk";\n        timing_type : rising_edge;\n      }', "lock has an arc"),
        ("model without lock", "bfp_pll_model.sv", r",\s*output logic\s+lock", "", "model: pins differ"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory(prefix="pll_views_") as scratch:
        for label, name, pattern, replacement, symptom in cases:
            bad = pathlib.Path(scratch) / "views"
            if bad.exists():
                shutil.rmtree(bad)
            shutil.copytree(views, bad)
            text = (bad / name).read_text()
            changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
            if count != 1:
                print(f"SELF-TEST ERROR: could not make the bad copy for '{label}'")
                failures += 1
                continue
            (bad / name).write_text(changed)
            result = subprocess.run([sys.executable, __file__, "--views", str(bad), "--rtl", str(rtl)], capture_output=True, text=True)
            caught = result.returncode != 0 and symptom in result.stdout
            print(f"{'caught' if caught else 'MISSED'}: {label}")
            if not caught:
                print(result.stdout)
                failures += 1
    good = subprocess.run([sys.executable, __file__, "--views", str(views), "--rtl", str(rtl)], capture_output=True, text=True)
    print(f"real views: {good.stdout.strip().splitlines()[-1] if good.stdout.strip() else 'no output'}")
    if good.returncode != 0:
        failures += 1
    print("SELF-TEST PASS" if failures == 0 else f"SELF-TEST FAIL: {failures}")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=pathlib.Path, default=ROOT / "views")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--self-test", action="store_true", help="check that bad copies of the views fail")
    options = parser.parse_args()
    if options.self_test:
        return self_test(options.views, options.rtl)
    return run(options.views, options.rtl)


if __name__ == "__main__":
    sys.exit(main())
