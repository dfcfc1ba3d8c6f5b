#!/usr/bin/env python3
"""Hold slack at FF from the top's clock tree estimate to its extracted parasitics, by class."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
NEAR_MARGIN = 30.0


def fast_libraries(lane_views):
    text = (PLATFORM / "config.mk").read_text().replace("\\\n", " ")
    match = re.search(r"^export\s+BC_NLDM_LIB_FILES_T\s*=\s*(.+)$", text, re.M)
    if not match:
        sys.exit(f"hold_gap: no BC_NLDM_LIB_FILES_T in {PLATFORM / 'config.mk'}")
    files = []
    for tag in ("L", "R", "SL"):
        for name in match.group(1).split():
            files.append(name.replace("$(LIB_DIR)", str(PLATFORM / "lib" / "NLDM")).replace("PLACEHOLDER", tag))
    files += [str(lane_views / "bfp_lane_ff.lib"), str(ROOT / "views" / "bfp_pll_ff.lib")]
    for name in files:
        if not Path(name).is_file():
            sys.exit(f"hold_gap: missing {name}")
    return files


def session(name, odb, spef, libraries, out, threads):
    table = out / f"{name}.txt"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), HOLD_GAP_ODB=str(odb),
                       HOLD_GAP_SPEF=str(spef or ""), HOLD_GAP_LIBERTY=" ".join(libraries),
                       HOLD_GAP_SDC=str(ROOT / "constraints/bfp_top_func.sdc"), HOLD_GAP_OUT=str(table))
    with open(out / f"{name}.log", "w") as log:
        code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                               str(ROOT / "scripts/hold_gap.tcl")], cwd=ROOT, env=environment,
                              stdout=log, stderr=subprocess.STDOUT).returncode
    lines = table.read_text().splitlines() if table.is_file() else []
    if code != 0 or not lines or lines[-1] != "complete":
        sys.exit(f"hold_gap: session {name} failed (code {code}, log {out / (name + '.log')})")
    slacks = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 3:
            sys.exit(f"hold_gap: unparsed line in {table}: {line}")
        slacks[words[0]] = (float(words[1]), words[2])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/hold_gap")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    results = args.build / "bfp_top/results/asap7/bfp_top/base"
    args.out.mkdir(parents=True, exist_ok=True)
    libraries = fast_libraries(args.build / "bfp_lane/views")
    estimate = session("cts", results / "4_cts.odb", None, libraries, args.out, args.threads)
    extracted = session("final", results / "6_final.odb", results / "6_final.spef", libraries, args.out,
                        args.threads)

    classes = {}
    for pin, (slack, kind) in extracted.items():
        if pin not in estimate or estimate[pin][0] >= NEAR_MARGIN:
            continue
        place = "lane port" if pin.startswith("u_lane_port_") else "other"
        classes.setdefault((kind, place), []).append((slack - estimate[pin][0], pin))
    if not classes:
        sys.exit("hold_gap: no endpoint near the margin in both sessions")

    print(f"Hold at FF, extracted minus clock tree estimate, endpoints below {NEAR_MARGIN:.0f} ps at the estimate")
    print(f"{'kind':8} {'registers':10} {'count':>6} {'worst':>8} {'1%':>8} {'5%':>8}  worst endpoint")
    for (kind, place), moves in sorted(classes.items()):
        moves.sort()
        values = [move for move, _ in moves]
        quantile = lambda q: values[int(q * (len(values) - 1))]
        print(f"{kind:8} {place:10} {len(values):6d} {values[0]:8.1f} {quantile(0.01):8.1f} "
              f"{quantile(0.05):8.1f}  {moves[0][1]}")
    worst = min(extracted.items(), key=lambda item: item[1][0])
    print(f"worst extracted hold {worst[1][0]:.2f} ps at {worst[0]}")


if __name__ == "__main__":
    main()
