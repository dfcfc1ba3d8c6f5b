#!/usr/bin/env python3
"""Clock groups and trees of the top at SS and FF: arrivals, cross-group paths, the forwarded clock, the hold
buffers, the trees and their power, on the routed top or at the clock tree or global route stage."""

import argparse
import concurrent.futures
import csv
import gzip
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from flat_timing import PLATFORM, ROOT, platform_libraries

TOP_RESULTS = Path("bfp_top/results/asap7/bfp_top/base")
TOP_LOGS = Path("bfp_top/logs/asap7/bfp_top/base")
LANE_VIEWS = Path("bfp_lane/views")
CORNERS = ["ss", "ff"]
LANES = ["u_lane_nw", "u_lane_ne", "u_lane_sw", "u_lane_se"]
CORE_ROOT = "ungated u_pll/clk_out"
CLOCKS = ["core_clk", "fab_clk", "ref_clk"]
MACROS = ["bfp_lane", "bfp_pll"]
STATIONS = {"station 1": "u_station_north", "station 2": "u_station_south"}
WEST_INPUTS = ("row_valid", "row_data[", "verdict_ready")
# database, and the last flow log that the stage has seen, as (step, substep)
STAGES = {
    "final": ("6_final.odb", (99, 99)),
    "cts": ("4_cts.odb", (4, 99)),
    "grt": ("5_1_grt.odb", (5, 1)),
}
# The flow's clock tree hooks set the clock wire RC of its estimate, in this order.
CLOCK_WIRE_HOOKS = ["flow/common/pre_cts.tcl", "flow/bfp_top/pre_cts.tcl"]
WINDOW_PS = 30.0
# The timer's JSON report gives four significant digits, so 0.1 ps at a 500 ps arrival.
TOLERANCE_PS = 0.1


class SectionError(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


def read_table(path):
    if not path.is_file():
        raise SectionError(f"missing {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise SectionError(f"{path} is empty")
    return rows


def clock_wire_rc():
    """The flow's clock wire RC settings at the clock tree stage, as set_wire_rc argument lists."""
    found = []
    for hook in CLOCK_WIRE_HOOKS:
        path = ROOT / hook
        if not path.is_file():
            raise SectionError(f"missing {path}")
        found += re.findall(r"^set_wire_rc (-clock .*?)\s*$", path.read_text(), re.M)
    if not found:
        raise SectionError(f"no set_wire_rc -clock in {', '.join(CLOCK_WIRE_HOOKS)}")
    return found


def run_corner(corner, inputs, out, arguments, task="groups"):
    folder = out / corner
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    libraries = platform_libraries(corner) + [inputs["lane_views"] / f"bfp_lane_{corner}.lib"]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        return f"missing {', '.join(missing)}"
    environment = dict(os.environ)
    environment.update(
        CLOCK_GROUPS_OUT=str(folder),
        CLOCK_GROUPS_STAGE=arguments.stage,
        CLOCK_GROUPS_TASK=task,
        CLOCK_GROUPS_ACTIVITY=str(arguments.activity),
        CLOCK_GROUPS_LIBERTY=" ".join(str(path) for path in libraries),
        CLOCK_GROUPS_ODB=str(inputs["odb"]),
        CLOCK_GROUPS_SPEF=str(inputs["spef"] or ""),
        CLOCK_GROUPS_PLATFORM_RC=str(PLATFORM / "setRC.tcl"),
        CLOCK_GROUPS_CLOCK_WIRE_RC=" ".join("{" + line + "}" for line in inputs["clock_wire_rc"]),
        CLOCK_GROUPS_SDC=str(inputs["sdc"]),
        CLOCK_GROUPS_ROOT=str(ROOT),
        CLOCK_GROUPS_HOLD_PATTERN=arguments.hold_pattern,
        CLOCK_GROUPS_PATHS_PER_ENDPOINT=str(arguments.paths_per_endpoint),
    )
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(ROOT / "scripts/clock_groups.tcl")]
    log = folder / "openroad.log"
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return f"timed out after {arguments.timeout} s (log {log})"
    text = log.read_text(errors="replace")
    failed = re.search(r"^CLOCK GROUPS FAIL (.*)$", text, re.M)
    if failed:
        return f"{failed.group(1)} (log {log})"
    if code != 0 or "CLOCK GROUPS SESSION DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
        return f"openroad ended with code {code} before the end {' '.join(errors[-1:])} (log {log})"
    return None


def check_session(folder, stage):
    path = folder / "session.tsv"
    if not path.is_file():
        raise SectionError(f"missing {path}")
    found = dict(line.split("\t", 1) for line in path.read_text().splitlines() if "\t" in line)
    if found.get("stage") != stage:
        raise SectionError(f"{folder} was made at stage {found.get('stage')}, not {stage}")


def load_corner(folder, stage):
    check_session(folder, stage)
    data = {name: read_table(folder / f"{name}.tsv") for name in
            ("sinks", "gates", "hold_buffers", "paths_setup", "paths_hold", "tree_nodes", "tree_nets",
             "tree_loads", "clocks", "ports")}
    for name in ("hold_cells", "unclocked"):
        path = folder / f"{name}.tsv"
        if not path.is_file():
            raise SectionError(f"missing {path}")
        with open(path) as stream:
            data[name] = list(csv.DictReader(stream, delimiter="\t"))
    for name in ("annotation", "forwarded", "counts"):
        path = folder / f"{name}.tsv"
        if not path.is_file():
            raise SectionError(f"missing {path}")
        data[name] = {line.split("\t")[0]: line.rstrip("\n").split("\t")[1:]
                      for line in path.read_text().splitlines() if line.strip()}
    try:
        data["counts"] = {key: int(values[0]) for key, values in data["counts"].items()}
        data["annotation"] = {key: int(values[0]) for key, values in data["annotation"].items()}
    except (IndexError, ValueError):
        raise SectionError(f"unparsed counts or annotation in {folder}")
    for key in ("hold_buffers", "repaired_endpoints", "searched_endpoints", "paths_per_endpoint"):
        if key not in data["counts"]:
            raise SectionError(f"no {key} in {folder / 'counts.tsv'}")
    for check in ("setup", "hold"):
        path = folder / f"worst_{check}.json"
        if not path.is_file():
            raise SectionError(f"missing {path}")
        try:
            data[f"json_{check}"] = json.loads(path.read_text())["checks"]
        except (ValueError, KeyError):
            raise SectionError(f"unparsed {path}")
    for name in ("paths_setup", "paths_hold"):
        for row in data[name]:
            for key, value in row.items():
                if key not in ("start", "end", "launch_clock", "capture_clock", "launch_pin", "capture_pin",
                               "launch_group", "capture_group", "common_pin"):
                    try:
                        row[key] = number(value)
                    except (TypeError, ValueError):
                        raise SectionError(f"unparsed {key} '{value}' in {folder / name}.tsv")
    return data


def middle(row, prefix):
    early, late = number(row[f"{prefix}early"]), number(row[f"{prefix}late"])
    if early is None or late is None:
        return None
    return (early + late) / 2


def stats(values):
    if not values:
        return "-", "-", "-"
    return f"{min(values):.1f}", f"{statistics.fmean(values):.1f}", f"{max(values):.1f}"


def format_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(line, widths))) for line in [header, *rows]]
    lines.insert(1, "-" * len(lines[0]))
    return lines


def short(group):
    return group.replace(CORE_ROOT, "ungated").replace("lane ", "lane clk ")


# 1. groups and their arrivals
def group_section(corners, source):
    sets = {}
    for corner, data in corners.items():
        core = [row for row in data["sinks"] if row["clock"] == "core_clk"]
        unclocked = [row["pin"] for row in core if middle(row, "") is None]
        if unclocked:
            raise SectionError(f"{len(unclocked)} core_clk sinks have no arrival at {corner}, first {unclocked[0]}")
        members = defaultdict(list)
        for row in core:
            arrival = middle(row, "")
            group = row["group"]
            members[short(group)].append((row["instance"], arrival))
            if group.startswith("lane "):
                members["lane clock pins, all four"].append((row["instance"], arrival))
            else:
                members["top registers, all (the sign-off mean)"].append((row["instance"], arrival))
                gated = "ungated" if group == CORE_ROOT else "gated"
                for lane in LANES:
                    port = lane.replace("u_lane_", "u_lane_port_")
                    if row["instance"].startswith(port + ".") or row["instance"].startswith(port + "/"):
                        members[f"{port} port registers, {gated}"].append((row["instance"], arrival))
        sets[corner] = members
    names = list(corners)
    first = corners[names[0]]
    parents = {row["gate"]: short(row["parent"]) for row in first["gates"]}
    order = ["lane clock pins, all four"] + [f"lane clk {lane}" for lane in LANES]
    order += sorted(name for name in sets[names[0]] if name in parents)
    order += ["ungated", "top registers, all (the sign-off mean)"]
    order += [f"{lane.replace('u_lane_', 'u_lane_port_')} port registers, {kind}" for lane in LANES
              for kind in ("gated", "ungated")]
    missing = [name for name in order if name not in sets[names[0]] and "port registers" not in name]
    if missing:
        raise SectionError(f"no clock group {missing[0]}")
    extra = [name for name in sets[names[0]] if name not in order]
    header = ["group", "sinks"] + [f"{corner.upper()} {part}" for corner in names for part in ("min", "mean", "max")]
    rows = []
    for name in order + extra:
        counts = {len(sets[corner].get(name, [])) for corner in names}
        if len(counts) != 1:
            raise SectionError(f"group {name} has a different size at each corner")
        row = [name + (f" (under {parents[name]})" if name in parents else ""), counts.pop()]
        for corner in names:
            row += stats([arrival for _, arrival in sets[corner].get(name, [])])
        rows.append(row)
    lines = ["1. core_clk groups: sinks and clock arrival in ps, midway between early and late (the nominal "
             "arrival, as the sign-off package takes it)", source, ""]
    lines += format_table(header, rows)
    lines += ["", "A group is the first driver up a sink's clock net that is not a buffer or an inverter: a clock "
              "gate, or the PLL output for the ungated registers. A lane's clock pin is its own group; its own "
              "insertion delay lies inside its timing view."]
    return lines, sets


# 2. worst paths between groups
def credit_check(corner, data, check):
    """Holds our common-path credit and launch arrival to the timer's own report of the same paths."""
    rows = defaultdict(list)
    for row in data[f"paths_{check}"]:
        rows[row["start"], row["end"]].append(row)
    checked = 0
    for entry in data[f"json_{check}"]:
        key = (entry["startpoint"], entry["endpoint"])
        slack = entry["slack"] * 1e12
        candidates = sorted(rows.get(key, []), key=lambda row: abs(row["slack"] - slack))
        if not candidates or abs(candidates[0]["slack"] - slack) > TOLERANCE_PS:
            raise SectionError(f"{corner} {check}: the timer's path {key[0]} -> {key[1]} ({slack:.1f} ps) "
                               "is not in the table")
        row = candidates[0]
        # the timer's crpr adds to a setup requirement and takes from a hold one
        timer_credit = entry["crpr"] * 1e12 * (1 if check == "setup" else -1)
        if row["credit"] is None or abs(row["credit"] - timer_credit) > TOLERANCE_PS:
            raise SectionError(f"{corner} {check}: credit {row['credit']} ps against the timer's {timer_credit:.2f} "
                               f"on {key[0]} -> {key[1]}")
        launch = entry["source_clock_path"][-1]["arrival"] * 1e12
        ours = row["launch_late"] if check == "setup" else row["launch_early"]
        if abs(ours - launch) > TOLERANCE_PS:
            raise SectionError(f"{corner} {check}: launch arrival {ours} ps against the timer's {launch:.2f} "
                               f"on {key[0]} -> {key[1]}")
        checked += 1
    if not checked:
        raise SectionError(f"{corner} {check}: the timer reported no path between different groups")
    return checked


def cross_rows(data, check):
    rows = [row for row in data[f"paths_{check}"]
            if row["launch_clock"] == "core_clk" and row["capture_clock"] == "core_clk"
            and row["launch_group"] not in ("port", "none") and row["capture_group"] != "none"
            and row["launch_group"] != row["capture_group"]]
    for row in rows:
        row["launch_arrival"] = row["launch_late"] if check == "setup" else row["launch_early"]
    return sorted(rows, key=lambda row: row["slack"])


def path_row(row):
    return [f"{row['slack']:.1f}", f"{row['launch_arrival']:.1f}", f"{row['capture_delay']:.1f}",
            f"{row['credit']:.1f}", short(row["launch_group"]), short(row["capture_group"]), row["start"], row["end"]]


def cross_section(corners, count, source):
    lines = ["2. Worst paths between different core_clk groups (ps): launch clock arrival (late for setup, "
             "early for hold), capture clock arrival as the check takes it, and the common-path (CRPR) credit",
             source, ""]
    header = ["slack", "launch", "capture", "credit", "launch group", "capture group", "startpoint", "endpoint"]
    checked = 0
    for corner, data in corners.items():
        for check in ("setup", "hold"):
            checked += credit_check(corner, data, check)
            rows = cross_rows(data, check)
            if not rows:
                raise SectionError(f"no {check} path between different groups at {corner}")
            worst = {}
            for row in rows:
                worst.setdefault((row["launch_group"], row["capture_group"]), row)
            lines.append(f"{corner.upper()} {check}: worst path of each pair of groups ({len(worst)} pairs)")
            lines += format_table(header, [path_row(row) for row in sorted(worst.values(), key=lambda r: r["slack"])])
            lines.append("")
            lines.append(f"{corner.upper()} {check}: the {count} worst paths between different groups")
            listed, seen = [], set()
            for row in rows:
                if (row["start"], row["end"]) not in seen and len(listed) < count:
                    seen.add((row["start"], row["end"]))
                    listed.append(row)
            lines += format_table(header, [path_row(row) for row in listed])
            lines.append("")
    lines.append(f"The paths are the {next(iter(corners.values()))['counts']['paths_per_endpoint']} "
                 "worst into each endpoint. Our credit (late minus early arrival at the last shared clock driver) "
                 f"and launch arrival agree with the timer's own report on all {checked} worst pair paths, within "
                 f"{TOLERANCE_PS} ps.")
    return lines


# 3. forwarded clock
def forwarded_section(corners, sets, source):
    header = ["corner", "pin", "early", "late", "edge", "mean arrival A", "edge - A", "within 30 ps"]
    rows = []
    for corner, data in corners.items():
        forwarded = data["forwarded"]
        for key in ("driver", "port", "mean_clock_arrival", "tap"):
            if key not in forwarded:
                raise SectionError(f"no {key} line in the forwarded clock table at {corner}")
        mean = number(forwarded["mean_clock_arrival"][1])
        ours = statistics.fmean(arrival for _, arrival in sets[corner]["top registers, all (the sign-off mean)"])
        if mean is None or abs(mean - ours) > 0.5:
            raise SectionError(f"the sign-off package's mean arrival {mean} differs from the top registers' {ours:.2f} "
                               f"at {corner}")
        for key in ("tap", "driver", "port"):
            values = forwarded[key]
            pin = values[0]
            early, late = number(values[-2]), number(values[-1])
            if early is None or late is None:
                raise SectionError(f"no arrival at {pin} at {corner}")
            edge = (early + late) / 2
            label = {"tap": "tree net feeding the driver", "driver": "driver output", "port": "port"}[key]
            rows.append([corner.upper(), f"{pin} ({label})", f"{early:.1f}", f"{late:.1f}", f"{edge:.1f}",
                         f"{mean:.1f}", f"{edge - mean:+.1f}",
                         "yes" if abs(edge - mean) <= WINDOW_PS else "no"])
    lines = ["3. Forwarded clock core_clk_out against A, the mean core_clk arrival at the top's registers "
             "(ps, edge midway between early and late, bound 30 ps)", source, ""]
    lines += format_table(header, rows)
    lines += ["", "The specification bounds the edge as it leaves our pin; constraints/bfp_top_forward.tcl and the "
              "flat timing check measure it at the driver's output. Both are shown."]
    return lines


# 4. hold buffers
KINDS = ["bus input into station 1", "west beat input", "other input", "scan shift", "functional"]


def kind_of(row):
    """Endpoint kind, from the endpoint and the start of its worst buffered hold path."""
    endpoint, start = row["end"], row["start"]
    if endpoint.endswith("/SI") or "/scan_in[" in endpoint or endpoint.startswith("scan_out"):
        return "scan shift"
    if row["launch_group"] != "port" or "/" in start:
        return "functional"
    if start.startswith("bus_in_") and re.match(rf"{STATIONS['station 1']}[./]", endpoint.replace("\\", "")):
        return "bus input into station 1"
    if start.startswith(WEST_INPUTS):
        return "west beat input"
    return "other input"


def stage_logs(logs, stage):
    """The flow's logs up to the stage, by their step numbers (4_1_cts.log is step 4, substep 1)."""
    last = STAGES[stage][1]
    found = []
    for log in sorted(logs.glob("*.log")):
        match = re.match(r"(\d+)_(?:(\d+)_)?", log.name)
        if match and (int(match.group(1)), int(match.group(2) or 0)) <= last:
            found.append(log)
        elif not match and stage == "final":
            found.append(log)
    return found


def logged_hold_repair(logs, stage):
    """Each stage log's hold buffer count and hold margin, as the flow printed them."""
    found = []
    for log in stage_logs(logs, stage):
        text = log.read_text(errors="replace")
        inserted = [int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text)]
        margins = sorted({float(value) for value in re.findall(r"^repair_timing\b.*-hold_margin\s+(\S+)", text, re.M)})
        if inserted:
            if len(margins) != 1:
                raise SectionError(f"{log} inserts hold buffers with hold margins {margins or 'not printed'}")
            found.append((log.name, sum(inserted), margins[0]))
    if not found:
        raise SectionError(f"no hold repair line in the logs under {logs} up to stage {stage}")
    return found


def split_endpoint(row, margin):
    """The hold requirement of a path, in parts that add up to it (ps)."""
    launch_middle = (row["launch_early"] + row["launch_late"]) / 2
    capture_middle = (row["capture_early"] + row["capture_late"]) / 2
    skew = capture_middle - launch_middle
    derate = (row["capture_late"] - capture_middle) + (launch_middle - row["launch_early"]) - row["credit"]
    check = row["required"] - row["capture_late"] + row["credit"]
    return {"skew": skew, "derate": derate, "margin": margin, "check": check}


def hold_names(first, pattern):
    """The hold buffers by the name the flow gave them, and the library's hold cells named otherwise."""
    named = defaultdict(int)
    masters = defaultdict(int)
    other = defaultdict(int)
    for row in first["hold_cells"]:
        prefix = re.sub(r"\d+$", "", row["instance"].split("/")[-1].split(".")[-1]) or row["instance"]
        if row["named"] == "1":
            named[prefix + "N"] += 1
            masters[row["master"]] += 1
        elif row["named"] == "0":
            other[prefix + "N"] += 1
        else:
            raise SectionError(f"unparsed hold cell line {row}")
    lines = [f"Instances named like the flow's hold buffers ({pattern}), by name and by cell:"]
    lines += format_table(["name", "instances"], sorted(named.items(), key=lambda item: -item[1]) or [["none", 0]])
    lines.append("")
    lines += format_table(["cell", "instances"], sorted(masters.items(), key=lambda item: -item[1]) or [["none", 0]])
    lines.append("")
    total = sum(other.values())
    lines.append(f"Instances of the library's hold cells (HB*) that are not named {pattern}, and so are not counted "
                 f"as hold buffers here: {total}" + (" (" + ", ".join(f"{name} {count}" for name, count in
                                                                  sorted(other.items(), key=lambda item: -item[1])[:6])
                                                       + ")" if total else "") + ".")
    return lines


def hold_section(corners, margin, logs, stage, source, pattern):
    logged = logged_hold_repair(logs, stage)
    if margin is None:
        margin = max(logged, key=lambda entry: entry[1])[2]
    first = next(iter(corners.values()))
    endpoints_of = defaultdict(set)
    dangling = set()
    for row in first["hold_buffers"]:
        if row["endpoint"] == "none":
            dangling.add(row["buffer"])
        else:
            endpoints_of[row["buffer"]].add(row["endpoint"])
    total = first["counts"]["hold_buffers"]
    if len(endpoints_of) + len(dangling) != total:
        raise SectionError(f"{total} hold buffers, but {len(endpoints_of) + len(dangling)} in the buffer table")
    share = defaultdict(float)
    for buffer, endpoints in endpoints_of.items():
        for endpoint in endpoints:
            share[endpoint] += 1 / len(endpoints)

    lines = ["4. Hold buffers at the top", source, ""]
    lines.append(f"Instances named like the flow's hold buffers ({pattern}) in the database: {total}; "
                 f"they lead to {len(share)} endpoints; {len(dangling)} lead to none.")
    lines.append("Endpoints whose buffered path was not among their worst few and got a search of their own: "
                 + ", ".join(f"{corner.upper()} {data['counts']['searched_endpoints']}"
                             for corner, data in corners.items()) + ".")
    lines.append("The flow's logs: " + ", ".join(f"{name} inserted {number} with a hold margin of {value:g} ps"
                                                for name, number, value in logged)
                 + f" (sum {sum(number for _, number, _ in logged)}).")
    lines.append(f"A buffer that leads to several endpoints is shared out evenly between them. The requirement "
                 f"of an endpoint is that of its worst hold path through its buffers, split into the skew between "
                 f"launch and capture clock pins (nominal arrivals), the 5% derate on the clock latency that the two "
                 f"paths do not share (after the common-path credit), the repair margin ({margin:g} ps, "
                 f"the stage that inserted the most) and the check itself (library hold time and the SDC's hold uncertainty). An input port "
                 f"launches at the clock arrival of its budget's reference register and gets no common-path credit. "
                 f"The "
                 f"buffers go to the largest part. Measured on the tree of this stage with the SDC alone, not on "
                 f"the tree and the repair-time settings that hold repair saw.")
    lines.append("An endpoint's kind follows its worst buffered hold path: a scan shift path ends on a scan "
                 "input (SI, a lane's scan_in, a scan_out port); a path from an input port is a bus input into "
                 "station 1 (bus_in_* into u_station_north), a west beat input (row_valid, row_data, "
                 "verdict_ready) or another input; every other path is functional.")
    lines.append("")
    lines += hold_names(first, pattern)
    lines.append("")
    for corner, data in corners.items():
        worst = {}
        for row in data["paths_hold"]:
            if row["end"] in share and row["buffers"] and row["end"] not in worst:
                worst[row["end"]] = row
        unattributed = [endpoint for endpoint in share if endpoint not in worst]
        parts = ("skew", "derate", "margin", "check")
        by_cause = defaultdict(lambda: [0, 0.0])
        sums = defaultdict(lambda: defaultdict(float))
        pairs = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        needed = defaultdict(int)
        uncertainties = []
        by_kind = defaultdict(lambda: [0, 0.0])
        for endpoint, row in worst.items():
            kind = kind_of(row)
            by_kind[kind][0] += 1
            by_kind[kind][1] += share[endpoint]
            if row["credit"] is None:
                by_cause[kind, "unclocked launch"][0] += 1
                by_cause[kind, "unclocked launch"][1] += share[endpoint]
                continue
            # pin arrivals count from the clock's first rising edge, the capture delay from its own edge
            if abs(row["capture_delay"] + row["edge"] - row["capture_late"]) > 0.05:
                raise SectionError(f"capture clock delay {row['capture_delay']} ps is not the late arrival "
                                   f"{row['capture_late']} ps at {row['capture_pin']} ({corner})")
            split = split_endpoint(row, margin)
            # what is left of the check after the library's hold time is the SDC's uncertainty,
            # unless a credit or an arrival above was misjudged
            uncertainties.append((split["check"] - row["library"], endpoint))
            cause = max(parts, key=lambda part: split[part])
            by_cause[kind, cause][0] += 1
            by_cause[kind, cause][1] += share[endpoint]
            for part in parts:
                sums[kind][part] += split[part]
            sums[kind]["endpoints"] += 1
            sums[kind]["buffer delay"] += row["buffer_delay"]
            launch = "input port" if row["launch_group"] == "port" else short(row["launch_group"])
            pair = pairs[kind, launch, short(row["capture_group"])]
            pair[0] += 1
            pair[1] += share[endpoint]
            pair[2] += split["skew"]
            pair[3] += split["derate"]
            if row["slack"] - row["buffer_delay"] < 0:
                needed[kind] += 1
        values = sorted(round(value, 1) for value, _ in uncertainties)
        usual = statistics.median(values)
        stray = [(value, endpoint) for value, endpoint in uncertainties if abs(value - usual) > TOLERANCE_PS]
        if stray:
            raise SectionError(f"{len(stray)} hold requirements at {corner} leave an uncertainty other than "
                               f"{usual} ps, first {stray[0][0]:.2f} ps at {stray[0][1]}")
        kinds = [kind for kind in KINDS if kind in by_kind]
        lines.append(f"{corner.upper()}: buffers by endpoint kind")
        header = ["endpoint kind", "endpoints", "buffers", "buffers an endpoint"]
        rows = [[kind, by_kind[kind][0], f"{by_kind[kind][1]:.0f}", f"{by_kind[kind][1] / by_kind[kind][0]:.2f}"]
                for kind in kinds]
        rows.append(["all", sum(count for count, _ in by_kind.values()),
                     f"{sum(weight for _, weight in by_kind.values()):.0f}", ""])
        if unattributed:
            rows.append(["not found", len(unattributed),
                         f"{sum(share[endpoint] for endpoint in unattributed):.0f}", ""])
        lines += format_table(header, rows)
        lines.append("")
        lines.append(f"{corner.upper()}: buffers by endpoint kind and the largest part of the endpoint's requirement")
        header = ["endpoint kind", "largest part", "endpoints", "buffers"]
        rows = [[kind, cause, count, f"{weight:.0f}"] for (kind, cause), (count, weight)
                in sorted(by_cause.items(), key=lambda item: (KINDS.index(item[0][0]), item[0][1]))]
        rows.append(["all", "", sum(count for count, _ in by_cause.values()),
                     f"{sum(weight for _, weight in by_cause.values()):.0f}"])
        if unattributed:
            rows.append(["not found", f"no buffered path in the {data['counts']['paths_per_endpoint']} worst",
                         len(unattributed), f"{sum(share[endpoint] for endpoint in unattributed):.0f}"])
        lines += format_table(header, rows)
        lines.append("")
        lines.append(f"{corner.upper()}: the parts summed over the endpoints, and their mean (ps)")
        header = ["endpoint kind", "endpoints"] + [f"{part} sum" for part in parts] + \
                 [f"{part} mean" for part in parts] + ["buffer delay mean", "failing without buffers"]
        rows = []
        for kind in kinds:
            total_kind = sums[kind]["endpoints"]
            if not total_kind:
                continue
            rows.append([kind, int(total_kind)] + [f"{sums[kind][part]:.0f}" for part in parts]
                        + [f"{sums[kind][part] / total_kind:.1f}" for part in parts]
                        + [f"{sums[kind]['buffer delay'] / total_kind:.1f}", needed[kind]])
        lines += format_table(header, rows)
        lines.append("")
        lines.append(f"{corner.upper()}: by launch and capture group (mean skew and derate part in ps)")
        header = ["endpoint kind", "launch group", "capture group", "endpoints", "buffers", "skew", "derate"]
        rows = [[kind, launch, capture, count, f"{weight:.0f}", f"{skew / count:.1f}", f"{derate / count:.1f}"]
                for (kind, launch, capture), (count, weight, skew, derate)
                in sorted(pairs.items(), key=lambda item: -item[1][1])]
        lines += format_table(header, rows)
        lines.append("")
        if len(unattributed) > 0.01 * len(share):
            raise SectionError(f"{len(unattributed)} of {len(share)} repaired endpoints have no buffered path among "
                               f"their {data['counts']['paths_per_endpoint']} worst at {corner}")
    return lines


# 5. clock trees
class Tree:
    """One corner's clock networks: the cells that pass a clock on, as nodes named by their output pin, the
    loads, and each load's path up from its source."""

    def __init__(self, data, corner):
        self.corner = corner
        self.clocks = {row["clock"]: row for row in data["clocks"]}
        for clock in CLOCKS:
            if clock not in self.clocks:
                raise SectionError(f"no tree of {clock} at {corner}")
            for key in ("period", "rise", "fall", "pin_ff", "wire_ff"):
                self.clocks[clock][key] = self.value(self.clocks[clock], key)
        self.nodes = {row["pin"]: row for row in data["tree_nodes"]}
        for row in self.nodes.values():
            if row["kind"] not in ("buffer", "inverter", "gate"):
                raise SectionError(f"unparsed tree node {row}")
            for key in ("early_rise", "early_fall", "late_rise", "late_fall"):
                row[key] = self.value(row, key)
        self.loads = {row["pin"]: row for row in data["tree_loads"]}
        self.nets = data["tree_nets"]
        self.sinks = defaultdict(list)
        for row in data["sinks"]:
            self.sinks[row["clock"]].append(row)
        self.chains = {}

    def value(self, row, key):
        try:
            value = number(row[key])
        except (KeyError, TypeError, ValueError):
            raise SectionError(f"unparsed {key} in {row} at {self.corner}")
        if value is None:
            raise SectionError(f"no {key} at {row.get('pin', row.get('clock'))} at {self.corner}")
        return value

    def chain(self, pin):
        """Node pins from the source down to the cell that drives the load pin."""
        if pin not in self.chains:
            if pin not in self.loads:
                raise SectionError(f"clock pin {pin} is not on the walk from its clock's source at {self.corner} "
                                   "(a cell other than a buffer, an inverter or a clock gate on the way, or a cut)")
            clock = self.loads[pin]["clock"]
            parent = self.loads[pin]["parent"]
            chain = []
            while parent in self.nodes and len(chain) < 1000:
                chain.append(parent)
                parent = self.nodes[parent]["parent"]
            if parent != self.clocks[clock]["root"]:
                raise SectionError(f"the clock path of {pin} ends at {parent}, not at {clock}'s source")
            self.chains[pin] = chain[::-1]
        return self.chains[pin]

    def levels(self, chain):
        return sum(self.nodes[pin]["kind"] != "gate" for pin in chain)

    def parity(self, chain):
        return sum(self.nodes[pin]["kind"] == "inverter" for pin in chain) % 2

    def source_edge(self, sink):
        edge = sink["edge"]
        if self.parity(self.chain(sink["pin"])):
            edge = "fall" if edge == "rise" else "rise"
        return edge

    def insertion(self, sink):
        """Early, late and nominal insertion delay of a sink, from its clock's source edge (ps)."""
        origin = self.clocks[sink["clock"]][self.source_edge(sink)]
        early, late = number(sink["early"]) - origin, number(sink["late"]) - origin
        return early, late, (early + late) / 2

    def node_insertion(self, pin, source_edge, clock):
        """Early and late insertion at a node (or the source) for the edge that started as source_edge."""
        if pin == self.clocks[clock]["root"]:
            return 0.0, 0.0
        chain = self.chain_of_node(pin)
        edge = source_edge
        if self.parity(chain):
            edge = "fall" if edge == "rise" else "rise"
        origin = self.clocks[clock][source_edge]
        node = self.nodes[pin]
        return node[f"early_{edge}"] - origin, node[f"late_{edge}"] - origin

    def chain_of_node(self, pin):
        chain = [pin]
        while self.nodes[chain[-1]]["parent"] in self.nodes:
            chain.append(self.nodes[chain[-1]]["parent"])
        return chain[::-1]

    def split_sinks(self, clock):
        registers, lanes, macros = [], [], []
        for sink in self.sinks[clock]:
            if sink["master"] == "bfp_lane":
                lanes.append(sink)
            elif sink["master"] in MACROS:
                macros.append(sink)
            else:
                registers.append(sink)
        return registers, lanes, macros


def wire_method(stage):
    return {
        "final": "routed length of every clock net, as the router reports it from the database's wires (GRT-0240)",
        "cts": "an estimate: the half-perimeter of the bounding box of each clock net's pins, summed over the nets",
        "grt": "the global router's length of every clock net (grt::route_layer_lengths), an estimate of the "
               "routed length; the half-perimeter sum is given beside it",
    }[stage]


def tree_structure(tree, stage, clock):
    registers, lanes, macros = tree.split_sinks(clock)
    if not registers:
        raise SectionError(f"{clock} reaches no register at {tree.corner}")
    nodes = [row for row in tree.nodes.values() if row["clock"] == clock]
    nets = [row for row in tree.nets if row["clock"] == clock]
    sink_pins = {sink["pin"] for sink in tree.sinks[clock]}
    others = [row for row in tree.loads.values() if row["clock"] == clock and row["pin"] not in sink_pins]
    # Dummy loads drive nothing. Other cells that lead to no sink drive ports or macro pins that
    # the timer takes for no register, such as core_clk_out and the PLL's ref_clk.
    driving = {row["parent"] for row in tree.nodes.values()} | {row["parent"] for row in tree.loads.values()}
    dummies = [row for row in nodes if row["pin"] not in driving]
    feeding = set()
    for sink in tree.sinks[clock]:
        feeding.update(tree.chain(sink["pin"]))
    idle = [row["pin"] for row in nodes if row["pin"] not in feeding and row["pin"] in driving]
    lengths = defaultdict(float)
    for net in nets:
        # a driver with nothing on its net, as a buffer left idle by the tree's balance, needs no wire
        if int(net["terminals"]) < 2:
            continue
        for key in ("routed_um", "half_perimeter_um", "global_route_um"):
            value = number(net[key])
            if value is None and (key == "half_perimeter_um" or key == {"final": "routed_um",
                                                                        "grt": "global_route_um"}.get(stage)):
                raise SectionError(f"clock net {net['net']} of {clock} has no {key.replace('_um', '')} length "
                                   f"at stage {stage}")
            lengths[key] += value or 0.0
    register_levels = [tree.levels(tree.chain(sink["pin"])) for sink in registers]
    lane_levels = [tree.levels(tree.chain(sink["pin"])) for sink in lanes]
    return {
        "source": tree.clocks[clock]["root"],
        "registers": len(registers),
        "lanes": len(lanes),
        "macros": [sink["pin"] for sink in macros],
        "others": [f"{row['pin']} ({row['master']})" for row in others],
        "buffers": sum(row["kind"] == "buffer" and row["pin"] in driving for row in nodes),
        "inverters": sum(row["kind"] == "inverter" and row["pin"] in driving for row in nodes),
        "gates": sum(row["kind"] == "gate" and row["pin"] in driving for row in nodes),
        "dummies": len(dummies),
        "idle": idle,
        "nets": len(nets),
        "lengths": dict(lengths),
        "register_levels": (min(register_levels), max(register_levels)),
        "lane_levels": (min(lane_levels), max(lane_levels)) if lane_levels else None,
    }


def tree_section(trees, stage, source, unclocked):
    if unclocked:
        raise SectionError(f"{len(unclocked)} registers get no clock, first {unclocked[0]['instance']} "
                           f"({unclocked[0]['master']})")
    structures = {corner: {clock: tree_structure(tree, stage, clock) for clock in CLOCKS}
                  for corner, tree in trees.items()}
    first = next(iter(structures.values()))
    for corner, structure in structures.items():
        if structure != first:
            raise SectionError(f"the trees differ between corners at {corner}")
    length_key = {"final": "routed_um", "cts": "half_perimeter_um", "grt": "global_route_um"}[stage]
    length_label = {"final": "clock wire, routed (um)", "cts": "clock wire, estimate (um)",
                    "grt": "clock wire, global route (um)"}[stage]
    rows = [["source"] + [first[clock]["source"] for clock in CLOCKS],
            ["register sinks"] + [first[clock]["registers"] for clock in CLOCKS],
            ["lane clk pins"] + [first[clock]["lanes"] for clock in CLOCKS],
            ["other clock pins and loads"] + [len(first[clock]["macros"]) + len(first[clock]["others"])
                                              for clock in CLOCKS],
            ["clock buffers"] + [first[clock]["buffers"] for clock in CLOCKS],
            ["clock inverters"] + [first[clock]["inverters"] for clock in CLOCKS],
            ["clock gates"] + [first[clock]["gates"] for clock in CLOCKS],
            ["dummy loads"] + [first[clock]["dummies"] for clock in CLOCKS],
            ["cells leading to no sink"] + [len(first[clock]["idle"]) for clock in CLOCKS],
            ["clock nets"] + [first[clock]["nets"] for clock in CLOCKS],
            [length_label] + [f"{first[clock]['lengths'][length_key]:.1f}" for clock in CLOCKS]]
    if stage != "cts":
        rows.append(["clock wire, half-perimeter (um)"] +
                    [f"{first[clock]['lengths']['half_perimeter_um']:.1f}" for clock in CLOCKS])
    rows.append(["levels to registers, min and max"] +
                [f"{first[clock]['register_levels'][0]} to {first[clock]['register_levels'][1]}" for clock in CLOCKS])
    rows.append(["levels to lane clk pins, min and max"] +
                [f"{first[clock]['lane_levels'][0]} to {first[clock]['lane_levels'][1]}"
                 if first[clock]["lane_levels"] else "-" for clock in CLOCKS])
    lines = ["5. Clock trees of the top", source, ""]
    lines += format_table([""] + CLOCKS, rows)
    lines.append("")

    header = ["clock", "corner", "registers min", "mean", "max", "skew", "lane clk pins min", "mean", "max"]
    rows = []
    for clock in CLOCKS:
        for corner, tree in trees.items():
            registers, lanes, _ = tree.split_sinks(clock)
            delays = [tree.insertion(sink)[2] for sink in registers]
            lane_delays = [tree.insertion(sink)[2] for sink in lanes]
            rows.append([clock, corner.upper(), *stats(delays), f"{max(delays) - min(delays):.1f}",
                         *stats(lane_delays)])
    lines.append("Insertion delay at the sinks (ps, nominal: midway between early and late, from the clock's source "
                 "edge); skew is the largest minus the smallest over the registers")
    lines += format_table(header, rows)
    lines.append("")
    lines.append("Sinks are the register clock pins that the timer finds for each clock, with the lanes' clk pins "
                 "apart. A lane's clk pin arrival is the top's part of its delay, since the lane's own insertion "
                 "delay lies inside its timing view. A level is a buffer or an inverter between the source and the "
                 "sink; clock gates are counted apart and are no level. Dummy loads are the cells that the tree "
                 "builder hangs on a net to balance it, with nothing on their output, and are not counted as "
                 "buffers or inverters. Clock wire: " + wire_method(stage) + ".")
    for clock in CLOCKS:
        loose = first[clock]["macros"] + first[clock]["others"]
        if loose:
            lines.append(f"Other clock pins and loads of {clock}: " + ", ".join(loose[:6])
                         + (f" and {len(loose) - 6} more" if len(loose) > 6 else "") + ".")
        if first[clock]["idle"]:
            lines.append(f"Cells of {clock} that lead to no sink, only to other loads: "
                         + ", ".join(first[clock]["idle"][:6])
                         + (f" and {len(first[clock]['idle']) - 6} more" if len(first[clock]["idle"]) > 6 else "")
                         + ".")
    return lines


# 6. where each core_clk group leaves the ungated registers' tree
def split_section(trees, source):
    header = ["group", "sinks", "levels", "split node", "levels above", "levels below"]
    for corner in trees:
        header += [f"{corner.upper()} split arrival", f"{corner.upper()} credit"]
    first = next(iter(trees.values()))
    groups = defaultdict(list)
    for sink in first.sinks["core_clk"]:
        groups[sink["group"]].append(sink)
    if CORE_ROOT not in groups:
        raise SectionError("no ungated core_clk registers")
    shared = set()
    for sink in groups[CORE_ROOT]:
        shared.update(first.chain(sink["pin"]))
    root = first.clocks["core_clk"]["root"]
    order = sorted((name for name in groups if name.startswith("lane ")), key=lambda name: LANES.index(name[5:]))
    order += sorted(name for name in groups if name != CORE_ROOT and not name.startswith("lane "))
    rows = []
    for name in order:
        chains = [first.chain(sink["pin"]) for sink in groups[name]]
        common = []
        for step in zip(*chains):
            if len(set(step)) != 1:
                break
            common.append(step[0])
        inside = [pin for pin in common if pin in shared]
        split = inside[-1] if inside else root
        above = first.levels(common[:common.index(split) + 1]) if inside else 0
        levels = [first.levels(chain) for chain in chains]
        row = [short(name), len(chains), f"{min(levels)} to {max(levels)}", split, above,
               f"{min(levels) - above} to {max(levels) - above}"]
        edges = {first.source_edge(sink) for sink in groups[name]}
        if len(edges) != 1:
            raise SectionError(f"the sinks of {short(name)} take different edges of the source")
        edge = edges.pop()
        for corner, tree in trees.items():
            early, late = tree.node_insertion(split, edge, "core_clk")
            row += [f"{(early + late) / 2:.1f}", f"{late - early:.1f}"]
        rows.append(row)
    levels = [first.levels(first.chain(sink["pin"])) for sink in groups[CORE_ROOT]]
    rows.append(["ungated", len(levels), f"{min(levels)} to {max(levels)}", "the reference", "", ""]
                + ["", ""] * len(trees))
    lines = ["6. core_clk groups against the ungated registers' tree: levels, and the split node", source, ""]
    lines += format_table(header, rows)
    lines += ["", "The split node is the last node that all of a group's sinks share with the paths from "
              "u_pll/clk_out to the ungated registers. Its arrival (ps, nominal) is where the group's clock leaves "
              "that tree, and its credit (late minus early arrival there) is the most common-path credit that a "
              "path between an ungated register and the group can get; a path gets it in full only when the "
              "ungated register hangs below the split node. Levels count buffers and inverters, above and below "
              "the split node."]
    return lines


# 7. where the stations sit against the fab_clk and bus pins
def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points))


def station_section(trees, data, source):
    ports = {}
    for row in data["ports"]:
        try:
            ports[row["port"]] = (float(row["x"]), float(row["y"]))
        except (TypeError, ValueError):
            raise SectionError(f"unparsed port line {row}")
    if "fab_clk" not in ports:
        raise SectionError("no fab_clk pin")
    pin = ports["fab_clk"]
    bus_in = [place for name, place in ports.items() if name.startswith("bus_in_")]
    bus_out = [place for name, place in ports.items() if name.startswith("bus_out_")]
    if not bus_in or not bus_out:
        raise SectionError(f"{len(bus_in)} bus_in and {len(bus_out)} bus_out pins")
    first = next(iter(trees.values()))
    registers, _, _ = first.split_sinks("fab_clk")
    members = defaultdict(list)
    for sink in registers:
        name = sink["instance"].replace("\\", "")
        station = next((label for label, prefix in STATIONS.items() if re.match(rf"{prefix}[./]", name)), "other")
        try:
            members[station].append((sink, (float(sink["x"]), float(sink["y"]))))
        except (TypeError, ValueError):
            raise SectionError(f"unparsed place of {sink['instance']}")
    header = ["", "registers", "x min", "x max", "y min", "y max", "centroid x", "centroid y",
              "fab_clk pin to centroid", "to farthest register"]
    for corner in trees:
        header.append(f"{corner.upper()} insertion mean")
    rows = []
    middles = {}
    for label in list(STATIONS) + ["other"]:
        if label not in members:
            if label == "other":
                continue
            raise SectionError(f"no fab_clk register in {STATIONS[label]}")
        places = [place for _, place in members[label]]
        middle = centroid(places)
        middles[label] = middle
        row = [label if label == "other" else f"{label} ({STATIONS[label]})", len(places),
               f"{min(x for x, _ in places):.1f}", f"{max(x for x, _ in places):.1f}",
               f"{min(y for _, y in places):.1f}", f"{max(y for _, y in places):.1f}",
               f"{middle[0]:.1f}", f"{middle[1]:.1f}", f"{manhattan(pin, middle):.1f}",
               f"{max(manhattan(pin, place) for place in places):.1f}"]
        for corner, tree in trees.items():
            by_pin = {sink["pin"]: sink for sink in tree.sinks["fab_clk"]}
            row.append(f"{statistics.fmean(tree.insertion(by_pin[sink['pin']])[2] for sink, _ in members[label]):.1f}")
        rows.append(row)
    bus_in_middle, bus_out_middle = centroid(bus_in), centroid(bus_out)
    lines = ["7. Bus stations against the fab_clk pin and the bus pins (um, Manhattan distances, register "
             "centres; insertion in ps)", source, ""]
    lines += format_table(header, rows)
    lines.append("")
    lines += format_table(["", "x", "y", "distance"], [
        ["fab_clk pin", f"{pin[0]:.1f}", f"{pin[1]:.1f}", ""],
        [f"bus_in pins' centroid ({len(bus_in)} pins) to station 1", f"{bus_in_middle[0]:.1f}",
         f"{bus_in_middle[1]:.1f}", f"{manhattan(bus_in_middle, middles['station 1']):.1f}"],
        [f"station 2 to the bus_out pins' centroid ({len(bus_out)} pins)", f"{bus_out_middle[0]:.1f}",
         f"{bus_out_middle[1]:.1f}", f"{manhattan(middles['station 2'], bus_out_middle):.1f}"],
        ["station 1 to station 2", "", "", f"{manhattan(middles['station 1'], middles['station 2']):.1f}"],
    ])
    if "other" in members:
        lines += ["", "Other fab_clk registers: " + ", ".join(sink["instance"] for sink, _ in members["other"][:6])
                  + (f" and {len(members['other']) - 6} more" if len(members["other"]) > 6 else "") + "."]
    return lines


# 8. power of the trees and the hold buffers
def nominal_voltage(corner):
    for path in platform_libraries(corner):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
                if match:
                    return float(match.group(1))
    raise SectionError(f"no nom_voltage in the {corner} libraries")


def read_power(path, master):
    """Instance power (W) as {instance: [internal, switching, leakage, total]}, and the instances of the macros."""
    rows = read_table(path)
    power = {}
    macros = set()
    for row in rows:
        name = row.get("instance", "").replace("\\", "")
        try:
            power[name] = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except (KeyError, TypeError, ValueError):
            raise SectionError(f"unparsed power line {row} in {path}")
        if row.get(master) in MACROS:
            macros.add(name)
    return power, macros


def reported_total(path):
    """The total of report_power's table (W)."""
    if not path.is_file():
        raise SectionError(f"missing {path}")
    match = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", path.read_text(), re.M)
    if not match:
        raise SectionError(f"no Total line in {path}")
    return float(match.group(4))


def power_section(trees, first, out, signoff, activity, stage, source):
    tree = next(iter(trees.values()))
    if signoff:
        if stage != "final":
            raise SectionError("a sign-off run reads the routed top, so its power goes with stage final only")
        # the root nets below are reckoned at TT, which must be sign-off's power corner as well
        configuration = ROOT / "signoff/bfp_top.toml"
        try:
            corner = tomllib.loads(configuration.read_text()).get("power", {}).get("corner")
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise SectionError(f"unread {configuration}: {error}")
        if corner is not None:
            raise SectionError(f"{configuration} sets the power corner {corner}, and the root nets are reckoned at TT")
        table = signoff / "power" / "instances.tsv"
        power, macros = read_power(table, "cell")
        instances = first["counts"].get("instances")
        if instances != len(power):
            raise SectionError(f"{table} has {len(power)} instances and the database {instances}")
        method = (f"Instance power from sign-off's power check ({table}): its workload's activity, at its power "
                  "corner (the typical one), with the extracted parasitics. A cell's switching power is that of the "
                  "nets that it drives, so the tree's cells carry their clock nets. The PLL's own 3 mW, which "
                  "sign-off adds to u_pll, is not in that table.")
        roots_corner = next(iter(trees))
        roots = {clock: (tree.clocks[clock]["pin_ff"], tree.clocks[clock]["wire_ff"],
                         tree.clocks[clock]["period"]) for clock in CLOCKS}
    else:
        folder = out / "tt"
        power, macros = read_power(folder / "power.tsv", "master")
        total = reported_total(folder / "power.rpt")
        summed = sum(values[3] for values in power.values())
        if abs(total - summed) > 0.002 * total:
            raise SectionError(f"report_power gives {total:.4g} W, the instances add up to {summed:.4g} W")
        method = (f"Not sign-off's figure: report_power and the timer's instance power in a session of our own at "
                  f"TT, with the stage's parasitics, the clocks toggling twice a period (clock gates taken as "
                  f"open) and every other net by the timer's propagation from an activity of {activity:g} "
                  "transitions a cycle at the inputs (report_power's default). A cell's switching power is that "
                  "of the nets that it drives, so the tree's cells carry their clock nets.")
        roots_corner = "tt"
        roots = {}
        for row in read_table(folder / "roots.tsv"):
            try:
                roots[row["clock"]] = (float(row["pin_ff"]), float(row["wire_ff"]), float(row["period_ps"]))
            except (KeyError, TypeError, ValueError):
                raise SectionError(f"unparsed root line {row}")
    volts = nominal_voltage("tt")
    groups = defaultdict(lambda: [0.0] * 4)
    counts = defaultdict(int)
    missing = []
    for row in tree.nodes.values():
        name = row["instance"].replace("\\", "")
        key = (row["clock"], "gates" if row["kind"] == "gate" else "buffers, inverters and dummy loads")
        if name not in power:
            missing.append(name)
            continue
        counts[key] += 1
        groups[key] = [a + b for a, b in zip(groups[key], power[name])]
    for row in first["hold_cells"]:
        if row["named"] != "1":
            continue
        name = row["instance"].replace("\\", "")
        if name not in power:
            missing.append(name)
            continue
        counts["hold"] += 1
        groups["hold"] = [a + b for a, b in zip(groups["hold"], power[name])]
    if missing:
        raise SectionError(f"{len(missing)} tree cells and hold buffers have no power figure, first {missing[0]}")
    if len(macros) != len(LANES) + 1:
        raise SectionError(f"{len(macros)} lane and PLL instances in the power table, not {len(LANES) + 1}")
    design = sum(values[3] for name, values in power.items() if name not in macros)
    header = ["part", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share of the top's cells"]

    def line(label, key):
        internal, switching, leakage, total = groups[key]
        return [label, counts[key], f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.4f}",
                f"{total * 1e3:.3f}", f"{100 * total / design:.2f}%"]

    rows = []
    tree_total = 0.0
    for clock in CLOCKS:
        for part in ("buffers, inverters and dummy loads", "gates"):
            rows.append(line(f"{clock} {part}", (clock, part)))
            tree_total += groups[clock, part][3]
    root_rows = []
    for clock in CLOCKS:
        if clock not in roots:
            raise SectionError(f"no root net capacitance of {clock}")
        pin_ff, wire_ff, period = roots[clock]
        watts = (pin_ff + wire_ff) * 1e-15 * volts ** 2 / (period * 1e-12)
        tree_total += watts
        root_rows.append([f"{clock} root net", f"{tree.clocks[clock]['root']}", f"{pin_ff:.2f}", f"{wire_ff:.2f}",
                          f"{watts * 1e3:.3f}"])
    rows.append(["clock trees, with the root nets below", sum(counts[key] for key in counts if key != "hold"), "",
                 "", "", f"{tree_total * 1e3:.3f}", f"{100 * tree_total / design:.2f}%"])
    rows.append(line("hold buffers", "hold"))
    rows.append(["the top's own cells (lanes and PLL left out)", len(power) - len(macros), "", "", "",
                 f"{design * 1e3:.3f}", "100%"])
    lines = ["8. Power of the top's clock trees and hold buffers", source, ""]
    lines += format_table(header, rows)
    lines.append("")
    lines += format_table(["root net", "driven by", "pin fF", "wire fF", "mW"], root_rows)
    lines += ["", method,
              f"A root net is driven by a port or by the PLL, not by a tree cell, so its power is reckoned here as "
              f"C V^2 / T, one charge and discharge a period, with the {roots_corner.upper()} session's pin and wire "
              f"capacitance and the TT libraries' {volts:g} V; the timer books the PLL output net's switching to "
              "u_pll, which is left out of the rows above. Leakage is in the totals."]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder holding both levels")
    parser.add_argument("--stage", choices=list(STAGES), default="final",
                        help="final: the routed top with its SPEF; cts and grt: the clock tree and global route "
                             "databases with estimated parasitics")
    parser.add_argument("--top-results", help=f"default BUILD/{TOP_RESULTS}")
    parser.add_argument("--top-logs", help=f"default BUILD/{TOP_LOGS}")
    parser.add_argument("--lane-views", help=f"default BUILD/{LANE_VIEWS}")
    parser.add_argument("--sdc", default="constraints/bfp_top_func.sdc")
    parser.add_argument("--out", help="default build/checks/clock_groups/STAGE")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads of each openroad session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--hold-pattern", default="hold*", help="instance names of the flow's hold buffers")
    parser.add_argument("--paths-per-endpoint", type=int, default=5)
    parser.add_argument("--hold-margin", type=float, help="ps; default the margin of the flow's hold repair, from its logs")
    parser.add_argument("--count", type=int, default=20, help="worst cross-group paths listed")
    parser.add_argument("--signoff", help="the top's sign-off run folder, whose power check gives the instance power "
                                          "(stage final only); without it a TT session of our own gives it")
    parser.add_argument("--activity", type=float, default=0.1,
                        help="transitions a cycle at the inputs in our own power session")
    parser.add_argument("--reuse", action="store_true", help="table the sessions already in OUT, running none")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    top_results = ROOT / Path(arguments.top_results or build / TOP_RESULTS)
    database, _ = STAGES[arguments.stage]
    inputs = {
        "odb": top_results / database,
        "spef": top_results / "6_final.spef" if arguments.stage == "final" else None,
        "sdc": ROOT / arguments.sdc,
        "lane_views": ROOT / Path(arguments.lane_views or build / LANE_VIEWS),
        "clock_wire_rc": [],
    }
    logs = ROOT / Path(arguments.top_logs or build / TOP_LOGS)
    out = ROOT / (arguments.out or f"build/checks/clock_groups/{arguments.stage}")
    out.mkdir(parents=True, exist_ok=True)
    signoff = ROOT / arguments.signoff if arguments.signoff else None
    corners = arguments.corners.split(",")
    sessions = [(corner, "groups") for corner in corners] + ([] if signoff else [("tt", "power")])
    failures = []
    try:
        if arguments.stage == "cts":
            inputs["clock_wire_rc"] = clock_wire_rc()
    except SectionError as error:
        failures.append(str(error))
    parasitics = {
        "final": f"extracted, {inputs['spef']}",
        "cts": "estimated from placement (estimate_parasitics -placement), with the platform's layer RC and the "
               "clock wire RC that the flow's clock tree hooks set ("
               + ", then ".join(f"set_wire_rc {line}" for line in inputs["clock_wire_rc"]) + ")",
        "grt": "estimated from the global routes (estimate_parasitics -global_routing), with the platform's layer RC",
    }
    missing = [str(path) for path in (inputs["odb"], inputs["spef"], inputs["sdc"], logs, signoff)
               if path is not None and not path.exists()]
    if missing:
        failures.append("missing " + ", ".join(missing))
    elif shutil.which("openroad") is None:
        failures.append("no openroad on the PATH")
    elif not arguments.reuse and not failures:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {corner: pool.submit(run_corner, corner, inputs, out, arguments, task)
                       for corner, task in sessions}
            for corner, future in futures.items():
                if future.result():
                    failures.append(f"{corner}: {future.result()}")

    source = (f"Read: stage {arguments.stage}, {inputs['odb'].name}; parasitics "
              f"{parasitics[arguments.stage]}.")
    lines = ["Clock groups and trees of bfp_top", "",
             f"stage     {arguments.stage}",
             f"database  {inputs['odb']}",
             f"parasitics {parasitics[arguments.stage]}",
             f"lane      {inputs['lane_views']}/bfp_lane_CORNER.lib", f"SDC       {inputs['sdc']} "
             "(clock tree built, clocks propagated, scan_en free as in the flow)", ""]
    if not failures:
        try:
            margin = arguments.hold_margin
            data = {corner: load_corner(out / corner, arguments.stage) for corner in corners}
            for corner, values in data.items():
                loose = values["annotation"].get("unannotated", 0) + values["annotation"].get("partial", 0)
                if "unannotated" not in values["annotation"] or loose > 0.01 * values["annotation"]["nets"]:
                    raise SectionError(f"{loose} drivers without full parasitics at {corner}")
            if not signoff:
                check_session(out / "tt", arguments.stage)
            trees = {corner: Tree(values, corner) for corner, values in data.items()}
        except SectionError as error:
            failures.append(str(error))
    if not failures:
        first = data[corners[0]]
        made = {}
        # Every section is tried, and one that can't be made fails the report.
        makers = [
            ("groups", lambda: group_section(data, source)),
            ("cross_group_paths", lambda: cross_section(data, arguments.count, source)),
            ("forwarded_clock", lambda: forwarded_section(data, made["groups"][1], source)),
            ("hold_buffers", lambda: hold_section(data, margin, logs, arguments.stage, source,
                                                  arguments.hold_pattern)),
            ("trees", lambda: tree_section(trees, arguments.stage, source, first["unclocked"])),
            ("splits", lambda: split_section(trees, source)),
            ("stations", lambda: station_section(trees, first, source)),
            ("power", lambda: power_section(trees, first, out, signoff, arguments.activity, arguments.stage,
                                            source)),
        ]
        for name, maker in makers:
            (out / f"{name}.txt").unlink(missing_ok=True)
            if name == "forwarded_clock" and "groups" not in made:
                failures.append("forwarded_clock: not made, since it needs the groups of section 1")
                continue
            try:
                made[name] = maker()
            except SectionError as error:
                failures.append(f"{name}: {error}")
                continue
            section = made[name][0] if name == "groups" else made[name]
            (out / f"{name}.txt").write_text("\n".join(section) + "\n")
            lines += section + [""]
    for failure in failures:
        lines.append(f"FAILED {failure}")
    lines.append("CLOCK GROUPS FAIL" if failures else "CLOCK GROUPS DONE")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
