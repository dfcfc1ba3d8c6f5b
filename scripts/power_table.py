#!/usr/bin/env python3
"""Power of one sign-off run, split by kind, by unit and by clock gate."""

import argparse
import collections
import json
import math
import pathlib
import re
import statistics
import sys
import tempfile
import textwrap
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_PCT = 0.1
UNGATED_PCT = 1.0

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SYNTHESIZED = re.compile(r"^_\d+_$")
HOLD = re.compile(r"^hold\d+$")
TREE_NAME = re.compile(r"^(clkbuf|clkload|delaybuf)")
INDEX = re.compile(r"\[\d+\]")
LANE_SUFFIX = re.compile(r"_(nw|ne|sw|se)\b")
VT_NAMES = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}

ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]

KINDS = ["clock tree", "register clock pins", "register data", "combinational logic", "hold buffers",
         "other flow buffers", "SRAM clock pins", "SRAM access", "SRAM leakage", "SRAM fixed count"]
PHYSICAL_KIND = "fill, tap and decap cells"


class PowerError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "total", "kind", "unit", "named",
                 "pins", "clock", "data", "gate", "root", "fixed")

    def __init__(self, name, cell, watts):
        self.name = name
        self.cell = cell
        self.internal, self.switching, self.leakage, self.total = watts
        self.kind = None
        self.unit = None
        self.named = False
        self.pins = {}
        self.clock = 0.0
        self.data = 0.0
        self.gate = None
        self.root = None
        self.fixed = 0.0


def need(path):
    if not path.is_file():
        raise PowerError(f"missing file {path}")
    return path


def shown(path):
    path = pathlib.Path(path).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def close(one, other, pct=TOLERANCE_PCT):
    return abs(one - other) <= pct / 100 * max(abs(one), abs(other), 1e-12)


# run files

def read_figures(run):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise PowerError(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise PowerError(f"{path}: no figure {', '.join(missing)}")
    return report.get("top") or run.name, figures


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise PowerError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise PowerError(f"{path}:{number}: unparsed line {line[:100]!r}")
        if not all(math.isfinite(value) and value >= 0 for value in watts):
            raise PowerError(f"{path}:{number}: a power below zero or not a number")
        if not close(sum(watts[:3]), watts[3], 1e-4) and watts[3] > 1e-15:
            raise PowerError(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
        if fields[0] in instances:
            raise PowerError(f"{path}:{number}: {fields[0]} is listed twice")
        instances[fields[0]] = Instance(fields[0], fields[1], watts)
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    lines = path.read_text().splitlines()
    rates = {}
    for number, line in enumerate(lines, 1):
        match = ACTIVITY.fullmatch(line)
        if match:
            try:
                rates[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                raise PowerError(f"{path}:{number}: unparsed line {line[:100]!r}")
            continue
        if [text.rstrip() for text in lines[number - 1:]] == ACTIVITY_TRAILER:
            break
        raise PowerError(f"{path}:{number}: unparsed line {line[:100]!r}")
    if not rates:
        raise PowerError(f"{path}: no activity")
    return rates


# Liberty of the macros

def liberty_tree(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def body():
        nonlocal position
        group = {"attributes": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return group
            if position + 1 >= len(tokens):
                break
            if tokens[position + 1] == ":":
                group["attributes"][name] = tokens[position + 2].strip('"')
                position += 3
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = body()
                    child.update(kind=name, arguments=arguments)
                    group["groups"].append(child)
                    continue
                group["attributes"][name] = arguments
            else:
                raise PowerError(f"{path}: unparsed Liberty near '{' '.join(tokens[position:position + 6])}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return group

    try:
        return body()
    except (IndexError, ValueError):
        raise PowerError(f"{path}: unparsed Liberty")


def unit_scale(text, units):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match[2].lower() not in units:
        raise PowerError(f"unknown Liberty unit '{text}'")
    return float(match[1]) * units[match[2].lower()]


def read_macros(run):
    listed = need(run / "power" / "power.tcl").read_text()
    macros = {}
    for path in sorted((run / "power").glob("macro*.lib")):
        if path.name not in listed:
            raise PowerError(f"{path}: not among the Liberty files that power.tcl reads")
        for library in liberty_tree(path)["groups"]:
            if library["kind"] != "library":
                continue
            attributes = library["attributes"]
            capacitance = attributes.get("capacitive_load_unit")
            if not capacitance or len(capacitance) != 2:
                raise PowerError(f"{path}: no capacitive_load_unit")
            farads = unit_scale(capacitance[0] + capacitance[1], {"ff": 1e-15, "pf": 1e-12})
            volts = unit_scale(attributes.get("voltage_unit", ""), {"v": 1.0, "mv": 1e-3})
            joules = farads * volts * volts
            for cell in library["groups"]:
                if cell["kind"] != "cell":
                    continue
                pins = {}
                for pin in cell["groups"]:
                    if pin["kind"] not in ("pin", "bus", "bundle"):
                        continue
                    energies = []
                    for power in (group for group in pin["groups"] if group["kind"] == "internal_power"):
                        edges = {}
                        for edge in power["groups"]:
                            if edge["kind"] in ("rise_power", "fall_power") and "values" in edge["attributes"]:
                                edges[edge["kind"]] = [float(value) * joules for text in edge["attributes"]["values"]
                                                       for value in text.split(",")]
                        energies.append(edges)
                    pins[pin["arguments"][0]] = {"direction": pin["attributes"].get("direction"),
                                                 "bus": pin["kind"] != "pin",
                                                 "clock": pin["attributes"].get("clock") == "true",
                                                 "energies": energies}
                macros[cell["arguments"][0]] = {"pins": pins, "path": path,
                                                "memory": any(group["kind"] == "memory" for group in cell["groups"])}
    return macros


# netlist

def read_netlist(run, macros):
    path = need(run / "layout" / "final.v")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)
    position = 0
    vectors = {}
    ports = {}
    aliases = {}
    cells = {}

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise PowerError(f"{path}: expected '{expected}' near '{' '.join(tokens[position:position + 8])}'")
        position += 1
        return token

    def bits(name, low, high):
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]

    def expression():
        if tokens[position] == "{":
            take("{")
            nets = expression()
            while tokens[position] == ",":
                take(",")
                nets += expression()
            take("}")
            return nets
        name = take()
        if "'" in name:
            return [None] * int(name.split("'")[0])
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                return bits(name, low, high)
            take("]")
            return [f"{name}[{high}]"]
        if name in vectors:
            return bits(name, *vectors[name])
        return [name]

    def declaration():
        span = None
        if tokens[position] == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            span = (low, high)
        names = []
        while True:
            names.append(take())
            if take() == ";":
                break
        for name in names:
            if span:
                vectors[name] = span
        return [net for name in names for net in (bits(name, *span) if span else [name])]

    try:
        take("module")
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                for net in declaration():
                    ports[net] = token
            elif token == "wire":
                declaration()
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                aliases.update(zip(left, right))
            else:
                # The timer's names drop every backslash, also one inside an escaped name.
                name = take().replace("\\", "")
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression() if tokens[position] != ")" else []
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                if name in cells:
                    raise PowerError(f"{path}: instance {name} appears twice")
                cells[name] = (token, pins)
    except IndexError:
        raise PowerError(f"{path}: the netlist ends inside a statement")
    except ValueError:
        raise PowerError(f"{path}: unparsed netlist near '{' '.join(tokens[position:position + 8])}'")

    def canonical(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net

    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[canonical(port)] = (None, port)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            direction = pin_direction(cell, pin, macros)
            for net in nets:
                if net is None:
                    continue
                net = canonical(net)
                if direction == "output":
                    if net in drivers:
                        raise PowerError(f"{path}: net {net} has two drivers, {drivers[net][0] or 'a port'} and {name}")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        cells[name] = (cell, {pin: [canonical(net) if net else None for net in nets] for pin, nets in pins.items()})
    return cells, drivers, loads


def pin_direction(cell, pin, macros):
    if STANDARD_CELL.match(cell):
        return "output" if pin in OUTPUT_PINS else "input"
    if cell not in macros:
        raise PowerError(f"cell {cell} is neither an ASAP7 standard cell nor a macro of power/macro*.lib")
    if pin not in macros[cell]["pins"]:
        raise PowerError(f"macro {cell} has no pin {pin} in {macros[cell]['path']}")
    return macros[cell]["pins"][pin]["direction"]


# limits and hardened blocks

def read_limits(path):
    try:
        limits = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"{path}: {error}")
    return limits.get("power", {}).get("macro_mw", {})


def block_power(folder, cell):
    if not (folder / "report.json").is_file():
        raise PowerError(f"hardened block {cell} has no run at {folder} (give --block {cell}=FOLDER)")
    top, figures = read_figures(folder)
    if top != cell:
        raise PowerError(f"{folder}/report.json is the run of {top}, not of {cell}")
    return figures["power_mw"]


# classification

def base_name(cell):
    match = STANDARD_CELL.match(cell)
    return match[1] if match else cell


def fold(name):
    return LANE_SUFFIX.sub("_*", INDEX.sub("[*]", name))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def majority(votes):
    """The unit with the most votes, and how a tie was broken."""
    if not votes:
        return None, None
    most = max(votes.values())
    leaders = sorted(unit for unit, count in votes.items() if count == most)
    if len(leaders) == 1:
        return leaders[0], None
    # A tie between members of one group, such as the eight banks, goes to the group as shared logic.
    groups = {fold(unit) for unit in leaders}
    if len(groups) == 1:
        return groups.pop(), "group"
    return leaders[0], "name"


def pin_energy(groups):
    """Energy of one transition of a pin with a single internal_power group, and its spread over slew."""
    if len(groups) != 1 or set(groups[0]) != {"rise_power", "fall_power"}:
        return None, None
    values = groups[0]["rise_power"] + groups[0]["fall_power"]
    energy = (statistics.mean(groups[0]["rise_power"]) + statistics.mean(groups[0]["fall_power"])) / 2
    return energy, (max(values) - min(values)) / energy if energy else 0.0


class Level:
    def __init__(self, run, limits=None, blocks=None):
        self.run = pathlib.Path(run)
        self.level, self.figures = read_figures(self.run)
        self.instances = read_instances(self.run)
        self.rates = read_activity(self.run)
        self.macros = read_macros(self.run)
        self.cells, self.drivers, self.loads = read_netlist(self.run, self.macros)
        self.limits_path = pathlib.Path(limits) if limits else ROOT / "signoff" / f"{self.level}.limits.toml"
        self.fixed_mw = read_limits(self.limits_path)
        self.blocks = blocks or {}
        self.notes = []
        self.match_netlist()
        self.classify()
        self.trace_clocks()
        self.name_units()
        self.attribute()
        self.split_registers()
        self.split_macros()

    def rate(self, pin):
        if pin not in self.rates:
            raise PowerError(f"no activity for {pin} in activity/activity.tcl")
        return self.rates[pin][0]

    def match_netlist(self):
        for name, (cell, pins) in self.cells.items():
            if name not in self.instances:
                raise PowerError(f"{name} is in layout/final.v but not in power/instances.tsv")
            if self.instances[name].cell != cell:
                raise PowerError(f"{name} is a {cell} in layout/final.v and a {self.instances[name].cell} in power/instances.tsv")
            self.instances[name].pins = pins
        for name, instance in self.instances.items():
            if name not in self.cells and not PHYSICAL.match(instance.cell):
                raise PowerError(f"{name} ({instance.cell}) is in power/instances.tsv but not in layout/final.v")

    def nets(self, instance, direction):
        return [net for pin, nets in instance.pins.items() if pin_direction(instance.cell, pin, self.macros) == direction
                for net in nets if net]

    def single(self, instance, pin):
        nets = [net for net in instance.pins.get(pin, []) if net]
        if len(nets) != 1:
            raise PowerError(f"{instance.name} ({instance.cell}) has no net on pin {pin}")
        return nets[0]

    def classify(self):
        for instance in self.instances.values():
            base = base_name(instance.cell)
            if PHYSICAL.match(instance.cell):
                instance.kind = PHYSICAL_KIND
            elif instance.cell in self.macros:
                instance.kind = "macro"
            elif CLOCK_GATE.match(base):
                instance.kind = "clock gate"
            elif REGISTER.match(base):
                instance.kind = "register"
            else:
                instance.kind = "logic"

    # clock network, from every clock pin back to its root

    def trace(self, net):
        start = net
        path = []
        on_path = set()
        while net not in self.clock_nets:
            if net in on_path:
                raise PowerError(f"the clock network loops at net {net}")
            on_path.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise PowerError(f"clock net {net} has no driver in layout/final.v")
            name, pin = driver
            if name is None:
                self.clock_nets[net] = (pin, None)
                break
            instance = self.instances[name]
            if instance.kind == "macro":
                self.clock_nets[net] = (f"{name}.{pin}", None)
                break
            if instance.kind == "clock gate":
                path.append((net, name))
                net = self.single(instance, "CLK")
                continue
            if instance.kind == "logic" and BUFFER.match(base_name(instance.cell)):
                self.tree.add(name)
                path.append((net, None))
                net = self.single(instance, "A")
                continue
            self.clock_nets[net] = (f"{name}.{pin}", None)
            self.odd_roots.add(name)
            break
        root, gate = self.clock_nets[net]
        for step, clock_gate in reversed(path):
            gate = clock_gate or gate
            self.clock_nets[step] = (root, gate)
        return self.clock_nets[start]

    def trace_clocks(self):
        self.clock_nets = {}
        self.tree = set()
        self.odd_roots = set()
        self.sinks = []
        for instance in self.instances.values():
            if instance.kind in ("register", "clock gate"):
                pins = ["CLK"]
            elif instance.kind == "macro":
                pins = [pin for pin, info in self.macros[instance.cell]["pins"].items() if info["clock"]]
            else:
                continue
            for pin in pins:
                if not any(instance.pins.get(pin, [])):
                    if instance.kind != "macro":
                        raise PowerError(f"{instance.kind} {instance.name} has no clock net")
                    continue
                root, gate = self.trace(self.single(instance, pin))
                self.sinks.append((instance, pin, root, gate))
                if instance.kind != "macro" or not instance.root:
                    instance.root, instance.gate = root, gate

        # Buffers that hang on a clock net without reaching a clock pin, such as a forwarded clock.
        frontier = [net for net, (root, _) in self.clock_nets.items() if root]
        while frontier:
            net = frontier.pop()
            for name, _ in self.loads.get(net, ()):
                instance = self.instances[name]
                if instance.kind == "logic" and name not in self.tree and BUFFER.match(base_name(instance.cell)):
                    self.tree.add(name)
                    for output in self.nets(instance, "output"):
                        if output not in self.clock_nets:
                            self.clock_nets[output] = self.clock_nets[net]
                            frontier.append(output)
        # A clock load cell (clkload) has no output net, so it takes the net of its input.
        for name in self.tree:
            instance = self.instances[name]
            nets = self.nets(instance, "output") or [self.single(instance, "A")]
            instance.root, instance.gate = self.clock_nets[nets[0]]
        for instance in self.instances.values():
            if instance.kind == "clock gate":
                instance.gate = instance.name
        if self.odd_roots:
            self.notes.append(f"{len(self.odd_roots)} clock nets start at a logic cell, taken as a root: "
                              + ", ".join(sorted(self.odd_roots)[:5]))

        self.roots = {}
        for root in {root for _, _, root, _ in self.sinks if root}:
            self.roots[root] = self.rate(root)
        if not self.roots:
            raise PowerError("no clock pin of the level is reached by a clock")
        self.main_root = max(self.roots, key=lambda root: self.roots[root])

        for instance in self.instances.values():
            if instance.kind == "logic":
                name = instance.name
                if name in self.tree:
                    instance.kind = "clock tree"
                elif HOLD.match(name):
                    instance.kind = "hold buffers"
                elif BUFFER.match(base_name(instance.cell)) and not SYNTHESIZED.match(name) and "." not in name:
                    instance.kind = "other flow buffers"
                else:
                    instance.kind = "combinational logic"
            elif instance.kind == "clock gate":
                instance.kind = "clock tree"

    # units by name, then through the netlist

    def name_units(self):
        # The tree builder names its buffers after the net they drive, which may hold a hierarchical name.
        units = {instance.name.split(".")[0] for instance in self.instances.values()
                 if "." in instance.name and not TREE_NAME.match(instance.name)}
        for instance in self.instances.values():
            if instance.kind == PHYSICAL_KIND:
                continue
            first = instance.name.split(".")[0]
            if "." in instance.name and first in units:
                instance.unit = first
            elif instance.kind == "macro":
                instance.unit = instance.name
            elif instance.kind == "register":
                instance.unit = "port registers"
        members = collections.defaultdict(set)
        for instance in self.instances.values():
            if instance.unit:
                members[instance.unit].add(CLOCK_GATE.match(base_name(instance.cell)) is not None)
        # A unit of clock gates alone is a gate wrapper at the level's top, which belongs with what it clocks.
        wrappers = {unit for unit, gates in members.items() if gates == {True}}
        for instance in self.instances.values():
            if instance.unit in wrappers:
                instance.unit = None
            instance.named = instance.unit is not None
        self.wrappers = wrappers

    def attribute(self):
        unnamed = {name for name, instance in self.instances.items()
                   if not instance.named and instance.kind != PHYSICAL_KIND}
        fanout = {}
        fanin = {}
        for name in unnamed:
            instance = self.instances[name]
            fanout[name] = {load for net in self.nets(instance, "output") for load, _ in self.loads.get(net, ())}
            fanin[name] = {self.drivers[net][0] for net in self.nets(instance, "input")
                           if net in self.drivers and self.drivers[net][0]}
        forward = {}
        backward = {}
        ties = {}

        def walk(edges, reverse, resolve):
            waiting = {name: len(edges[name] & unnamed) for name in unnamed}
            ready = [name for name, count in waiting.items() if count == 0]
            done = set()
            remaining = iter(sorted(unnamed))
            while ready or len(done) < len(unnamed):
                if not ready:
                    # combinational loop: take the rest as they come
                    ready = [next(name for name in remaining if name not in done)]
                name = ready.pop()
                if name in done:
                    continue
                done.add(name)
                resolve(name)
                for other in reverse[name] & unnamed:
                    waiting[other] -= 1
                    if waiting[other] == 0:
                        ready.append(other)

        def by_loads(name):
            votes = collections.Counter()
            for load in fanout[name]:
                unit = self.instances[load].unit if load not in unnamed else forward.get(load)
                if unit:
                    votes[unit] += 1
            forward[name], tie = majority(votes)
            ties[name] = tie

        def by_drivers(name):
            if forward[name]:
                return
            votes = collections.Counter()
            for driver in fanin[name]:
                unit = self.instances[driver].unit if driver not in unnamed else (forward.get(driver) or backward.get(driver))
                if unit:
                    votes[unit] += 1
            backward[name], tie = majority(votes)
            ties[name] = tie

        walk(fanout, fanin, by_loads)
        walk(fanin, fanout, by_drivers)
        self.attributed = collections.Counter()
        self.ties = collections.Counter()
        self.tie_watts = collections.Counter()
        for name, tie in ties.items():
            if tie:
                self.ties[tie] += 1
                self.tie_watts[tie] += self.instances[name].total
        for name in unnamed:
            instance = self.instances[name]
            instance.unit = forward.get(name) or backward.get(name)
            if forward.get(name):
                self.attributed["loads"] += 1
            elif backward.get(name):
                self.attributed["drivers"] += 1

    # registers: clock pin and data

    def split_registers(self):
        registers = [instance for instance in self.instances.values() if instance.kind == "register"]
        by_type = collections.defaultdict(list)
        for register in registers:
            pin = f"{register.name}.CLK"
            if pin not in self.rates:
                raise PowerError(f"register {register.name} has no clock-pin activity ({pin} is not in activity/activity.tcl)")
            clock = self.rates[pin][0]
            outputs = [f"{register.name}.{name}" for name in ("QN", "Q") if any(register.pins.get(name, []))]
            quiet = bool(outputs) and all(self.rates.get(output, (None,))[0] == 0 for output in outputs)
            by_type[register.cell].append((register, clock, quiet))
        self.register_types = []
        for cell, members in sorted(by_type.items()):
            quiet = [register.internal / clock for register, clock, silent in members if silent and clock > 0]
            clocked = [register.internal / clock for register, clock, _ in members if clock > 0]
            if quiet:
                energy, source = statistics.median(quiet), "median of quiet registers"
            elif clocked:
                energy, source = min(clocked), "minimum over all (no quiet register)"
                self.notes.append(f"{cell} has no register whose output stands still, so its clock-pin energy is the "
                                  "minimum over its registers, which is an upper bound for the quietest one.")
            else:
                energy, source = 0.0, "never clocked"
            spread = (min(quiet), max(quiet)) if quiet else (energy, energy)
            self.register_types.append((cell, len(members), len(quiet), energy, spread, source))
            for register, clock, _ in members:
                register.clock = energy * clock
                register.data = register.internal - register.clock + register.switching
        self.unclocked = [register for register in registers if self.rates[f"{register.name}.CLK"][0] == 0]
        self.overdrawn = [register for register in registers if register.clock > register.internal * 1.0001]

    # macros: SRAM clock pins and access, fixed counts, hardened blocks

    def split_macros(self):
        self.sram_energy = {}
        present = collections.Counter(instance.cell for instance in self.instances.values() if instance.kind == "macro")
        for cell in self.fixed_mw:
            if cell not in present:
                raise PowerError(f"{self.limits_path} gives a fixed power for {cell}, which this run does not contain")
        self.block_mw = {}
        self.block_runs = {}
        for cell in present:
            macro = self.macros[cell]
            has_power = any(group for info in macro["pins"].values() for group in info["energies"])
            if cell not in self.fixed_mw and not has_power:
                folder = self.blocks.get(cell, self.run.parent / cell)
                self.block_mw[cell] = block_power(folder, cell)
                self.block_runs[cell] = folder
        for instance in self.instances.values():
            if instance.kind != "macro":
                continue
            macro = self.macros[instance.cell]
            instance.fixed = (self.fixed_mw.get(instance.cell, 0.0) + self.block_mw.get(instance.cell, 0.0)) / 1e3
            if instance.cell in self.block_mw:
                instance.kind = "block"
            elif macro["memory"]:
                instance.kind = "SRAM"
                for pin, info in macro["pins"].items():
                    if not info["clock"]:
                        continue
                    energy, spread = pin_energy(info["energies"])
                    if energy is None:
                        raise PowerError(f"{macro['path']}: the clock pin {pin} of {instance.cell} has no single rise and fall energy")
                    self.sram_energy[(instance.cell, pin)] = (energy, spread)
                    instance.clock += energy * self.rate(f"{instance.name}.{pin}")
                instance.data = instance.internal - instance.clock + instance.switching
                if instance.clock > instance.internal * (1 + TOLERANCE_PCT / 100):
                    raise PowerError(f"{instance.name}: its clock pin alone would draw more than its internal power")
            else:
                instance.kind = "other macro"

    def sram_check(self, instance):
        """The SRAM's internal power again from its Liberty energies and the activity of each pin, scalar pins and
        bus pins apart."""
        watts = {False: 0.0, True: 0.0}
        for pin, info in self.macros[instance.cell]["pins"].items():
            values = [value for group in info["energies"] for edge in group.values() for value in edge]
            if not values:
                continue
            nets = instance.pins.get(pin, [])
            names = [f"{instance.name}.{pin}[{bit}]" for bit in range(len(nets))] if info["bus"] else [f"{instance.name}.{pin}"]
            watts[info["bus"]] += statistics.mean(values) * sum(self.rates.get(name, (0.0,))[0] for name in names)
        return watts[False], watts[True]


# tables

def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def percent(value):
    return f"{value:.1f}"


class Section:
    def __init__(self, heading, text=(), headers=None, rows=(), notes=()):
        self.heading = heading
        self.text = list(text)
        self.headers = headers
        self.rows = [list(row) for row in rows]
        self.notes = list(notes)

    def rst(self):
        lines = [self.heading, "~" * len(self.heading), ""]
        for paragraph in self.text:
            lines += textwrap.wrap(paragraph, 100, break_on_hyphens=False, break_long_words=False) + [""]
        if self.headers:
            cells = [self.headers] + [[str(cell) for cell in row] for row in self.rows]
            widths = [max(len(row[column]) for row in cells) for column in range(len(self.headers))]
            rule = "  ".join("=" * width for width in widths)
            numeric = [all(re.fullmatch(r"[-+\d.,%]*", row[column]) for row in cells[1:]) for column in range(len(widths))]

            def line(row):
                return "  ".join(cell.rjust(width) if numeric[column] and column else cell.ljust(width)
                                 for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

            lines += [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]
        for note in self.notes:
            wrapped = textwrap.wrap(note, 98, break_on_hyphens=False, break_long_words=False)
            lines += ["* " + wrapped[0]] + ["  " + text for text in wrapped[1:]]
        if self.notes:
            lines.append("")
        return lines

    def tsv(self, level):
        if not self.headers:
            return []
        return ["\t".join((level, self.heading, str(row[0]), header, str(cell)))
                for row in self.rows for header, cell in zip(self.headers[1:], row[1:]) if str(cell) != ""]


class Report:
    def __init__(self, level):
        self.level = level
        self.kind_rows = collections.OrderedDict()
        self.sections = []
        self.failures = []

    def build(self):
        level = self.level
        figures = level.figures
        instances = level.instances.values()
        self.power = figures["power_mw"] / 1e3

        rows = self.kind_rows
        for kind in KINDS:
            rows[kind] = [0, 0.0, 0.0, 0.0, 0.0]
        secondary = {"register data", "SRAM access", "SRAM leakage", "SRAM fixed count"}

        def add(kind, count, internal=0.0, switching=0.0, leakage=0.0, fixed=0.0):
            row = rows.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
            for column, value in enumerate((count, internal, switching, leakage, fixed)):
                row[column] += value

        macro_kinds = set()
        for instance in instances:
            kind = instance.kind
            if kind == "register":
                add("register clock pins", 1, instance.clock)
                add("register data", 1, instance.internal - instance.clock, instance.switching, instance.leakage)
            elif kind == "SRAM":
                add("SRAM clock pins", 1, instance.clock)
                add("SRAM access", 1, instance.internal - instance.clock, instance.switching)
                add("SRAM leakage", 1, leakage=instance.leakage)
                add("SRAM fixed count", 1, fixed=instance.fixed)
                macro_kinds |= {"SRAM clock pins", "SRAM access", "SRAM leakage", "SRAM fixed count"}
            elif kind == "other macro":
                add(f"{instance.cell} from its Liberty", 1, instance.internal, instance.switching, instance.leakage)
                macro_kinds.add(f"{instance.cell} from its Liberty")
                if instance.fixed:
                    add(f"{instance.cell} fixed count", 1, fixed=instance.fixed)
                    macro_kinds.add(f"{instance.cell} fixed count")
                    secondary.add(f"{instance.cell} fixed count")
            elif kind == "block":
                label = f"{instance.cell} at its own run"
                add(label, 1, instance.internal, instance.switching, instance.leakage, instance.fixed)
                macro_kinds.add(label)
            else:
                add(kind, 1, instance.internal, instance.switching, instance.leakage)
        if PHYSICAL_KIND in rows:
            rows.move_to_end(PHYSICAL_KIND)
        for kind in [kind for kind, row in rows.items() if kind.startswith("SRAM") and row[0] == 0]:
            del rows[kind]

        total = [sum(row[column] for row in rows.values()) for column in range(5)]
        grand = sum(total[1:])
        table = []
        for kind, (count, internal, switching, leakage, fixed) in rows.items():
            watts = internal + switching + leakage + fixed
            table.append([kind, "" if kind in secondary else count, milliwatts(internal), milliwatts(switching),
                          milliwatts(leakage), milliwatts(fixed), milliwatts(watts), percent(100 * watts / grand)])
        table.append(["total", len(level.instances), milliwatts(total[1]), milliwatts(total[2]), milliwatts(total[3]),
                      milliwatts(total[4]), milliwatts(grand), "100.0"])
        fixed_text = []
        for cell, milliwatt in level.fixed_mw.items():
            fixed_text.append(f"{milliwatt:g} mW for each {cell}")
        for cell, milliwatt in level.block_mw.items():
            fixed_text.append(f"{milliwatt:.3f} mW for each {cell}, the power_mw of its own run ({level.block_runs[cell]})")
        text = (f"The workload's power is {figures['power_mw']:.2f} mW. The clock tree holds the clock gates and every "
                "buffer and inverter on a clock net, found from each clock pin back to its root. Register and SRAM "
                "power is split between the clock pin and the rest as shown further down. The columns internal, "
                "switching and leakage are sign-off's own figures for each instance. ")
        if fixed_text:
            text += "The column fixed holds what sign-off adds for macros: " + ", and ".join(fixed_text) + "."
        else:
            text += "Sign-off adds no fixed power at this level."
        text = [text]
        self.sections.append(Section("Power by kind", text, ["Kind", "Instances", "Internal mW", "Switching mW",
                                                             "Leakage mW", "Fixed mW", "Total mW", "Share %"], table))

        # reconciliation with sign-off's figures
        macros = sum(sum(row[1:]) for kind, row in rows.items() if kind in macro_kinds)
        registers = sum(sum(rows[kind][1:]) for kind in ("register clock pins", "register data"))
        clock = sum(rows["clock tree"][1:])
        checks = [("power_mw", grand, True), ("internal_power_mw", total[1], True),
                  ("switching_power_mw", total[2], True), ("leakage_power_mw", total[3], True),
                  ("macro_power_mw", macros, True), ("clock_power_mw", clock, False),
                  ("sequential_power_mw", registers, False),
                  ("combinational_power_mw", grand - macros - clock - registers, False)]
        table = []
        for figure, ours, judged in checks:
            theirs = figures[figure] / 1e3
            difference = 100 * (ours - theirs) / theirs if theirs else 0.0
            verdict = ("pass" if close(ours, theirs) else "FAIL") if judged else "not judged"
            if judged and not close(ours, theirs):
                self.failures.append(f"{figure} is {theirs * 1e3:.3f} mW in report.json and {ours * 1e3:.3f} mW in the table")
            table.append([figure, milliwatts(theirs), milliwatts(ours), f"{difference:+.3f}", verdict])
        self.sections.append(Section("Reconciliation", [
            f"Every judged figure must agree with the table within {TOLERANCE_PCT:g}%. The macro figure is the sum of "
            "the macro rows above. Sign-off groups clock, sequential and combinational power by what the timer "
            "sees on each output (clock gates and tree cells carry a clock, registers are sequential, and fill, "
            "hold and flow buffers are combinational), so those three are shown beside our clock tree, our two "
            "register rows and the rest, only for comparison."],
            ["Figure", "report.json mW", "Table mW", "Difference %", "Verdict"], table))

        self.build_leakage()
        self.build_register_split()
        self.build_units()
        self.build_gates()
        self.build_srams()
        self.build_items()
        self.build_notes()

    def build_leakage(self):
        level = self.level
        flavours = collections.OrderedDict((name, [0, 0.0]) for name in VT_NAMES.values())
        macros = [0, 0.0]
        for instance in level.instances.values():
            match = STANDARD_CELL.match(instance.cell)
            row = flavours[VT_NAMES[match[2]]] if match else macros
            row[0] += 1
            row[1] += instance.leakage
        total = sum(row[1] for row in flavours.values()) + macros[1]
        table = [[name, count, milliwatts(watts), percent(100 * watts / total) if total else "0.0"]
                 for name, (count, watts) in flavours.items()]
        table.append(["macros (their Liberty)", macros[0], milliwatts(macros[1]),
                      percent(100 * macros[1] / total) if total else "0.0"])
        table.append(["total", sum(row[0] for row in flavours.values()) + macros[0], milliwatts(total), "100.0"])
        self.sections.append(Section("Leakage by threshold voltage", [
            "Standard cells are counted by the suffix of their name, fill, tap and decap cells included. "
            "Leakage is at the sign-off power corner."],
            ["Class", "Instances", "Leakage mW", "Share %"], table))

    def build_register_split(self):
        level = self.level
        table = []
        for cell, count, quiet, energy, (low, high), source in level.register_types:
            table.append([cell, count, quiet, f"{energy * 1e15:.3f}", f"{low * 1e15:.3f}", f"{high * 1e15:.3f}", source])
        text = [
            "The split of a register's internal power between its clock pin and the rest is an estimate, because "
            "the timer gives one internal power for each instance. For each register type we take the registers "
            "whose output never toggles in the workload, divide each one's internal power by the transitions on "
            "its clock pin, and use the median as the energy of one clock transition. Every register of that type "
            "is then charged that energy times its own clock-pin transitions as clock-pin power. The rest of its "
            "internal power, its switching power and its leakage are its data part. Note that a quiet register "
            "still sees its D and scan pins move, so the estimate leans slightly high."]
        notes = []
        if level.unclocked:
            notes.append(f"{len(level.unclocked)} registers have a clock pin that never toggles in the workload: "
                         + ", ".join(sorted(register.name for register in level.unclocked)[:4]))
        if level.overdrawn:
            excess = sum(register.clock - register.internal for register in level.overdrawn)
            notes.append(f"For {len(level.overdrawn)} registers the estimated clock-pin power is above their whole "
                         f"internal power, by {excess * 1e3:.3f} mW in all, so their data part is slightly below "
                         "zero. Their energy for a clock edge lies just under the median.")
        self.sections.append(Section("Register clock pins", text, [
            "Register type", "Registers", "Quiet", "fJ per clock edge", "Quiet lowest", "Quiet highest", "Taken from"],
            table, notes))

    def build_units(self):
        level = self.level
        units = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0.0])
        for instance in level.instances.values():
            if instance.kind == PHYSICAL_KIND:
                unit = PHYSICAL_KIND
            else:
                unit = instance.unit or "unattributed"
            row = units[unit]
            row[0] += 1
            row[1] += not instance.named and instance.unit is not None
            watts = instance.total + instance.fixed
            if instance.kind == "register":
                row[2] += 1
                row[3] += watts
            elif instance.kind == "clock tree":
                row[4] += watts
            elif instance.kind in ("SRAM", "other macro", "block"):
                row[5] += watts
            else:
                row[6] += watts

        def line(label, row):
            watts = sum(row[3:])
            return [label, row[0], row[1], row[2], milliwatts(row[3]), milliwatts(row[4]), milliwatts(row[5]),
                    milliwatts(row[6]), milliwatts(watts), percent(100 * watts / self.power)]

        groups = collections.defaultdict(list)
        for unit in units:
            if unit not in ("unattributed", PHYSICAL_KIND):
                groups[fold(unit)].append(unit)
        table = []
        for group, members in sorted(groups.items(), key=lambda item: -sum(sum(units[unit][3:]) for unit in item[1])):
            if len(members) > 1:
                summed = [sum(units[unit][column] for unit in members) for column in range(7)]
                table.append(line(f"{group} ({len([unit for unit in members if unit != group])})", summed))
                table += [line(unit, units[unit]) for unit in sorted(members, key=natural) if unit != group]
                if group in members:
                    table.append(line(f"{group} shared", units[group]))
            else:
                table.append(line(members[0], units[members[0]]))
        for unit in ("unattributed", PHYSICAL_KIND):
            if unit in units:
                table.append(line(unit, units[unit]))
        everything = [sum(row[column] for row in units.values()) for column in range(7)]
        table.append(line("total", everything))
        if not close(sum(everything[3:]), sum(sum(row[1:]) for row in self.kind_rows.values()), 1e-6):
            self.failures.append("the units do not add up to the kinds")

        attributed = level.attributed
        left = units.get("unattributed", [0] * 7)
        text = [
            "A unit is the first name of an instance's hierarchical path, and units that differ only in an index "
            "or a lane position are also summed as a group (the group row comes first). Registers at the level's "
            "own top are its port registers. Cells that the synthesis or the flow named (such as _12345_, "
            "place123, hold45 or clkbuf_0_clk) are given to a unit through the netlist. Such a cell goes to the "
            "unit that most of the named instances it drives belong to, counting through other such cells, or "
            "failing that to the unit that most of its drivers belong to. Clock tree cells and hold buffers get "
            "a unit the same way. The column attributed counts these cells.",
            f"Of the unnamed cells, {attributed['loads']} were given a unit by their loads and "
            f"{attributed['drivers']} by their drivers. {left[0]} cells ({milliwatts(sum(left[3:]))} mW) stayed "
            "unattributed. Fill, tap and decap cells have no signal pins and are listed on their own."]
        text.append(f"A tie between members of one group goes to the group as shared logic ({level.ties['group']} "
                    f"cells, {milliwatts(level.tie_watts['group'])} mW, the rows marked shared), and a tie between "
                    f"other units to the first by name ({level.ties['name']} cells, "
                    f"{milliwatts(level.tie_watts['name'])} mW).")
        if level.wrappers:
            text.append("The clock gate wrappers at the level's top ("
                        + ", ".join(sorted(level.wrappers)) + ") are given to the unit they clock.")
        self.sections.append(Section("Power by unit", text, [
            "Unit", "Instances", "Attributed", "Registers", "Registers mW", "Clock tree mW", "Macros mW",
            "Other cells mW", "Total mW", "Share %"], table))

    def build_gates(self):
        level = self.level
        roots = level.roots
        behind = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        for instance in level.instances.values():
            if instance.kind == "register":
                row = behind[instance.gate]
                row[0] += 1
                row[2] += instance.clock
                row[3] += instance.data + instance.leakage
            elif instance.kind == "SRAM":
                row = behind[instance.gate]
                row[1] += 1
                row[2] += instance.clock
                row[3] += instance.data + instance.leakage
            elif instance.kind == "clock tree" and instance.gate:
                behind[instance.gate][4] += instance.total

        gates = [instance for instance in level.instances.values() if CLOCK_GATE.match(base_name(instance.cell))]
        groups = collections.defaultdict(list)
        for gate in gates:
            share = level.rate(f"{gate.name}.GCLK") / roots[gate.root] if roots.get(gate.root) else 0.0
            groups[fold(gate.name)].append((gate, share))
        table = []
        for group, members in sorted(groups.items()):
            shares = [100 * share for _, share in members]
            summed = [sum(behind[gate.name][column] for gate, _ in members) for column in range(5)]
            root_names = sorted({gate.root or "none" for gate, _ in members})
            table.append([group, len(members), "/".join(root_names), percent(min(shares)),
                          percent(statistics.mean(shares)), percent(max(shares)), summed[0], summed[1],
                          milliwatts(summed[2]), milliwatts(summed[3]), milliwatts(summed[4])])
        gated = sum(row[0] for gate, row in behind.items() if gate)
        text = [
            "A gate's enabled share is the transitions on its GCLK pin over those of its root clock in the "
            "workload. Each register and SRAM counts behind the nearest gate on its clock path. Clock-pin and "
            "data power are as estimated above, and the last column holds the gate cell and the tree cells "
            "below it. Gates whose names differ only in an index or a lane position form one row.",
            "Root clocks and their transitions per second: " + ", ".join(
                f"{root} {rate:.4g}" for root, rate in sorted(roots.items(), key=lambda item: -item[1]))
            + f". The root with the most transitions ({level.main_root}) is the main clock."]
        self.sections.append(Section("Clock gates", text, [
            "Gates", "Count", "Root", "Share min %", "Share mean %", "Share max %", "Registers", "SRAMs",
            "Clock pin mW", "Data mW", "Gate and tree mW"], table))

        ungated = collections.defaultdict(lambda: [0, 0.0, 0.0])
        mismatched = []
        always = []
        for instance in level.instances.values():
            if instance.kind != "register":
                continue
            clock = level.rate(f"{instance.name}.CLK")
            full = roots.get(instance.root, 0.0)
            equal = full > 0 and abs(clock - full) <= UNGATED_PCT / 100 * full
            if instance.gate is None:
                row = ungated[(instance.root or "none", fold(instance.unit or "unattributed"))]
                row[0] += 1
                row[1] += instance.clock
                row[2] += instance.data + instance.leakage
                if not equal:
                    mismatched.append(instance.name)
            elif equal:
                always.append(instance.name)
        table = [[unit, root, count, milliwatts(clock), milliwatts(data)]
                 for (root, unit), (count, clock, data) in sorted(ungated.items(), key=lambda item: (item[0][0], -item[1][0]))]
        count = sum(row[0] for row in ungated.values())
        table.append(["total", "", count, milliwatts(sum(row[1] for row in ungated.values())),
                      milliwatts(sum(row[2] for row in ungated.values()))])
        notes = [f"{gated} registers sit behind a gate and {count} behind none."]
        if mismatched:
            notes.append(f"{len(mismatched)} registers behind no gate see fewer clock transitions than their root "
                         f"(by more than {UNGATED_PCT:g}%): " + ", ".join(sorted(mismatched)[:4]))
        else:
            notes.append(f"Every register behind no gate sees its root's clock transitions within {UNGATED_PCT:g}%.")
        if always:
            notes.append(f"{len(always)} registers behind a gate were clocked on every edge of their root "
                         f"(within {UNGATED_PCT:g}%), so their gate never closed in the workload.")
        if gated + count != sum(1 for instance in level.instances.values() if instance.kind == "register"):
            self.failures.append("the registers behind gates and behind none do not add up to all registers")
        self.sections.append(Section("Registers behind no gate", [
            "These registers are clocked on every edge of their root. Units are grouped as above."],
            ["Unit", "Root", "Registers", "Clock pin mW", "Data mW"], table, notes))

    def build_srams(self):
        level = self.level
        srams = sorted((instance for instance in level.instances.values() if instance.kind == "SRAM"),
                       key=lambda instance: natural(instance.name))
        if not srams:
            return
        table = []
        bus_watts = []
        for sram in srams:
            pins = [pin for pin, info in level.macros[sram.cell]["pins"].items() if info["clock"]]
            clock = level.rate(f"{sram.name}.{pins[0]}")
            full = level.roots.get(sram.root, 0.0)
            enable = level.rates.get(f"{sram.name}.ce_in")
            model, buses = level.sram_check(sram)
            bus_watts.append(buses)
            if not close(model, sram.internal, 1.0):
                self.failures.append(f"{sram.name}: its Liberty energies give {model * 1e3:.3f} mW of internal power "
                                     f"and the timer {sram.internal * 1e3:.3f} mW")
            table.append([sram.name, percent(100 * clock / full) if full else "n/a",
                          percent(100 * enable[1]) if enable else "n/a", milliwatts(sram.clock),
                          milliwatts(sram.internal - sram.clock + sram.switching), milliwatts(sram.leakage),
                          milliwatts(sram.fixed), milliwatts(sram.total + sram.fixed)])
        energies = ", ".join(f"{cell} {pin} {energy * 1e12:.4g} pJ" + (f" (varying {100 * spread:.1f}% with slew, mean taken)"
                                                                         if spread > 0.01 else "")
                             for (cell, pin), (energy, spread) in sorted(level.sram_energy.items()))
        text = [
            "The SRAM's Liberty charges its clock pin on every edge, whatever the chip enable. The clock-pin "
            f"power is that energy times the pin's transitions ({energies} a transition). Access is the rest of "
            "its internal power and its switching power. The column ce_in high is the share of workload time in "
            "which the chip enable was asserted, which is close to the share of cycles that read or wrote the bank.",
            "As a check, the SRAM's internal power is also summed from the Liberty energies of its scalar pins "
            "and their activity, and must agree with the timer's figure within 1%. The timer does not charge "
            "the energies that the Liberty gives inside a bus group (addr_in and wd_in here). By the same "
            f"energies and activity they would add {statistics.mean(bus_watts) * 1e3:.3f} mW to each SRAM, "
            "which none of these figures holds."]
        self.sections.append(Section("SRAMs", text, [
            "Instance", "Clock edges %", "ce_in high %", "Clock pin mW", "Access mW", "Leakage mW", "Fixed mW",
            "Total mW"], table))

    def build_items(self):
        level = self.level
        items = collections.defaultdict(lambda: [0, 0.0, ""])
        for instance in level.instances.values():
            if instance.kind in ("SRAM", "other macro", "block"):
                key, kind = instance.name, {"SRAM": "SRAM", "block": "hardened block"}.get(instance.kind, "macro")
            elif instance.kind == "register" or CLOCK_GATE.match(base_name(instance.cell)):
                key = fold(instance.name.split("$")[0])
                kind = "registers" if instance.kind == "register" else "clock gates"
            elif instance.kind == PHYSICAL_KIND:
                key, kind = PHYSICAL_KIND, PHYSICAL_KIND
            else:
                key, kind = f"{instance.kind} of {fold(instance.unit) if instance.unit else 'no unit'}", instance.kind
            item = items[key]
            item[0] += 1
            item[1] += instance.total + instance.fixed
            item[2] = kind
        largest = sorted(items.items(), key=lambda item: -item[1][1])[:20]
        table = [[rank, key, kind, count, milliwatts(watts), percent(100 * watts / self.power)]
                 for rank, (key, (count, watts, kind)) in enumerate(largest, 1)]
        example = next(((key, count) for key, (count, _, kind) in largest if kind == "registers"), None)
        self.sections.append(Section("Largest items", [
            "Registers and clock gates are grouped by name with every index taken out"
            + (f" ({example[0]} holds {example[1]} registers)" if example else "")
            + ", macros are listed one by one with their fixed power, and the remaining cells are grouped by kind "
            "and unit."],
            ["Rank", "Item", "Kind", "Instances", "mW", "Share %"], table))

    def build_notes(self):
        level = self.level
        prefixes = collections.Counter()
        for instance in level.instances.values():
            if not instance.named and instance.kind != PHYSICAL_KIND and not SYNTHESIZED.match(instance.name):
                prefixes[LANE_SUFFIX.sub("_*", re.split(r"_?\d", instance.name)[0])] += 1
        notes = list(level.notes)
        notes.append("Cells named by the flow, by prefix: " + ", ".join(
            f"{prefix} {count}" for prefix, count in prefixes.most_common(16)) + ".")
        notes.append("Combinational logic holds the synthesized cells and also the flow's clones and tie cells. "
                     "Other flow buffers are buffers and inverters that the flow inserted outside the clock tree "
                     "and hold repair (input, output, place, rebuffer, wire, split, load_slew, port buffers).")
        notes.append("Activity comes from a simulation without cell delays, so glitch power is not counted.")
        self.sections.append(Section("Notes", notes=notes))

    def text(self):
        level = self.level
        heading = f"{level.level}"
        lines = [heading, "-" * len(heading), ""]
        lines += textwrap.wrap(f"Run folder {level.run}, with the fixed counts of {shown(level.limits_path)}.", 100,
                               break_on_hyphens=False, break_long_words=False) + [""]
        for section in self.sections:
            lines += section.rst()
        return "\n".join(lines).rstrip() + "\n"

    def tsv(self):
        lines = ["level\ttable\trow\tcolumn\tvalue"]
        for section in self.sections:
            lines += section.tsv(self.level.level)
        return "\n".join(lines) + "\n"


def report(run, limits=None, blocks=None):
    report = Report(Level(run, limits, blocks))
    report.build()
    if report.failures:
        raise PowerError("; ".join(report.failures))
    return report


# self-test on a small run of our own

SAMPLE_NETLIST = """module bfp_sample (clk, din, ce, dout);
 input clk;
 input din;
 input ce;
 output dout;
 wire clknet;
 wire gclk;
 wire enable;
 wire q0;
 wire q1;
 wire d0;
 wire d1;
 wire [1:0] rd;
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet));
 ICGx1_ASAP7_75t_R \\u_core.u_gate.u_icg  (.CLK(clknet),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \\u_core.state[0]$_DFF_P_  (.CLK(gclk),
    .D(d0),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q0));
 SDFHx1_ASAP7_75t_R \\u_core.state[1]$_DFF_P_  (.CLK(clknet),
    .D(d1),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q1));
 INVx1_ASAP7_75t_R _1_ (.A(q0),
    .Y(d1));
 AND2x2_ASAP7_75t_R _2_ (.A(q1),
    .B(din),
    .Y(enable));
 BUFx2_ASAP7_75t_R hold1 (.A(din),
    .Y(d0));
 BUFx2_ASAP7_75t_R output1 (.A(q1),
    .Y(dout));
 fakeram_sample \\u_core.u_ram  (.clk(clknet),
    .ce_in(ce),
    .rd_out({rd[1], rd[0]}));
endmodule
"""

SAMPLE_LIBERTY = """library (fakeram_sample) {
  voltage_unit : "1V";
  capacitive_load_unit (1,pf);
  cell (fakeram_sample) {
    memory () {
      type : ram;
    }
    pin (clk) {
      direction : input;
      clock : true;
      internal_power () {
        rise_power (scalar) {
          values ("1.0");
        }
        fall_power (scalar) {
          values ("1.0");
        }
      }
    }
    pin (ce_in) {
      direction : input;
    }
    bus (rd_out) {
      direction : output;
    }
    cell_leakage_power : 100;
  }
}
"""

# instance, cell, internal, switching and leakage in W
SAMPLE_POWER = [
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 2e-6, 3e-6, 1e-9),
    ("u_core.u_gate.u_icg", "ICGx1_ASAP7_75t_R", 1e-6, 1e-6, 1e-9),
    ("u_core.state[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.8e-6, 0.1e-6, 1e-9),
    ("u_core.state[1]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 2e-6, 0.0, 1e-9),
    ("_1_", "INVx1_ASAP7_75t_R", 0.1e-6, 0.2e-6, 1e-9),
    ("_2_", "AND2x2_ASAP7_75t_R", 0.1e-6, 0.2e-6, 1e-9),
    ("hold1", "BUFx2_ASAP7_75t_R", 0.05e-6, 0.05e-6, 1e-9),
    ("output1", "BUFx2_ASAP7_75t_R", 0.1e-6, 0.3e-6, 1e-9),
    ("u_core.u_ram", "fakeram_sample", 2.001e-3, 1e-6, 1e-4),
    ("FILLER_0_0", "FILLERxp5_ASAP7_75t_R", 0.0, 0.0, 0.0),
]

SAMPLE_ACTIVITY = {
    "clk": (2e9, 0.5), "clkbuf_0_clk.A": (2e9, 0.5), "clkbuf_0_clk.Y": (2e9, 0.5),
    "u_core.u_gate.u_icg.CLK": (2e9, 0.5), "u_core.u_gate.u_icg.GCLK": (5e8, 0.12),
    "u_core.state[0]$_DFF_P_.CLK": (5e8, 0.12), "u_core.state[0]$_DFF_P_.QN": (1e8, 0.5),
    "u_core.state[1]$_DFF_P_.CLK": (2e9, 0.5), "u_core.state[1]$_DFF_P_.QN": (0, 1),
    "u_core.u_ram.clk": (2e9, 0.5), "u_core.u_ram.ce_in": (1e8, 0.1),
}

SAMPLE_FIXED_MW = 2.5


def sample_files():
    rows = ["\t".join(HEADER)]
    rows += ["\t".join([name, cell] + [repr(value) for value in (internal, switching, leakage, internal + switching + leakage)])
             for name, cell, internal, switching, leakage in SAMPLE_POWER]
    watts = {name: (internal, switching, leakage) for name, _, internal, switching, leakage in SAMPLE_POWER}

    def total(*names):
        return sum(sum(watts[name]) for name in names) * 1e3

    figures = {
        "power_mw": total(*watts) + SAMPLE_FIXED_MW,
        "internal_power_mw": sum(value[0] for value in watts.values()) * 1e3,
        "switching_power_mw": sum(value[1] for value in watts.values()) * 1e3,
        "leakage_power_mw": sum(value[2] for value in watts.values()) * 1e3,
        "clock_power_mw": total("clkbuf_0_clk", "u_core.u_gate.u_icg"),
        "sequential_power_mw": total("u_core.state[0]$_DFF_P_", "u_core.state[1]$_DFF_P_"),
        "combinational_power_mw": total("_1_", "_2_", "hold1", "output1", "FILLER_0_0"),
        "macro_power_mw": total("u_core.u_ram") + SAMPLE_FIXED_MW,
        "pad_power_mw": 0.0,
    }
    activity = []
    for pin, (rate, duty) in SAMPLE_ACTIVITY.items():
        escaped = re.sub(r"([][$])", r"\\\1", pin)
        activity.append(f'set "::so::activity({escaped})" {{{rate:g} {duty:g}}}')
    return {
        "report.json": json.dumps({"top": "bfp_sample", "figures": figures}, indent=1),
        "power/instances.tsv": "\n".join(rows) + "\n",
        "power/macro0.lib": SAMPLE_LIBERTY,
        "power/power.tcl": 'set ::so::libs [list "macro0.lib"]\n',
        "activity/activity.tcl": "\n".join(activity + ACTIVITY_TRAILER) + "\n",
        "layout/final.v": SAMPLE_NETLIST,
        "limits.toml": f"[power.macro_mw]\nfakeram_sample = {SAMPLE_FIXED_MW}\n",
    }


def figure_changed(name, factor=None):
    def change(files):
        report = json.loads(files["report.json"])
        if factor is None:
            del report["figures"][name]
        else:
            report["figures"][name] *= factor
        files["report.json"] = json.dumps(report)
    return change


def line_changed(path, text, replacement):
    def change(files):
        lines = files[path].splitlines()
        matches = [index for index, line in enumerate(lines) if text in line]
        if not matches:
            raise PowerError(f"self-test: no line of {path} holds {text}")
        if replacement is None:
            del lines[matches[0]]
        else:
            lines[matches[0]] = replacement(lines[matches[0]])
        files[path] = "\n".join(lines) + "\n"
    return change


def removed(path):
    def change(files):
        del files[path]
    return change


BAD_RUNS = [
    ("instances.tsv with a truncated line",
     line_changed("power/instances.tsv", "state[0]", lambda line: "\t".join(line.split("\t")[:3]))),
    ("no activity for a register clock pin", line_changed("activity/activity.tcl", "state\\[1\\]\\$_DFF_P_.CLK", None)),
    ("an activity line cut short", line_changed("activity/activity.tcl", "u_ram.clk", lambda line: line[:-10])),
    ("report.json without power_mw", figure_changed("power_mw")),
    ("power_mw 1% above the table", figure_changed("power_mw", 1.01)),
    ("macro_power_mw 1% below the table", figure_changed("macro_power_mw", 0.99)),
    ("no netlist", removed("layout/final.v")),
]


def self_test():
    with tempfile.TemporaryDirectory() as work:
        def run(label, change=None):
            folder = pathlib.Path(work) / re.sub(r"\W+", "_", label)
            files = sample_files()
            if change:
                change(files)
            for path, text in files.items():
                (folder / path).parent.mkdir(parents=True, exist_ok=True)
                (folder / path).write_text(text)
            try:
                result = report(folder, folder / "limits.toml")
            except PowerError as error:
                return str(error).replace(str(folder), "RUN")
            result.text()
            return None

        failed = run("good run")
        if failed:
            print(f"POWER SELF-TEST FAIL: the good sample run fails ({failed})")
            return 1
        print("good sample run: passes")
        passed = []
        for label, change in BAD_RUNS:
            failed = run(label, change)
            if failed:
                print(f"{label}: fails as it should ({failed})")
            else:
                print(f"{label}: PASSES")
                passed.append(label)
    if passed:
        print(f"POWER SELF-TEST FAIL: {len(passed)} bad runs passed: {', '.join(passed)}")
        return 1
    print(f"POWER SELF-TEST PASS: the good run passed and all {len(BAD_RUNS)} bad runs failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", help="sign-off run folder of one level, such as build/signoff/bfp_lane")
    parser.add_argument("--limits", help="limits file with [power.macro_mw] (default: signoff/LEVEL.limits.toml)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                        help="run folder of a hardened block (default: beside the run, named after the cell)")
    parser.add_argument("--tsv", help="also write the tables as rows to this file")
    parser.add_argument("--self-test", action="store_true", help="build bad runs in a temporary folder and expect each to fail")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if not args.run:
        parser.error("a run folder is needed")
    blocks = {}
    for text in args.block:
        cell, _, folder = text.partition("=")
        if not folder:
            parser.error(f"--block {text}: give CELL=FOLDER")
        blocks[cell] = pathlib.Path(folder)
    try:
        result = report(args.run, args.limits, blocks)
    except PowerError as error:
        print(f"POWER TABLE FAIL: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(result.text())
    if args.tsv:
        pathlib.Path(args.tsv).write_text(result.tsv())
    print(f"POWER TABLE PASS: {result.level.level} {result.power * 1e3:.2f} mW, every judged figure within "
          f"{TOLERANCE_PCT:g}% of report.json", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
