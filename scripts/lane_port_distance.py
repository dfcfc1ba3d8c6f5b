#!/usr/bin/env python3
"""Distance from each lane copy's top-side port registers to the lane pins they drive or read."""
import argparse
import os
import pathlib
import shutil
import sys

try:
    import odb
except ImportError:
    odb = None

LANE_PORTS = {"u_lane_nw": "u_lane_port_nw", "u_lane_ne": "u_lane_port_ne",
              "u_lane_sw": "u_lane_port_sw", "u_lane_se": "u_lane_port_se"}
PORT_REGISTERS = 267
DISTANCE_LIMIT_UM = 30.0
LOGIC_LEVELS = 3

# Clock and test pins are exempt from the port registers, since the plan registers neither.
EXEMPT_PINS = ("clk", "scan_mode", "scan_en", "scan_in", "scan_out")


class LaneCopy:
    def __init__(self, lane, port):
        self.lane = lane
        self.port = port
        self.registers = []
        self.measured = []
        self.through_logic = []
        self.without_pin = []
        self.unlinked = []
        self.unplaced = []
        self.other_lane = []


def mean(rows):
    return sum(row[0] for row in rows) / len(rows) if rows else None


def read_block(path):
    if not pathlib.Path(path).is_file():
        raise SystemExit(f"lane_port_distance: cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise SystemExit(f"lane_port_distance: cannot read {path}")
    block = database.getChip().getBlock()
    if block is None:
        raise SystemExit(f"lane_port_distance: no block in {path}")
    return block


def signal_terms(master):
    terms = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    inputs = [mterm for mterm in terms if mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in terms if mterm.getIoType() == "OUTPUT"]
    return inputs, outputs


class Netlist:
    """Cell kinds by master, and the walk through combinational cells."""

    def __init__(self, block):
        self.lanes = {block.findInst(lane) for lane in LANE_PORTS} - {None}
        self.kinds = {}

    def kind(self, inst):
        master = inst.getMaster()
        name = master.getName()
        if name not in self.kinds:
            inputs, outputs = signal_terms(master)
            if master.isBlock() or not master.isCore():
                self.kinds[name] = "other"
            elif master.isSequential():
                self.kinds[name] = "flop" if master.findMTerm("D") is not None else "sequential"
            elif len(inputs) == 1 and len(outputs) == 1:
                self.kinds[name] = "repeater"
            elif inputs and outputs:
                self.kinds[name] = "logic"
            else:
                self.kinds[name] = "other"
        return self.kinds[name]

    def lane_pin(self, iterm):
        if iterm.getInst() not in self.lanes:
            return None
        name = iterm.getMTerm().getName()
        if name.split("[")[0] in EXEMPT_PINS:
            return None
        return iterm

    def walk(self, start, forward, levels):
        """Lane pins reached from a net through buffers and inverters, and up to levels of other logic."""
        found = {}
        best = {start.getId(): 0}
        queue = [(start, 0)]
        while queue:
            net, used = queue.pop()
            if best.get(net.getId(), used) < used:
                continue
            terms = [iterm for iterm in net.getITerms()
                     if (iterm.isInputSignal() if forward else iterm.isOutputSignal())]
            for iterm in terms:
                pin = self.lane_pin(iterm)
                if pin is not None:
                    key = pin.getInst().getName(), pin.getMTerm().getName()
                    if used < found.get(key, (levels + 1, None))[0]:
                        found[key] = (used, pin)
                    continue
                inst = iterm.getInst()
                kind = self.kind(inst)
                if kind not in ("repeater", "logic"):
                    continue
                cost = used + (kind == "logic")
                if cost > levels:
                    continue
                for next_term in inst.getITerms():
                    if next_term.getSigType() in ("POWER", "GROUND") or next_term.getNet() is None:
                        continue
                    if (next_term.isOutputSignal() if forward else next_term.isInputSignal()):
                        net_next = next_term.getNet()
                        if cost < best.get(net_next.getId(), levels + 1):
                            best[net_next.getId()] = cost
                            queue.append((net_next, cost))
        return found


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def register_terms(inst):
    data = inst.findITerm("D")
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return data, outputs


def pins_of(netlist, inst, levels):
    data, outputs = register_terms(inst)
    found = {}
    if data is not None and data.getNet() is not None:
        found.update(netlist.walk(data.getNet(), False, levels))
    for output in outputs:
        for key, value in netlist.walk(output.getNet(), True, levels).items():
            if value[0] < found.get(key, (levels + 1, None))[0]:
                found[key] = value
    return found


def measure(block):
    """LaneCopy records for the four lane copies, keyed by lane instance."""
    dbu = block.getDbUnitsPerMicron()
    netlist = Netlist(block)
    copies = {lane: LaneCopy(lane, port) for lane, port in LANE_PORTS.items()}
    prefixes = {port + ".": copies[lane] for lane, port in LANE_PORTS.items()}
    for inst in block.getInsts():
        name = inst.getName()
        copy = next((copy for prefix, copy in prefixes.items() if name.startswith(prefix)), None)
        if copy is None or netlist.kind(inst) != "flop":
            continue
        copy.registers.append(name)
        if not inst.isPlaced():
            copy.unplaced.append(name)
            continue
        rows = copy.measured
        found = pins_of(netlist, inst, 0)
        if not found:
            copy.without_pin.append(name)
            rows = copy.through_logic
            found = pins_of(netlist, inst, LOGIC_LEVELS)
        if not found:
            copy.unlinked.append(name)
            continue

        # A register that reaches more than one pin is judged by its farthest one.
        x, y = centre(inst.getBBox())
        farthest = None
        for (lane, pin_name), (_, iterm) in found.items():
            if lane != copy.lane:
                copy.other_lane.append((name, f"{lane}/{pin_name}"))
                continue
            pin_x, pin_y = centre(iterm.getBBox())
            distance = (abs(pin_x - x) + abs(pin_y - y)) / dbu
            if farthest is None or distance > farthest[0]:
                farthest = (distance, name, f"{lane}/{pin_name}")
        if farthest is None:
            copy.unlinked.append(name)
        else:
            rows.append(farthest)
    return copies


def describe(copy):
    lines = [f"{copy.lane} ({copy.port}): {len(copy.registers)} registers, {len(copy.measured)} measured "
             f"through buffers and inverters, {len(copy.without_pin)} without a lane pin that way"]
    if copy.measured:
        largest = max(copy.measured)
        lines.append(f"  largest {largest[0]:.1f} um ({largest[1]} to {largest[2]}), "
                     f"mean {mean(copy.measured):.1f} um")
    if copy.through_logic:
        largest = max(copy.through_logic)
        lines.append(f"  through up to {LOGIC_LEVELS} levels of logic: {len(copy.through_logic)} registers, "
                     f"largest {largest[0]:.1f} um ({largest[1]} to {largest[2]}), "
                     f"mean {mean(copy.through_logic):.1f} um")
    for row in sorted(copy.through_logic, reverse=True):
        lines.append(f"    {row[1]} to {row[2]}: {row[0]:.1f} um")
    lines.append(f"  no lane pin within {LOGIC_LEVELS} levels of logic: {len(copy.unlinked)} registers")
    for name in copy.unlinked:
        lines.append(f"    {name}")
    if copy.unplaced:
        lines.append(f"  not placed: {len(copy.unplaced)} registers, such as {copy.unplaced[0]}")
    for name, pin in copy.other_lane:
        lines.append(f"  {name} reaches {pin}, a pin of another lane")
    return lines


def main():
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            raise SystemExit("lane_port_distance: needs openroad for its Python odb module")
        os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", "-no_init", "-threads", "1", __file__]
                 + sys.argv[1:])

    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/bfp_top/results/asap7/bfp_top/base/6_final.odb")
    parser.add_argument("--list", help="file for every register's distance and pin")
    args = parser.parse_args()

    block = read_block(args.odb)
    copies = measure(block)
    print(f"database: {args.odb}")
    missing = [lane for lane in LANE_PORTS if block.findInst(lane) is None]
    for lane in missing:
        print(f"MISS {lane} is not in the database")
    for copy in copies.values():
        print("\n".join(describe(copy)))
    if args.list:
        with open(args.list, "w") as listing:
            for copy in copies.values():
                for distance, register, pin in sorted(copy.measured + copy.through_logic, reverse=True):
                    listing.write(f"{copy.lane} {distance:.3f} {register} {pin}\n")
                for register in copy.unlinked:
                    listing.write(f"{copy.lane} none {register}\n")
    if missing or any(not copy.measured for copy in copies.values()):
        print("LANE PORT DISTANCE: not measured in every lane copy")
        return 1
    met = [copy.lane for copy in copies.values()
           if max(copy.measured + copy.through_logic)[0] <= DISTANCE_LIMIT_UM and not copy.unlinked]
    print(f"aim of {DISTANCE_LIMIT_UM:.0f} um at most met by {len(met)} of {len(copies)} lane copies"
          + (f" ({', '.join(met)})" if met else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
