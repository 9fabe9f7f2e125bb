#!/usr/bin/env python3
"""The worst setup and hold path of each mode and corner of sign-off runs, as rows of a
reStructuredText simple table for a run record. A report holds several paths, not sorted by slack,
so every path's slack is read and the smallest kept. A report without a path, or a path without
its slack line, stops the script.

    worst_paths.py LEVEL=RUN_FOLDER ...
"""
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def worst(report):
    best, start, end = None, None, None
    paths = 0
    for line in report.read_text().splitlines():
        if m := re.match(r"Startpoint: (\S+)", line):
            start, end = m.group(1), None
            paths += 1
        elif m := re.match(r"Endpoint: (\S+)", line):
            end = m.group(1)
        elif m := re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line):
            if start is None or end is None:
                sys.exit(f"{report}: slack without a start and end point")
            slack = float(m.group(1))
            if best is None or slack < best[0]:
                best = (slack, start, end)
            start = end = None
    if best is None or paths == 0:
        sys.exit(f"{report}: no path with a slack")
    if start is not None:
        sys.exit(f"{report}: a path without its slack line")
    return best


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    rows = []
    for argument in sys.argv[1:]:
        level, _, folder = argument.partition("=")
        timing = Path(folder) / "timing"
        modes = sorted(p for p in timing.iterdir() if p.is_dir()) if timing.is_dir() else []
        if not modes:
            sys.exit(f"{timing}: no mode folder")
        for mode in modes:
            for check in CHECKS:
                for corner in ("slow", "typ", "fast"):
                    found = sorted(mode.glob(f"{corner}_*/{check}.rpt"))
                    if len(found) != 1:
                        sys.exit(f"{mode}: {len(found)} {check} reports at the {corner} corner")
                    slack, start, end = worst(found[0])
                    rows.append((level, f"{mode.name}, {check}", corner, f"{slack:+.4f}", f"``{start}``", f"``{end}``"))
    widths = [max(len(row[i]) for row in rows + [("Level", "Mode, check", "Corner", "Slack", "From", "To")])
              for i in range(6)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("Level", "Mode, check", "Corner", "Slack", "From", "To"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
