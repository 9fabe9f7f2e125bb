#!/usr/bin/env python3
"""Copy the reports of one layout into its hand-off folder: the sign-off run that read it, the worst
timing paths of that run, the project's own checks that read it and, for an ECO, its change lists."""

import argparse
import hashlib
import json
import math
import pathlib
import re
import shutil
import sys


def fail(message):
    sys.exit(f"reports: {message}")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_file(path, what):
    if not path.is_file():
        fail(f"{what} {path} is missing")
    return path.read_text()


def signoff_report(run, log, layout, design, out):
    report = json.loads(read_file(run / "report.json", "sign-off report"))
    if report.get("top") != design:
        fail(f"the run in {run} is of {report.get('top')}, not {design}")
    if digest(layout) not in report.get("inputs", {}).values():
        fail(f"the run in {run} did not read {layout} as it stands")
    if report.get("not_run"):
        fail(f"the run in {run} left out {', '.join(report['not_run'])}")

    # the printed report must be the same run's: its verdict and every figure agree with report.json
    text = read_file(log, "printed sign-off report")
    verdict = [line for line in text.splitlines() if line.startswith("SIGNOFF ")]
    if not verdict or not verdict[-1].startswith(f"SIGNOFF {report.get('verdict')} {report.get('name')}"):
        fail(f"{log} ends in {verdict[-1] if verdict else 'no verdict'}, and {run} in {report.get('verdict')}")
    printed = [line for line in text.splitlines() if line.startswith("figures: ")]
    if not printed:
        fail(f"{log} has no figures line")
    for pair in printed[-1].split()[1:]:
        name, value = pair.split("=", 1)
        recorded = report.get("figures", {}).get(name)
        if recorded is None or not math.isclose(float(value), float(recorded), rel_tol=1e-4, abs_tol=1e-9):
            fail(f"{log} gives {name}={value}, {run} gives {recorded}")

    shutil.copyfile(run / "report.json", out / "signoff.json")
    shutil.copyfile(log, out / "signoff.txt")
    release = "release run" if report.get("release") else "run"
    return report, f"sign-off {release} in {run}, signoff {report.get('version')}, {verdict[-1]}"


def timing_paths(run, modes, corners, out):
    # the worst paths of each mode: setup at the slow corner, hold at every corner that limits it
    (out / "timing").mkdir()
    copied = 0
    for mode in modes:
        for check, corner in corners:
            source = run / "timing" / mode / corner / f"{check}.rpt"
            text = read_file(source, "timing report")
            if not re.search(r"^Startpoint: ", text, re.M):
                fail(f"{source} holds no path")
            shutil.copyfile(source, out / "timing" / f"{mode}_{check}_{corner}.rpt")
            copied += 1
    return copied


def own_checks(checks, layout, out):
    # the checks record what they read; the layout must be among it, and nothing may have changed since
    listing = read_file(checks / "inputs.sha256", "list of the own checks' inputs")
    found = False
    for line in listing.splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})  (.+)", line)
        if not match:
            fail(f"unparsed line in {checks / 'inputs.sha256'}: {line}")
        path = pathlib.Path(match.group(2))
        if not path.is_file() or digest(path) != match.group(1):
            fail(f"{path} changed after the own checks in {checks} read it")
        found = found or path.resolve() == layout.resolve()
    if not found:
        fail(f"the own checks in {checks} did not read {layout}")

    summary = read_file(checks / "summary.txt", "own checks' summary")
    result = re.search(r"^(\d+) of (\d+) own checks failed$", summary, re.M)
    if not result:
        fail(f"{checks / 'summary.txt'} has no result line")
    target = out / "own_checks"
    target.mkdir()
    shutil.copyfile(checks / "summary.txt", target / "summary.txt")
    for log in sorted(checks.glob("check-*.log")) + sorted(checks.glob("*/*.log")):
        if log.parent.name in {"scan", "encoder"} and log.name == "build.log":
            continue
        name = log.name if log.parent == checks else f"{log.parent.name}_{log.name}"
        shutil.copyfile(log, target / name)
    return f"own checks in {checks}: {result.group(0)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=pathlib.Path, help="sign-off output folder of the layout")
    parser.add_argument("--log", required=True, type=pathlib.Path, help="the run's printed report")
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path, help="DEF that is handed off")
    parser.add_argument("--design", required=True)
    parser.add_argument("--checks", required=True, type=pathlib.Path, help="own checks' folder")
    parser.add_argument("--mode", dest="modes", action="append", required=True)
    parser.add_argument("--path", dest="paths", action="append", required=True, help="CHECK=CORNER, as setup=slow_1p08V_125C")
    parser.add_argument("--copy", action="append", default=[], type=pathlib.Path, help="a further report, copied as it is")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="reports folder, written anew")
    arguments = parser.parse_args()

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    arguments.out.mkdir(parents=True)
    corners = [tuple(pair.split("=", 1)) for pair in arguments.paths]
    report, run_line = signoff_report(arguments.run, arguments.log, arguments.layout, arguments.design, arguments.out)
    paths = timing_paths(arguments.run, arguments.modes, corners, arguments.out)
    checks_line = own_checks(arguments.checks, arguments.layout, arguments.out)
    for source in arguments.copy:
        read_file(source, "report")
        shutil.copyfile(source, arguments.out / source.name)

    folder = arguments.out.parent
    print(f"{folder}: reports from the {run_line}; {paths} path reports; {checks_line}")


if __name__ == "__main__":
    main()
