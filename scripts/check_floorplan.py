#!/usr/bin/env python3
"""Holds the placed lane and its flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    odb = None

START_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
CHAINS = 4
CHAIN_LIMIT = 1500
PIN_EDGE = "east"
PIN_LAYERS = {"M4", "M6"}
PIN_CENTRE_TOLERANCE_UM = 2.0
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CLOCK_PORT = "clk"


class Findings:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_block(path):
    if not pathlib.Path(path).is_file():
        raise SystemExit(f"check_floorplan: cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock()


def master_area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def check_settings(settings, findings):
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer != TOP_LAYER:
        findings.miss(f"settings: MAX_ROUTING_LAYER is {layer}, the lane routes on M1 to {TOP_LAYER}")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        try:
            if float(settings.get(name, "0")) <= 0:
                findings.miss(f"settings: {name} leaves the SRAMs without a keep-out")
        except ValueError:
            findings.miss(f"settings: {name} is not a number")
    if settings.get("SCAN_CHAINS") != str(CHAINS):
        findings.miss(f"settings: SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, the lane has {CHAINS}")
    try:
        if int(settings.get("SCAN_CHAIN_LIMIT", "0")) > CHAIN_LIMIT:
            findings.miss(f"settings: SCAN_CHAIN_LIMIT is above {CHAIN_LIMIT}")
    except ValueError:
        findings.miss("settings: SCAN_CHAIN_LIMIT is not a number")


def check_utilization(block, synth_block, findings, figures):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = sum(master_area(inst.getMaster(), dbu) for inst in synth_block.getInsts()
                if inst.getMaster().isCore())
    taps = sum(master_area(inst.getMaster(), dbu) for inst in block.getInsts()
               if inst.getMaster().getType() == "CORE_WELLTAP")
    macros = sum(master_area(inst.getMaster(), dbu) for inst in block.getInsts()
                 if inst.getMaster().isBlock())
    if taps == 0:
        findings.miss("utilization: no tap cells")
    utilization = (cells + taps + macros) / core_area
    figures["core_um"] = f"{core.dx() / dbu:.3f} x {core.dy() / dbu:.3f}"
    figures["start_utilization"] = f"{utilization:.4f}"
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        findings.miss(f"utilization: starting utilization {utilization:.3f}, "
                      f"target {START_UTILIZATION} within {UTILIZATION_TOLERANCE}")


def check_srams(block, settings, findings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu)
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(srams) != 8:
        findings.miss(f"srams: {len(srams)} placed, the lane has 8")
    outer = [inst for inst in srams if inst.getBBox().xMin() == core.xMin()]
    inner = [inst for inst in srams if inst not in outer]
    if len(outer) != 4 or len(inner) != 4:
        findings.miss(f"srams: {len(outer)} flush with the west core edge and {len(inner)} inside, "
                      "planned four and four")
    for inst in outer:
        if inst.getOrient() != "MY":
            findings.miss(f"srams: outer {inst.getName()} is at {inst.getOrient()}, planned MY")
    for inst in inner:
        if inst.getOrient() != "R0":
            findings.miss(f"srams: inner {inst.getName()} is at {inst.getOrient()}, planned R0")
        if not any(other.getBBox().yMin() == inst.getBBox().yMin() for other in outer):
            findings.miss(f"srams: inner {inst.getName()} faces no outer SRAM")
    for inst in srams:
        if not inst.isFixed():
            findings.miss(f"srams: {inst.getName()} is not fixed")

    # Keep-outs: no row and no cell within the halo
    for inst in srams:
        box = inst.getBBox()
        x0, y0 = box.xMin() - halo_x, box.yMin() - halo_y
        x1, y1 = box.xMax() + halo_x, box.yMax() + halo_y
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.xMin() < x1 and x0 < rbox.xMax() and rbox.yMin() < y1 and y0 < rbox.yMax():
                findings.miss(f"keep-out: row {row.getName()} enters the halo of {inst.getName()}")
                break

    # Each SRAM beside its own bank unit: the cells on its own pins sit within its height.
    # Nets shared with other SRAMs (write data) or with many pins (the clock) are left out.
    for inst in srams:
        box = inst.getBBox()
        ys = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or len(net.getITerms()) > 32:
                continue
            others = [other.getInst() for other in net.getITerms() if other.getInst() != inst]
            if any(other.getMaster().isBlock() for other in others):
                continue
            ys += [(other.getBBox().yMin() + other.getBBox().yMax()) / 2 for other in others]
        if not ys:
            findings.miss(f"srams: nothing is connected to {inst.getName()}")
            continue
        centre = sum(ys) / len(ys)
        if not box.yMin() <= centre <= box.yMax():
            findings.miss(f"srams: the cells on the pins of {inst.getName()} sit "
                          f"{abs(centre - (box.yMin() + box.yMax()) / 2) / dbu:.1f} um from its centre")


def check_pins(block, findings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ys = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            findings.miss(f"pins: {bterm.getName()} is not placed")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            if box.xMax() != die.xMax():
                findings.miss(f"pins: {bterm.getName()} is not on the {PIN_EDGE} edge")
            if layer not in PIN_LAYERS:
                findings.miss(f"pins: {bterm.getName()} is on {layer}")
        ys[bterm.getName()] = (boxes[0].yMin() + boxes[0].yMax()) / 2
    if not ys:
        findings.miss("pins: none placed")
        return
    middle = (die.yMin() + die.yMax()) / 2
    span_centre = (min(ys.values()) + max(ys.values())) / 2
    if abs(span_centre - middle) > PIN_CENTRE_TOLERANCE_UM * dbu:
        findings.miss(f"pins: span centred {(span_centre - middle) / dbu:.2f} um off the edge middle")
    if CLOCK_PORT in ys and abs(ys[CLOCK_PORT] - middle) > PIN_CENTRE_TOLERANCE_UM * dbu:
        findings.miss(f"pins: {CLOCK_PORT} is {(ys[CLOCK_PORT] - middle) / dbu:.2f} um off the edge middle")


def check_layers(block, findings):
    limit = LAYER_ORDER.index(TOP_LAYER)
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else box.getBlockVia().getTopLayer()
                if LAYER_ORDER.index(layer.getName()) > limit:
                    findings.miss(f"layers: {net.getName()} has power wiring on {layer.getName()}")
                    return


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        name = driver.getMaster().getName()
        if name.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"(BUF|CKINV|INV)", name):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def fanout(net):
    """Loads and ports of a net, seen through the buffers that repair put in."""
    loads, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_buffer(iterm.getInst()):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
            else:
                loads.append(iterm)
    return loads, ports


def chain_start(block, port):
    bterm = block.findBTerm(port)
    if bterm is None:
        return None
    return bterm.getNet()


def check_scan(block, settings, findings, figures):
    sync_pattern = settings.get("SCAN_SYNC_FIRST_STAGE", "")
    flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    if plain:
        findings.miss(f"scan: {len(plain)} flops are not scan flops, such as {plain[0]}")
    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        net = chain_start(block, f"scan_in[{chain}]")
        if net is None:
            findings.miss(f"scan: scan_in[{chain}] is missing or unconnected")
            continue
        members = []
        while True:
            loads, ports = fanout(net)
            following = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if len(following) != 1:
                break
            inst = following[0]
            if inst.getName() in on_chain:
                findings.miss(f"scan: chain {chain} loops at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        lengths.append(len(members))
        if not members:
            findings.miss(f"scan: chain {chain} is empty")
            continue
        if net is None or f"scan_out[{chain}]" not in fanout(net)[1]:
            findings.miss(f"scan: chain {chain} does not reach scan_out[{chain}]")
        if len(members) > CHAIN_LIMIT:
            findings.miss(f"scan: chain {chain} holds {len(members)} flops, above {CHAIN_LIMIT}")
        domains = {clock_root(inst) for inst in members}
        if len(domains) != 1 or None in domains:
            findings.miss(f"scan: chain {chain} spans clock roots {sorted(map(str, domains))}")
        if sync_pattern and fnmatch.fnmatch(members[-1].getName(), sync_pattern):
            findings.miss(f"scan: chain {chain} ends on synchronizer stage {members[-1].getName()}")
    # spare flops of the metal-only ECOs stay off the chains and are counted apart
    spares = {inst.getName() for inst in flops if inst.getName().startswith("spare_")}
    chained_spares = sorted(spares & on_chain)
    if chained_spares:
        findings.miss(f"scan: {len(chained_spares)} spare flops are on a chain, such as {chained_spares[0]}")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain and inst.getName() not in spares]
    if missing:
        findings.miss(f"scan: {len(missing)} flops are on no chain, such as {missing[0]}")
    figures["chains"] = " ".join(str(length) for length in lengths)
    figures["spare_flops_off_chains"] = str(len(spares))


def run_checks(placed, synthesized, config):
    findings = Findings()
    figures = {}
    if not pathlib.Path(config).is_file():
        raise SystemExit(f"check_floorplan: cannot read {config}")
    settings = read_settings(config)
    block = read_block(placed)
    synth_block = read_block(synthesized)
    check_settings(settings, findings)
    check_utilization(block, synth_block, findings, figures)
    check_srams(block, settings, findings)
    check_pins(block, findings)
    check_layers(block, findings)
    check_scan(block, settings, findings, figures)
    return findings, figures


def self_test(arguments, placed, config):
    """Plants bad settings and a turned SRAM in temporary copies; each must fail for its reason."""
    with tempfile.TemporaryDirectory() as folder:
        plants = {
            "layer": ("MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7", "MAX_ROUTING_LAYER is M7"),
            "halo": ("MACRO_ROWS_HALO_X = 1.08", "MACRO_ROWS_HALO_X = 0", "MACRO_ROWS_HALO_X leaves"),
            "chains": ("SCAN_CHAIN_LIMIT = 1500", "SCAN_CHAIN_LIMIT = 2000", "SCAN_CHAIN_LIMIT is above"),
        }
        cases = []
        original = pathlib.Path(config).read_text()
        for name, (good, bad, expected) in plants.items():
            if good not in original:
                raise SystemExit(f"check_floorplan: self-test cannot plant {name}, '{good}' not in {config}")
            bad_config = pathlib.Path(folder) / f"{name}.mk"
            bad_config.write_text(original.replace(good, bad, 1))
            cases.append((name, ["--config", str(bad_config)], expected))

        block = read_block(placed)
        turned = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        turned.setPlacementStatus("PLACED")
        turned.setOrient("MX" if turned.getOrient() != "MX" else "R0")
        turned.setPlacementStatus("FIRM")
        bad_db = pathlib.Path(folder) / "turned.odb"
        odb.write_db(block.getDataBase(), str(bad_db))
        cases.append(("orientation", ["--placed", str(bad_db)], f"{turned.getName()} is at"))

        # a spare flop stitched into chain 0 after its first flop
        block = read_block(placed)
        spare = next((inst for inst in block.getInsts()
                      if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("SDF")), None)
        if spare is None:
            raise SystemExit("check_floorplan: self-test cannot plant a chained spare, the database has no spare flop")
        first = next(iterm.getInst() for iterm in fanout(chain_start(block, "scan_in[0]"))[0]
                     if iterm.getMTerm().getName() == "SI")
        output = first.findITerm("QN").getNet()
        following = next(iterm for iterm in fanout(output)[0] if iterm.getMTerm().getName() == "SI")
        spare.findITerm("SI").getNet().setDoNotTouch(False)
        spare.findITerm("SI").disconnect()
        spare.findITerm("SI").connect(output)
        spare_output = odb.dbNet_create(block, "self_test_spare_qn")
        spare.findITerm("QN").connect(spare_output)
        following.disconnect()
        following.connect(spare_output)
        bad_db = pathlib.Path(folder) / "spare_chained.odb"
        odb.write_db(block.getDataBase(), str(bad_db))
        cases.append(("spare", ["--placed", str(bad_db)], "spare flops are on a chain"))

        failed_to_fail = []
        for name, extra, expected in cases:
            command = [shutil.which("python3") or "python3", __file__] + arguments + extra
            result = subprocess.run(command, capture_output=True, text=True)
            seen = [line for line in result.stdout.splitlines() if line.startswith("MISS") and expected in line]
            print(f"self-test {name}: exit {result.returncode}, {seen[0] if seen else 'expected miss not seen'}")
            if result.returncode == 0 or not seen:
                failed_to_fail.append(name)
    if failed_to_fail:
        print(f"SELF-TEST FAILED: no failure for {', '.join(failed_to_fail)}")
        return 1
    print("SELF-TEST PASSED: every planted fault failed the check")
    return 0


def main():
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            raise SystemExit("check_floorplan: needs openroad for its Python odb module")
        os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", "-no_init", __file__] + sys.argv[1:])

    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/bfp_lane")
    parser.add_argument("--config", default="flow/bfp_lane/config.mk")
    parser.add_argument("--placed")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    results = pathlib.Path(args.work) / "results/asap7/bfp_lane/base"
    placed = args.placed or str(results / "3_place.odb")
    synthesized = str(results / "1_synth.odb")

    if args.self_test:
        return self_test(["--work", args.work], placed, args.config)

    findings, figures = run_checks(placed, synthesized, args.config)
    for key, value in figures.items():
        print(f"{key}: {value}")
    for miss in findings.misses:
        print(f"MISS {miss}")
    if findings.misses:
        print(f"FLOORPLAN CHECK FAILED: {len(findings.misses)} misses")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
