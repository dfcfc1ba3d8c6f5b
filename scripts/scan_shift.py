#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SRAM_MODEL = FLOW_HOME / "platforms/asap7/verilog/fakeram_256x64.v"
PLL_MODEL = ROOT / "views/bfp_pll_model.sv"
FLAVOURS = ["R", "L", "SL"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
# spare flops of the metal-only ECOs, which stay off the chains
SPARE = re.compile(r"^\\?spare_")

LEVELS = {
    "lane": {"module": "bfp_lane", "chains": 4, "clocks": ["clk"]},
    "top": {"module": "bfp_top", "chains": 22, "clocks": ["scan_clk", "ref_clk", "fab_clk"]},
}
LANE_CHAINS = 4
PERIOD_NS = 10
MARGIN = 64


class ScanError(Exception):
    pass


# netlist reading

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].split()[0]
    return text


def split_top_level(text, separator=","):
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def expression_bits(text, widths):
    """Nets of a connection, least significant bit first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in reversed(split_top_level(text[1:-1])):
            bits.extend(expression_bits(part, widths))
        return bits
    if re.fullmatch(r"\d+'[bB][01xz]+", text):
        value = text.split("'")[1][1:]
        return [f"1'b{bit}" for bit in reversed(value)]
    name = net_name(text)
    if name in widths:
        return [f"{name}[{bit}]" for bit in range(widths[name])]
    return [name]


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
            if "".join(current[-9:]) == "endmodule":
                yield "endmodule"
                current = []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ScanError(f"{path}: cannot read ({error.strerror})")
    modules = {}
    module = None
    for statement in statements(text):
        if not statement:
            continue
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            module = Module(name)
            modules[name] = module
            continue
        if statement == "endmodule":
            module = None
            continue
        if module is None:
            raise ScanError(f"{path}: statement outside a module: {statement[:60]}")
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            kind, _, high, low, names = match.groups()
            for name in split_top_level(names):
                name = net_name(name)
                if high is not None:
                    module.widths[name] = abs(int(high) - int(low)) + 1
                if kind != "wire":
                    module.ports[name] = kind
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            left_bits = expression_bits(left, module.widths)
            right_bits = expression_bits(right, module.widths)
            if len(left_bits) != len(right_bits):
                raise ScanError(f"{path}: unequal widths in '{statement[:80]}'")
            module.assigns.extend(zip(left_bits, right_bits))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ScanError(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for connection in split_top_level(body):
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin_match:
                raise ScanError(f"{path}: unparsed connection '{connection[:60]}' of {name.strip()}")
            pins[pin_match.group(1)] = pin_match.group(2)
        module.instances.append((cell, net_name(name), pins))
    if not modules:
        raise ScanError(f"{path}: no module")
    return modules


def cell_directions(files):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    for path in files:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            body = match.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)[;)]", body):
                names.update(part.split()[-1] for part in declaration.group(1).split(",") if part.strip())
            outputs[match.group(1)] = names
    return outputs


# chain tracing

class Level:
    """A module with its drivers, and the chains of any block inside it."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.scan_flops = 0
        self.spare_flops = 0
        self.plain_flops = []
        for cell, name, pins in module.instances:
            if PHYSICAL.match(cell):
                continue
            if re.match(r"SDF[HL]", cell) and SPARE.match(name):
                self.spare_flops += 1
            elif re.match(r"SDF[HL]", cell):
                self.scan_flops += 1
            elif re.match(r"DFF", cell):
                self.plain_flops.append(name)
            elif cell in blocks:
                self.scan_flops += blocks[cell].scan_flops
                self.spare_flops += blocks[cell].spare_flops
                self.plain_flops += [f"{name}/{flop}" for flop in blocks[cell].plain_flops]
            if cell in blocks:
                cell_outputs = {port for port, kind in blocks[cell].module.ports.items() if kind == "output"}
                widths = blocks[cell].module.widths
            elif cell in outputs:
                cell_outputs = outputs[cell]
                widths = {}
            else:
                raise ScanError(f"{module.name}: no model for cell {cell} ({name})")
            for pin, expression in pins.items():
                if pin not in cell_outputs:
                    continue
                bits = expression_bits(expression, module.widths)
                for index, net in enumerate(bits):
                    pin_bit = f"{pin}[{index}]" if pin in widths else pin
                    self.add_driver(net, ("cell", cell, name, pin_bit, pins))
        for left, right in module.assigns:
            self.add_driver(left, ("assign", right))

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise ScanError(f"{self.module.name}: net {net} has several drivers")
        self.drivers[net] = driver

    def pin_net(self, pins, pin_bit, cell):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if match and cell in self.blocks:
            bits = expression_bits(pins.get(match.group(1), ""), self.module.widths)
            index = int(match.group(2))
            return bits[index] if index < len(bits) else None
        expression = pins.get(pin_bit)
        if expression is None:
            return None
        bits = expression_bits(expression, self.module.widths)
        return bits[0] if len(bits) == 1 else None

    def trace(self, chain):
        """Flops and inversions from scan_in[chain] to scan_out[chain], output end first."""
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net == f"scan_in[{chain}]":
                return flops, inversions
            if net in seen:
                raise ScanError(f"{self.module.name} chain {chain}: loop at net {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                if self.module.ports.get(net.split("[")[0]) == "input":
                    raise ScanError(f"{self.module.name} chain {chain}: reaches input {net}")
                raise ScanError(f"{self.module.name} chain {chain}: net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin, pins = driver
            if cell in self.blocks:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise ScanError(f"{self.module.name} chain {chain}: passes {name} pin {pin}")
                inner = int(match.group(1))
                inner_flops, inner_inversions = self.blocks[cell].trace(inner)
                flops.extend(f"{name}/{flop}" for flop in inner_flops)
                inversions += inner_inversions
                net = self.pin_net(pins, f"scan_in[{inner}]", cell)
            elif re.match(r"SDF[HL]", cell) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = self.pin_net(pins, "SI", cell)
            elif re.match(r"(BUF|HB|CKBUF)", cell) and pin == "Y":
                net = self.pin_net(pins, "A", cell)
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inversions += 1
                net = self.pin_net(pins, "A", cell)
            else:
                raise ScanError(f"{self.module.name} chain {chain}: passes {cell} {name} pin {pin}")
            if net is None:
                raise ScanError(f"{self.module.name} chain {chain}: {name} has an unconnected input")


# simulation

def model_files(work):
    """Run-time copies of the kit's cell models in all three flavours."""
    if not STDCELL.is_dir():
        raise ScanError(f"{STDCELL}: no cell models")
    files = []
    for flavour in FLAVOURS:
        for source in CELL_FILES:
            text = (STDCELL / source).read_text()
            # Flops get 100 ps from clock to output, so that no flop behind a deeper
            # zero-delay clock branch sees its neighbour's new value on the same edge.
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.1 (\2, \3);", text, flags=re.M)
            if flavour != "R":
                text = re.sub(r"\b(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            target = work / "cells" / f"{pathlib.Path(source).stem}_{flavour}.v"
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            files.append(target)
    for model in (SRAM_MODEL, PLL_MODEL):
        if not model.is_file():
            raise ScanError(f"{model}: missing model")

    # Icarus cannot parse the SRAM's specify block, which holds no delays. The kit's
    # model also ORs a write into the old word, which is corrected here, and prints a
    # line for every access at an unknown address, which shifting makes on every cycle.
    sram = work / "cells" / SRAM_MODEL.name
    text, count = re.subn(r"\bspecify\b.*?\bendspecify\b", "", SRAM_MODEL.read_text(), flags=re.S)
    text, fixed = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    text, quiet = re.subn(r"\$display\(\"warning: [^;]*;", ";", text)
    if count != 1 or fixed != 1 or quiet != 1:
        raise ScanError(f"{SRAM_MODEL}: not the expected model")
    sram.write_text(text)
    files += [sram, PLL_MODEL]
    return files


def physical_stubs(work, modules):
    cells = sorted({cell for module in modules for cell, _, _ in module.instances if PHYSICAL.match(cell)})
    path = work / "cells" / "physical.v"
    path.write_text("".join(f"module {cell};\nendmodule\n" for cell in cells))
    return path


def lane_stand_in(work, top):
    """Lane with the pins that the top connects, whose chains are wires."""
    widths = {}
    for cell, _, pins in top.instances:
        if cell == "bfp_lane":
            for pin, expression in pins.items():
                widths[pin] = max(widths.get(pin, 1), len(expression_bits(expression, top.widths)))
    if "scan_in" not in widths or "scan_out" not in widths:
        raise ScanError(f"{top.name}: no lane with scan pins")
    ports = []
    for pin, width in sorted(widths.items()):
        direction = "output" if pin == "scan_out" else "input"
        ports.append(f"  {direction} [{width - 1}:0] {pin}")
    path = work / "bfp_lane_stand_in.v"
    path.write_text(
        "// Lane stand-in for the top's scan run: each chain is a wire, other pins are left open\n"
        "module bfp_lane (\n" + ",\n".join(ports) + "\n);\n"
        "  assign scan_out = scan_in;\n"
        "endmodule\n")
    return path


def patterns(chains, cycles):
    """Per chain: a header with the chain number, then 0011 repeated."""
    result = {}
    for chain in chains:
        header = [1, 1, 1, 0, 1] + [(chain >> bit) & 1 for bit in range(5)] + [1, 0, 0, 0]
        body = [(index // 2) % 2 for index in range(cycles)]
        result[chain] = (header + body)[:cycles]
    return result


def write_bench(work, module, level, cycles, stimulus_path):
    config = LEVELS[level]
    chains = config["chains"]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, kind in module.ports.items():
        width = module.widths.get(port, 1)
        declaration = f"[{width - 1}:0] " if port in module.widths else ""
        if kind == "input":
            lines.append(f"  reg {declaration}{port} = '0;")
        else:
            lines.append(f"  wire {declaration}{port};")
        connections.append(f"    .{port}({port})")
    lines += [
        f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
        "  reg shift_clk = 1'b0;",
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // every clock of the level is the shift clock",
    ]
    for clock in config["clocks"]:
        lines.append(f"  always @* {clock} = shift_clk;")
    half = PERIOD_NS // 2
    lines += [
        "",
        "  // drive after the falling edge, sample before the rising edge",
        "  initial begin",
        f"    $readmemb(\"{stimulus_path}\", stimulus);",
        "    scan_mode = 1'b1;",
        "    scan_en = 1'b1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      shift_clk = 1'b1;",
        f"      #{half};",
        "      shift_clk = 1'b0;",
        "      #2;",
        "      scan_in = stimulus[cycle];",
        "      #2;",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        f"      #{half - 4};",
        "    end",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = work / "scan_shift_tb.v"
    path.write_text("\n".join(lines))
    return path


def measure(sent, seen):
    """Shift length and inversion under which the chain output repeats its input."""
    cycles = len(sent)
    for length in range(cycles - 16):
        for inversion in (0, 1):
            if all(seen[cycle] == sent[cycle - length] ^ inversion for cycle in range(length, cycles)):
                return length, inversion
    return None, None


def simulate(work, files, module, level, chains, cycles, timeout):
    sent = patterns(range(LEVELS[level]["chains"]), cycles)
    stimulus = work / "stimulus.txt"
    with stimulus.open("w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(LEVELS[level]["chains"]))) + "\n")
    bench = write_bench(work, module, level, cycles, stimulus)
    binary = work / "scan_shift.vvp"
    build_log = work / "build.log"
    run_log = work / "run.log"
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} not found")
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + [str(f) for f in files] + [str(bench)]
    with build_log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise ScanError(f"iverilog failed, see {build_log}")
    with run_log.open("w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", str(binary)], stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"simulation ran past {timeout} s, see {run_log}")
    if result.returncode != 0:
        raise ScanError(f"vvp failed, see {run_log}")
    seen = {chain: [None] * cycles for chain in chains}
    lines = run_log.read_text().splitlines()
    if "DONE" not in lines:
        raise ScanError(f"simulation did not finish, see {run_log}")
    count = 0
    width = LEVELS[level]["chains"]
    for line in lines:
        match = re.fullmatch(r"OUT (\d+) ([01xzXZ]+)", line)
        if not match:
            continue
        cycle, bits = int(match.group(1)), match.group(2)
        if len(bits) != width:
            raise ScanError(f"unparsed output line '{line}'")
        count += 1
        for chain in chains:
            bit = bits[width - 1 - chain]
            seen[chain][cycle] = int(bit) if bit in "01" else None
    if count != cycles:
        raise ScanError(f"{count} output lines for {cycles} cycles, see {run_log}")
    return {chain: measure(sent[chain], seen[chain]) for chain in chains}


# check

def parse_chains(text, level):
    chains = set()
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            chains.update(range(int(first), int(last) + 1))
        else:
            chains.add(int(part))
    limit = LEVELS[level]["chains"]
    if not chains or min(chains) < 0 or max(chains) >= limit:
        raise ScanError(f"chains {text} outside 0 to {limit - 1}")
    return sorted(chains)


def run_check(netlist, level, chains, lane_netlist, stand_in, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    top_name = LEVELS[level]["module"]
    modules = read_netlist(netlist)
    if top_name not in modules:
        raise ScanError(f"{netlist}: no module {top_name}")
    module = modules[top_name]
    files = model_files(work)
    outputs = cell_directions(files)
    blocks = {}
    sim_files = list(files)
    all_modules = list(modules.values())

    if level == "top":
        if lane_netlist:
            lane_modules = read_netlist(lane_netlist)
            if "bfp_lane" not in lane_modules:
                raise ScanError(f"{lane_netlist}: no module bfp_lane")
            blocks["bfp_lane"] = Level(lane_modules["bfp_lane"], outputs, {})
            all_modules += list(lane_modules.values())
            sim_files.append(pathlib.Path(lane_netlist))
        elif stand_in:
            stand_in_path = lane_stand_in(work, module)
            stand_in_module = Module("bfp_lane")
            stand_in_module.ports = {"scan_in": "input", "scan_out": "output"}
            stand_in_module.widths = {"scan_in": LANE_CHAINS, "scan_out": LANE_CHAINS}
            stand_in_module.assigns = [(f"scan_out[{bit}]", f"scan_in[{bit}]") for bit in range(LANE_CHAINS)]
            blocks["bfp_lane"] = Level(stand_in_module, outputs, {})
            sim_files.append(stand_in_path)
        else:
            raise ScanError("the top needs --lane-netlist or --lane-stand-in")

    level_view = Level(module, outputs, blocks)
    found = {}
    problems = {}
    for chain in chains:
        try:
            found[chain] = level_view.trace(chain)
        except ScanError as error:
            problems[chain] = str(error)

    longest = max([len(flops) for flops, _ in found.values()] + [0])
    cycles = longest + MARGIN
    sim_files.append(physical_stubs(work, all_modules))
    sim_files.append(pathlib.Path(netlist))
    measured = simulate(work, sim_files, module, level, chains, cycles, timeout)

    print(f"{'chain':>5} {'netlist':>8} {'inverts':>8} {'measured':>9} {'inverts':>8}  result")
    failures = 0
    for chain in chains:
        length, inversion = measured[chain]
        length_text = "none" if length is None else str(length)
        inversion_text = "-" if inversion is None else str(inversion)
        if chain in problems:
            print(f"{chain:>5} {'broken':>8} {'-':>8} {length_text:>9} {inversion_text:>8}  FAIL {problems[chain]}")
            failures += 1
            continue
        flops, inversions = found[chain]
        ok = length == len(flops) and inversion == inversions % 2
        print(f"{chain:>5} {len(flops):>8} {inversions % 2:>8} {length_text:>9} {inversion_text:>8}  {'pass' if ok else 'FAIL'}")
        if not ok:
            failures += 1
    print(f"{len(chains)} chains simulated for {cycles} shift cycles in {work}")

    # every flop on a chain
    if level_view.plain_flops:
        print(f"FAIL: {len(level_view.plain_flops)} flops without scan, such as {level_view.plain_flops[0]}")
        failures += 1
    if len(chains) == LEVELS[level]["chains"] and not problems:
        on_chains = sum(len(flops) for flops, _ in found.values())
        spares_on_chains = [flop for flops, _ in found.values() for flop in flops
                            if SPARE.match(flop.split("/")[-1])]
        print(f"scan flops in the netlist {level_view.scan_flops}, on the chains {on_chains}")
        print(f"spare flops, counted apart and kept off the chains: {level_view.spare_flops}")
        if spares_on_chains:
            print(f"FAIL: {len(spares_on_chains)} spare flops are on a chain, such as {spares_on_chains[0]}")
            failures += 1
        elif on_chains != level_view.scan_flops:
            print(f"FAIL: {level_view.scan_flops - on_chains} scan flops are on no chain")
            failures += 1
    return failures


def plant_faults(netlist, folder):
    """Two copies of a lane netlist, each with one fault on the middle flop of chain 0."""
    modules = read_netlist(netlist)
    if "bfp_lane" not in modules:
        raise ScanError(f"{netlist}: no module bfp_lane")
    module = modules["bfp_lane"]
    level = Level(module, cell_directions(model_files(folder)), {})
    flops, _ = level.trace(0)
    if len(flops) < 3:
        raise ScanError("self-test: chain 0 is too short for a planted fault")
    victim = flops[len(flops) // 2]
    pins = next(pins for _, name, pins in module.instances if name == victim)
    text = pathlib.Path(netlist).read_text()
    instance = re.compile(r"(\s" + re.escape(victim) + r"\s*\()([^;]*?)(\);)", re.S)
    match = instance.search(text)
    if not match or "SE" not in pins or "QN" not in pins:
        raise ScanError(f"self-test: cannot plant a fault on {victim}")
    faults = []

    # The flop captures its functional input while the chain shifts.
    body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(2))
    path = folder / "scan_enable_low.v"
    path.write_text(text[:match.start(2)] + body + text[match.end(2):])
    faults.append((f"{victim} has its scan enable tied low", path))

    # The chain is stitched around the flop, which is then on no chain.
    body = re.sub(r"\.QN\([^)]*\)", ".QN(planted_open)", match.group(2))
    faulty = text[:match.start(2)] + body + text[match.end(2):]
    closing = faulty.rindex("endmodule")
    bypass = f" assign {pins['QN'].strip()} = {pins['SI'].strip()} ;\n"
    path = folder / "flop_bypassed.v"
    path.write_text(faulty[:closing] + bypass + faulty[closing:])
    faults.append((f"chain 0 bypasses {victim}", path))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog of the level, with its chains")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--chains", help="chain numbers, such as 0-3 or 16-21 (default: every chain of the level)")
    parser.add_argument("--lane-netlist", help="top: the lane's netlist, simulated inside the top")
    parser.add_argument("--lane-stand-in", action="store_true", help="top: lanes as wires from scan_in to scan_out")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan"), help="run folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies of a lane netlist and expect each to fail")
    args = parser.parse_args()

    work = pathlib.Path(args.work) / args.level
    try:
        chains = parse_chains(args.chains or f"0-{LEVELS[args.level]['chains'] - 1}", args.level)
        if args.self_test:
            if args.level != "lane":
                raise ScanError("the self-test runs on a lane netlist")
            folder = pathlib.Path(args.work) / "self_test"
            folder.mkdir(parents=True, exist_ok=True)
            caught = 0
            faults = plant_faults(args.netlist, folder)
            for index, (fault, path) in enumerate(faults):
                print(f"self-test: {fault}")
                failures = run_check(path, "lane", chains, None, False, folder / f"fault_{index}", args.timeout)
                if failures:
                    caught += 1
                else:
                    print("the planted fault was not found")
            if caught != len(faults):
                print(f"SCAN SELF-TEST FAIL: {len(faults) - caught} of {len(faults)} planted faults passed")
                return 1
            print(f"SCAN SELF-TEST PASS: each of {len(faults)} planted faults failed the check")
            return 0
        failures = run_check(args.netlist, args.level, chains, args.lane_netlist, args.lane_stand_in, work, args.timeout)
    except (ScanError, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FAIL: {error}")
        return 1
    if failures:
        print(f"SCAN FAIL: {failures} finding(s) on {len(chains)} chains")
        return 1
    print(f"SCAN PASS: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
