#!/usr/bin/env python3
"""Top floorplan from the lane and PLL abstracts and the synthesized netlist (run under openroad -python)."""
import argparse
import json
import math
import os
import pathlib
import re

import odb

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
ASPECT_RANGE = (1.3, 1.4)

MID_CHANNEL = float(os.environ.get("MID_CHANNEL", "12.0"))
WEST_STRIP = float(os.environ.get("WEST_STRIP", "8.0"))
PLL_HALO = float(os.environ.get("PLL_HALO", "5.0"))

# Lane pins sit on M4 and M6 tracks of the lane's own origin, so a lane moves in steps that keep
# both grids (0.048 and 0.064) in phase.
LANE_Y_STEP = 0.192

# Spine width is searched in steps of 16 sites.
SPINE_STEP = 16 * SITE_WIDTH

# Pin grids: (track offset, track pitch, tracks between pins, pin width)
PIN_GRID = {
    "M4": (0.012, 0.048, 4, 0.024),
    "M6": (0.016, 0.064, 3, 0.032),
    "M5": (0.012, 0.048, 3, 0.024),
    "M7": (0.016, 0.064, 2, 0.032),
}
PIN_DEPTH = 0.192
STRAP_CLEARANCE = 0.064

# Pins keep this far from a lane or PLL edge, so their wires do not hug an obstruction.
EDGE_CLEARANCE = 1.0

# Bus bundles: the low half of the data and sideband on the west third, the high half on the east
BUS_DATA = 512
BUS_SIDEBAND = 32

# South control pins, listed outward from the PLL
SOUTH_WEST_CONTROL = ["ref_clk", "ref_rst_n", "pll_enable", "pll_bandwidth", "pll_trim",
                      "pll_locked", "scan_in"]
SOUTH_EAST_CONTROL = ["scan_clk", "scan_mode", "scan_en", "rst_n", "scan_out"]

# West pins, listed outward from the mid channel's centre line
WEST_CENTRE = ["core_clk_out", "core_rst_n_out", "row_ready", "row_valid", "verdict_valid",
               "verdict_ready", "verdict_data"]

# Station regions hold the station flops at this density once they are scan flops.
STATION_DENSITY = 0.5
SCAN_FLOP_GROWTH = 1.35 / 1.08


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def strap_bands(variable):
    width, spacing, pitch, offset = (float(v) for v in os.environ[variable].split())
    return pitch, offset - STRAP_CLEARANCE, offset + 2 * width + spacing + STRAP_CLEARANCE


def in_band(position, bands):
    pitch, low, high = bands
    phase = position % pitch
    return low <= phase <= high or low <= phase + pitch <= high


def bus_key(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, 0


def slots(layers, start, stop, blocked):
    """Pin positions on the given layers between start and stop, nearest to start first."""
    low, high = min(start, stop), max(start, stop)
    found = []
    for layer in layers:
        offset, pitch, spacing, _ = PIN_GRID[layer]
        step = pitch * spacing
        position = offset + math.ceil((low - offset) / step) * step
        while position <= high:
            if not any(layer == band_layer and in_band(position, bands)
                       for band_layer, bands in blocked):
                found.append((abs(position - start), layer, round(position, 4)))
            position += step
    found.sort()
    return [(layer, position) for _, layer, position in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(os.environ.get("RESULTS_DIR", ""), "1_synth.odb"))
    parser.add_argument("--out", default=os.environ.get("TOP_PLAN_DIR"))
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    # Lanes and PLL by name
    lanes = {}
    pll = None
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        if inst.getMaster().getName() == "bfp_lane":
            lanes[inst.getName()] = inst
        elif inst.getMaster().getName() == "bfp_pll":
            pll = inst
    expected = {"u_lane_nw", "u_lane_ne", "u_lane_sw", "u_lane_se"}
    if set(lanes) != expected:
        raise SystemExit(f"floorplan: lanes found {sorted(lanes)}, expected {sorted(expected)}")
    if pll is None:
        raise SystemExit("floorplan: no bfp_pll instance")

    lane_master = lanes["u_lane_nw"].getMaster()
    lane_width = um(lane_master.getWidth())
    lane_height = um(lane_master.getHeight())
    pll_master = pll.getMaster()
    pll_width = um(pll_master.getWidth())
    pll_height = um(pll_master.getHeight())

    cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
    cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in cells)
    macro_area = 4 * lane_width * lane_height + pll_width * pll_height

    # Ports by group
    groups = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group, bit = bus_key(bterm.getName())
        groups.setdefault(group, []).append((bit, bterm.getName()))
    for members in groups.values():
        members.sort()

    def names(group, first=0, last=None):
        members = groups.get(group, [])
        return [name for bit, name in members if bit >= first and (last is None or bit <= last)]

    half_data = BUS_DATA // 2
    half_sideband = BUS_SIDEBAND // 2
    bundles = {}
    for side, (data_range, sideband_range) in {
            "west": ((0, half_data - 1), (0, half_sideband - 1)),
            "east": ((half_data, BUS_DATA - 1), (half_sideband, BUS_SIDEBAND - 1))}.items():
        for direction in ("in", "out"):
            bundles[direction, side] = (names(f"bus_{direction}_data", *data_range)
                                        + names(f"bus_{direction}_sideband", *sideband_range))

    south_west = [n for g in SOUTH_WEST_CONTROL for n in names(g)]
    south_east = [n for g in SOUTH_EAST_CONTROL for n in names(g)]
    north_middle = names("fab_clk") + names("fab_rst_n")

    # West pins: the used beat bits split north and south of the centre, reserved bits last
    beat = names("row_data")
    used = [n for n in beat if bus_key(n)[1] < 264]
    reserved = [n for n in beat if bus_key(n)[1] >= 264]
    centre = [n for g in WEST_CENTRE for n in names(g)]
    west_north = centre[1::2] + used[: len(used) // 2] + reserved[: len(reserved) // 2]
    west_south = centre[2::2] + used[len(used) // 2:] + reserved[len(reserved) // 2:]
    west_middle = centre[:1]

    placed_names = set(sum(bundles.values(), []) + south_west + south_east + north_middle
                       + west_north + west_south + west_middle)
    every_name = {name for members in groups.values() for _, name in members}
    if every_name - placed_names:
        raise SystemExit(f"floorplan: no edge for ports {sorted(every_name - placed_names)[:8]}")

    straps = {layer: strap_bands(f"TOP_{layer}_STRAPS") for layer in ("M5", "M6", "M7")}
    vertical_blocked = [("M5", straps["M5"]), ("M7", straps["M7"])]

    # Height: two lanes and the mid channel, lanes on their pin grid
    def outline(spine, margin):
        south_y = snap_up(margin, LANE_Y_STEP)
        north_y = south_y + snap_down(lane_height + MID_CHANNEL, LANE_Y_STEP)
        height = snap_up(north_y + lane_height + margin, ROW_HEIGHT)
        west_x = snap_up(WEST_STRIP, SITE_WIDTH)
        east_x = west_x + lane_width + spine
        width = east_x + lane_width
        return {"south_y": south_y, "north_y": north_y, "height": height,
                "west_x": west_x, "east_x": east_x, "width": width, "spine": spine, "margin": margin}

    def pll_origin(plan):
        # PLL signal pins on M5 must land on M5 tracks
        offset, pitch = PIN_GRID["M5"][0], PIN_GRID["M5"][1]
        pin_x = None
        for mterm in pll_master.getMTerms():
            if mterm.getSigType() == "SIGNAL":
                box = mterm.getBBox()
                pin_x = um(box.xMin() + box.xMax()) / 2
                break
        centre = plan["west_x"] + lane_width + plan["spine"] / 2
        x = centre - pll_width / 2
        if pin_x is not None:
            x = offset - pin_x + round((x + pin_x - offset) / pitch) * pitch
        return round(x, 3), plan["south_y"]

    def edge_pins(plan):
        spine_west = plan["west_x"] + lane_width + EDGE_CLEARANCE
        spine_east = plan["east_x"] - EDGE_CLEARANCE
        pll_x, _ = pll_origin(plan)
        pins = []
        shortfall = {}

        def take(edge, order, start, stop, layers, blocked, coordinate):
            available = slots(layers, start, stop, blocked)
            if len(available) < len(order):
                shortfall[edge] = shortfall.get(edge, 0) + len(order) - len(available)
                return
            for name, (layer, position) in zip(order, available):
                pins.append({"name": name, "edge": edge, "layer": layer, coordinate: position})
            used_span = [position for _, position in available[: len(order)]]
            return min(used_span), max(used_span)

        spans = {}
        middle = (spine_west + spine_east) / 2
        spans["north_west"] = take("north", bundles["in", "west"], spine_west, middle,
                                   ("M5", "M7"), vertical_blocked, "x")
        spans["north_east"] = take("north", bundles["in", "east"], spine_east, middle,
                                   ("M5", "M7"), vertical_blocked, "x")
        spans["north_middle"] = take("north", north_middle, middle, spine_east,
                                     ("M5", "M7"), vertical_blocked, "x")

        pll_west = pll_x - EDGE_CLEARANCE
        pll_east = pll_x + pll_width + EDGE_CLEARANCE
        control_west = take("south", south_west, pll_west, spine_west, ("M5", "M7"), vertical_blocked, "x")
        control_east = take("south", south_east, pll_east, spine_east, ("M5", "M7"), vertical_blocked, "x")
        if control_west and control_east:
            spans["south_west"] = take("south", bundles["out", "west"], spine_west, control_west[0] - 0.2,
                                       ("M5", "M7"), vertical_blocked, "x")
            spans["south_east"] = take("south", bundles["out", "east"], spine_east, control_east[1] + 0.2,
                                       ("M5", "M7"), vertical_blocked, "x")

        channel_centre = (plan["south_y"] + lane_height + plan["north_y"]) / 2
        horizontal_blocked = [("M6", straps["M6"])]
        spans["west_middle"] = take("west", west_middle, channel_centre, channel_centre + 1.0,
                                    ("M4",), [], "y")
        start = pins[-1]["y"] if spans["west_middle"] else channel_centre
        spans["west_north"] = take("west", west_north, start + 0.1, plan["height"], ("M4", "M6"),
                                   horizontal_blocked, "y")
        spans["west_south"] = take("west", west_south, start - 0.1, 0.0, ("M4", "M6"),
                                   horizontal_blocked, "y")
        return pins, shortfall, spans

    # Search: the narrowest spine whose edges hold every pin, inside the aspect range
    margin = 0.0
    spine = snap_up(pll_width + 2 * PLL_HALO, SPINE_STEP)
    for _ in range(400):
        plan = outline(spine, margin)
        aspect = plan["height"] / plan["width"]
        if aspect > ASPECT_RANGE[1]:
            spine += SPINE_STEP
            continue
        pins, shortfall, spans = edge_pins(plan)
        if shortfall:
            spine += SPINE_STEP
            continue
        if aspect < ASPECT_RANGE[0]:
            margin = (ASPECT_RANGE[0] * plan["width"] - 2 * lane_height - MID_CHANNEL) / 2 + ROW_HEIGHT
            continue
        break
    else:
        raise SystemExit("floorplan: no spine width fits the pins within the aspect range")

    width = plan["width"]
    height = plan["height"]
    pll_x, pll_y = pll_origin(plan)
    mid_channel = plan["north_y"] - plan["south_y"] - lane_height


    sites = [
        {"name": "u_lane_sw", "x": plan["west_x"], "y": plan["south_y"], "orient": "R0"},
        {"name": "u_lane_nw", "x": plan["west_x"], "y": plan["north_y"], "orient": "R0"},
        {"name": "u_lane_se", "x": plan["east_x"], "y": plan["south_y"], "orient": "MY"},
        {"name": "u_lane_ne", "x": plan["east_x"], "y": plan["north_y"], "orient": "MY"},
        {"name": pll.getName(), "x": pll_x, "y": pll_y, "orient": "R0"},
    ]

    # Station regions at both ends of the spine
    station_area = {}
    for inst in cells:
        for station in ("u_station_north", "u_station_south"):
            if inst.getName().startswith(station):
                master = inst.getMaster()
                area = um(master.getWidth()) * um(master.getHeight())
                if master.isSequential():
                    area *= SCAN_FLOP_GROWTH
                station_area[station] = station_area.get(station, 0.0) + area
    if set(station_area) != {"u_station_north", "u_station_south"}:
        raise SystemExit(f"floorplan: station cells found only for {sorted(station_area)}")
    spine_x0 = plan["west_x"] + lane_width
    spine_x1 = plan["east_x"]
    regions = {}
    for station, area in station_area.items():
        depth = snap_up(area / STATION_DENSITY / (spine_x1 - spine_x0), ROW_HEIGHT)
        if station == "u_station_north":
            # A few rows are left at the edge for the port buffers, which join no region.
            top = snap_down(height, ROW_HEIGHT) - 5 * ROW_HEIGHT
            regions[station] = [spine_x0, top - depth, spine_x1, top]
        else:
            bottom = snap_up(pll_y + pll_height + PLL_HALO, ROW_HEIGHT)
            regions[station] = [spine_x0, bottom, spine_x1, bottom + depth]

    # Utilization of the free core area
    core_area = width * height
    utilization = (cell_area + macro_area) / core_area
    top_area = core_area - 4 * lane_width * lane_height - pll_width * pll_height

    # Write the plan
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "# Written by flow/bfp_top/floorplan.py from the lane and PLL abstracts.\n"

    box = f"0 0 {width:.3f} {height:.3f}"
    (out / "floorplan.tcl").write_text(
        header + f"set ::env(DIE_AREA) {{{box}}}\nset ::env(CORE_AREA) {{{box}}}\n")

    lines = [header]
    for site in sites:
        lines.append(f"place_macro -macro_name {{{site['name']}}} "
                     f"-location {{{site['x']:.3f} {site['y']:.3f}}} -orientation {site['orient']}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = [header]
    for pin in pins:
        layer = pin["layer"]
        thickness = PIN_GRID[layer][3]
        if pin["edge"] == "west":
            location = f"0.000 {pin['y']:.3f}"
            size = f"{PIN_DEPTH} {thickness}"
        elif pin["edge"] == "north":
            location = f"{pin['x']:.3f} {height:.3f}"
            size = f"{thickness} {PIN_DEPTH}"
        else:
            location = f"{pin['x']:.3f} 0.000"
            size = f"{thickness} {PIN_DEPTH}"
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {layer} "
                     f"-location {{{location}}} -pin_size {{{size}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    lines = [header]
    for station, (x0, y0, x1, y1) in sorted(regions.items()):
        lines.append(f"bfp_station_region {station} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
    (out / "regions.tcl").write_text("\n".join(lines) + "\n")

    counts = {}
    for pin in pins:
        counts.setdefault(pin["edge"], {}).setdefault(pin["layer"], 0)
        counts[pin["edge"]][pin["layer"]] += 1
    plan_record = {
        "die_um": [round(width, 3), round(height, 3)],
        "aspect": round(height / width, 4),
        "lane_um": [round(lane_width, 3), round(lane_height, 3)],
        "pll_um": [round(pll_width, 3), round(pll_height, 3)],
        "spine_um": round(plan["spine"], 3),
        "mid_channel_um": round(mid_channel, 3),
        "west_strip_um": round(plan["west_x"], 3),
        "edge_margin_um": round(plan["south_y"], 3),
        "cell_area_um2": round(cell_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "top_free_area_um2": round(top_area, 2),
        "start_utilization": round(utilization, 4),
        "top_cell_density": round(cell_area / top_area, 4),
        "macros": sites,
        "station_regions": regions,
        "pins": counts,
        "pin_spans_um": {key: [round(v, 3) for v in value] for key, value in spans.items() if value},
    }
    (out / "plan.json").write_text(json.dumps(plan_record, indent=2) + "\n")
    print(f"floorplan: {width:.3f} x {height:.3f} um, aspect {height / width:.3f}, "
          f"spine {plan['spine']:.3f} um, mid channel {mid_channel:.3f} um, {len(pins)} pins")


if __name__ == "__main__":
    main()
