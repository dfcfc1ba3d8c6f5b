#!/usr/bin/env python3
"""Passes when a sign-off run failed in the named items alone."""
import argparse
import fnmatch
import json
import pathlib
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--check", required=True, help="the check that must fail")
    parser.add_argument("--item", required=True, help="pattern of the items that must fail, with *")
    parser.add_argument("--says", default="*", help="pattern of their text, with *")
    args = parser.parse_args(argv)

    path = pathlib.Path(args.report)
    if not path.is_file():
        print(f"expect_failure: {path} is missing, so the run did not finish")
        return 1
    checks = json.loads(path.read_text())["checks"]
    problems = []

    # every other check that ran passes, or had nothing to judge (lock, with no lock beside the checkout)
    for name, check in checks.items():
        if name != args.check and check["status"] not in ("pass", "n/a"):
            problems.append(f"check {name} is {check['status']}")

    # the named check fails in the named items and nowhere else
    check = checks.get(args.check)
    if check is None:
        problems.append(f"check {args.check} did not run")
        failed = []
    else:
        failed = [item for item in check["items"] if item["status"] != "pass"]
        if not failed:
            problems.append(f"check {args.check} passed")
    for item in failed:
        if fnmatch.fnmatchcase(item["name"], args.item) and fnmatch.fnmatchcase(item["text"], args.says):
            print(f"expect_failure: {args.check}/{item['name']} failed as it must: {item['text']}")
        else:
            problems.append(f"{args.check}/{item['name']} failed otherwise: {item['text']}")

    for problem in problems:
        print(f"expect_failure: {problem}")
    print(f"expect_failure: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
