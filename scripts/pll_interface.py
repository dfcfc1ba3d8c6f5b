#!/usr/bin/env python3
"""PLL interface of the routed top: control window, pll_* port budgets, and where the lock goes."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from flat_timing import ROOT, platform_libraries

WINDOW_PS = 150.0
BUDGET_SHARE = 0.4
CONTROL_PINS = ["u_pll/enable", "u_pll/bandwidth[0]", "u_pll/bandwidth[1]",
                "u_pll/trim[0]", "u_pll/trim[1]", "u_pll/trim[2]", "u_pll/trim[3]"]
PORTS = ["pll_enable", "pll_bandwidth[0]", "pll_bandwidth[1]", "pll_trim[0]", "pll_trim[1]", "pll_trim[2]",
         "pll_trim[3]", "pll_locked"]
# Lock enters each domain on the data pin of a bfp_sync first stage.
LOCK_CLOCKS = {"ref_clk", "core_clk"}
# In the core domain it also gates the release (bfp_top_reset) as it comes. Through that gate it
# may reach only the registers that take the core reset, on the core clock, and it must reach
# the core reset register, the four lane resets and core_rst_n_out.
GATE_CLOCK = "core_clk"
RESET_REGISTERS = re.compile(r"^\\?(u_reset\.(stretch\[\d+\]|core_reset)"
                             r"|u_lane_port_(nw|ne|sw|se)\.lane_rst_n"
                             r"|u_west_io\.(core_rst_n_out|row_ready|verdict_credit|held\[\d+\]))[$/]")
REQUIRED_REGISTERS = ["u_reset.core_reset", "u_lane_port_nw.lane_rst_n", "u_lane_port_ne.lane_rst_n",
                      "u_lane_port_sw.lane_rst_n", "u_lane_port_se.lane_rst_n", "u_west_io.core_rst_n_out"]
# The timer's report rounds to 0.01 ps.
TOLERANCE_PS = 0.01
BUDGET_TOLERANCE_PS = 0.5


class CheckError(Exception):
    pass


def run_session(corner, inputs, out, timeout):
    folder = out / corner
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    libraries = [path for path in platform_libraries(corner) if path.name != f"bfp_pll_{corner}.lib"]
    libraries += [inputs["pll_views"] / f"bfp_pll_{corner}.lib", inputs["lane_views"] / f"bfp_lane_{corner}.lib"]
    environment = dict(os.environ)
    environment.update(
        PLL_IF_OUT=str(folder),
        PLL_IF_LIBERTY=" ".join(str(path) for path in libraries),
        PLL_IF_NETLIST=str(inputs["netlist"]),
        PLL_IF_SPEF=str(inputs["parasitics"] / f"{corner.upper()}.spef"),
        PLL_IF_SDC=str(inputs["sdc"]),
        PLL_IF_ROOT=str(ROOT),
    )
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/pll_interface.tcl")]
    log = folder / "sta.log"
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: timed out after {timeout} s (log {log})")
    except FileNotFoundError:
        raise CheckError(f"{corner}: no sta on the path")
    text = log.read_text(errors="replace")
    failed = re.search(r"^PLL INTERFACE FAIL (.*)$", text, re.M)
    if failed:
        raise CheckError(f"{corner}: {failed.group(1)} (log {log})")
    if code != 0 or "PLL INTERFACE SESSION DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        raise CheckError(f"{corner}: sta ended with code {code} before the end {' '.join(errors[-1:])} (log {log})")
    return read_figures(folder / "figures.txt")


def number(text):
    return None if text == "none" else float(text)


def read_figures(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or lines[-1] != "complete":
        raise CheckError(f"{path} is incomplete")
    figures = {"windows": {}, "ports": {}, "lock": [], "stages": {}, "reach": [], "unannotated": [],
               "period": None}
    for number_of_line, line in enumerate(lines[:-1], start=1):
        words = line.split()
        try:
            if words[0] == "period":
                figures["period"] = float(words[2])
            elif words[0] == "window":
                pin, check, margin, slack, launch = words[1:6]
                figures["windows"][pin, check] = (number(margin), number(slack), launch)
            elif words[0] == "port":
                port, direction, check, external, arrival, required, slack, endpoint = words[1:9]
                figures["ports"][port, check] = (direction, number(external), number(arrival), number(required),
                                                 number(slack), endpoint)
            elif words[0] == "lock":
                figures["lock"].append(tuple(words[1:5]))
            elif words[0] == "stage":
                figures["stages"].setdefault(words[1], []).append(tuple(words[2:6]))
            elif words[0] == "reach":
                pin, clock = words[1:3]
                figures["reach"].append((pin, clock))
            elif words[0] == "unannotated":
                figures["unannotated"].append(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line {number_of_line} of {path}: {line}")
    if figures["period"] is None:
        raise CheckError(f"no reference period in {path}")
    return figures


def judge_timing(corner, figures, misses, lines):
    label = corner.upper()
    for pin in CONTROL_PINS:
        for check in ("setup", "hold"):
            found = figures["windows"].get((pin, check))
            if found is None or found[0] is None:
                misses.append(f"{label} {pin}: no {check} check against ref_clk")
                continue
            margin, slack, launch = found
            lines.append(f"{label:3} {pin:20} {check:5} window {margin:7.2f} ps  slack {slack:9.2f} ps  from {launch}")
            if abs(margin - WINDOW_PS) > TOLERANCE_PS:
                misses.append(f"{label} {pin}: {check} window of {margin:.2f} ps, the PLL's is {WINDOW_PS:.0f} ps")
            if slack < 0:
                misses.append(f"{label} {pin}: {check} slack {slack:.2f} ps against the {margin:.0f} ps window")

    budget = BUDGET_SHARE * figures["period"]
    for port in PORTS:
        for check in ("setup", "hold"):
            found = figures["ports"].get((port, check))
            if found is None or found[1] is None:
                misses.append(f"{label} {port}: no constrained {check} path")
                continue
            direction, external, arrival, required, slack, endpoint = found
            want = budget if check == "setup" else 0.0
            lines.append(f"{label:3} {port:20} {check:5} budget {external:7.2f} ps  slack {slack:9.2f} ps  "
                         f"{'to' if direction == 'input' else 'at'} {endpoint}")
            if abs(external - want) > BUDGET_TOLERANCE_PS:
                misses.append(f"{label} {port}: {check} external delay {external:.2f} ps, the budget is {want:.2f} ps "
                              f"({100 * BUDGET_SHARE:.0f}% of the {figures['period']:.0f} ps reference period for setup)")
            if slack < 0:
                misses.append(f"{label} {port}: {check} slack {slack:.2f} ps within its budget")

    for name in figures["unannotated"]:
        misses.append(f"{label} {name}: its driver has no parasitics")


def register_name(pin):
    """The register of an endpoint pin, without the escape and the synthesis suffix."""
    return re.sub(r"\$.*$", "", pin.rsplit("/", 1)[0].lstrip("\\"))


def judge_lock(corner, figures, misses, lines):
    """Lock reaches through buffers and inverters the first stage of one synchronizer in each
    domain, and otherwise only the core's release gate; through that gate, only registers that
    take the core reset, among them the core reset register, the lane resets and core_rst_n_out."""
    label = corner.upper()
    clocks = []
    first_stages = set()
    gates = []
    for kind, pin, what, path in figures["lock"]:
        if kind != "register":
            gates.append(pin)
            lines.append(f"{label:3} lock -> {pin}, a {what} ({path}), judged by the registers behind it")
            continue
        lines.append(f"{label:3} lock -> {pin} on {what} ({path})")
        clocks.append(what)
        stage = pin.rsplit("/", 1)[0]
        if not pin.endswith("/D") or ".u_sync.first_stage" not in stage:
            misses.append(f"{label} lock reaches {pin}, which is not the data pin of a synchronizer's first stage")
            continue
        first_stages.add(pin)
        onward = figures["stages"].get(stage, [])
        prefix = stage.split(".u_sync.first_stage")[0] + ".u_sync.data_out"
        second = [load for load in onward if load[0] == "register" and load[1].endswith("/D")]
        scan = [load for load in onward if load[0] == "register" and load[1].endswith("/SI")]
        other = [load for load in onward if load not in second and load not in scan]
        for load in second:
            lines.append(f"{label:3}   {stage} -> {load[1]} on {load[2]} ({load[3]})")
        if scan:
            lines.append(f"{label:3}   {stage} -> {len(scan)} scan input ({', '.join(load[1] for load in scan)})")
        if len(second) != 1 or not second[0][1].startswith(prefix) or second[0][2] != what:
            misses.append(f"{label} {stage} does not drive exactly one second stage ({prefix}) on {what}: "
                          f"{', '.join(load[1] for load in second) or 'none'}")
        for load in other:
            misses.append(f"{label} {stage} also drives {load[1]} ({load[2]}), so it is no plain first stage")
    if sorted(clocks) != sorted(LOCK_CLOCKS):
        misses.append(f"{label} lock reaches first stages on {', '.join(sorted(clocks)) or 'no clock'}, "
                      f"expected one on each of {', '.join(sorted(LOCK_CLOCKS))}")

    # what lock reaches through the release gate
    if not figures["reach"]:
        misses.append(f"{label} the timer gave no endpoint behind lock")
    behind = []
    for pin, clock in figures["reach"]:
        if pin in first_stages:
            continue
        if clock != GATE_CLOCK or not RESET_REGISTERS.search(pin):
            misses.append(f"{label} lock reaches {pin} on {clock} through logic, which is no synchronizer "
                          f"and no register of the core reset")
            continue
        behind.append(register_name(pin))
    lines.append(f"{label:3} through the release gate ({len(gates)} gate input(s)): {len(behind)} core reset "
                 f"registers on {GATE_CLOCK}: {', '.join(sorted(behind)) or 'none'}")
    for name in REQUIRED_REGISTERS:
        if name not in behind:
            misses.append(f"{label} lock does not reach {name} through the release gate")


def run_check(inputs, out, corners, jobs, timeout):
    out.mkdir(parents=True, exist_ok=True)
    missing = [str(inputs[key]) for key in ("netlist", "sdc", "parasitics", "lane_views", "pll_views")
               if not Path(inputs[key]).exists()]
    lines = [f"netlist {inputs['netlist']}", f"parasitics {inputs['parasitics']}",
             f"lane views {inputs['lane_views']}", f"PLL views {inputs['pll_views']}", f"constraints {inputs['sdc']}"]
    if missing:
        return False, lines + [f"FAILED missing {', '.join(missing)}"]
    misses = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {corner: pool.submit(run_session, corner, inputs, out, timeout) for corner in corners}
    for corner in corners:
        try:
            figures = futures[corner].result()
        except CheckError as error:
            misses.append(str(error))
            continue
        lines.append("")
        lines.append(f"{corner.upper()}: reference period {figures['period']:.0f} ps, window {WINDOW_PS:.0f} ps, "
                     f"port budget {100 * BUDGET_SHARE:.0f}% = {BUDGET_SHARE * figures['period']:.0f} ps")
        judge_timing(corner, figures, misses, lines)
        judge_lock(corner, figures, misses, lines)
    lines += [f"MISS {miss}" for miss in misses]
    return not misses, lines


# planted faults, each in a copy of one input

def pll_views_with_window(folder, window):
    views = folder / "views"
    views.mkdir(parents=True)
    for path in (ROOT / "views").glob("bfp_pll_*.lib"):
        text = path.read_text()
        text = text.replace('values ("150, 150", "150, 150");', f'values ("{window}, {window}", "{window}, {window}");')
        (views / path.name).write_text(text)
    return views


def lock_into_gate(netlist, folder):
    """A copy of the netlist in which lock also drives one input of a plain two-input AND or NAND gate."""
    text = Path(netlist).read_text()
    found = re.search(r"bfp_pll\s+u_pll\s*\((.*?)\);", text, re.S)
    lock = re.search(r"\.lock\(([^)]*)\)", found.group(1)) if found else None
    gate = re.search(r"(N?AND2x2_ASAP7_75t_\w+\s+\S+\s*\(\s*\.A\()([^)]*)(\))", text)
    if lock is None or gate is None:
        raise CheckError("self-test cannot find the lock net or an AND gate in the netlist")
    copy = folder / "lock_into_gate.v"
    copy.write_text(text[:gate.start(2)] + lock.group(1).strip() + text[gate.end(2):])
    return copy


def budget_changed(sdc, folder):
    text = Path(sdc).read_text()
    good = "bfp_port_budget ref_clk 3200 [get_ports pll_*]"
    if good not in text:
        raise CheckError(f"self-test cannot find '{good}' in {sdc}")
    copy = folder / "budget.sdc"
    copy.write_text(text.replace(good, "bfp_port_budget ref_clk 3000 [get_ports pll_*]"))
    return copy


def self_test(inputs, out, jobs, timeout):
    out.mkdir(parents=True, exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix="self_test_", dir=out))
    cases = {
        "window 0 ps": (dict(inputs, pll_views=pll_views_with_window(folder / "w0", 0)), "window of 0.00 ps"),
        "window 4500 ps": (dict(inputs, pll_views=pll_views_with_window(folder / "w4500", 4500)),
                           "slack -"),
        "budget 3000 ps": (dict(inputs, sdc=budget_changed(inputs["sdc"], folder)), "external delay 3000.00 ps"),
        "lock into a gate": (dict(inputs, netlist=lock_into_gate(inputs["netlist"], folder)),
                             "no register of the core reset"),
        "missing parasitics": (dict(inputs, parasitics=folder / "none"), "missing"),
    }
    caught_all = True

    def one(name):
        case_inputs, expected = cases[name]
        passed, lines = run_check(case_inputs, folder / name.replace(" ", "_"), ["ss"], 1, timeout)
        seen = [line for line in lines if expected in line and (line.startswith("MISS") or line.startswith("FAILED"))]
        return name, passed, seen

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(one, cases))
    for name, passed, seen in results:
        caught = not passed and bool(seen)
        caught_all &= caught
        print(f"{'caught' if caught else 'MISSED'}  {name}: {seen[0] if seen else 'expected miss not seen'}")
    shutil.rmtree(folder, ignore_errors=True)
    print("PLL INTERFACE SELF-TEST " + ("PASSED" if caught_all else "FAILED"))
    return 0 if caught_all else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/bfp_top/results/asap7/bfp_top/base/6_final.v")
    parser.add_argument("--parasitics", default="build/signoff/bfp_top/parasitics",
                        help="folder with SS.spef and FF.spef, from the top's sign-off run")
    parser.add_argument("--lane-views", default="build/bfp_lane/views")
    parser.add_argument("--pll-views", default="views")
    parser.add_argument("--sdc", default="constraints/bfp_top_func.sdc")
    parser.add_argument("--out", default="build/checks/pll_interface")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=["ss", "ff"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    inputs = {key: (ROOT / getattr(arguments, key)).resolve()
              for key in ("netlist", "parasitics", "lane_views", "pll_views", "sdc")}
    out = (ROOT / arguments.out).resolve()

    if arguments.self_test:
        try:
            return self_test(inputs, out, arguments.jobs, arguments.timeout)
        except CheckError as error:
            print(f"PLL INTERFACE SELF-TEST FAILED: {error}")
            return 1
    passed, lines = run_check(inputs, out, arguments.corners, arguments.jobs, arguments.timeout)
    lines.append("PLL INTERFACE CHECK " + ("PASSED" if passed else "FAILED"))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
