#!/usr/bin/env python3
"""Keep-out around the PLL on the routed top: the cell halo and no signal wiring over it on M1 to M7."""
import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

try:
    import odb
except ImportError:
    odb = None

PLL = "u_pll"
PLL_MASTER = "bfp_pll"
HALO_UM = 5.0
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY = ("POWER", "GROUND")

# A wire of one of the PLL's own nets may enter the body this close to that net's pin.
PIN_ACCESS_UM = 0.25


class CheckError(Exception):
    pass


def box_of(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def clip(a, b):
    return max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])


def grow(box, amount):
    return box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount


def gap(a, b):
    """Distance between two boxes along the axis that separates them most; negative when they overlap."""
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def side_of(box, body):
    """The side of the PLL body that a box faces."""
    distances = {"west": body[0] - box[2], "east": box[0] - body[2],
                 "south": body[1] - box[3], "north": box[1] - body[3]}
    return max(distances, key=distances.get)


def read_block(path):
    if not pathlib.Path(path).is_file():
        raise CheckError(f"cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise CheckError(f"cannot read {path}")
    block = database.getChip().getBlock()
    if block is None:
        raise CheckError(f"no block in {path}")
    return block


def find_pll(block):
    pll = block.findInst(PLL)
    if pll is None:
        raise CheckError(f"no instance {PLL} in the database")
    if pll.getMaster().getName() != PLL_MASTER:
        raise CheckError(f"{PLL} is a {pll.getMaster().getName()}, not a {PLL_MASTER}")
    if not pll.isPlaced():
        raise CheckError(f"{PLL} is not placed")
    return pll


def placed_box(inst, shape):
    transform = inst.getTransform()
    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def pll_pins(pll):
    """{pin name: [(layer, box)]} of the placed PLL."""
    pins = {}
    for mterm in pll.getMaster().getMTerms():
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is not None:
                    pins.setdefault(mterm.getName(), []).append(
                        (shape.getTechLayer().getName(), placed_box(pll, shape)))
    return pins


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def check_halo(block, pll, dbu, figures, misses):
    body = box_of(pll.getBBox())
    halo = grow(body, round(HALO_UM * dbu))
    nearest = {}
    inside_halo = []
    count = 0
    for inst in block.getInsts():
        if inst == pll or not inst.isPlaced():
            continue
        count += 1
        box = box_of(inst.getBBox())
        distance = gap(box, body) / dbu
        side = side_of(box, body)
        if side not in nearest or distance < nearest[side][0]:
            nearest[side] = (distance, inst.getName(), inst.getMaster().getName())
        if overlaps(box, halo):
            inside_halo.append((distance, inst.getName()))
    if count == 0:
        raise CheckError("the database has no placed instance besides the PLL")

    figures["instances measured"] = str(count)
    for side in ("north", "east", "south", "west"):
        if side in nearest:
            distance, name, master = nearest[side]
            figures[f"nearest instance, {side} side (um)"] = f"{distance:.3f} ({name}, {master})"
    closest = min(nearest.values())
    figures["nearest instance to the PLL edge (um)"] = f"{closest[0]:.3f} ({closest[1]}, {closest[2]})"
    if inside_halo:
        inside_halo.sort()
        misses.append(f"halo: {plural(len(inside_halo), 'instance')} inside the {HALO_UM} um halo of {PLL}, "
                      f"nearest {inside_halo[0][1]} at {inside_halo[0][0]:.3f} um")


def via_label(via):
    return f"via {via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"


def wire_shapes(wire):
    """(label, box) of every segment and via of a routed net; a via is named by its two metals."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield via_label(via), box
            else:
                yield item.layer.getName(), box


def check_wires(block, pll, dbu, figures, misses):
    body = box_of(pll.getBBox())
    access = round(PIN_ACCESS_UM * dbu)
    reach = {}
    for iterm in pll.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in SUPPLY:
            for _, box in pll_pins(pll).get(iterm.getMTerm().getName(), []):
                reach.setdefault(net.getName(), []).append(grow(box, access))

    routed = 0
    over = Counter()
    at_pins = Counter()
    examples = {}
    for net in block.getNets():
        if net.getSigType() in SUPPLY or net.getWire() is None:
            continue
        routed += 1
        for label, box in wire_shapes(net.getWire()):
            if not overlaps(box, body):
                continue
            if any(inside(clip(box, body), allowed) for allowed in reach.get(net.getName(), [])):
                at_pins[label] += 1
                continue
            over[label] += 1
            examples.setdefault(label, net.getName())
    if routed == 0:
        raise CheckError("no signal net has routed wires, the database is not routed")
    figures["signal nets with routed wires"] = str(routed)
    figures["signal wire shapes over the PLL, by layer"] = ", ".join(
        f"{label} {count}" for label, count in sorted(over.items())) or "none"
    figures["wire shapes of the PLL's own nets at its pins, by layer"] = ", ".join(
        f"{label} {count}" for label, count in sorted(at_pins.items())) or "none"
    for label, count in sorted(over.items()):
        misses.append(f"wires: {count} signal wire shapes ({label}) lie over {PLL}, such as on {examples[label]}")


def check_special(block, pll, figures, misses):
    """Special wiring over the PLL: none for signal nets, and for the supplies only the PLL's own straps."""
    body = box_of(pll.getBBox())
    pins = pll_pins(pll)
    stripes = {}
    for iterm in pll.getITerms():
        pin = iterm.getMTerm().getName()
        net = iterm.getNet().getName() if iterm.getNet() is not None else pin
        stripes.setdefault(net, []).extend(pins.get(pin, []))

    signal = Counter()
    supply = Counter()
    stray = []
    for net in block.getNets():
        is_supply = net.getSigType() in SUPPLY
        own = [box for layer, box in stripes.get(net.getName(), []) if layer == "M7"]
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = box_of(sbox)
                if not overlaps(box, body):
                    continue
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    label = via_label(via)
                    x, y = sbox.getViaXY()
                    parts = [(b.getTechLayer().getName(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y))
                             for b in via.getBoxes()
                             if b.getTechLayer() is not None and b.getTechLayer().getType() == "ROUTING"]
                else:
                    label = sbox.getTechLayer().getName()
                    parts = [(label, box)]
                if not is_supply:
                    signal[label] += 1
                    stray.append(f"{net.getName()} ({label})")
                    continue
                supply[f"{net.getName()} {label}"] += 1
                for layer, part in parts:
                    if layer not in BLOCKED_LAYERS or not overlaps(part, body):
                        continue
                    # Supply metal below M8 may only be the landing on the PLL's own stripe of that net.
                    if layer != "M7" or not any(inside(clip(part, body), stripe) for stripe in own):
                        stray.append(f"{net.getName()} ({label}, {layer} off its own PLL stripe)")

    figures["special wires of signal nets over the PLL, by layer"] = ", ".join(
        f"{label} {count}" for label, count in sorted(signal.items())) or "none"
    figures["supply wiring over the PLL, by net and layer"] = ", ".join(
        f"{label} {count}" for label, count in sorted(supply.items())) or "none"
    below = sorted(label for label in supply if any(layer in label.split(" ", 1)[1] for layer in BLOCKED_LAYERS))
    figures["supply wiring over the PLL that reaches M1 to M7"] = ", ".join(below) or "none"
    if stray:
        misses.append(f"special wires: {len(stray)} shapes over {PLL} on M1 to M7 that are not the PLL's "
                      f"own supply landing, such as {stray[0]}")


def run_check(odb_path):
    block = read_block(odb_path)
    dbu = block.getDbUnitsPerMicron()
    pll = find_pll(block)
    body = box_of(pll.getBBox())
    figures = {"database": str(odb_path),
               "PLL body (um)": ", ".join(f"{value / dbu:.3f}" for value in body),
               "halo (um)": f"{HALO_UM}, kept-out box " + ", ".join(
                   f"{value / dbu:.3f}" for value in grow(body, round(HALO_UM * dbu)))}
    misses = []
    check_halo(block, pll, dbu, figures, misses)
    check_wires(block, pll, dbu, figures, misses)
    check_special(block, pll, figures, misses)
    return figures, misses


# planted faults, each in a copy of the database

def movable_cell(block):
    return next(inst for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE" and not inst.isFixed() and inst.getName() != PLL)


def cell_in_halo(block):
    body = block.findInst(PLL).getBBox()
    dbu = block.getDbUnitsPerMicron()
    inst = movable_cell(block)
    inst.setLocation(body.xMin() - round(4.9 * dbu) - inst.getBBox().getDX(), body.yMin())
    return f"inside the {HALO_UM} um halo"


def planted_wire(block):
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and len(net.getITerms()) > 1
               and all(iterm.getInst().getName() != PLL for iterm in net.getITerms()))
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    return odb.dbWire.create(net)


def wire_across(layer_name, horizontal):
    def plant(block):
        tech = block.getDataBase().getTech()
        body = block.findInst(PLL).getBBox()
        encoder = odb.dbWireEncoder()
        encoder.begin(planted_wire(block))
        encoder.newPath(tech.findLayer(layer_name), "ROUTED")
        if horizontal:
            middle = (body.yMin() + body.yMax()) // 2 // 48 * 48 + 12
            encoder.addPoint(body.xMin() - 2000, middle)
            encoder.addPoint(body.xMax() + 2000, middle)
        else:
            middle = (body.xMin() + body.xMax()) // 2 // 48 * 48 + 12
            encoder.addPoint(middle, body.yMin() - 2000)
            encoder.addPoint(middle, body.yMax() + 2000)
        encoder.end()
        return f"signal wire shapes ({layer_name}) lie over {PLL}"
    return plant


def pll_net_across(block):
    """The lock net's wire run on from its pin down through the PLL body."""
    tech = block.getDataBase().getTech()
    pll = block.findInst(PLL)
    net = pll.findITerm("lock").getNet()
    (_, pin), = pll_pins(pll)["lock"]
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(tech.findLayer("M5"), "ROUTED")
    x = (pin[0] + pin[2]) // 2
    encoder.addPoint(x, pin[3])
    encoder.addPoint(x, pin[3] - 6000)
    encoder.end()
    return f"signal wire shapes (M5) lie over {PLL}"


def via_over_pll(block):
    tech = block.getDataBase().getTech()
    body = block.findInst(PLL).getBBox()
    encoder = odb.dbWireEncoder()
    encoder.begin(planted_wire(block))
    encoder.newPath(tech.findLayer("M2"), "ROUTED")
    x = (body.xMin() + body.xMax()) // 2
    y = (body.yMin() + body.yMax()) // 2
    encoder.addPoint(x, y)
    encoder.addTechVia(tech.findVia("VIA23"))
    encoder.end()
    return f"signal wire shapes (via M2-M3) lie over {PLL}"


def special_signal(block):
    tech = block.getDataBase().getTech()
    body = block.findInst(PLL).getBBox()
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL")
    swire = odb.dbSWire.create(net, "ROUTED")
    odb.dbSBox.create(swire, tech.findLayer("M3"), body.xMin() + 1000, body.yMin() + 1000,
                      body.xMin() + 1072, body.yMax() - 1000, "STRIPE")
    return "not the PLL's own supply landing"


def supply_on_m4(block):
    tech = block.getDataBase().getTech()
    body = block.findInst(PLL).getBBox()
    net = block.findNet("VDD")
    swire = odb.dbSWire.create(net, "ROUTED")
    odb.dbSBox.create(swire, tech.findLayer("M4"), body.xMin() - 1000, body.yMin() + 5000,
                      body.xMax() + 1000, body.yMin() + 5288, "STRIPE")
    return "VDD (M4, M4 off its own PLL stripe)"


def unrouted(block):
    for net in block.getNets():
        if net.getSigType() not in SUPPLY and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    return "the database is not routed"


def self_test(odb_path, work):
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    folder = pathlib.Path(tempfile.mkdtemp(prefix="self_test_", dir=work))
    plants = (("cell-in-halo", cell_in_halo), ("wire-m4", wire_across("M4", True)),
              ("wire-m7", wire_across("M7", False)), ("lock-net-m5", pll_net_across), ("via-m2-m3", via_over_pll),
              ("special-signal-m3", special_signal), ("supply-m4", supply_on_m4), ("unrouted", unrouted))
    command = [shutil.which("python3") or "python3", __file__]
    failed_to_fail = []
    try:
        for name, change in plants + (("missing", None),):
            path = folder / f"{name}.odb"
            if change is None:
                expected = f"cannot read {path}"
            else:
                block = read_block(odb_path)
                expected = change(block)
                odb.write_db(block.getDataBase(), str(path))
                odb.dbDatabase.destroy(block.getDataBase())
            result = subprocess.run(command + ["--odb", str(path)], capture_output=True, text=True)
            lines = (result.stdout + result.stderr).splitlines()
            seen = [line for line in lines if (line.startswith("MISS") or line.startswith("PLL KEEPOUT CHECK FAILED"))
                    and expected in line]
            print(f"self-test {name}: exit {result.returncode}, {seen[0] if seen else 'expected miss not seen'}")
            if result.returncode == 0 or not seen:
                failed_to_fail.append(name)
            path.unlink(missing_ok=True)
    finally:
        shutil.rmtree(folder, ignore_errors=True)
    if failed_to_fail:
        print(f"PLL KEEPOUT SELF-TEST FAILED: no failure for {', '.join(failed_to_fail)}")
        return 1
    print("PLL KEEPOUT SELF-TEST PASSED: every planted fault failed the check")
    return 0


def main():
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            raise SystemExit("PLL KEEPOUT CHECK FAILED: needs openroad for its Python odb module")
        os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", "-no_init", "-threads", "1", __file__]
                 + sys.argv[1:])

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/bfp_top/results/asap7/bfp_top/base/6_final.odb")
    parser.add_argument("--work", default="build/checks/pll_keepout", help="folder for the self-test's copies")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.odb, arguments.work)

    try:
        figures, misses = run_check(arguments.odb)
    except CheckError as error:
        print(f"PLL KEEPOUT CHECK FAILED: {error}")
        return 1
    for key, value in figures.items():
        print(f"{key}: {value}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"PLL KEEPOUT CHECK FAILED: {len(misses)} misses")
        return 1
    print("PLL KEEPOUT CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
