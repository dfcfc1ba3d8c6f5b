#!/usr/bin/env python3
"""Setup at SS and hold at FF of the paths that the metal-only ECO changed (scripts/eco_paths.tcl)."""
import argparse
import os
import pathlib
import subprocess
import sys

from flat_timing import ROOT, platform_libraries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/eco/bfp_top/results/asap7/bfp_top/base/6_final.v")
    parser.add_argument("--parasitics", default="build/signoff/bfp_top_eco/parasitics")
    parser.add_argument("--patch", default="build/eco/bfp_top/eco_patch.tsv")
    parser.add_argument("--lane-views", default="build/bfp_lane/views")
    parser.add_argument("--sdc", default="constraints/bfp_top_func.sdc")
    parser.add_argument("--out", default="build/checks_eco/eco_paths")
    arguments = parser.parse_args()
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    failed = False
    for corner in ("ss", "ff"):
        libraries = platform_libraries(corner) + [ROOT / f"views/bfp_pll_{corner}.lib",
                                                  ROOT / arguments.lane_views / f"bfp_lane_{corner}.lib"]
        environment = dict(os.environ,
                           ECO_PATHS_LIBERTY=" ".join(str(path) for path in libraries),
                           ECO_PATHS_NETLIST=str(ROOT / arguments.netlist),
                           ECO_PATHS_SPEF=str(ROOT / arguments.parasitics / f"{corner.upper()}.spef"),
                           ECO_PATHS_SDC=str(ROOT / arguments.sdc),
                           ECO_PATHS_PATCH=str(ROOT / arguments.patch),
                           ECO_PATHS_CORNER=corner.upper())
        log = out / f"{corner}.log"
        with open(log, "w") as stream:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                   str(ROOT / "scripts/eco_paths.tcl")], cwd=ROOT, env=environment,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=3600).returncode
        lines = log.read_text().splitlines()
        report = [line for line in lines if line.startswith(("corner", "setup", "hold", "ECO PATHS"))]
        print("\n".join(report))
        if code != 0 or "ECO PATHS DONE" not in lines or any(line.startswith("ECO PATHS FAIL") for line in lines):
            print(f"ECO PATHS FAIL: the {corner} session did not finish (log {log})")
            failed = True
        negative = [line for line in report if line.startswith(("setup", "hold")) and float(line.split()[1]) < 0]
        if negative:
            print(f"ECO PATHS FAIL: {len(negative)} changed paths with negative slack at {corner}")
            failed = True
    print("ECO PATHS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
