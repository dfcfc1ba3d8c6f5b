#!/usr/bin/env python3
"""Static IR drop of each rail, the lane's and the top's sign-off runs summed against the block's limit."""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

REPORT_FIELDS = {
    "Net": None,
    "Corner": None,
    "Total power": "W",
    "Supply voltage": "V",
    "Worstcase voltage": "V",
    "Average voltage": "V",
    "Average IR drop": "V",
    "Worstcase IR drop": "V",
    "Percentage drop": "%",
}
BANNER = "#" * 10


class SummaryError(Exception):
    pass


# one rail of one level

def read_report(folder, rail):
    """The fields of the IR report block in ir/RAIL.log, numbers as floats."""
    path = Path(folder) / "ir" / f"{rail}.log"
    if not path.is_file():
        raise SummaryError(f"missing report {path}")
    lines = path.read_text(errors="replace").splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(BANNER) and "IR report" in line]
    if len(starts) != 1:
        raise SummaryError(f"{path} holds {len(starts)} IR report blocks, not one")
    if not any(line.strip() == "SCRIPT FINISHED" for line in lines):
        raise SummaryError(f"{path} does not end with SCRIPT FINISHED")

    fields = {}
    for number, line in enumerate(lines[starts[0] + 1:], start=starts[0] + 2):
        if line.startswith(BANNER):
            break
        match = re.fullmatch(r"\s*([A-Za-z ]+?)\s*:\s*(\S+)\s*(\S*)\s*", line)
        if not match or match.group(1) not in REPORT_FIELDS:
            raise SummaryError(f"unparsed line {number} of {path}: {line}")
        key, value, unit = match.groups()
        expected = REPORT_FIELDS[key]
        if expected is None:
            fields[key] = value
            continue
        if unit != expected:
            raise SummaryError(f"unparsed line {number} of {path}: unit '{unit}', expected '{expected}'")
        try:
            fields[key] = float(value)
        except ValueError:
            raise SummaryError(f"unparsed line {number} of {path}: {line}")
    else:
        raise SummaryError(f"{path}: the IR report block has no end")

    lacking = [key for key in ("Net", "Supply voltage", "Worstcase IR drop") if key not in fields]
    if lacking:
        raise SummaryError(f"{path}: no {', '.join(lacking)} in the IR report block")
    if fields["Net"] != rail:
        raise SummaryError(f"{path} reports net {fields['Net']}, not rail {rail}")
    if fields["Worstcase IR drop"] < 0:
        raise SummaryError(f"{path}: negative worst drop {fields['Worstcase IR drop']}")
    fields["path"] = path
    return fields


def read_level(folder, rails):
    """{rail: report} and the nominal supply, taken from the one rail with a supply above 0 V."""
    if not (Path(folder) / "ir").is_dir():
        raise SummaryError(f"no ir folder in {folder}")
    reports = {rail: read_report(folder, rail) for rail in rails}
    supplies = {report["Supply voltage"] for report in reports.values() if report["Supply voltage"] > 0}
    if len(supplies) != 1:
        raise SummaryError(f"{folder}: expected one power rail above 0 V, found supplies {sorted(supplies)}")
    return reports, supplies.pop()


# the table

def summarize(lane_folder, top_folder, rails, limit_pct):
    """Returns (passed, lines)."""
    lane, lane_supply = read_level(lane_folder, rails)
    top, top_supply = read_level(top_folder, rails)
    if abs(lane_supply - top_supply) > 1e-6:
        raise SummaryError(f"the lane's supply is {lane_supply} V and the top's {top_supply} V")

    supply_mv = 1000 * top_supply
    lines = [f"static IR per rail, supply {supply_mv:.1f} mV, limit {limit_pct}% of it for the two levels together",
             "",
             f"{'rail':5} {'lane mV':>8} {'lane %':>7} {'top mV':>7} {'top %':>7} {'sum mV':>7} {'sum %':>7} "
             f"{'limit %':>7}  verdict"]
    passed = True
    for rail in rails:
        lane_mv = 1000 * lane[rail]["Worstcase IR drop"]
        top_mv = 1000 * top[rail]["Worstcase IR drop"]
        total_pct = 100 * (lane_mv + top_mv) / supply_mv
        within = total_pct <= limit_pct
        passed &= within
        lines.append(f"{rail:5} {lane_mv:8.2f} {100 * lane_mv / supply_mv:7.3f} {top_mv:7.2f} "
                     f"{100 * top_mv / supply_mv:7.3f} {lane_mv + top_mv:7.2f} {total_pct:7.3f} {limit_pct:7.2f}  "
                     + ("pass" if within else "FAIL"))
    lines += ["", "read from:"]
    lines += [f"  {level} {rail}: {reports[rail]['path']}"
              for level, reports in (("lane", lane), ("top", top)) for rail in rails]
    return passed, lines


# self-test

def self_test(arguments):
    """Plants each fault in a copy of the reports and expects it to fail."""
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    scratch = Path(tempfile.mkdtemp(prefix="ir_summary_", dir=work))
    rails = arguments.rails

    def copy_level(source, target):
        (target / "ir").mkdir(parents=True)
        for rail in rails:
            report = Path(source) / "ir" / f"{rail}.log"
            if report.is_file():
                shutil.copy(report, target / "ir")

    def edit(path, change):
        path.write_text(change(path.read_text()))

    def report_removed(lane, top):
        (top / "ir" / f"{rails[-1]}.log").unlink()

    def rail_missing(lane, top):
        edit(lane / "ir" / f"{rails[0]}.log",
             lambda text: re.sub(r"(Net\s*:\s*)\S+", r"\1VDDX", text, count=1))

    def garbled(lane, top):
        edit(top / "ir" / f"{rails[0]}.log",
             lambda text: re.sub(r"(Worstcase IR drop\s*:\s*)\S+", r"\1n/a", text, count=1))

    def unknown_line(lane, top):
        edit(lane / "ir" / f"{rails[-1]}.log",
             lambda text: re.sub(r"(Percentage drop[^\n]*\n)", r"\1Planted line : 1\n", text, count=1))

    def unfinished(lane, top):
        edit(top / "ir" / f"{rails[-1]}.log", lambda text: text.replace("SCRIPT FINISHED", ""))

    def over_limit(lane, top):
        edit(top / "ir" / f"{rails[-1]}.log",
             lambda text: re.sub(r"(Worstcase IR drop\s*:\s*)\S+", r"\g<1>5.00e-02", text, count=1))

    cases = {"report removed": (report_removed, "missing report"),
             "rail missing": (rail_missing, "not rail"),
             "unparsed number": (garbled, "unparsed line"),
             "unknown line in the block": (unknown_line, "unparsed line"),
             "run that did not finish": (unfinished, "SCRIPT FINISHED"),
             "sum over the limit": (over_limit, "FAIL")}

    try:
        start_passed, lines = summarize(arguments.lane, arguments.top, rails, arguments.limit_pct)
    except SummaryError as error:
        print(f"IR SUMMARY SELF-TEST FAIL: the unchanged reports can't be read: {error}")
        return 1
    print("unchanged reports " + ("pass" if start_passed else "are already over the limit"))
    caught_all = True
    for name, (change, expected) in cases.items():
        folder = scratch / name.replace(" ", "_")
        lane, top = folder / "lane", folder / "top"
        copy_level(arguments.lane, lane)
        copy_level(arguments.top, top)
        change(lane, top)
        try:
            passed, lines = summarize(lane, top, rails, arguments.limit_pct)
            text = "\n".join(lines)
        except SummaryError as error:
            passed, text = False, str(error)
        caught = not passed and expected in text
        caught_all &= caught
        shown = [line for line in text.splitlines() if expected in line] or text.splitlines()[-1:]
        print(f"{'caught' if caught else 'MISSED'}  {name}: {shown[-1].strip()}")
    if not arguments.keep:
        shutil.rmtree(scratch, ignore_errors=True)
    print("IR SUMMARY SELF-TEST " + ("PASS" if caught_all else "FAIL"))
    return 0 if caught_all else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane", help="the lane's sign-off run folder (the one that holds ir/)")
    parser.add_argument("top", help="the top's sign-off run folder")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default=str(ROOT / "build/checks/ir_summary"), help="self-test scratch folder")
    parser.add_argument("--keep", action="store_true", help="keep the self-test's planted copies")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments)
    try:
        passed, lines = summarize(arguments.lane, arguments.top, arguments.rails, arguments.limit_pct)
    except SummaryError as error:
        print(f"IR SUMMARY FAIL: {error}")
        return 1
    print("\n".join(lines))
    print("IR SUMMARY " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
