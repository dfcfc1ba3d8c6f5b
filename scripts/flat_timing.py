#!/usr/bin/env python3
"""Flat timing across the top and its four lanes, in modes func and scan at SS and FF."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
TOP_RESULTS = Path("bfp_top/results/asap7/bfp_top/base")
LANE_RESULTS = Path("bfp_lane/results/asap7/bfp_lane/base")
LANES = ["u_lane_nw", "u_lane_ne", "u_lane_sw", "u_lane_se"]
# the plan's mirrored pairs, as DEF orientations
ORIENTATIONS = {"u_lane_nw": "R0", "u_lane_ne": "MY", "u_lane_sw": "R0", "u_lane_se": "MY"}
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270",
                    "FW": "MX90", "FE": "MY90"}
SESSIONS = ["ss_func", "ss_scan", "ff_func", "ff_scan"]

# exit codes
PASS, FAIL, TIMING_MISS, DEVELOPMENT = 0, 1, 2, 3


# the forwarded clock's edge leaves the pin within this many ps of the top registers' mean
FORWARD_WINDOW = 30.0


def forwarded_offset(figures):
    early, late = figures["forwarded"]
    return (early + late) / 2 - figures["latency"]["top"][2]


class CheckError(Exception):
    pass


def platform_libraries(corner):
    """The corner's cell Liberty files, as the platform's templates expand for the lane's Vt list."""
    template = {"ss": "WC_NLDM_LIB_FILES_T", "tt": "TC_NLDM_LIB_FILES_T", "ff": "BC_NLDM_LIB_FILES_T"}[corner]
    text = (PLATFORM / "config.mk").read_text().replace("\\\n", " ")
    match = re.search(rf"^export\s+{template}\s*=\s*(.+)$", text, re.M)
    if not match:
        raise CheckError(f"no {template} in {PLATFORM / 'config.mk'}")
    config = (ROOT / "flow/bfp_lane/config.mk").read_text()
    vts = re.search(r"^export\s+ASAP7_USE_VT\s*=\s*(.+)$", config, re.M)
    if not vts:
        raise CheckError("no ASAP7_USE_VT in flow/bfp_lane/config.mk")
    files = []
    for vt in vts.group(1).split():
        tag = vt[:-2] if vt.endswith("VT") else vt
        for name in match.group(1).split():
            path = name.replace("$(LIB_DIR)", str(PLATFORM / "lib" / "NLDM")).replace("PLACEHOLDER", tag)
            files.append(Path(path))
    files.append(PLATFORM / "lib" / "NLDM" / "fakeram_256x64.lib")
    files.append(ROOT / "views" / f"bfp_pll_{corner}.lib")
    return files


def run_session(session, inputs, out, timeout, threads):
    corner, mode = session.split("_")
    folder = out / session
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    environment = dict(os.environ)
    environment.update(
        FLAT_MODE=mode,
        FLAT_OUT=str(folder),
        FLAT_LIBERTY=" ".join(str(path) for path in platform_libraries(corner)),
        FLAT_LANE_LIBERTY=str(lane_view(inputs, corner)),
        FLAT_TOP_NETLIST=str(inputs["top_netlist"]),
        FLAT_LANE_NETLIST=str(inputs["lane_netlist"]),
        FLAT_TOP_SPEF=str(inputs["top_spef"] or ""),
        FLAT_LANE_SPEF=str(inputs["lane_spef"] or ""),
        FLAT_SDC=str(inputs["sdc"][mode]),
    )
    references, failure = reference_session(folder, environment, timeout, threads)
    if failure:
        return session, None, failure
    environment["FLAT_REFERENCES"] = ";".join(f"{clock} {pin}" for clock, pin in references.items())
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(ROOT / "scripts/flat_timing.tcl")]
    log = folder / "sta.log"
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return session, None, f"timed out after {timeout} s (log {log})"
    text = log.read_text(errors="replace")
    failed = re.search(r"^FLAT FAIL (.*)$", text, re.M)
    if failed:
        return session, None, f"{failed.group(1)} (log {log})"
    if code != 0 or "FLAT SESSION DONE" not in text:
        tail = [line for line in text.splitlines() if line.startswith("Error")][-1:]
        return session, None, f"sta ended with code {code} before the end {' '.join(tail)} (log {log})"
    figures = read_figures(folder, text)
    figures["top_references"] = references
    return session, figures, None


def lane_view(inputs, corner):
    return inputs["lane_views"] / f"bfp_lane_{corner}.lib"


def reference_session(folder, environment, timeout, threads):
    """The registers that the top's own timing counts its port budgets from (flat_reference.tcl)."""
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(ROOT / "scripts/flat_reference.tcl")]
    log = folder / "reference.log"
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"reference session timed out after {timeout} s (log {log})"
    text = log.read_text(errors="replace")
    failed = re.search(r"^FLAT REFERENCE FAIL (.*)$", text, re.M)
    if failed:
        return None, f"reference session: {failed.group(1)} (log {log})"
    if code != 0 or "FLAT REFERENCE DONE" not in text:
        tail = [line for line in text.splitlines() if line.startswith("Error")][-1:]
        return None, f"reference session ended with code {code} before the end {' '.join(tail)} (log {log})"
    references = {}
    for clock, pin in re.findall(r"^FLAT REFERENCE (\S+) (\S+)$", text, re.M):
        if clock == "DONE":
            continue
        if clock in references and references[clock] != pin:
            return None, f"reference session chose two registers for {clock} (log {log})"
        references[clock] = pin
    if not references:
        return None, f"reference session printed no register (log {log})"
    return references, None


def read_figures(folder, log_text):
    figures = {"paths": {"setup": [], "hold": []}, "latency": {}, "drivers": {}, "cells": {}, "ports": {},
               "west": {}}
    lines = (folder / "figures.txt").read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise CheckError(f"{folder / 'figures.txt'} is incomplete")
    for line in lines[:-1]:
        words = line.split()
        key = words[0]
        try:
            if key in ("setup_path", "hold_path"):
                figures["paths"][key[:-5]].append((float(words[1]), words[2], words[3]))
            elif key == "latency":
                figures["latency"][words[1]] = (int(words[2]), *map(float, words[3:6]))
            elif key == "drivers":
                figures["drivers"][words[1]] = (int(words[2]), int(words[3]), int(words[4]), words[5] == "1")
            elif key == "cells":
                figures["cells"][words[1]] = int(words[2])
            elif key == "port_slack":
                lane, check, direction = words[1:4]
                if lane not in LANES or check not in ("setup", "hold") or direction not in ("input", "output"):
                    raise ValueError
                if words[4:] == ["none"]:
                    figures["ports"][lane, check, direction] = None
                elif len(words) == 7:
                    figures["ports"][lane, check, direction] = (float(words[4]), words[5], words[6])
                else:
                    raise ValueError
            elif key == "west_slack":
                if words[1] not in ("setup", "hold") or len(words) != 5:
                    raise ValueError
                found = (float(words[2]), words[3], words[4])
                if words[1] not in figures["west"] or found[0] < figures["west"][words[1]][0]:
                    figures["west"][words[1]] = found
            elif key == "core_clock":
                figures[key] = words[1]
            elif key == "reference":
                if len(words) != 3:
                    raise ValueError
                figures.setdefault("references", {})[words[1]] = words[2]
            elif key == "forwarded":
                figures[key] = (float(words[1]), float(words[2]))
            elif len(words) == 2:
                figures[key] = float(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line in {folder / 'figures.txt'}: {line}")
    needed = ["setup_wns", "setup_tns", "setup_violations", "hold_wns", "hold_tns", "hold_violations",
              "skew_setup", "skew_hold", "dangling_drivers", "core_clock", "unclocked_registers"]
    missing = [key for key in needed if key not in figures]
    missing += [f"latency {level}" for level in ["top", "lanes", *LANES] if level not in figures["latency"]]
    missing += [f"drivers {level}" for level in ["top", *LANES] if level not in figures["drivers"]]
    missing += [f"port_slack {' '.join(key)}" for key in port_keys() if key not in figures["ports"]]
    missing += [f"west_slack {check}" for check in ("setup", "hold") if check not in figures["west"]]
    if missing:
        raise CheckError(f"{folder / 'figures.txt'} lacks {', '.join(missing)}")
    figures["spef_warnings"] = len(re.findall(r"^Warning \d+: .*\.spef", log_text, re.M))
    figures["constraint_warnings"] = re.findall(r"^Warning \d+: (\S+\.(?:sdc|tcl) line \d+, .*)$", log_text, re.M)
    figures["black_boxes"] = len(re.findall(r"Creating black box", log_text))
    return figures


def port_keys():
    return [(lane, check, direction) for lane in LANES for check in ("setup", "hold")
            for direction in ("input", "output")]


def judge(figures, share):
    """Reasons why a session's figures can't be trusted, beyond a timing miss."""
    reasons = []
    used = figures.get("references", {})
    if not used:
        reasons.append("no port budget took a reference register of the top")
    for clock, pin in used.items():
        if figures["top_references"].get(clock) != pin:
            reasons.append(f"the port budgets of {clock} counted from {pin}, not from the top's "
                           f"{figures['top_references'].get(clock)}")
    for lane, check, direction in port_keys():
        if figures["ports"][lane, check, direction] is None:
            reasons.append(f"no {check} path through the {direction} pins of {lane}")
    if figures["black_boxes"]:
        reasons.append(f"{figures['black_boxes']} black boxes at link")
    if figures["unclocked_registers"]:
        reasons.append(f"{int(figures['unclocked_registers'])} {figures['core_clock']} registers have no clock "
                       "arrival, so they are untimed (unclocked.txt)")
    for level, (drivers, unannotated, partial, annotated) in figures["drivers"].items():
        if annotated and unannotated + partial > share * drivers:
            reasons.append(f"{unannotated + partial} of {drivers} drivers in {level} have no parasitics "
                           f"or only some ({unannotated} none, {partial} partial)")
    return reasons


def lane_orientations(top_def):
    """Orientation of each lane copy in the top's placement, read from its DEF COMPONENTS."""
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)")
    section = False
    with open(top_def) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and "bfp_lane" in line:
                match = pattern.match(line)
                if not match or match.group(2) != "bfp_lane":
                    raise CheckError(f"unparsed lane placement in {top_def}: {line.strip()}")
                if match.group(3) not in DEF_ORIENTATIONS:
                    raise CheckError(f"unknown orientation {match.group(3)} of {match.group(1)} in {top_def}")
                found[match.group(1)] = DEF_ORIENTATIONS[match.group(3)]
    problems = [f"no placement of {lane}" for lane in LANES if lane not in found]
    problems += [f"{lane} is placed {found[lane]}, not {ORIENTATIONS[lane]}" for lane in LANES
                 if lane in found and found[lane] != ORIENTATIONS[lane]]
    problems += [f"{lane} is a lane copy that the check does not know" for lane in found if lane not in LANES]
    if problems:
        raise CheckError(f"{top_def}: " + ", ".join(problems))
    return found


def port_table(results, orientations):
    lines = ["Lane copies at their pins: worst slack in ps of the paths through each copy's pins "
             "(in: into the lane, out: out of it)"]
    header = (f"{'session':9} {'lane':10} {'orient':6} {'setup in':>9} {'setup out':>9} "
              f"{'hold in':>9} {'hold out':>9}")
    lines += [header, "-" * len(header)]
    for session, figures in results.items():
        for lane in LANES:
            cells = [figures["ports"][lane, check, direction][0]
                     for check in ("setup", "hold") for direction in ("input", "output")]
            lines.append(f"{session:9} {lane:10} {orientations[lane]:6} "
                         + " ".join(f"{value:9.1f}" for value in cells))
    lines.append("")
    lines.append("By orientation, worst over both copies (ps)")
    header = f"{'session':9} {'orient':6} {'setup':>9} {'hold':>9}"
    lines += [header, "-" * len(header)]
    for session, figures in results.items():
        for orientation in sorted(set(orientations.values())):
            copies = [lane for lane in LANES if orientations[lane] == orientation]
            worst = {check: min(figures["ports"][lane, check, direction][0] for lane in copies
                                for direction in ("input", "output")) for check in ("setup", "hold")}
            lines.append(f"{session:9} {orientation:6} {worst['setup']:9.1f} {worst['hold']:9.1f}")
    lines.append("")
    lines.append("Worst path through each copy's pins (slack in ps, startpoint, endpoint)")
    for session, figures in results.items():
        for key in port_keys():
            slack, start, end = figures["ports"][key]
            lane, check, direction = key
            lines.append(f"  {session:8} {lane:10} {check:5} {'in' if direction == 'input' else 'out':3} "
                         f"{slack:9.1f}  {start} -> {end}")
    return lines


def summary_text(results, inputs, share):
    lines = ["Flat timing of bfp_top with four lane netlists", ""]
    lines.append(f"top netlist   {inputs['top_netlist']}")
    lines.append(f"lane netlist  {inputs['lane_netlist']}")
    lines.append(f"top SPEF      {inputs['top_spef'] or 'none (development run)'}")
    lines.append(f"lane SPEF     {inputs['lane_spef'] or 'none (development run)'}, once for each of {', '.join(LANES)}")
    lines.append(f"top DEF       {inputs['top_def']}, lane copies placed "
                 + ", ".join(f"{lane} {inputs['orientations'][lane]}" for lane in LANES))
    lines.append(f"lane views    {inputs['lane_views']}, for the top's own port-budget reference registers")
    lines.append("")
    lines.append("Port budgets count from the registers the top's own timing chooses (lanes as Liberty views)")
    for session, figures in results.items():
        lines.append(f"  {session:8} " + ", ".join(f"{clock} {pin}" for clock, pin in sorted(figures["references"].items())))
    lines.append("")
    header = f"{'session':9} {'setup WNS':>10} {'setup TNS':>12} {'viol':>6} {'hold WNS':>9} {'hold TNS':>11} {'viol':>6}"
    lines += ["Slack in ps", header, "-" * len(header)]
    for session, figures in results.items():
        lines.append(f"{session:9} {figures['setup_wns']:10.1f} {figures['setup_tns']:12.1f} "
                     f"{int(figures['setup_violations']):6d} {figures['hold_wns']:9.1f} "
                     f"{figures['hold_tns']:11.1f} {int(figures['hold_violations']):6d}")
    lines.append("")
    lines.append("Worst paths (slack in ps, startpoint, endpoint)")
    for session, figures in results.items():
        for check in ("setup", "hold"):
            for slack, start, end in figures["paths"][check]:
                lines.append(f"  {session:8} {check:5} {slack:9.1f}  {start} -> {end}")
    lines.append("")
    lines.append("West input ports (row_valid, row_data, verdict_ready): worst path from them (slack in ps)")
    for session, figures in results.items():
        for check in ("setup", "hold"):
            slack, start, end = figures["west"][check]
            lines.append(f"  {session:8} {check:5} {slack:9.1f}  {start} -> {end}")
    lines.append("")
    ports_complete = all(all(figures["ports"].get(key) for key in port_keys()) for figures in results.values())
    if ports_complete:
        lines += port_table(results, inputs["orientations"])
    else:
        lines.append("Lane copies at their pins: not tabled, since a session found no path through some pins "
                     "(see FAILED below)")
    lines.append("")
    lines.append("Core clock latency in ps at the registers, midway between early and late")
    header = f"{'session':9} {'clock':9} {'level':10} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7}"
    lines += [header, "-" * len(header)]
    for session, figures in results.items():
        for level in ["top", "lanes", *LANES]:
            count, low, mean, high = figures["latency"][level]
            lines.append(f"{session:9} {figures['core_clock']:9} {level:10} {count:9d} {low:7.1f} {mean:7.1f} {high:7.1f}")
        top_mean = figures["latency"]["top"][2]
        lane_mean = figures["latency"]["lanes"][2]
        lines.append(f"{'':9} {'':9} lanes' mean minus top's mean {lane_mean - top_mean:.1f} ps; "
                     f"report_clock_skew, uncertainty included, {figures['skew_setup']:.1f} setup, "
                     f"{figures['skew_hold']:.1f} hold")
        if "forwarded" in figures:
            early, late = figures["forwarded"]
            lines.append(f"{'':9} {'':9} core_clk_out pin at {early:.1f} early, {late:.1f} late, "
                         f"{(early + late) / 2 - top_mean:.1f} ps from the top registers' mean "
                         f"(window {FORWARD_WINDOW:.0f} ps)")
    lines.append("")
    lines.append(f"Parasitics: drivers (one a net) with none, or with loads outside the network, by level "
                 f"(limit {share:.1%} where a SPEF was read)")
    for session, figures in results.items():
        parts = []
        for level, (drivers, unannotated, partial, annotated) in figures["drivers"].items():
            parts.append(f"{level} {unannotated}+{partial}/{drivers}{'' if annotated else ' (no SPEF)'}")
        lines.append(f"  {session:8} " + ", ".join(parts) +
                     f"; outputs without a net {int(figures['dangling_drivers'])}; SPEF warnings {figures['spef_warnings']}")
    lines.append("")
    lines.append("Warnings on the constraints, as the sessions printed them")
    for session, figures in results.items():
        for warning in sorted(set(figures["constraint_warnings"])) or ["none"]:
            lines.append(f"  {session:8} {warning}")
    return "\n".join(lines) + "\n"


def inputs_from(arguments):
    skip = set()
    if arguments.no_spef:
        skip = {"top", "lane"} if arguments.no_spef == "all" else {arguments.no_spef}
    top_results = Path(arguments.top_results or Path(arguments.build) / TOP_RESULTS)
    lane_results = Path(arguments.lane_results or Path(arguments.build) / LANE_RESULTS)
    inputs = {
        "top_netlist": Path(arguments.top_netlist or top_results / "6_final.v"),
        "lane_netlist": Path(arguments.lane_netlist or lane_results / "6_final.v"),
        "top_spef": None if "top" in skip else Path(arguments.top_spef or top_results / "6_final.spef"),
        "lane_spef": None if "lane" in skip else Path(arguments.lane_spef or lane_results / "6_final.spef"),
        "top_def": Path(arguments.top_def or top_results / "6_final.def"),
        "lane_views": Path(arguments.lane_views or Path(arguments.build) / "bfp_lane/views"),
        "sdc": {"func": Path(arguments.func_sdc), "scan": Path(arguments.scan_sdc)},
    }
    return inputs, skip


def check_files(inputs, sessions):
    paths = [inputs["top_netlist"], inputs["lane_netlist"], inputs["top_spef"], inputs["lane_spef"],
             inputs["top_def"], *inputs["sdc"].values(), ROOT / "constraints/bfp_common.tcl"]
    for corner in {session.split("_")[0] for session in sessions}:
        paths += platform_libraries(corner)
        paths.append(lane_view(inputs, corner))
    missing = [str(path) for path in paths if path is not None and not (ROOT / path).is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))
    if shutil.which("sta") is None:
        raise CheckError("no sta on the PATH")


def run_check(inputs, sessions, out, jobs, share, timeout, threads):
    """Runs the sessions; returns the exit code and the printed lines."""
    check_files(inputs, sessions)
    out.mkdir(parents=True, exist_ok=True)
    inputs = {key: (ROOT / value if isinstance(value, Path) else value) for key, value in inputs.items()}
    inputs["sdc"] = {mode: ROOT / path for mode, path in inputs["sdc"].items()}
    inputs["orientations"] = lane_orientations(inputs["top_def"])
    results, failures = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_session, session, inputs, out, timeout, threads) for session in sessions]
        for future in futures:
            try:
                session, figures, failure = future.result()
            except CheckError as error:
                failures.append(str(error))
                continue
            if failure:
                failures.append(f"{session}: {failure}")
                continue
            reasons = judge(figures, share)
            failures += [f"{session}: {reason}" for reason in reasons]
            results[session] = figures
    ordered = {session: results[session] for session in sessions if session in results}
    text = summary_text(ordered, inputs, share) if ordered else ""
    for failure in failures:
        text += f"FAILED {failure}\n"
    (out / "summary.txt").write_text(text)
    if failures:
        return FAIL, text
    met = all(figures["setup_wns"] >= 0 and figures["hold_wns"] >= 0 for figures in ordered.values())
    met = met and all(abs(forwarded_offset(figures)) <= FORWARD_WINDOW
                      for figures in ordered.values() if "forwarded" in figures)
    return (PASS if met else TIMING_MISS), text


def self_test(arguments):
    """Plants one fault in a temporary copy for each way the check can fail, and expects each to fail."""
    inputs, skip = inputs_from(arguments)
    out = ROOT / arguments.out / "self_test"
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    scratch = Path(tempfile.mkdtemp(prefix="flat_", dir=out))
    cases = {}

    # a missing netlist
    planted = dict(inputs, top_netlist=scratch / "absent_6_final.v")
    cases["missing file"] = (planted, "missing")

    # the lane module renamed, so the copies stay unlinked
    netlist = scratch / "lane_renamed.v"
    text = (ROOT / inputs["lane_netlist"]).read_text()
    netlist.write_text(text.replace("module bfp_lane (", "module bfp_lane_planted (", 1))
    cases["unlinked lane"] = (dict(inputs, lane_netlist=netlist), "not linked to the lane netlist")

    # a session that crashes in its constraints
    sdc = scratch / "func_crash.sdc"
    sdc.write_text((ROOT / inputs["sdc"]["func"]).read_text() + "\nplanted_unknown_command\n")
    cases["crash"] = (dict(inputs, sdc=dict(inputs["sdc"], func=sdc)), "planted_unknown_command")

    # a lane SPEF that keeps its header and only its first ten nets
    if inputs["lane_spef"]:
        spef = scratch / "lane_ten_nets.spef"
        nets = 0
        with open(ROOT / inputs["lane_spef"]) as source, open(spef, "w") as target:
            for line in source:
                if line.startswith("*D_NET"):
                    nets += 1
                if nets <= 10:
                    target.write(line)
        cases["unannotated lane"] = (dict(inputs, lane_spef=spef), "have no parasitics")

    # no lane SPEF at all
    if inputs["lane_spef"]:
        cases["missing lane SPEF"] = (dict(inputs, lane_spef=scratch / "absent_6_final.spef"), "missing")

    # no lane Liberty view, so the top's own reference registers can't be found
    cases["missing lane view"] = (dict(inputs, lane_views=scratch / "absent_views"), "missing")

    # the SE copy placed R0, so only one orientation would be timed
    placement = scratch / "se_at_r0.def"
    with open(ROOT / inputs["top_def"]) as source, open(placement, "w") as target:
        for line in source:
            if re.match(r"^\s*- u_lane_se bfp_lane ", line):
                line = re.sub(r"\) FN ;", ") N ;", line)
            target.write(line)
            if line.startswith("END COMPONENTS"):
                break
    cases["lane orientation"] = (dict(inputs, top_def=placement), "u_lane_se is placed R0, not MY")

    # the SW copy left with its clock alone, so no path crosses its pins
    netlist = scratch / "sw_clock_only.v"
    text = (ROOT / inputs["top_netlist"]).read_text()
    start = text.find("bfp_lane u_lane_sw (")
    end = text.find(");", start)
    clock = re.search(r"\.clk\(([^)]*)\)", text[start:end])
    if start < 0 or end < 0 or not clock:
        raise CheckError(f"no instance u_lane_sw with a clock in {inputs['top_netlist']} to plant the fault in")
    netlist.write_text(text[:start] + f"bfp_lane u_lane_sw (.clk({clock.group(1)})" + text[end:])
    cases["lane pins without paths"] = (dict(inputs, top_netlist=netlist), "pins of u_lane_sw")

    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for name, (planted, expected) in cases.items():
            folder = out / name.replace(" ", "_")
            futures[name] = (pool.submit(guarded, planted, ["ss_func"], folder, arguments), expected)
        for name, (future, expected) in futures.items():
            code, text = future.result()
            caught = code == FAIL and expected in text
            outcomes.append(caught)
            print(f"{'caught' if caught else 'MISSED'}  {name}: exit {code}, "
                  f"{'reason found' if expected in text else 'expected reason not found: ' + expected}")
    shutil.rmtree(scratch, ignore_errors=True)
    if "lane" in skip:
        print("NOT RUN  unannotated lane: no lane SPEF was given")
        outcomes.append(False)
    if all(outcomes):
        print("FLAT SELF-TEST PASS")
        return PASS
    print("FLAT SELF-TEST FAIL")
    return FAIL


def guarded(inputs, sessions, out, arguments):
    try:
        return run_check(inputs, sessions, out, 1, arguments.unannotated_share, arguments.timeout,
                         arguments.threads)
    except CheckError as error:
        return FAIL, f"FAILED {error}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder holding both levels' results")
    parser.add_argument("--top-results", help=f"default BUILD/{TOP_RESULTS}")
    parser.add_argument("--lane-results", help=f"default BUILD/{LANE_RESULTS}")
    parser.add_argument("--top-netlist", help="default 6_final.v of the top's results")
    parser.add_argument("--lane-netlist", help="default 6_final.v of the lane's results")
    parser.add_argument("--top-spef", help="default 6_final.spef of the top's results")
    parser.add_argument("--lane-spef", help="default 6_final.spef of the lane's results")
    parser.add_argument("--top-def", help="default 6_final.def of the top's results, for the lane orientations")
    parser.add_argument("--lane-views", help="default BUILD/bfp_lane/views: the lane's Liberty, for the top's "
                        "own port-budget reference registers")
    parser.add_argument("--func-sdc", default="constraints/bfp_top_func.sdc")
    parser.add_argument("--scan-sdc", default="constraints/bfp_top_scan.sdc")
    parser.add_argument("--sessions", default=",".join(SESSIONS))
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4, help="threads of each sta session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--unannotated-share", type=float, default=0.01)
    parser.add_argument("--no-spef", nargs="?", const="all", choices=["all", "top", "lane"],
                        help="development only: leave out the parasitics of one level or both")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments)
    inputs, skip = inputs_from(arguments)
    sessions = arguments.sessions.split(",")
    unknown = [session for session in sessions if session not in SESSIONS]
    if unknown:
        parser.error(f"unknown session {unknown[0]}")
    try:
        code, text = run_check(inputs, sessions, ROOT / arguments.out, arguments.jobs,
                               arguments.unannotated_share, arguments.timeout, arguments.threads)
    except CheckError as error:
        code, text = FAIL, f"FAILED {error}\n"
        (ROOT / arguments.out).mkdir(parents=True, exist_ok=True)
        (ROOT / arguments.out / "summary.txt").write_text(text)
    print(text, end="")
    if code == FAIL:
        print("FLAT TIMING FAIL")
    elif skip:
        print(f"FLAT TIMING DEVELOPMENT RUN: no SPEF for {', '.join(sorted(skip))}, so this is no result")
        code = DEVELOPMENT
    elif sessions != SESSIONS:
        print("FLAT TIMING PARTIAL: only " + ", ".join(sessions))
        code = DEVELOPMENT
    elif code == TIMING_MISS:
        print("FLAT TIMING MISSED (every session ran)")
    else:
        print("FLAT TIMING PASS")
    return code


if __name__ == "__main__":
    sys.exit(main())
