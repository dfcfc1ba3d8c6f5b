#!/usr/bin/env python3
"""Registers whose next state a patched RTL changes, and the one gate that maps each change.

Both netlists come from the same synthesis script, so registers keep their names. Each
register's data input is simulated from random register outputs and ports in both netlists;
a register whose data input differs has changed. Its new input must then equal one gate
(AND2 or OR2) of its old input and one register output or port of the new cone, either
polarity. Each such fit is proved with yosys's SAT solver before it is written.
"""
import argparse
import gzip
import hashlib
import pathlib
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TEMPLATES = [
    ("and2", False), ("and2", True), ("or2", False), ("or2", True),
]


class MapError(Exception):
    pass


def read_liberty_functions(paths):
    """Output pin functions of the kit's combinational cells, by cell name without flavour."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = SUFFIX.sub("", match.group(1))
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\bff\s*\(|\blatch\s*\(|statetable", body):
                continue
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions.setdefault(cell, pins)
    if not functions:
        raise MapError("no cell functions read from the Liberty files")
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", text):
        raise MapError(f"Liberty function not understood: {function}")
    return text


def read_netlist(path, top):
    """Instances (cell, name, pins) and assigns of one flat module."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise MapError(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    assigns = []
    for match in re.finditer(r"\bassign\s+(.*?)\s*=\s*(.*?);", body, re.S):
        assigns.append((match.group(1).strip(), match.group(2).strip()))
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^{}]*\})|[^(){}]*?)\s*\)", match.group(3))}
        instances.append((cell, name, pins))
    ports = re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body)
    return instances, assigns, ports


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


class Netlist:
    def __init__(self, path, top, functions, rng_values):
        instances, assigns, ports = read_netlist(path, top)
        self.path = path
        self.functions = functions
        self.values = rng_values
        self.driver = {}
        self.registers = {}
        self.leaves = {}
        macros = []
        self.gates = {}
        self.macros = {}
        self.outputs = []
        for cell, name, pins in instances:
            base = SUFFIX.sub("", cell)
            if base in functions:
                for pin, function in functions[base].items():
                    if pin in pins and pins[pin]:
                        self.driver[clean(pins[pin])] = ("gate", base, name, pin, pins)
            elif re.match(r"(DFF|SDF|ICG)", base):
                if re.match(r"(DFF|SDF)", base):
                    self.registers[name] = (base, pins)
                else:
                    self.gates[name] = (base, pins)
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and net:
                        self.driver[clean(net)] = ("leaf", f"{register_key(name)}/{pin}")
            else:
                macros.append((name, pins))
        for left, right in assigns:
            self.driver[clean(left)] = ("assign", clean(right))
        for direction, high, low, name in ports:
            name = name[1:] if name.startswith("\\") else name
            if direction != "input":
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                self.outputs += bits
                continue
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.driver[f"{name}[{bit}]"] = ("leaf", f"{name}[{bit}]")
            else:
                self.driver[name] = ("leaf", name)
        # a macro drives the nets of its pins that nothing else drives; the others are its inputs
        for name, pins in macros:
            self.macros[name] = {}
            for pin, net in pins.items():
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    named = [(bit, f"{name}/{pin}[{len(bits) - 1 - index}]") for index, bit in enumerate(bits)]
                else:
                    named = [(clean(net), f"{name}/{pin}")] if net else []
                for bit, leaf in named:
                    if bit and not bit.startswith(("1'", "0'")) and bit not in self.driver:
                        self.driver[bit] = ("leaf", leaf)
                    elif bit and self.driver.get(bit) != ("leaf", leaf):
                        self.macros[name][leaf] = bit
        # outputs that synthesis left undriven (the tied scan outputs) read as a shared leaf
        for port in self.outputs:
            self.driver.setdefault(port, ("leaf", f"undriven:{port}"))
        self.memo = {}

    def leaf_value(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(WIDTH)
        return self.values[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.memo[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.memo[current] = MASK
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise MapError(f"{self.path}: net {current} has no driver")
            if driver[0] == "leaf":
                self.memo[current] = self.leaf_value(driver[1])
                stack.pop()
                continue
            if driver[0] == "assign":
                source = driver[1]
                if source in self.memo:
                    self.memo[current] = self.memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            _, base, name, pin, pins = driver
            inputs = {p: clean(n) for p, n in pins.items() if p not in OUTPUT_PINS and n}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[base][pin].strip()
            if function in ("0", "1"):
                self.memo[current] = MASK if function == "1" else 0
            else:
                scope = {p: self.memo[n] for p, n in inputs.items()}
                self.memo[current] = eval(python_expression(function), {}, scope) & MASK
            stack.pop()
        return self.memo[net]

    def support(self, net):
        """Leaves of a net's cone."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'"):
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                raise MapError(f"{self.path}: net {current} has no driver")
            if driver[0] == "leaf":
                leaves.add(driver[1])
            elif driver[0] == "assign":
                stack.append(driver[1])
            else:
                stack.extend(clean(n) for p, n in driver[4].items() if p not in OUTPUT_PINS and n)
        return leaves

    def verilog_cone(self, net, prefix, lines, leaves):
        """Assigns of a net's cone with wires named prefix_N; leaves become shared inputs."""
        names = {}
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in names:
                continue
            if current.startswith("1'"):
                names[current] = "1'b1" if current.endswith("1") else "1'b0"
                continue
            driver = self.driver[current]
            if driver[0] == "leaf":
                names[current] = leaves.setdefault(driver[1], f"leaf_{len(leaves)}")
                continue
            if driver[0] == "assign":
                inputs = [driver[1]]
            else:
                inputs = [clean(n) for p, n in driver[4].items() if p not in OUTPUT_PINS and n]
            if not ready:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in names)
                continue
            wire = f"{prefix}_{len(names)}"
            if driver[0] == "assign":
                expression = names[driver[1]]
            else:
                _, base, name, pin, pins = driver
                function = self.functions[base][pin].strip()
                if function in ("0", "1"):
                    expression = f"1'b{function}"
                else:
                    expression = python_expression(function)
                    for input_pin, input_net in pins.items():
                        if input_pin not in OUTPUT_PINS and input_net:
                            expression = re.sub(r"\b" + input_pin + r"\b", names[clean(input_net)], expression)
            lines.append(f"  wire {wire} = {expression};")
            names[current] = wire
        return names[net]


def signature(netlist, net, memo):
    """Structural hash of a net's cone, with leaves by name."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current.startswith("1'"):
            memo[current] = current
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            raise MapError(f"{netlist.path}: net {current} has no driver")
        if driver[0] == "leaf":
            memo[current] = "leaf:" + driver[1]
            stack.pop()
            continue
        if driver[0] == "assign":
            if driver[1] in memo:
                memo[current] = memo[driver[1]]
                stack.pop()
            else:
                stack.append(driver[1])
            continue
        _, base, name, pin, pins = driver
        inputs = [(input_pin, clean(input_net)) for input_pin, input_net in sorted(pins.items())
                  if input_pin not in OUTPUT_PINS and input_net]
        missing = [input_net for _, input_net in inputs if input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        text = base + "." + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in inputs) + ")"
        memo[current] = hashlib.sha1(text.encode()).hexdigest()[:20]
        stack.pop()
    return memo[net]


def equivalence_module(netlist, module, points, memo, leaves):
    """A module of the points' cones, each wire named by its structural hash, so that equal
    structure in the two netlists carries equal names and the equivalence check cuts there."""
    lines = []
    emitted = set()
    for point, net in points:
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            key = signature(netlist, current, memo)
            if key in emitted:
                continue
            if current.startswith("1'"):
                emitted.add(key)
                continue
            driver = netlist.driver[current]
            if driver[0] == "leaf":
                leaves.setdefault(driver[1], f"leaf_{len(leaves)}")
                emitted.add(key)
                continue
            inputs = [driver[1]] if driver[0] == "assign" else \
                [clean(n) for p, n in driver[4].items() if p not in OUTPUT_PINS and n]
            if not ready:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if signature(netlist, n, memo) not in emitted)
                continue
            if driver[0] == "assign":
                expression = wire_name(netlist, driver[1], memo, leaves)
            else:
                _, base, name, pin, pins = driver
                function = netlist.functions[base][pin].strip()
                if function in ("0", "1"):
                    expression = f"1'b{function}"
                else:
                    expression = python_expression(function)
                    for input_pin, input_net in pins.items():
                        if input_pin not in OUTPUT_PINS and input_net:
                            expression = re.sub(r"\b" + input_pin + r"\b",
                                                wire_name(netlist, clean(input_net), memo, leaves), expression)
            lines.append(f"  wire s_{key} = {expression};")
            emitted.add(key)
    outputs = [f"  assign {point_name} = {wire_name(netlist, net, memo, leaves)};" for point_name, net in points]
    return module, lines, outputs


def wire_name(netlist, net, memo, leaves):
    if net.startswith("1'"):
        return "1'b1" if net.endswith("1") else "1'b0"
    driver = netlist.driver[net]
    if driver[0] == "leaf":
        return leaves[driver[1]]
    return "s_" + signature(netlist, net, memo)


def prove_unchanged(base, patched, points, work):
    """Proves the points equal in both netlists: each netlist's cones go to an AIG through yosys,
    and ABC's cec compares the two. Returns ABC's verdict line and the log."""
    leaves = {}
    names = {point: f"point_{index}" for index, point in enumerate(sorted(points))}
    modules = []
    for netlist, side in ((base, 0), (patched, 1)):
        modules.append(equivalence_module(netlist, "eco_cone", [(names[point], points[point][side])
                                                                for point in sorted(points)], {}, leaves))
    inputs = sorted(leaves.values())
    log = ""
    for (module, lines, outputs), side in zip(modules, ("base", "patched")):
        text = [f"module {module}(" + ", ".join(inputs + [names[point] for point in sorted(points)]) + ");"]
        text += [f"  input {wire};" for wire in inputs]
        text += [f"  output {names[point]};" for point in sorted(points)]
        text += lines + outputs + ["endmodule", ""]
        (work / f"{side}.v").write_text("\n".join(text))
        script = (f"read_verilog {work / side}.v; hierarchy -top {module}; proc; techmap; opt_clean; "
                  f"aigmap; opt_clean; write_aiger -zinit {work / side}.aig")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=3600)
        log += result.stdout + result.stderr
        if result.returncode != 0:
            raise MapError(f"yosys could not write the {side} cones:\n{log[-2000:]}")
    # inputs and outputs are matched by order, which both files share
    result = subprocess.run(["yosys-abc", "-c", f"cec -n {work / 'base.aig'} {work / 'patched.aig'}"],
                            capture_output=True, text=True, timeout=3600)
    log += result.stdout + result.stderr
    verdict = [line for line in result.stdout.splitlines() if "equivalent" in line.lower()]
    if result.returncode != 0 or not verdict:
        raise MapError(f"ABC's cec gave no verdict:\n{log[-2000:]}")
    return verdict[-1], log


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def register_keys(netlist):
    keys = {}
    for name in netlist.registers:
        key = register_key(name)
        if key in keys:
            raise MapError(f"{netlist.path}: registers {keys[key]} and {name} differ only in their type suffix")
        keys[key] = name
    return keys


def gate_value(gate, invert, old, leaf):
    other = (~leaf & MASK) if invert else leaf
    return (old & other) if gate == "and2" else (old | other)


def prove(base, patched, register, data_pin, gate, invert, leaf, work):
    """SAT proof that the patched input equals the gate of the old input and the leaf."""
    lines = []
    leaves = {}
    old = base.verilog_cone(clean(base.registers[register][1][data_pin]), "old", lines, leaves)
    new = patched.verilog_cone(clean(patched.registers[register][1][data_pin]), "new", lines, leaves)
    leaf_name = leaves.setdefault(leaf, f"leaf_{len(leaves)}")
    operator = "&" if gate == "and2" else "|"
    other = f"~{leaf_name}" if invert else leaf_name
    inputs = sorted(leaves.values())
    text = ["module eco_check(" + ", ".join(inputs + ["ok"]) + ");"]
    text += [f"  input {wire};" for wire in inputs]
    text += ["  output ok;"] + lines
    text += [f"  assign ok = ({new}) == (({old}) {operator} ({other}));", "endmodule", ""]
    source = work / "eco_check.v"
    source.write_text("\n".join(text))
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; prep -top eco_check; "
                             "sat -prove ok 1 -verify eco_check"],
                            capture_output=True, text=True, timeout=600)
    return result.returncode == 0, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", default="bfp_top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    random.seed(args.seed)

    try:
        functions = read_liberty_functions(args.liberty)
        values = {}
        base = Netlist(args.base, args.top, functions, values)
        patched = Netlist(args.patched, args.top, functions, values)

        # yosys names a register after its cell type too ($_SDFFE_PP1P_ for a reset to 1), so
        # registers are matched without that suffix, and the base's names are written
        base_keys = register_keys(base)
        patched_keys = register_keys(patched)
        patched.registers = {base_keys[key]: patched.registers[name] for key, name in patched_keys.items()
                             if key in base_keys}
        only_base = sorted(set(base_keys) - set(patched_keys))
        only_patched = sorted(set(patched_keys) - set(base_keys))
        if only_base or only_patched:
            raise MapError(f"registers differ: {len(only_base)} only in the base (such as "
                           f"{(only_base or ['-'])[0]}), {len(only_patched)} only in the patched netlist "
                           f"(such as {(only_patched or ['-'])[0]}); the stage maps changes of existing registers only")

        # every point that a netlist's state leaves: register and clock gate inputs, macro
        # inputs and output ports, as {point: (base net, patched net)}
        points = {}
        changed = []
        for name in sorted(base.gates):
            if name not in patched.gates:
                raise MapError(f"clock gate {name} is in the base netlist only")
            for pin, net in base.gates[name][1].items():
                if pin not in OUTPUT_PINS and net:
                    points[(name, pin)] = (clean(net), clean(patched.gates[name][1].get(pin, "")))
        for name in sorted(base.macros):
            for leaf, net in base.macros[name].items():
                if leaf not in patched.macros.get(name, {}):
                    raise MapError(f"macro input {leaf} is in the base netlist only")
                points[tuple(leaf.split("/", 1))] = (net, patched.macros[name][leaf])
        for port in base.outputs:
            points[("port", port)] = (port, port)
        for name in sorted(base.registers):
            base_cell, base_pins = base.registers[name]
            patched_cell, patched_pins = patched.registers[name]
            if SUFFIX.sub("", base_cell) != SUFFIX.sub("", patched_cell):
                raise MapError(f"register {name} changed its cell from {base_cell} to {patched_cell}")
            for pin in sorted(set(base_pins) | set(patched_pins)):
                if pin in OUTPUT_PINS or pin == "CLK":
                    continue
                if pin not in base_pins or pin not in patched_pins:
                    raise MapError(f"register {name} pin {pin} is connected in one netlist only")
                points[(name, pin)] = (clean(base_pins[pin]), clean(patched_pins[pin]))
        for point, (base_net, patched_net) in sorted(points.items()):
            if not patched_net:
                raise MapError(f"{point[0]}/{point[1]} is connected in one netlist only")
            if base.value(base_net) != patched.value(patched_net):
                if point[0] not in base.registers or point[1] == "CLK":
                    raise MapError(f"{point[0]}/{point[1]} changed; the stage maps register data inputs only")
                changed.append(point)
        print(f"points {len(points)} (register, clock gate and macro inputs, output ports), "
              f"changed on random values {len(changed)}")

        # the rest proved unchanged, so that a change that random values miss stops the stage
        work = pathlib.Path(tempfile.mkdtemp(prefix="eco_map_"))
        unchanged = {point: nets for point, nets in points.items() if point not in changed}
        verdict, log = prove_unchanged(base, patched, unchanged, work)
        (work / "eco_equiv.log").write_text(log)
        if "not equivalent" in verdict.lower() or "are equivalent" not in verdict.lower():
            raise MapError(f"points equal on random values are not proved equal: {verdict.strip()} "
                           f"(ABC log in {work})")
        print(f"proved unchanged {len(unchanged)} points: {verdict.strip()}")

        rows = []
        for name, pin in changed:
            old = base.value(clean(base.registers[name][1][pin]))
            new = patched.value(clean(patched.registers[name][1][pin]))
            leaves = sorted(patched.support(clean(patched.registers[name][1][pin])))
            fit = None
            for leaf in leaves:
                for gate, invert in TEMPLATES:
                    if gate_value(gate, invert, old, values[leaf]) == new:
                        fit = (gate, invert, leaf)
                        break
                if fit:
                    break
            if not fit:
                raise MapError(f"register {name}: the new {pin} input is no AND2 or OR2 of the old one "
                               f"and one of its {len(leaves)} cone inputs")
            gate, invert, leaf = fit
            proved, log = prove(base, patched, name, pin, gate, invert, leaf, work)
            if not proved:
                raise MapError(f"register {name}: the fit {gate} with {'~' if invert else ''}{leaf} "
                               f"held on random values and failed the proof:\n{log[-2000:]}")
            # a register leaf goes by the base's full name, which the routed database keeps
            owner, _, leaf_pin = leaf.rpartition("/")
            if owner in base_keys:
                leaf = f"{base_keys[owner]}/{leaf_pin}"
            rows.append((name, pin, gate, leaf, "inverted" if invert else "direct"))
            print(f"{name}/{pin}: {gate}({pin}, {'~' if invert else ''}{leaf}), proved")

        with open(args.out, "w") as handle:
            handle.write("# register\tpin\tgate\tleaf\tpolarity (written by scripts/eco_map.py)\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        if not rows:
            raise MapError("the patched netlist changes no register")
    except MapError as error:
        print(f"eco map: FAIL: {error}")
        return 1
    print(f"eco map: {len(rows)} registers mapped, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
