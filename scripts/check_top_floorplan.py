#!/usr/bin/env python3
"""Holds the top's database and flow settings to the floorplan rules of the plan."""
import argparse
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

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lane_port_distance  # noqa: E402

LANES = {"u_lane_nw": "R0", "u_lane_sw": "R0", "u_lane_ne": "MY", "u_lane_se": "MY"}
LANE_MASTER = "bfp_lane"
PLL = "u_pll"
PLL_MASTER = "bfp_pll"
PLL_SIZE_UM = (30.0, 24.0)
PLL_HALO_MIN_UM = 5.0
PLL_CENTRE_TOLERANCE_UM = 0.5

# Outline from the requirements, and the die the plan records for the lane with its SRAM gap
ASPECT_RANGE = (1.3, 1.4)
PLAN_DIE_UM = (290.358, 378.000)
PLAN_SPINE_UM = 82.080
OUTLINE_TOLERANCE_UM = 1.0
CHANNEL_LIMIT_UM = 12.0

# Lanes move in steps that keep their M4 and M6 pins on the top's tracks.
LANE_Y_STEP_UM = 0.192
SITE_WIDTH_UM = 0.054

# Pin edges by port group, as the interface specification gives them
PIN_EDGES = {
    "row_valid": "west", "row_ready": "west", "row_data": "west",
    "verdict_valid": "west", "verdict_ready": "west", "verdict_data": "west",
    "core_clk_out": "west", "core_rst_n_out": "west",
    "fab_clk": "north", "fab_rst_n": "north", "bus_in_data": "north", "bus_in_sideband": "north",
    "bus_out_data": "south", "bus_out_sideband": "south",
    "ref_clk": "south", "ref_rst_n": "south", "pll_enable": "south", "pll_bandwidth": "south",
    "pll_trim": "south", "pll_locked": "south", "rst_n": "south",
    "scan_clk": "south", "scan_mode": "south", "scan_en": "south", "scan_in": "south", "scan_out": "south",
}
EDGE_LAYERS = {"west": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
WEST_SPAN_TOLERANCE_UM = 5.0

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Openings in the PLL blockage are allowed only this close to the PLL's own pins.
PIN_ACCESS_UM = 0.25


class Findings:
    def __init__(self):
        self.misses = []
        self.rules = []

    def miss(self, text):
        self.misses.append(text)

    def rule(self, name, before):
        self.rules.append((name, len(self.misses) == before))


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_block(path):
    if not pathlib.Path(path).is_file():
        raise SystemExit(f"check_top_floorplan: cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise SystemExit(f"check_top_floorplan: cannot read {path}")
    block = database.getChip().getBlock()
    if block is None:
        raise SystemExit(f"check_top_floorplan: no block in {path}")
    return block


def number(settings, name, findings):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        findings.miss(f"settings: {name} is missing or not a number")
        return None


def um(value, dbu):
    return value / dbu


def box_of(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(inst, shape):
    """A master shape in the block's coordinates."""
    transform = inst.getTransform()
    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def uncovered(area, covers, allowed):
    """Area of the box that no cover reaches and that lies outside every allowed box."""
    xs = sorted({area[0], area[2]} | {min(max(v, area[0]), area[2]) for b in covers + allowed for v in (b[0], b[2])})
    ys = sorted({area[1], area[3]} | {min(max(v, area[1]), area[3]) for b in covers + allowed for v in (b[1], b[3])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 == x0 or y1 == y0:
                continue
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in covers + allowed):
                continue
            total += (x1 - x0) * (y1 - y0)
    return total


def check_settings(settings, findings, figures):
    before = len(findings.misses)
    layer = settings.get("MAX_ROUTING_LAYER")
    figures["setting MAX_ROUTING_LAYER"] = layer
    if layer != SIGNAL_TOP_LAYER:
        findings.miss(f"settings: MAX_ROUTING_LAYER is {layer}, the top routes signals on M1 to {SIGNAL_TOP_LAYER}")
    channel = number(settings, "MID_CHANNEL", findings)
    if channel is not None and channel > CHANNEL_LIMIT_UM:
        findings.miss(f"settings: MID_CHANNEL is {channel} um, a plain channel is at most {CHANNEL_LIMIT_UM} um")
    halo = number(settings, "PLL_HALO", findings)
    if halo is not None and halo < PLL_HALO_MIN_UM:
        findings.miss(f"settings: PLL_HALO is {halo} um, the PLL needs {PLL_HALO_MIN_UM} um")
    number(settings, "WEST_STRIP", findings)
    density = number(settings, "PLACE_DENSITY", findings)
    figures["setting MID_CHANNEL, WEST_STRIP, PLL_HALO (um)"] = \
        f"{settings.get('MID_CHANNEL')}, {settings.get('WEST_STRIP')}, {settings.get('PLL_HALO')}"
    findings.rule("flow settings", before)
    return halo, density


def check_die(block, findings, figures):
    before = len(findings.misses)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = um(die.dx(), dbu), um(die.dy(), dbu)
    aspect = height / width
    figures["die (um)"] = f"{width:.3f} x {height:.3f}, area {width * height:.0f} um2, aspect {aspect:.4f}"
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        findings.miss(f"die: aspect {aspect:.4f} outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    for name, measured, planned in (("width", width, PLAN_DIE_UM[0]), ("height", height, PLAN_DIE_UM[1])):
        if abs(measured - planned) > OUTLINE_TOLERANCE_UM:
            findings.miss(f"die: {name} {measured:.3f} um, the plan's outline has {planned:.3f} um")
    core = block.getCoreArea()
    if box_of(core) != box_of(die):
        figures["core (um)"] = f"{um(core.dx(), dbu):.3f} x {um(core.dy(), dbu):.3f}"
    findings.rule("die outline and aspect", before)


def find_macros(block, findings):
    before = len(findings.misses)
    lanes = {}
    pll = None
    for inst in block.getInsts():
        if inst.getName() in LANES:
            lanes[inst.getName()] = inst
        elif inst.getName() == PLL:
            pll = inst
    for name in LANES:
        if name not in lanes:
            findings.miss(f"lanes: {name} is missing")
        elif lanes[name].getMaster().getName() != LANE_MASTER:
            findings.miss(f"lanes: {name} is a {lanes[name].getMaster().getName()}")
    if pll is None:
        findings.miss(f"pll: {PLL} is missing")
    elif pll.getMaster().getName() != PLL_MASTER:
        findings.miss(f"pll: {PLL} is a {pll.getMaster().getName()}")
        pll = None
    findings.rule("lanes and PLL present", before)
    return lanes, pll


def check_lanes(block, lanes, findings, figures):
    before = len(findings.misses)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    for name, orient in LANES.items():
        inst = lanes.get(name)
        if inst is None:
            continue
        box = inst.getBBox()
        figures[f"{name} (um)"] = (f"{inst.getOrient()} at ({um(box.xMin(), dbu):.3f}, {um(box.yMin(), dbu):.3f}), "
                                   f"{um(box.getDX(), dbu):.3f} x {um(box.getDY(), dbu):.3f}")
        if inst.getOrient() != orient:
            findings.miss(f"lanes: {name} is at {inst.getOrient()}, planned {orient}")
        if not inst.isFixed():
            findings.miss(f"lanes: {name} is not fixed")
        offset = um(box.yMin() - die.yMin(), dbu) / LANE_Y_STEP_UM
        if abs(offset - round(offset)) > 1e-6:
            findings.miss(f"lanes: {name} is not on the {LANE_Y_STEP_UM} um pin-track step")

        # Every signal pin on the edge that faces the spine
        facing_x = box.xMax() if orient == "R0" else box.xMin()
        away = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")
                and facing_x not in (iterm.getBBox().xMin(), iterm.getBBox().xMax())]
        if away:
            findings.miss(f"lanes: {len(away)} pins of {name} are off its spine-facing edge, such as {away[0]}")

    if len(lanes) == 4:
        west = (lanes["u_lane_nw"].getBBox(), lanes["u_lane_sw"].getBBox())
        east = (lanes["u_lane_ne"].getBBox(), lanes["u_lane_se"].getBBox())
        if west[0].xMin() != west[1].xMin() or east[0].xMin() != east[1].xMin():
            findings.miss("lanes: the north and south lanes of a side are not in one column")
        if west[0].yMin() != east[0].yMin() or west[1].yMin() != east[1].yMin():
            findings.miss("lanes: the west and east lanes of a pair are not at one height")
    findings.rule("lanes as mirrored pairs facing the spine", before)


def check_spacing(block, lanes, pll, settings, findings, figures):
    """Mid channels, west strip and spine between the lane columns."""
    before = len(findings.misses)
    if len(lanes) != 4:
        findings.miss("channel: not measured, the four lanes are not all there")
        findings.rule("mid channels, west strip and spine", before)
        return None
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    box = {name: inst.getBBox() for name, inst in lanes.items()}
    planned_channel = float(settings.get("MID_CHANNEL", "nan"))
    for side, north, south in (("west", "u_lane_nw", "u_lane_sw"), ("east", "u_lane_ne", "u_lane_se")):
        channel = um(box[north].yMin() - box[south].yMax(), dbu)
        figures[f"{side} mid channel (um)"] = f"{channel:.3f}"
        if channel > CHANNEL_LIMIT_UM:
            findings.miss(f"channel: {side} mid channel {channel:.3f} um, at most {CHANNEL_LIMIT_UM} um")
        if not planned_channel - LANE_Y_STEP_UM <= channel <= planned_channel:
            findings.miss(f"channel: {side} mid channel {channel:.3f} um, MID_CHANNEL is {planned_channel}")
        channel_box = (box[south].xMin(), box[south].yMax(), box[south].xMax(), box[north].yMin())
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and overlaps(box_of(inst.getBBox()), channel_box):
                findings.miss(f"channel: {inst.getName()} sits in the {side} mid channel")

    strip = um(box["u_lane_nw"].xMin() - die.xMin(), dbu)
    planned_strip = float(settings.get("WEST_STRIP", "nan"))
    figures["west strip (um)"] = f"{strip:.3f}"
    if not planned_strip <= strip < planned_strip + SITE_WIDTH_UM:
        findings.miss(f"strip: west strip {strip:.3f} um, WEST_STRIP is {planned_strip}")
    figures["east lanes to the east edge (um)"] = f"{um(die.xMax() - box['u_lane_ne'].xMax(), dbu):.3f}"

    spine = (box["u_lane_nw"].xMax(), box["u_lane_ne"].xMin())
    spine_width = um(spine[1] - spine[0], dbu)
    figures["spine (um)"] = f"{spine_width:.3f}"
    if abs(spine_width - PLAN_SPINE_UM) > OUTLINE_TOLERANCE_UM:
        findings.miss(f"spine: {spine_width:.3f} um, the plan's outline has {PLAN_SPINE_UM} um")
    findings.rule("mid channels, west strip and spine", before)
    return spine


def check_pll(block, lanes, pll, spine, halo, findings, figures):
    before = len(findings.misses)
    if pll is None:
        findings.miss("pll: place and halo not measured without the PLL")
        findings.rule("PLL place and halo", before)
        return None
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    body = pll.getBBox()
    width, height = um(body.getDX(), dbu), um(body.getDY(), dbu)
    figures["PLL (um)"] = (f"{pll.getOrient()} at ({um(body.xMin(), dbu):.3f}, {um(body.yMin(), dbu):.3f}), "
                           f"{width:.3f} x {height:.3f}")
    if (round(width, 3), round(height, 3)) != PLL_SIZE_UM:
        findings.miss(f"pll: body {width:.3f} x {height:.3f} um, the PLL is {PLL_SIZE_UM[0]} x {PLL_SIZE_UM[1]}")
    if pll.getOrient() != "R0":
        findings.miss(f"pll: {PLL} is at {pll.getOrient()}, its pins must face north (R0)")
    if not pll.isFixed():
        findings.miss(f"pll: {PLL} is not fixed")

    halo_dbu = round((halo or PLL_HALO_MIN_UM) * dbu)
    keep = (body.xMin() - halo_dbu, body.yMin() - halo_dbu, body.xMax() + halo_dbu, body.yMax() + halo_dbu)
    if spine is not None:
        offset = um((body.xMin() + body.xMax()) / 2 - (spine[0] + spine[1]) / 2, dbu)
        figures["PLL centre from the spine centre (um)"] = f"{offset:.3f}"
        if abs(offset) > PLL_CENTRE_TOLERANCE_UM:
            findings.miss(f"pll: centred {offset:.3f} um off the spine centre")
        if keep[0] < spine[0] or keep[2] > spine[1]:
            findings.miss("pll: its halo reaches beyond the spine")
    south = min((inst.getBBox().yMin() for inst in lanes.values()), default=None)
    figures["PLL south edge above the die edge (um)"] = f"{um(body.yMin() - die.yMin(), dbu):.3f}"
    if south is not None and body.yMin() > south:
        findings.miss(f"pll: south edge {um(body.yMin(), dbu):.3f} um is north of the southern lanes' "
                      f"{um(south, dbu):.3f} um, not at the spine's south end")

    # Halo: no row and no cell inside it
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), keep)]
    cells = [inst.getName() for inst in block.getInsts()
             if inst != pll and inst.isPlaced() and overlaps(box_of(inst.getBBox()), keep)]
    figures["rows and cells in the PLL halo"] = f"{len(rows)}, {len(cells)}"
    if rows:
        findings.miss(f"halo: {len(rows)} rows enter the PLL halo, such as {rows[0]}")
    if cells:
        findings.miss(f"halo: {len(cells)} instances sit in the PLL halo, such as {cells[0]}")
    findings.rule("PLL place and halo", before)
    return keep


def pll_pin_boxes(pll, layer):
    boxes = []
    for mterm in pll.getMaster().getMTerms():
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer:
                    boxes.append((mterm.getName(), placed_box(pll, shape)))
    return boxes


def check_blockage(block, pll, findings, figures):
    """No signal routing over the PLL on M1 to M7, apart from the way into its own pins."""
    before = len(findings.misses)
    if pll is None:
        findings.miss("blockage: not measured without the PLL")
        findings.rule("PLL routing blockage", before)
        return
    dbu = block.getDbUnitsPerMicron()
    body = box_of(pll.getBBox())
    body_area = (body[2] - body[0]) * (body[3] - body[1])
    access = round(PIN_ACCESS_UM * dbu)
    shares = []
    for layer in BLOCKED_LAYERS:
        own = [box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and obstruction.getBBox().getTechLayer().getName() == layer]
        own = [b for b in own if overlaps(b, body)]
        master = [placed_box(pll, shape) for shape in pll.getMaster().getObstructions()
                  if shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer]
        pins = [b for _, b in pll_pin_boxes(pll, layer)]
        reach = [(b[0] - access, b[1] - access, b[2] + access, b[3] + access) for b in pins]
        share = 1 - uncovered(body, own, []) / body_area
        shares.append(f"{layer} {100 * share:.1f}%")
        if not own:
            findings.miss(f"blockage: no routing blockage of the top on {layer} over {PLL}")
        open_area = uncovered(body, own + master + pins, reach)
        if open_area:
            findings.miss(f"blockage: {open_area / dbu / dbu:.3f} um2 of {PLL} is open on {layer} "
                          "away from its pins")
    figures["top blockage over the PLL"] = ", ".join(shares)
    findings.rule("PLL routing blockage", before)


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_pins(block, lanes, pll, spine, keep, findings, figures):
    before = len(findings.misses)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    edges = {"west": die.xMin(), "north": die.yMax(), "south": die.yMin()}
    counts = {}
    positions = {"west": [], "north": [], "south": []}
    south_x = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = PIN_EDGES.get(port_group(name))
        if edge is None:
            findings.miss(f"pins: {name} has no edge in the port table")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            findings.miss(f"pins: {name} is not placed")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            counts[edge, layer] = counts.get((edge, layer), 0) + 1
            touches = {"west": box.xMin() == edges["west"], "north": box.yMax() == edges["north"],
                       "south": box.yMin() == edges["south"]}
            if not touches[edge]:
                findings.miss(f"pins: {name} is not on the {edge} edge")
            if layer not in EDGE_LAYERS[edge]:
                findings.miss(f"pins: {name} is on {layer}, the {edge} edge uses {sorted(EDGE_LAYERS[edge])}")
        box = boxes[0]
        centre = (box.xMin() + box.xMax()) / 2 if edge != "west" else (box.yMin() + box.yMax()) / 2
        positions[edge].append(centre)
        if edge == "south":
            south_x[name] = centre
        if edge != "west" and spine is not None and not spine[0] <= centre <= spine[1]:
            findings.miss(f"pins: {name} is outside the spine")
        if keep is not None and any(overlaps(box_of(box), keep) for box in boxes):
            findings.miss(f"pins: {name} is inside the PLL halo")

    groups = {port_group(bterm.getName()) for bterm in block.getBTerms()}
    for group in PIN_EDGES:
        if group not in groups:
            findings.miss(f"pins: no port {group}")

    for edge in ("west", "north", "south"):
        if not positions[edge]:
            findings.miss(f"pins: none on the {edge} edge")
            continue
        layers = ", ".join(f"{layer} {count}" for (side, layer), count in sorted(counts.items()) if side == edge)
        low, high = min(positions[edge]), max(positions[edge])
        figures[f"{edge} pins"] = (f"{len(positions[edge])} ({layers}), from {um(low, dbu):.3f} "
                                   f"to {um(high, dbu):.3f} um")

    # The west pins pass through the west mid channel, so their span is centred on it.
    if positions["west"] and "u_lane_nw" in lanes and "u_lane_sw" in lanes:
        channel = (lanes["u_lane_nw"].getBBox().yMin() + lanes["u_lane_sw"].getBBox().yMax()) / 2
        offset = um((min(positions["west"]) + max(positions["west"])) / 2 - channel, dbu)
        figures["west pin span centre from the west channel (um)"] = f"{offset:.3f}"
        if abs(offset) > WEST_SPAN_TOLERANCE_UM:
            findings.miss(f"pins: the west span is centred {offset:.3f} um off the west mid channel")

    # ref_clk is the south pin nearest the PLL on its side.
    if pll is not None and "ref_clk" not in south_x:
        findings.miss("pins: ref_clk is not among the south pins")
    if pll is not None and "ref_clk" in south_x:
        body = pll.getBBox()

        def distance(x):
            return max(body.xMin() - x, x - body.xMax(), 0)

        side = south_x["ref_clk"] < body.xMin()
        nearer = [name for name, x in south_x.items() if name != "ref_clk"
                  and (x < body.xMin()) == side and distance(x) < distance(south_x["ref_clk"])]
        figures["ref_clk from the PLL body (um)"] = f"{um(distance(south_x['ref_clk']), dbu):.3f}"
        if nearer:
            findings.miss(f"pins: {nearer[0]} is nearer the PLL than ref_clk")
    findings.rule("pin edges and layers", before)


def wire_shapes(wire):
    """(layer, box) of every shape of a routed net; a via counts on its upper layer."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.layer.getName(), box_of(item.shape)


def check_layers(block, pll, findings, figures):
    before = len(findings.misses)
    limit = LAYER_ORDER.index(SIGNAL_TOP_LAYER)
    signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    routed = [net for net in signal_nets if net.getWire() is not None]
    guided = [net for net in signal_nets if net.getGuides()]
    body = box_of(pll.getBBox()) if pll is not None else None
    dbu = block.getDbUnitsPerMicron()
    access = round(PIN_ACCESS_UM * dbu)
    pin_reach = {}
    if pll is not None:
        for iterm in pll.getITerms():
            if iterm.getNet() is not None:
                reach = [(b[0] - access, b[1] - access, b[2] + access, b[3] + access)
                         for layer in BLOCKED_LAYERS for pin, b in pll_pin_boxes(pll, layer)
                         if pin == iterm.getMTerm().getName()]
                pin_reach.setdefault(iterm.getNet().getName(), []).extend(reach)

    if routed:
        figures["signal layers judged by"] = f"wires of {len(routed)} of {len(signal_nets)} signal nets"
        high, over = [], []
        for net in routed:
            for layer, box in wire_shapes(net.getWire()):
                if LAYER_ORDER.index(layer) > limit:
                    high.append(f"{net.getName()} on {layer}")
                    break
                if body is None or not overlaps(box, body):
                    continue
                inside = (max(box[0], body[0]), max(box[1], body[1]), min(box[2], body[2]), min(box[3], body[3]))
                if not any(b[0] <= inside[0] and inside[2] <= b[2] and b[1] <= inside[1] and inside[3] <= b[3]
                           for b in pin_reach.get(net.getName(), [])):
                    over.append(f"{net.getName()} on {layer}")
        if high:
            findings.miss(f"layers: {len(high)} signal nets are routed above {SIGNAL_TOP_LAYER}, such as {high[0]}")
        if over:
            findings.miss(f"layers: {len(over)} signal wires cross {PLL}, such as {over[0]}")
        if len(routed) < len(signal_nets):
            unrouted = [net.getName() for net in signal_nets if net.getWire() is None
                        and len(net.getITerms()) + len(net.getBTerms()) > 1]
            if unrouted:
                findings.miss(f"layers: {len(unrouted)} signal nets have no wires, such as {unrouted[0]}")
    elif guided:
        figures["signal layers judged by"] = f"route guides of {len(guided)} of {len(signal_nets)} signal nets"
        high = [net.getName() for net in guided
                if any(LAYER_ORDER.index(guide.getLayer().getName()) > limit for guide in net.getGuides())]
        if high:
            findings.miss(f"layers: {len(high)} signal nets have guides above {SIGNAL_TOP_LAYER}, such as {high[0]}")
    else:
        figures["signal layers judged by"] = "MAX_ROUTING_LAYER alone, the database is not routed"

    # M8 and M9 carry supply only, and both supplies have straps there and over the PLL.
    straps = {}
    special = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else None
                if layer is None:
                    continue
                if layer in SUPPLY_LAYERS and net.getSigType() not in ("POWER", "GROUND"):
                    special.add(f"{net.getName()} on {layer}")
                elif layer in SUPPLY_LAYERS:
                    key = (net.getSigType(), layer)
                    straps[key] = straps.get(key, 0) + 1
                    if body is not None and layer == "M8" and overlaps(box_of(box), body):
                        straps[net.getSigType(), "pll"] = straps.get((net.getSigType(), "pll"), 0) + 1
    if special:
        findings.miss(f"layers: {len(special)} signal nets have special wiring on M8 or M9, such as {min(special)}")
    for supply in ("POWER", "GROUND"):
        for layer in SUPPLY_LAYERS + ("pll",):
            if not straps.get((supply, layer)):
                place = "over the PLL on M8" if layer == "pll" else f"on {layer}"
                findings.miss(f"layers: no {supply.lower()} straps {place}")
    figures["supply straps on M8, M9, M8 over the PLL"] = ", ".join(
        f"{supply.lower()} {straps.get((supply, 'M8'), 0)} {straps.get((supply, 'M9'), 0)} "
        f"{straps.get((supply, 'pll'), 0)}" for supply in ("POWER", "GROUND"))

    supply_pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    supply_pins[layer] = supply_pins.get(layer, 0) + 1
    figures["supply pin shapes by layer"] = ", ".join(
        f"{layer} {count}" for layer, count in sorted(supply_pins.items(), key=lambda item: LAYER_ORDER.index(item[0])))
    if not supply_pins.get("M9"):
        findings.miss("layers: no supply pins on M9")
    findings.rule("routing layers", before)


def on_track(position, grid):
    origin, count, step = grid
    index = (position - origin) / step
    return index == int(index) and 0 <= index < count


def check_grid(block, lanes, pll, findings, figures):
    """Macros inside the die on the manufacturing grid, with their pins on the top's tracks."""
    before = len(findings.misses)
    tech = block.getDataBase().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    die = box_of(block.getDieArea())
    figures["manufacturing grid (dbu)"] = grid
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    figures["macros"] = len(macros)
    for inst in macros:
        box = box_of(inst.getBBox())
        if any(value % grid for value in box + tuple(inst.getOrigin())):
            findings.miss(f"grid: {inst.getName()} is off the manufacturing grid")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            findings.miss(f"grid: {inst.getName()} reaches outside the die")

    tracks = {}
    for track_grid in block.getTrackGrids():
        layer = track_grid.getTechLayer().getName()
        tracks[layer] = ([track_grid.getGridPatternX(i) for i in range(track_grid.getNumGridPatternsX())],
                         [track_grid.getGridPatternY(i) for i in range(track_grid.getNumGridPatternsY())])
    off = []
    checked = 0
    for inst in list(lanes.values()) + ([pll] if pll is not None else []):
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer().getName()
                    if layer not in tracks:
                        off.append(f"{inst.getName()}/{mterm.getName()} on {layer}, which has no tracks")
                        continue
                    x0, y0, x1, y1 = placed_box(inst, shape)
                    # A pin runs along the layer's preferred direction, so its centre line lies on a track.
                    if x1 - x0 < y1 - y0:
                        centre, patterns = (x0 + x1) / 2, tracks[layer][0]
                    else:
                        centre, patterns = (y0 + y1) / 2, tracks[layer][1]
                    checked += 1
                    if not any(on_track(centre, pattern) for pattern in patterns):
                        off.append(f"{inst.getName()}/{mterm.getName()} on {layer}")
    figures["macro pins off the tracks"] = f"{len(off)} of {checked}"
    if off:
        findings.miss(f"grid: {len(off)} macro pins are off the top's tracks, such as {off[0]}")
    findings.rule("macros on the grid and inside the die", before)


def check_utilization(block, density, findings, figures):
    before = len(findings.misses)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_area = um(die.dx(), dbu) * um(die.dy(), dbu)
    cells = 0.0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") \
                or master.isFiller():
            continue
        cells += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
        count += 1
    macros = sum(um(inst.getMaster().getWidth(), dbu) * um(inst.getMaster().getHeight(), dbu)
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    rows = 0.0
    for row in block.getRows():
        box = row.getBBox()
        rows += um(box.dx(), dbu) * um(box.dy(), dbu)
    if rows == 0:
        findings.miss("utilization: the database has no rows")
        findings.rule("top standard-cell utilization", before)
        return
    utilization = cells / rows
    figures["standard cells (taps and buffers in, fill and decaps out)"] = f"{count}, {cells:.1f} um2"
    figures["macro share of the die"] = f"{macros:.1f} um2, {100 * macros / die_area:.1f}%"
    figures["top standard-cell utilization of the rows"] = f"{100 * utilization:.2f}% of {rows:.1f} um2"
    figures["top standard-cell area over the die outside the macros"] = f"{100 * cells / (die_area - macros):.2f}%"
    if density is not None and utilization > density:
        findings.miss(f"utilization: {100 * utilization:.2f}% of the rows, above PLACE_DENSITY {density}")
    findings.rule("top standard-cell utilization", before)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def check_lane_ports(block, findings, figures):
    """Each lane copy's top-side port registers beside the lane pins they drive or read."""
    before = len(findings.misses)
    limit = lane_port_distance.DISTANCE_LIMIT_UM
    levels = lane_port_distance.LOGIC_LEVELS
    for copy in lane_port_distance.measure(block).values():
        figure = (f"{len(copy.registers)} registers, {len(copy.measured)} measured through buffers and "
                  f"inverters, {len(copy.without_pin)} without a lane pin that way")
        if copy.measured:
            largest = max(copy.measured)
            figure += (f", largest {largest[0]:.1f} um ({largest[1]} to {largest[2]}), "
                       f"mean {lane_port_distance.mean(copy.measured):.1f} um")
        if copy.through_logic:
            largest = max(copy.through_logic)
            figure += (f"; {len(copy.through_logic)} through logic, largest {largest[0]:.1f} um "
                       f"({largest[1]} to {largest[2]})")
        figure += f"; {len(copy.unlinked)} without a lane pin within {levels} levels of logic"
        figures[f"{copy.port} to {copy.lane} pins"] = figure

        name = copy.port
        if len(copy.registers) != lane_port_distance.PORT_REGISTERS:
            findings.miss(f"lane ports: {name} has {len(copy.registers)} registers, the netlist has "
                          f"{lane_port_distance.PORT_REGISTERS}")
        if not copy.measured:
            findings.miss(f"lane ports: no register of {name} reaches a pin of {copy.lane} "
                          "through buffers and inverters")
        for route, rows in (("", copy.measured), (" through logic", copy.through_logic)):
            far = [row for row in rows if row[0] > limit]
            if far:
                largest = max(far)
                findings.miss(f"lane ports: {name} largest distance{route} {largest[0]:.1f} um ({largest[1]} "
                              f"to {largest[2]}), {plural(len(far), 'register')} above {limit:.0f} um")
        if copy.unlinked:
            findings.miss(f"lane ports: {plural(len(copy.unlinked), 'register')} of {name} without a lane pin "
                          f"within {levels} levels of logic, such as {copy.unlinked[0]}")
        if copy.unplaced:
            findings.miss(f"lane ports: {plural(len(copy.unplaced), 'register')} of {name} not placed, "
                          f"such as {copy.unplaced[0]}")
        for register, pin in copy.other_lane:
            findings.miss(f"lane ports: {register} reaches {pin}, a pin of another lane")
    findings.rule("lane port registers beside their lane", before)


def run_checks(odb_path, config):
    findings = Findings()
    figures = {}
    if not pathlib.Path(config).is_file():
        raise SystemExit(f"check_top_floorplan: cannot read {config}")
    settings = read_settings(config)
    block = read_block(odb_path)
    figures["database"] = odb_path
    halo, density = check_settings(settings, findings, figures)
    check_die(block, findings, figures)
    lanes, pll = find_macros(block, findings)
    check_lanes(block, lanes, findings, figures)
    spine = check_spacing(block, lanes, pll, settings, findings, figures)
    keep = check_pll(block, lanes, pll, spine, halo, findings, figures)
    check_blockage(block, pll, findings, figures)
    check_pins(block, lanes, pll, spine, keep, findings, figures)
    check_layers(block, pll, findings, figures)
    check_grid(block, lanes, pll, findings, figures)
    check_utilization(block, density, findings, figures)
    check_lane_ports(block, findings, figures)
    return findings, figures


def plant_database(odb_path, folder, name, change):
    block = read_block(odb_path)
    expected = change(block)
    path = pathlib.Path(folder) / f"{name}.odb"
    odb.write_db(block.getDataBase(), str(path))
    return path, expected


def turn_lane(block):
    inst = block.findInst("u_lane_ne")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setPlacementStatus("LOCKED")
    return "u_lane_ne is at R0"


def raise_pll(block):
    inst = block.findInst(PLL)
    x, y = inst.getOrigin()
    inst.setPlacementStatus("PLACED")
    inst.setOrigin(x, y + 40 * block.getDbUnitsPerMicron())
    inst.setPlacementStatus("LOCKED")
    return "not at the spine's south end"


def cell_in_halo(block):
    body = block.findInst(PLL).getBBox()
    inst = next(inst for inst in block.getInsts()
                if inst.getMaster().isCore() and not inst.isFixed() and inst.getMaster().getType() == "CORE")
    inst.setLocation(body.xMin() - 2 * block.getDbUnitsPerMicron(), body.yMin())
    return "instances sit in the PLL halo"


def open_blockage(block):
    obstruction = next(o for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M3")
    odb.dbObstruction.destroy(obstruction)
    return "no routing blockage of the top on M3"


def open_pll(block):
    """The PLL swapped for a copy of its master without the M6 obstruction, and the top's M6 blockage gone."""
    database = block.getDataBase()
    pll = block.findInst(PLL)
    old = pll.getMaster()
    library = odb.dbLib.create(database, "planted", database.getTech(), ",")
    new = odb.dbMaster.create(library, old.getName())
    new.setWidth(old.getWidth())
    new.setHeight(old.getHeight())
    new.setType(old.getType())
    for mterm in old.getMTerms():
        term = odb.dbMTerm.create(new, mterm.getName(), mterm.getIoType(), mterm.getSigType())
        for mpin in mterm.getMPins():
            pin = odb.dbMPin.create(term)
            for shape in mpin.getGeometry():
                odb.dbBox.create(pin, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for shape in old.getObstructions():
        if shape.getTechLayer().getName() != "M6":
            odb.dbBox.create(new, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    new.setFrozen()
    pll.swapMaster(new)
    for obstruction in list(block.getObstructions()):
        if obstruction.getBBox().getTechLayer().getName() == "M6":
            odb.dbObstruction.destroy(obstruction)
    return "is open on M6 away from its pins"


def move_west_pin(block):
    bterm = block.findBTerm("row_data[0]")
    die = block.getDieArea()
    for pin in bterm.getBPins():
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    layer = block.getDataBase().getTech().findLayer("M5")
    middle = (die.xMin() + die.xMax()) // 2 // 48 * 48 + 12
    odb.dbBox.create(pin, layer, middle - 12, die.yMax() - 192, middle + 12, die.yMax())
    pin.setPlacementStatus("FIRM")
    return "row_data[0] is not on the west edge"


def shift_lane(block):
    inst = block.findInst("u_lane_sw")
    x, y = inst.getOrigin()
    inst.setPlacementStatus("PLACED")
    inst.setOrigin(x, y + 24)
    inst.setPlacementStatus("LOCKED")
    return "u_lane_sw is not on the"


def planted_wire(block):
    """A fresh wire on the first signal net between cells, in place of any wire it had."""
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and len(net.getITerms()) > 1)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    return odb.dbWire.create(net)


def wire_on_m8(block):
    tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()
    encoder = odb.dbWireEncoder()
    encoder.begin(planted_wire(block))
    encoder.newPath(tech.findLayer("M7"), "ROUTED")
    encoder.addPoint(100 * dbu, 100 * dbu)
    encoder.addTechVia(tech.findVia("VIA78"))
    encoder.addPoint(120 * dbu, 100 * dbu)
    encoder.end()
    return "routed above M7"


def wire_over_pll(block):
    tech = block.getDataBase().getTech()
    body = block.findInst(PLL).getBBox()
    encoder = odb.dbWireEncoder()
    encoder.begin(planted_wire(block))
    encoder.newPath(tech.findLayer("M4"), "ROUTED")
    middle = (body.yMin() + body.yMax()) // 2 // 48 * 48 + 12
    encoder.addPoint(body.xMin() - 2000, middle)
    encoder.addPoint(body.xMax() + 2000, middle)
    encoder.end()
    return "signal wires cross u_pll"


def register_pins(block, port):
    """The port's registers that have a lane pin, each with that pin, those through buffers first."""
    copy = next(copy for copy in lane_port_distance.measure(block).values() if copy.port == port)
    return [(block.findInst(register), pin) for _, register, pin in copy.measured + copy.through_logic]


def set_on_pin(block, inst, pin, offset=0):
    lane, term = pin.split("/")
    x, y = lane_port_distance.centre(block.findInst(lane).findITerm(term).getBBox())
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(round(x + offset - box.getDX() / 2), round(y - box.getDY() / 2))


def ports_on_pins(block):
    for port in lane_port_distance.LANE_PORTS.values():
        for inst, pin in register_pins(block, port):
            set_on_pin(block, inst, pin)
    return "lane port registers beside their lane"


def port_register_far(block):
    """One SW port register 60 um east of its pin, into the spine.

    The copy's other registers are set on their pins first, so that the planted register is the
    copy's largest distance whatever the database's own placement."""
    pairs = register_pins(block, "u_lane_port_sw")
    for inst, pin in pairs:
        set_on_pin(block, inst, pin)
    inst, pin = pairs[0]
    set_on_pin(block, inst, pin, 60 * block.getDbUnitsPerMicron())
    return f"u_lane_port_sw largest distance 60.0 um ({inst.getName()} to {pin})"


def port_register_unlinked(block):
    block.findInst("u_lane_sw").findITerm("result_tag[0]").disconnect()
    return "of u_lane_port_sw without a lane pin within"


def self_test(odb_path, config):
    """Plants faults in temporary copies of the settings and the database; each must fail for its reason."""
    with tempfile.TemporaryDirectory() as folder:
        cases = []
        original = pathlib.Path(config).read_text()
        plants = {
            "layer": ("MAX_ROUTING_LAYER = M7", "MAX_ROUTING_LAYER = M8", "MAX_ROUTING_LAYER is M8"),
            "channel": ("MID_CHANNEL = 12.0", "MID_CHANNEL = 14.0", "MID_CHANNEL is 14.0 um"),
            "halo": ("PLL_HALO = 5.0", "PLL_HALO = 3.0", "PLL_HALO is 3.0 um"),
        }
        for name, (good, bad, expected) in plants.items():
            if good not in original:
                raise SystemExit(f"check_top_floorplan: self-test cannot plant {name}, '{good}' not in {config}")
            bad_config = pathlib.Path(folder) / f"{name}.mk"
            bad_config.write_text(original.replace(good, bad, 1))
            cases.append((name, ["--odb", odb_path, "--config", str(bad_config)], expected))

        for name, change in (("orientation", turn_lane), ("pll-north", raise_pll), ("halo-cell", cell_in_halo),
                             ("blockage", open_blockage), ("blockage-open", open_pll),
                             ("pin-edge", move_west_pin),
                             ("lane-track", shift_lane), ("wire-m8", wire_on_m8),
                             ("wire-over-pll", wire_over_pll), ("port-register-far", port_register_far),
                             ("port-register-unlinked", port_register_unlinked)):
            path, expected = plant_database(odb_path, folder, name, change)
            cases.append((name, ["--odb", str(path), "--config", config], expected))
        missing = pathlib.Path(folder) / "missing.odb"
        cases.append(("missing", ["--odb", str(missing), "--config", config], f"cannot read {missing}"))

        command = [shutil.which("python3") or "python3", __file__]
        failed_to_fail = []
        for name, extra, expected in cases:
            result = subprocess.run(command + extra, capture_output=True, text=True)
            seen = [line for line in result.stdout.splitlines() if line.startswith("MISS") and expected in line]
            seen += [line for line in result.stderr.splitlines() if line.startswith("check_top_floorplan: ")
                     and expected in line]
            print(f"self-test {name}: exit {result.returncode}, {seen[0] if seen else 'expected miss not seen'}")
            if result.returncode == 0 or not seen:
                failed_to_fail.append(name)

        # The distance rule must also pass once every port register sits on its pin, so that a
        # failing database still shows the rule can pass.
        path, rule = plant_database(odb_path, folder, "ports-on-pins", ports_on_pins)
        result = subprocess.run(command + ["--odb", str(path), "--config", config], capture_output=True, text=True)
        passed = f"PASS {rule}" in result.stdout.splitlines()
        print(f"self-test ports-on-pins: {'PASS' if passed else 'no PASS line for'} {rule}")
    if failed_to_fail:
        print(f"SELF-TEST FAILED: no failure for {', '.join(failed_to_fail)}")
        return 1
    if not passed:
        print("SELF-TEST FAILED: the lane port rule does not pass with every register on its pin")
        return 1
    print("SELF-TEST PASSED: every planted fault failed the check, and the lane port rule passes "
          "with every register on its pin")
    return 0


def main():
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            raise SystemExit("check_top_floorplan: needs openroad for its Python odb module")
        os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", "-no_init", "-threads", "1", __file__]
                 + sys.argv[1:])

    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/bfp_top/results/asap7/bfp_top/base/6_final.odb")
    parser.add_argument("--config", default="flow/bfp_top/config.mk")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.odb, args.config)

    findings, figures = run_checks(args.odb, args.config)
    for key, value in figures.items():
        print(f"{key}: {value}")
    for name, passed in findings.rules:
        print(f"{'PASS' if passed else 'FAIL'} {name}")
    for miss in findings.misses:
        print(f"MISS {miss}")
    if findings.misses:
        print(f"TOP FLOORPLAN CHECK FAILED: {len(findings.misses)} misses")
        return 1
    print("TOP FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
