#!/usr/bin/env python3
"""Port budget and PLL control window tables for the hand-off."""
import argparse
import csv
import pathlib
import re
import sys

DELAY_FLAGS = {"-min", "-max", "-add_delay", "-rise", "-fall", "-clock_fall"}


class ParseError(Exception):
    pass


def sdc_commands(path):
    """Commands of an SDC written by write_sdc, with continued lines joined."""
    commands = []
    pending = ""
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if pending:
            line = pending + " " + line.strip()
        if line.endswith("\\"):
            pending = line[:-1].rstrip()
            continue
        pending = ""
        if line.strip() and not line.lstrip().startswith("#"):
            commands.append((number, line.strip()))
    if pending:
        raise ParseError(f"{path}: the last command is continued past the end of the file")
    return commands


def read_constraints(path):
    """Clock periods, port delays, constants and clock ports of one mode."""
    periods = {}
    generated = {}
    clock_ports = {}
    delays = []
    constants = {}
    bounds = {}
    for number, command in sdc_commands(path):
        where = f"{path}:{number}"
        word = command.split()[0]
        if word == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period (\S+)(?: -waveform \{[^}]*\})? "
                                 r"\[get_(ports|pins) \{(\S+)\}\]", command)
            if not match:
                raise ParseError(f"{where}: unparsed clock: {command}")
            periods[match[1]] = float(match[2])
            if match[3] == "ports":
                clock_ports[match[4]] = match[1]
        elif word == "create_generated_clock":
            match = re.fullmatch(r"create_generated_clock -name (\S+) -source \[get_(?:ports|pins) \{\S+\}\]"
                                 r"(?: -master_clock \[get_clocks \{(\S+)\}\])? -divide_by (\d+)"
                                 r" \[get_(ports|pins) \{(\S+)\}\]", command)
            if not match:
                raise ParseError(f"{where}: unparsed generated clock: {command}")
            generated[match[1]] = int(match[3])
            if match[4] == "ports":
                clock_ports[match[5]] = match[1]
        elif word in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) "
                                 r"\[get_ports \{(\S+)\}\]", command)
            if not match:
                raise ParseError(f"{where}: unparsed port delay: {command}")
            flags = match[4]
            reference = re.search(r"-reference_pin \[get_pins \{\S+\}\]", flags)
            if reference:
                flags = flags.replace(reference[0], "")
            words = set(flags.split())
            if not words <= DELAY_FLAGS or "-rise" in words or "-fall" in words or "-clock_fall" in words:
                raise ParseError(f"{where}: port delay with flags that the table does not hold: {command}")
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            delays.append({"port": match[5], "direction": match[1], "delay": float(match[2]),
                           "clock": match[3], "sides": sides, "mean": bool(reference)})
        elif word == "set_max_delay" and "[get_ports" in command:
            match = re.fullmatch(r"set_max_delay -ignore_clock_latency -from \[get_ports \{(\S+)\}\] (\S+)", command)
            if not match:
                raise ParseError(f"{where}: unparsed bound: {command}")
            bounds[match[1]] = float(match[2])
        elif word == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", command)
            if match:
                constants[match[2]] = match[1]
            elif "[get_ports" in command:
                raise ParseError(f"{where}: unparsed constant: {command}")
    # Only divide-by-1 copies of a port's own clock are expected here.
    for name, divider in generated.items():
        if divider != 1:
            raise ParseError(f"{path}: generated clock {name} divides by {divider}")
    return periods, clock_ports, delays, constants, bounds


def read_pin_edges(path):
    """Edge of every signal pin of the LEF's one macro."""
    text = pathlib.Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ParseError(f"{path}: no SIZE")
    width, height = float(size[1]), float(size[2])
    edges = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = pin[1], pin[2]
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        rect = re.search(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body, re.M)
        if not rect:
            raise ParseError(f"{path}: pin {name} has no RECT")
        left, bottom, right, top = (float(value) for value in rect.groups())
        gaps = {"west": left, "east": width - right, "south": bottom, "north": height - top}
        edges[name] = min(gaps, key=gaps.get)
    if not edges:
        raise ParseError(f"{path}: no signal pins")
    return edges


def bus_of(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match[1], int(match[2])) if match else (port, None)


def bit_ranges(bits):
    if bits == [None]:
        return ""
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(f"{start}" if start == previous else f"{start}:{previous}")
        if bit is not None:
            start = previous = bit
    return "[" + ",".join(ranges) + "]"


def port_rows(sdc_path, edges):
    periods, clock_ports, delays, constants, bounds = read_constraints(sdc_path)
    mode = re.sub(r"^.*_", "", pathlib.Path(sdc_path).stem)
    header = re.search(r"^# Generated by \S+ from (\S+\.sdc)", pathlib.Path(sdc_path).read_text(), re.M)
    constraints = header[1] if header else pathlib.Path(sdc_path).name
    budgets = {}
    for delay in delays:
        if delay["port"] not in edges:
            raise ParseError(f"{sdc_path}: {delay['port']} is no pin of the abstract")
        if delay["clock"] not in periods:
            raise ParseError(f"{sdc_path}: {delay['port']} counts from {delay['clock']}, which has no period")
        entry = budgets.setdefault(delay["port"], {"direction": delay["direction"], "clock": delay["clock"],
                                                   "mean": delay["mean"]})
        if entry["clock"] != delay["clock"] or entry["direction"] != delay["direction"]:
            raise ParseError(f"{sdc_path}: {delay['port']} has budgets against two clocks")
        for side in delay["sides"]:
            entry[side] = delay["delay"]

    groups = {}
    for port, edge in edges.items():
        bus, bit = bus_of(port)
        notes = []
        if port in clock_ports:
            notes.append("clock")
        if port in constants:
            notes.append(f"held at {constants[port]}")
        if port in bounds:
            notes.append(f"wire bound {bounds[port]:.1f} ps")
        if port in budgets:
            entry = budgets[port]
            if "max" not in entry or "min" not in entry:
                raise ParseError(f"{sdc_path}: {port} lacks a min or max delay")
            period = periods[entry["clock"]]
            key = (edge, bus, entry["direction"], entry["clock"], period, entry["max"], entry["min"],
                   "mean register arrival" if entry["mean"] else "clock edge", "; ".join(notes))
        elif port in clock_ports:
            clock = clock_ports[port]
            key = (edge, bus, "", clock, periods.get(clock, ""), "", "", "", "; ".join(notes))
        else:
            key = (edge, bus, "", "", "", "", "", "", "; ".join(notes) or "no budget")
        groups.setdefault(key, []).append(bit)

    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for key in sorted(groups, key=lambda key: (order[key[0]], key[1], min(bit or 0 for bit in groups[key]))):
        edge, bus, direction, clock, period, largest, smallest, counted, note = key
        share = f"{100.0 * largest / period:.1f}" if largest != "" else ""
        rows.append({"mode": mode, "edge": edge, "ports": bus + bit_ranges(groups[key]),
                     "direction": direction, "clock": clock, "period_ps": fmt(period),
                     "max_delay_ps": fmt(largest), "min_delay_ps": fmt(smallest),
                     "percent_of_period": share, "counted_from": counted, "note": note,
                     "constraints": constraints})
    return rows


def fmt(value):
    if value == "":
        return ""
    return f"{value:.1f}"


def liberty_checks(path):
    """Setup and hold checks of each pin or bus of a Liberty file, as (owner, kind, clock, values)."""
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    unit = re.search(r'time_unit\s*:\s*"1ps"\s*;', text)
    if not unit:
        raise ParseError(f"{path}: time unit is not 1ps")
    corner = re.search(r"library\s*\(\s*\w+_(ss|tt|ff)\s*\)", text)
    if not corner:
        raise ParseError(f"{path}: no corner in the library name")
    stack = []
    checks = []
    current = None
    for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;|"
                             r"values\s*\(([^)]*)\)\s*;", text):
        if token[1]:
            stack.append((token[1], token[2].strip()))
            if token[1] == "timing":
                current = {"owner": next((name for group, name in reversed(stack) if group in ("pin", "bus")),
                                         None), "values": []}
        elif token[0] == "}":
            if not stack:
                raise ParseError(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "timing":
                if current.get("timing_type", "").startswith(("setup", "hold")):
                    if not current["values"] or not current.get("related_pin"):
                        raise ParseError(f"{path}: check on {current['owner']} without values or clock")
                    checks.append((current["owner"], current["timing_type"], current["related_pin"],
                                   current["values"]))
                current = None
        elif token[3] and current is not None:
            current[token[3]] = token[4].strip()
        elif token[5] and current is not None:
            numbers = re.findall(r"-?\d+(?:\.\d+)?", token[5])
            if not numbers:
                raise ParseError(f"{path}: unparsed values in a check on {current['owner']}")
            current["values"].extend(float(number) for number in numbers)
    if stack:
        raise ParseError(f"{path}: unbalanced braces")
    return corner[1].upper(), checks


def window_rows(paths):
    rows = []
    for path in paths:
        corner, checks = liberty_checks(path)
        if not checks:
            raise ParseError(f"{path}: no setup or hold check")
        for owner, kind, clock, values in checks:
            rows.append({"corner": corner, "pin": owner, "check": kind, "clock": clock,
                         "min_ps": fmt(min(values)), "max_ps": fmt(max(values))})
    return rows


def write_table(path, rows):
    with open(path, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"budgets: {len(rows)} rows in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", choices=["ports", "window"])
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.table == "ports":
            if not args.sdc or not args.lef:
                raise ParseError("ports needs --sdc and --lef")
            edges = read_pin_edges(args.lef)
            rows = [row for sdc in args.sdc for row in port_rows(sdc, edges)]
        else:
            if not args.liberty:
                raise ParseError("window needs --liberty")
            rows = window_rows(args.liberty)
    except (ParseError, OSError) as error:
        print(f"budgets: FAIL {error}")
        return 1
    write_table(args.out, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
