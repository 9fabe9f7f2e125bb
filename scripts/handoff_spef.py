#!/usr/bin/env python3
"""Copy a sign-off run's SPEF of each corner into a hand-off folder and describe the run."""

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=pathlib.Path, help="sign-off output folder of the level")
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path, help="DEF that is handed off")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("corners", nargs="+", help="NAME=SIGNOFF_CORNER, written as DESIGN_NAME.spef")
    arguments = parser.parse_args()

    report_path = arguments.run / "report.json"
    if not report_path.is_file():
        sys.exit(f"parasitics: {report_path} is missing; run the sign-off of {arguments.design} first")
    report = json.loads(report_path.read_text())

    # the run must have read this very layout and passed its own parasitics check
    digest = hashlib.sha256(arguments.layout.read_bytes()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        sys.exit(f"parasitics: the run in {arguments.run} did not read {arguments.layout} as it stands")
    if report.get("top") != arguments.design:
        sys.exit(f"parasitics: the run in {arguments.run} is of {report.get('top')}, not {arguments.design}")
    check = report.get("checks", {}).get("parasitics")
    if check is None:
        sys.exit(f"parasitics: the run in {arguments.run} left out its parasitics check")
    if check.get("status") != "pass":
        sys.exit(f"parasitics: the parasitics check of the run in {arguments.run} did not pass "
                 f"({check.get('status')}): {check.get('items', [{}])[0].get('text', '')}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    dates = set()
    for pair in arguments.corners:
        name, corner = pair.split("=", 1)
        source = arguments.run / "parasitics" / f"{corner}.spef"
        if not source.is_file():
            sys.exit(f"parasitics: {source} is missing")
        with source.open() as spef:
            header = "".join(spef.readline() for _ in range(12))
        design = re.search(r'^\*DESIGN "([^"]+)"', header, re.M)
        if not design or design.group(1) != arguments.design:
            sys.exit(f"parasitics: {source} is not of {arguments.design}")
        date = re.search(r'^\*DATE "([^"]+)"', header, re.M)
        dates.add(date.group(1) if date else "no date")
        shutil.copyfile(source, arguments.out / f"{arguments.design}_{name}.spef")

    run = "whole run" if not report.get("not_run") else "run of " + ", ".join(report.get("checks", {}))
    print(f"{arguments.out}: SPEF from the sign-off {run} in {arguments.run}, signoff {report.get('version')}, "
          f"verdict {report.get('verdict')}, extracted {', '.join(sorted(dates))} from {arguments.layout} "
          f"(sha256 {digest[:16]})")


if __name__ == "__main__":
    main()
