"""Lane floorplan from the synthesized netlist (run under openroad -python)."""
import argparse
import json
import math
import os
import pathlib
import re

import odb

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
START_UTILIZATION = 0.52

# The outline is fixed since release 1.1, whose netlist gave this width at 52%. A later netlist
# keeps it, so the top's floorplan and both die area goals stay as they are, and the floorplan
# check holds its starting utilization within a point of 52%. The release 1.2 netlist came out
# 1% larger and would otherwise have widened the lane past its 17,110 um2 goal (17,149 um2).
OUTLINE_WIDTH = 100.332

# The core sits two rows inside the die at the north and south. On the die edge, pdngen drops
# the vias of the outer rail (PDN-0195) and leaves it floating.
CORE_MARGIN_Y = 2 * ROW_HEIGHT

# SRAM columns
SRAM_ROWS = 4
SRAM_HALO_X = float(os.environ.get("MACRO_ROWS_HALO_X", "1.08"))
SRAM_HALO_Y = float(os.environ.get("MACRO_ROWS_HALO_Y", "0.54"))

# Gap between the SRAMs of a column, at least one row: with the SRAMs abutted, the router left M4
# spacing markers between one SRAM and the rd_out[0] wire of the SRAM below it.
SRAM_GAP_Y = ROW_HEIGHT

# Rows shorter than this get no tap cell, so the bank channel is never made narrower.
MIN_TAPPED_ROW = 14.0

# Bank channel sizing: bank-unit cells, five hold buffers on each SRAM input, filled to 60%.
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER_AREA = 0.324 * ROW_HEIGHT
CHANNEL_DENSITY = 0.6

# Taps: one at each row end and one every 25 um, as the platform's tapcell script does
TAP_AREA = 0.108 * ROW_HEIGHT
TAP_DISTANCE = 25.0

# Pins: one slot every 0.192 um, alternating M4 and M6, centred on the east edge
PIN_SLOT = 0.192
PIN_LAYERS = ("M4", "M6")
PIN_DEPTH = 0.192
PIN_WIDTH = {"M4": 0.024, "M6": 0.032}
M4_TRACK = (0.012, 0.048)
M6_TRACK = (0.016, 0.064)

# Pin order from north to south, in two halves of about equal count around clk
PIN_GROUPS_NORTH = ["scan_mode", "scan_en", "scan_in", "scan_out",
                    "result_valid", "result_tag", "result_pass", "result_sampled", "result_filter_pass",
                    "order_valid", "order_rank",
                    "row_valid", "row_tag", "row_sampled", "row_enable", "row_credit", "row_key0", "rst_n"]
PIN_GROUPS_SOUTH = ["row_key1", "cfg_valid", "cfg_opcode", "cfg_address", "cfg_credit", "cfg_data"]


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_near(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def m6_strap_bands():
    """Horizontal M6 power strap bands as (low, high) offsets within one pitch."""
    width, spacing, pitch, offset = (float(v) for v in os.environ["LANE_M6_STRAPS"].split())
    clearance = 0.064
    low = offset - clearance
    high = offset + 2 * width + spacing + clearance
    return pitch, low, high


def in_strap(y, bands):
    pitch, low, high = bands
    phase = (y - CORE_MARGIN_Y) % pitch
    return low <= phase <= high or low <= phase + pitch <= high


def bank_of(name):
    found = re.search(r"\\?\[(\d+)\\?\]", name)
    if not found:
        raise SystemExit(f"floorplan: no bank index in SRAM instance {name}")
    return int(found.group(1)), name[: found.end()]


def bus_key(bterm_name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", bterm_name)
    if found:
        return found.group(1), int(found.group(2))
    return bterm_name, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(os.environ.get("RESULTS_DIR", ""), "1_synth.odb"))
    parser.add_argument("--out", default=os.environ.get("LANE_PLAN_DIR"))
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um2(master):
        return master.getWidth() * master.getHeight() / dbu / dbu

    # Measure the netlist
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
    if len(srams) != 2 * SRAM_ROWS:
        raise SystemExit(f"floorplan: expected {2 * SRAM_ROWS} SRAMs, found {len(srams)}")
    sram_master = srams[0].getMaster()
    sram_width = sram_master.getWidth() / dbu
    sram_height = sram_master.getHeight() / dbu
    sram_area = sum(um2(inst.getMaster()) for inst in srams)
    cell_area = sum(um2(inst.getMaster()) for inst in cells)

    banks = {}
    for inst in srams:
        index, prefix = bank_of(inst.getName())
        banks[index] = {"sram": inst.getName(), "prefix": prefix}
    if sorted(banks) != list(range(2 * SRAM_ROWS)):
        raise SystemExit(f"floorplan: SRAM bank indices {sorted(banks)}")

    # Bank channel
    unit_area = {index: 0.0 for index in banks}
    for inst in cells:
        for index, bank in banks.items():
            if inst.getName().startswith(bank["prefix"]):
                unit_area[index] += um2(inst.getMaster())
    sram_inputs = sum(1 for mterm in sram_master.getMTerms()
                      if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL")
    hold_area = HOLD_BUFFERS_PER_INPUT * sram_inputs * HOLD_BUFFER_AREA
    pair_area = max(unit_area[2 * row] + unit_area[2 * row + 1] for row in range(SRAM_ROWS))
    pair_area += 2 * hold_area
    channel_fill = pair_area / CHANNEL_DENSITY / sram_height
    channel = max(channel_fill, MIN_TAPPED_ROW) + 2 * SRAM_HALO_X
    inner_x = snap_up(sram_width + channel, SITE_WIDTH)

    # Outline at the starting utilization; the height is the SRAM column
    pitch_y = snap_up(sram_height + SRAM_GAP_Y, ROW_HEIGHT)
    height = snap_up((SRAM_ROWS - 1) * pitch_y + sram_height, ROW_HEIGHT)
    rows = round(height / ROW_HEIGHT)
    width = (cell_area + sram_area) / START_UTILIZATION / height
    for _ in range(3):
        east_row = width - inner_x - sram_width - SRAM_HALO_X
        east_taps = 2 + math.floor(east_row / TAP_DISTANCE)
        channel_taps = 2
        tap_area = rows * (east_taps + channel_taps) * TAP_AREA
        width = (cell_area + sram_area + tap_area) / START_UTILIZATION / height
    width_at_start = snap_up(width, SITE_WIDTH)
    width = OUTLINE_WIDTH
    east_row = width - inner_x - sram_width - SRAM_HALO_X
    tap_area = rows * (2 + math.floor(east_row / TAP_DISTANCE) + 2) * TAP_AREA
    utilization = (cell_area + sram_area + tap_area) / (width * height)

    # SRAM sites, north to south, outer column at MY and inner at R0
    sites = []
    for row in range(SRAM_ROWS):
        y = CORE_MARGIN_Y + (SRAM_ROWS - 1 - row) * pitch_y
        sites.append({"bank": 2 * row, "x": 0.0, "y": y, "orient": "MY"})
        sites.append({"bank": 2 * row + 1, "x": inner_x, "y": y, "orient": "R0"})
    for site in sites:
        site["name"] = banks[site["bank"]]["sram"]

    # Pins
    by_group = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group, bit = bus_key(bterm.getName())
        by_group.setdefault(group, []).append((bit, bterm.getName()))
    order = PIN_GROUPS_NORTH + ["clk"] + PIN_GROUPS_SOUTH
    missing = sorted(set(by_group) - set(order))
    if missing:
        raise SystemExit(f"floorplan: no place for ports {missing}")
    north = [name for group in PIN_GROUPS_NORTH for _, name in sorted(by_group.get(group, []))]
    south = [name for group in PIN_GROUPS_SOUTH for _, name in sorted(by_group.get(group, []))]

    bands = m6_strap_bands()
    middle = CORE_MARGIN_Y + height / 2

    def slots(direction):
        step = 0
        while True:
            step += 1
            y = middle + direction * step * PIN_SLOT
            layer = PIN_LAYERS[step % 2]
            if layer == "M6":
                y = snap_near(y, *M6_TRACK)
                if in_strap(y, bands):
                    continue
            else:
                y = snap_near(y, *M4_TRACK)
            yield layer, y

    pins = [{"name": "clk", "layer": "M4", "y": snap_near(middle, *M4_TRACK)}]
    for names, direction in ((list(reversed(north)), 1), (south, -1)):
        for name, (layer, y) in zip(names, slots(direction)):
            pins.append({"name": name, "layer": layer, "y": y})
    span = [min(pin["y"] for pin in pins), max(pin["y"] for pin in pins)]
    if span[0] < CORE_MARGIN_Y or span[1] > CORE_MARGIN_Y + height:
        raise SystemExit(f"floorplan: pins span {span} outside the edge")

    # Write the plan
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "# Written by flow/bfp_lane/floorplan.py from the synthesized netlist.\n"

    die = f"0 0 {width:.3f} {height + 2 * CORE_MARGIN_Y:.3f}"
    core = f"0 {CORE_MARGIN_Y:.3f} {width:.3f} {height + CORE_MARGIN_Y:.3f}"
    (out / "floorplan.tcl").write_text(
        header + f"set ::env(DIE_AREA) {{{die}}}\nset ::env(CORE_AREA) {{{core}}}\n")

    lines = [header]
    for site in sites:
        lines.append(f"place_macro -macro_name {{{site['name']}}} "
                     f"-location {{{site['x']:.3f} {site['y']:.3f}}} -orientation {site['orient']}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = [header]
    for pin in pins:
        size = f"{PIN_DEPTH} {PIN_WIDTH[pin['layer']]}"
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                     f"-location {{{width:.3f} {pin['y']:.3f}}} -pin_size {{{size}}} "
                     f"-force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    plan = {
        "core_um": [round(width, 3), round(height, 3)],
        "die_um": [round(width, 3), round(height + 2 * CORE_MARGIN_Y, 3)],
        "cell_area_um2": round(cell_area, 2),
        "sram_area_um2": round(sram_area, 2),
        "tap_area_estimate_um2": round(tap_area, 2),
        "start_utilization": round(utilization, 4),
        "width_at_start_utilization_um": round(width_at_start, 3),
        "channel_fill_um": round(channel_fill, 3),
        "channel_um": round(inner_x - sram_width, 3),
        "bank_unit_area_um2": {str(k): round(v, 2) for k, v in sorted(unit_area.items())},
        "hold_buffer_area_um2": round(hold_area, 2),
        "sram_halo_um": [SRAM_HALO_X, SRAM_HALO_Y],
        "sram_gap_um": round(pitch_y - sram_height, 3),
        "srams": sites,
        "pins": {"edge": "east", "count": len(pins), "span_um": [round(v, 3) for v in span]},
    }
    (out / "plan.json").write_text(json.dumps(plan, indent=2) + "\n")
    print(f"floorplan: {width:.3f} x {height:.3f} um, start utilization {utilization:.3f}, "
          f"bank channel {inner_x - sram_width:.3f} um, {len(pins)} pins")


if __name__ == "__main__":
    main()
