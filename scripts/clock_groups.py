#!/usr/bin/env python3
"""Clock groups of the routed top at SS and FF: arrivals, cross-group paths, the forwarded clock and the hold buffers."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from flat_timing import ROOT, platform_libraries

TOP_RESULTS = Path("bfp_top/results/asap7/bfp_top/base")
TOP_LOGS = Path("bfp_top/logs/asap7/bfp_top/base")
LANE_VIEWS = Path("bfp_lane/views")
CORNERS = ["ss", "ff"]
LANES = ["u_lane_nw", "u_lane_ne", "u_lane_sw", "u_lane_se"]
CORE_ROOT = "ungated u_pll/clk_out"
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


def run_corner(corner, inputs, out, arguments):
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
        CLOCK_GROUPS_LIBERTY=" ".join(str(path) for path in libraries),
        CLOCK_GROUPS_ODB=str(inputs["odb"]),
        CLOCK_GROUPS_SPEF=str(inputs["spef"]),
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


def load_corner(folder):
    data = {name: read_table(folder / f"{name}.tsv") for name in
            ("sinks", "gates", "hold_buffers", "paths_setup", "paths_hold")}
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
def group_section(corners):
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
             "arrival, as the sign-off package takes it)", ""]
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


def cross_section(corners, count):
    lines = ["2. Worst paths between different core_clk groups (ps): launch clock arrival (late for setup, "
             "early for hold), capture clock arrival as the check takes it, and the common-path (CRPR) credit", ""]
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
def forwarded_section(corners, sets):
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
             "(ps, edge midway between early and late, bound 30 ps)", ""]
    lines += format_table(header, rows)
    lines += ["", "The specification bounds the edge as it leaves our pin; constraints/bfp_top_forward.tcl and the "
              "flat timing check measure it at the driver's output. Both are shown."]
    return lines


# 4. hold buffers
def kind_of(endpoint):
    if endpoint.endswith("/SI") or "/scan_in[" in endpoint or endpoint.startswith("scan_out"):
        return "scan shift"
    return "functional"


def logged_hold_repair(logs):
    """Each stage log's hold buffer count and hold margin, as the flow printed them."""
    found = []
    for log in sorted(logs.glob("*.log")):
        text = log.read_text(errors="replace")
        inserted = [int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text)]
        margins = sorted({float(value) for value in re.findall(r"^repair_timing\b.*-hold_margin\s+(\S+)", text, re.M)})
        if inserted:
            if len(margins) != 1:
                raise SectionError(f"{log} inserts hold buffers with hold margins {margins or 'not printed'}")
            found.append((log.name, sum(inserted), margins[0]))
    if not found:
        raise SectionError(f"no hold repair line in the logs under {logs}")
    return found


def split_endpoint(row, margin):
    """The hold requirement of a path, in parts that add up to it (ps)."""
    launch_middle = (row["launch_early"] + row["launch_late"]) / 2
    capture_middle = (row["capture_early"] + row["capture_late"]) / 2
    skew = capture_middle - launch_middle
    derate = (row["capture_late"] - capture_middle) + (launch_middle - row["launch_early"]) - row["credit"]
    check = row["required"] - row["capture_late"] + row["credit"]
    return {"skew": skew, "derate": derate, "margin": margin, "check": check}


def hold_section(corners, margin, logs):
    logged = logged_hold_repair(logs)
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

    lines = ["4. Hold buffers at the top", ""]
    lines.append(f"Instances named like the flow's hold buffers (hold*) in the routed database: {total}; "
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
                 f"buffers go to the largest part. Measured on the routed tree with the SDC alone, not on the tree "
                 f"and the repair-time settings that hold repair saw.")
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
        for endpoint, row in worst.items():
            kind = kind_of(endpoint)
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
        kinds = sorted({kind for kind, _ in by_cause})
        lines.append(f"{corner.upper()}: buffers by the largest part of their endpoint's requirement")
        header = ["path kind", "largest part", "endpoints", "buffers"]
        rows = [[kind, cause, count, f"{weight:.0f}"] for (kind, cause), (count, weight) in sorted(by_cause.items())]
        rows.append(["all", "", sum(count for count, _ in by_cause.values()),
                     f"{sum(weight for _, weight in by_cause.values()):.0f}"])
        if unattributed:
            rows.append(["not found", f"no buffered path in the {data['counts']['paths_per_endpoint']} worst",
                         len(unattributed), f"{sum(share[endpoint] for endpoint in unattributed):.0f}"])
        lines += format_table(header, rows)
        lines.append("")
        lines.append(f"{corner.upper()}: the parts summed over the endpoints, and their mean (ps)")
        header = ["path kind", "endpoints"] + [f"{part} sum" for part in parts] + \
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
        header = ["path kind", "launch group", "capture group", "endpoints", "buffers", "skew", "derate"]
        rows = [[kind, launch, capture, count, f"{weight:.0f}", f"{skew / count:.1f}", f"{derate / count:.1f}"]
                for (kind, launch, capture), (count, weight, skew, derate)
                in sorted(pairs.items(), key=lambda item: -item[1][1])]
        lines += format_table(header, rows)
        lines.append("")
        if len(unattributed) > 0.01 * len(share):
            raise SectionError(f"{len(unattributed)} of {len(share)} repaired endpoints have no buffered path among "
                               f"their {data['counts']['paths_per_endpoint']} worst at {corner}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder holding both levels")
    parser.add_argument("--top-results", help=f"default BUILD/{TOP_RESULTS}")
    parser.add_argument("--top-logs", help=f"default BUILD/{TOP_LOGS}")
    parser.add_argument("--lane-views", help=f"default BUILD/{LANE_VIEWS}")
    parser.add_argument("--sdc", default="constraints/bfp_top_func.sdc")
    parser.add_argument("--out", default="build/checks/clock_groups")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads of each openroad session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--hold-pattern", default="hold*", help="instance names of the flow's hold buffers")
    parser.add_argument("--paths-per-endpoint", type=int, default=5)
    parser.add_argument("--hold-margin", type=float, help="ps; default the margin of the flow's hold repair, from its logs")
    parser.add_argument("--count", type=int, default=20, help="worst cross-group paths listed")
    parser.add_argument("--reuse", action="store_true", help="table the sessions already in OUT, running none")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    top_results = ROOT / Path(arguments.top_results or build / TOP_RESULTS)
    inputs = {
        "odb": top_results / "6_final.odb",
        "spef": top_results / "6_final.spef",
        "sdc": ROOT / arguments.sdc,
        "lane_views": ROOT / Path(arguments.lane_views or build / LANE_VIEWS),
    }
    logs = ROOT / Path(arguments.top_logs or build / TOP_LOGS)
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    corners = arguments.corners.split(",")
    failures = []
    missing = [str(path) for path in (inputs["odb"], inputs["spef"], inputs["sdc"], logs) if not path.exists()]
    if missing:
        failures.append("missing " + ", ".join(missing))
    elif shutil.which("openroad") is None:
        failures.append("no openroad on the PATH")
    elif not arguments.reuse:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {corner: pool.submit(run_corner, corner, inputs, out, arguments) for corner in corners}
            for corner, future in futures.items():
                if future.result():
                    failures.append(f"{corner}: {future.result()}")

    lines = ["Clock groups of bfp_top", "",
             f"database  {inputs['odb']}", f"SPEF      {inputs['spef']}",
             f"lane      {inputs['lane_views']}/bfp_lane_CORNER.lib", f"SDC       {inputs['sdc']} "
             "(clock tree built, clocks propagated, scan_en free as in the flow)", ""]
    if not failures:
        try:
            margin = arguments.hold_margin
            data = {corner: load_corner(out / corner) for corner in corners}
            for corner, values in data.items():
                loose = values["annotation"].get("unannotated", 0) + values["annotation"].get("partial", 0)
                if "unannotated" not in values["annotation"] or loose > 0.01 * values["annotation"]["nets"]:
                    raise SectionError(f"{loose} drivers without full parasitics at {corner}")
            sections = {}
            sections["groups"], sets = group_section(data)
            sections["cross_group_paths"] = cross_section(data, arguments.count)
            sections["forwarded_clock"] = forwarded_section(data, sets)
            sections["hold_buffers"] = hold_section(data, margin, logs)
            for name, section in sections.items():
                (out / f"{name}.txt").write_text("\n".join(section) + "\n")
                lines += section + [""]
        except SectionError as error:
            failures.append(str(error))
    for failure in failures:
        lines.append(f"FAILED {failure}")
    lines.append("CLOCK GROUPS FAIL" if failures else "CLOCK GROUPS DONE")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
