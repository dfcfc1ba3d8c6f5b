#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file, its checksum, its source and the run behind it."""
import argparse
import csv
import datetime
import hashlib
import io
import json
import pathlib
import subprocess
import sys


class ManifestError(Exception):
    pass


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def utc(path):
    stamp = datetime.datetime.fromtimestamp(pathlib.Path(path).stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def read_record(path):
    figures = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            if set(row) != {"name", "figure", "value"} or None in row.values():
                raise ManifestError(f"{path}: unparsed row {row}")
            figures.setdefault(row["name"], {})[row["figure"]] = float(row["value"])
    return figures


def read_back(path):
    """Worst slacks from the read-back sessions, {(mode, corner): (setup, hold)} in ns, the clock
    arrival at each budget reference register, [(mode, corner, clock, pin, ps)], and the arrival, in
    the same session, at the register that sign-off's own session chose for each clock's budgets,
    [(mode, corner, clock, pin, ps)]."""
    slacks = {}
    references = []
    windows = []
    signoff_references = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.startswith("readback:"):
            continue
        words = line.split()
        try:
            if len(words) == 8 and words[1] == "reference" and words[7] == "ps":
                references.append((words[2], words[3], words[4], words[5], float(words[6])))
            elif len(words) == 8 and words[1] == "signoff_reference" and words[7] == "ps":
                pass
            elif len(words) == 9 and words[1] in ("reference_window", "signoff_reference_window") \
                    and words[8] == "ps":
                entry = (words[2], words[3], words[4], words[5], float(words[6]), float(words[7]))
                (windows if words[1] == "reference_window" else signoff_references).append(entry)
            elif len(words) == 7 and words[3] == "setup" and words[5] == "hold":
                slacks[(words[1], words[2])] = (float(words[4]) * 1e9, float(words[6]) * 1e9)
            else:
                raise ValueError
        except ValueError:
            raise ManifestError(f"{path}: unparsed line '{line}'")
    if not slacks:
        raise ManifestError(f"{path}: no read-back result")
    for mode, corner in slacks:
        if not any(reference[:2] == (mode, corner) for reference in references):
            raise ManifestError(f"{path}: no reference arrival for mode {mode} at {corner}")
    return slacks, references, windows, signoff_references


def reference_offset(windows, signoff_references, mode, corner):
    """Largest difference in ps, over the clocks, between the derated clock arrival at the hand-off's
    reference register and at sign-off's, both read in the read-back session: early arrivals for
    hold, late ones for setup; 0 where sign-off's are not read. A clock that the hand-off references and sign-off's
    SDC does not, or the reverse, stops the check."""
    ours = {clock: (early, late) for m, c, clock, _, early, late in windows if (m, c) == (mode, corner)}
    theirs = {clock: (early, late) for m, c, clock, _, early, late in signoff_references
              if (m, c) == (mode, corner)}
    if not theirs:
        return {"setup": 0.0, "hold": 0.0}
    if set(ours) != set(theirs):
        raise ManifestError(f"{mode} {corner}: the hand-off's budgets name clocks {sorted(ours)}, "
                            f"sign-off's {sorted(theirs)}")
    return {"hold": max(abs(ours[clock][0] - theirs[clock][0]) for clock in ours),
            "setup": max(abs(ours[clock][1] - theirs[clock][1]) for clock in ours)}


def same(first, second):
    return abs(first - second) <= max(1e-9, 5e-6 * max(abs(first), abs(second)))


class Level:
    def __init__(self, name, stamps, signoff, database, layout):
        self.name = name
        self.stamps = pathlib.Path(stamps)
        self.signoff = pathlib.Path(signoff)
        self.database = database
        self.layout = layout
        report_path = self.signoff / "report.json"
        if not report_path.is_file():
            raise ManifestError(f"{report_path} is missing: no sign-off run judged {name}")
        try:
            self.report = json.loads(report_path.read_text())
            self.verdict = self.report["verdict"]
            self.inputs = set(self.report["inputs"].values())
            self.checks = self.report["checks"]
            self.figures = self.report["figures"]
        except (ValueError, KeyError, TypeError) as error:
            raise ManifestError(f"{report_path}: unreadable sign-off report ({error})")
        # a variant's run (bfp_top-eco, the metal-only ECO) judges the same level
        self.run_name = str(self.report.get("name"))
        if self.run_name != name and not self.run_name.startswith(name + "-"):
            raise ManifestError(f"{report_path} is a run of {self.run_name}, not {name}")
        self.report_digest = sha256(report_path)
        self.finished = utc(report_path)
        start = self.signoff / ".signoff"
        self.started = utc(start) if start.is_file() else "unknown"

    def stamp(self, stage):
        path = self.stamps / stage
        if not path.is_file():
            raise ManifestError(f"{path} is missing: no stamp for stage {stage} of {self.name}")
        return path.read_text().strip(), utc(path)

    def statement(self, digests, record):
        judged = [pathlib.Path(path).name for path in (self.database, self.layout) if digests[path] in self.inputs]
        failed = [name for name, check in self.checks.items() if check.get("status") == "fail"]
        run = (f"The sign-off run in {self.signoff} (signoff {self.report.get('version', '?')}, "
               f"{self.started} to {self.finished}, report.json sha256 {self.report_digest[:16]}) "
               f"gave SIGNOFF {self.verdict}")
        run += f", failing {', '.join(failed)}." if failed else "."
        if len(judged) == 2:
            judgement = (f"It judged this database: the checksums of {pathlib.Path(self.database).name} and "
                         f"{pathlib.Path(self.layout).name} are among its inputs.")
        else:
            missing = [pathlib.Path(path).name for path in (self.database, self.layout)
                       if digests[path] not in self.inputs]
            judgement = f"It judged another database: the checksum of {' and '.join(missing)} is not among its inputs."
        recorded = record.get(self.run_name, {})
        matching = [figure for figure, value in recorded.items()
                    if figure in self.figures and isinstance(self.figures[figure], (int, float))
                    and same(value, self.figures[figure])]
        note = " ".join(self.checks.get("record", {}).get("notes", []))
        if recorded and len(matching) == len(recorded):
            record_text = f"The run record holds its figures ({len(matching)} of {len(recorded)} equal)"
        else:
            record_text = (f"The run record holds figures of another run ({len(matching)} of "
                           f"{len(recorded)} equal)")
        record_text += f"; its record check says: {note}." if note else "."
        signed = self.verdict == "PASS" and len(judged) == 2 and not self.report.get("not_run")
        head = f"{self.name}: SIGNED OFF." if signed else f"{self.name}: NOT SIGNED OFF."
        return " ".join([head, run, judgement, record_text])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--stages", choices=["built", "unchecked"], required=True)
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "STAMPS", "SIGNOFF", "DATABASE", "GDS"))
    parser.add_argument("--readback", nargs=2, action="append", required=True, metavar=("NAME", "LOG"))
    parser.add_argument("--file", nargs=4, action="append", required=True,
                        metavar=("FILE", "SOURCE", "GENERATOR", "STAGE"))
    args = parser.parse_args()

    try:
        handoff = pathlib.Path(args.handoff)
        levels = {name: Level(name, *rest) for name, *rest in args.level}
        record = read_record(args.record)

        listed = {entry[0] for entry in args.file}
        present = {str(path.relative_to(handoff)) for path in handoff.rglob("*")
                   if path.is_file() and path.name != "MANIFEST"}
        if present - listed:
            raise ManifestError(f"files with no manifest entry: {', '.join(sorted(present - listed))}")
        if listed - present:
            raise ManifestError(f"files missing from {handoff}: {', '.join(sorted(listed - present))}")

        digests = {}
        for level in levels.values():
            for path in (level.database, level.layout):
                digests[path] = sha256(path)

        # The SDCs are written in an SS session, and sign-off picks each budget's reference register
        # anew at every corner and adds a hold reading with scan_en at 0 in mode scan. So only mode
        # func at SS must give sign-off's worst slacks, to 0.5 ps; the other readings are listed.
        # Where sign-off's SS session chose another register near the mean than the hand-off's
        # (release 1.1's first build: g_context[11].u_context.hash0[22] against
        # g_bank[4].u_bank.read_bits[2] in the lane), the paths through the ports move by the
        # difference of the two registers' early or late arrivals, read in the read-back session,
        # and the bound grows by it.
        readback_rows = []
        reference_rows = []
        choice_rows = []
        for name, log in args.readback:
            if name not in levels:
                raise ManifestError(f"read-back of {name}, which is no level")
            slacks_by_reading, references, windows, signoff_references = read_back(log)
            ours = {(m, c, clock): (pin, early, late) for m, c, clock, pin, early, late in windows}
            for m, c, clock, pin, early, late in signoff_references:
                if (m, c, clock) in ours and ours[(m, c, clock)][0] != pin:
                    own_pin, own_early, own_late = ours[(m, c, clock)]
                    choice_rows.append([name, m, c, clock, own_pin, pin, f"{own_early - early:+.2f}",
                                        f"{own_late - late:+.2f}"])
            reference_rows += [[name, mode, corner, clock, pin, f"{arrival:.1f}"]
                               for mode, corner, clock, pin, arrival in references]
            if ("func", "SS") not in slacks_by_reading:
                raise ManifestError(f"{log}: no reading of mode func at SS")
            for (mode, corner), slacks in sorted(slacks_by_reading.items()):
                judged = []
                for kind, value in zip(("setup", "hold"), slacks):
                    figure = f"{kind}_slack_{mode}_{corner}_ns"
                    if figure not in levels[name].figures:
                        raise ManifestError(f"sign-off of {name} has no figure {figure}")
                    judged.append(levels[name].figures[figure])
                    if (mode, corner) == ("func", "SS"):
                        bound = 0.0005 + reference_offset(windows, signoff_references, mode, corner)[kind] / 1000
                        if abs(value - judged[-1]) > bound:
                            raise ManifestError(f"{name} {mode} {corner}: {kind} reads {value * 1000:.2f} ps from the "
                                                f"hand-off and {judged[-1] * 1000:.2f} ps in sign-off "
                                                f"(bound {bound * 1000:.2f} ps)")
                readback_rows.append([name, mode, corner] +
                                     [f"{value * 1000:.2f}" for value in slacks + tuple(judged)] +
                                     [f"{round((new - old) * 1000, 2) + 0.0:+.2f}"
                                      for new, old in zip(slacks, judged)])

        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

        rows = []
        stages = {}
        for name, source, generator, stage in args.file:
            path = handoff / name
            digest = sha256(path)
            sources = source.split(",")
            for item in sources:
                if not pathlib.Path(item).is_file():
                    raise ManifestError(f"{name}: source {item} is missing")
            if generator == "copy":
                if len(sources) != 1 or sha256(sources[0]) != digest:
                    raise ManifestError(f"{name} is not an exact copy of {source}")
            elif not pathlib.Path(generator).is_file():
                raise ManifestError(f"{name}: generator {generator} is missing")
            if stage == "committed":
                tracked = all(git("ls-files", item).strip() for item in sources)
                changed = any(git("status", "--porcelain", "--", item).strip() for item in sources)
                run = "committed file" if tracked and not changed else "file not as committed"
            else:
                level_name, stage_name = stage.split(":")
                if level_name not in levels:
                    raise ManifestError(f"{name}: no level {level_name}")
                digest_stamp, written = levels[level_name].stamp(stage_name)
                stages[(level_name, stage_name)] = (digest_stamp, written)
                run = f"{level_name} {stage_name} {digest_stamp[:12]}"
            judged_by = [level.name for level in levels.values() if digest in level.inputs]
            rows.append([name, path.stat().st_size, digest, source,
                         "copied" if generator == "copy" else generator, run, " ".join(judged_by)])
    except (ManifestError, OSError) as error:
        print(f"manifest: FAIL {error}")
        return 1

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = ["Ditchling-BFP hand-off", "",
             f"Written by scripts/handoff_manifest.py on {now}.",
             f"Commit {commit}, " + ("clean tree." if not changes else
                                     f"tree with local changes ({len(changes)} paths)."),
             "The flow stages were brought up to date with this commit by the same make run."
             if args.stages == "built" else
             "The flow stages were not checked against this commit (handoff-views alone); "
             "their stamps below identify the content of each stage's inputs.", ""]
    for level in levels.values():
        lines.append(level.statement(digests, record))
        lines.append("")

    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["level", "stage", "stamp", "written"])
    for (level_name, stage_name), (digest_stamp, written) in sorted(stages.items()):
        writer.writerow([level_name, stage_name, digest_stamp, written])
    lines += ["Stages", table.getvalue()]

    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["level", "mode", "corner", "setup_ps", "hold_ps", "signoff_setup_ps", "signoff_hold_ps",
                     "setup_difference_ps", "hold_difference_ps"])
    writer.writerows(readback_rows)
    lines += ["Read back",
              "Each level's netlist, SPEF and SDC of this hand-off were read in sta alone, one corner at a time. "
              "The SDCs were written at SS, so mode func at SS must give sign-off's worst slacks, to 0.5 ps, and "
              "does. Where sign-off's own SS session chose another register near the mean as a budget's "
              "reference (table below), the paths through the ports move by the difference of the two "
              "registers' early (hold) or late (setup) arrivals, read in the same read-back session, and the "
              "bound grows by it. At FF "
              "sign-off counts each port budget from the register nearest that corner's mean clock arrival, and "
              "in mode scan it adds a hold reading with scan_en at 0, so those rows differ.",
              "", table.getvalue()]
    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["level", "mode", "corner", "clock", "handoff_reference_pin", "signoff_reference_pin",
                     "early_difference_ps", "late_difference_ps"])
    writer.writerows(choice_rows)
    lines += ["Reference registers that sign-off chose otherwise (mode func at SS)",
              "none" if not choice_rows else table.getvalue()]

    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["level", "mode", "corner", "clock", "reference_pin", "arrival_ps"])
    writer.writerows(reference_rows)
    lines += ["Budget reference registers",
              "Every port budget in the SDCs counts from the clock arrival at a reference register, named by "
              "-reference_pin. The arrival below is midway between early and late, from the same read-back "
              "sessions, for a chip tool that takes the budgets as plain numbers.",
              "", table.getvalue()]

    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["file", "bytes", "sha256", "source", "made_by", "run", "signoff_input_of"])
    writer.writerows(rows)
    lines += ["Files", table.getvalue()]

    (handoff / "MANIFEST").write_text("\n".join(lines))
    print(f"manifest: {len(rows)} files in {handoff / 'MANIFEST'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
