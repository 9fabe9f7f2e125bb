#!/usr/bin/env python3
import argparse
import re
import sys


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise ValueError(f"{path}: no rows")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return scale, rows, components


def core_box(path, masters, site_width):
    scale, rows, _ = read_def(path)
    boxes = []
    for x, y, across, up, step_x, step_y in rows:
        x, y, across, up, step_x, step_y = map(int, (x, y, across, up, step_x, step_y))
        width = (across - 1) * step_x + site_width * scale
        height = (up - 1) * step_y + masters["__site_height"] * scale
        boxes.append((x, y, x + width, y + height))
    return [value / scale for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                       max(b[2] for b in boxes), max(b[3] for b in boxes))]


def cell_areas(path, masters, partition):
    _, _, components = read_def(path)
    cells = 0.0
    macros = 0.0
    count = {"cells": 0, "macros": 0}
    for name, master in components:
        if master not in masters or masters[master]["area"] is None:
            raise ValueError(f"{path}: no LEF size for {master} ({name})")
        kind = masters[master]["class"]
        if kind.startswith("CORE") and kind != "CORE SPACER":
            cells += masters[master]["area"]
            count["cells"] += 1
        elif kind == "BLOCK" and master != partition:
            macros += masters[master]["area"]
            count["macros"] += 1
    return cells, macros, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--partition", default="ecd_frontend")
    parser.add_argument("--start", nargs=2, required=True, metavar=("TOP_DEF", "PARTITION_DEF"))
    parser.add_argument("--final", nargs=2, metavar=("TOP_DEF", "PARTITION_DEF"))
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    site = None
    for path in args.lef:
        found = re.search(r"^SITE\s+" + re.escape(args.site) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
    if not site:
        raise ValueError(f"no SITE {args.site} in the LEF files")
    masters["__site_height"] = site[1]

    failures = 0
    results = {}
    for stage, paths in (("start", args.start), ("final", args.final)):
        if not paths:
            continue
        top, partition = paths
        x0, y0, x1, y1 = core_box(top, masters, site[0])
        core = (x1 - x0) * (y1 - y0)
        top_cells, macros, top_count = cell_areas(top, masters, args.partition)
        partition_cells, partition_macros, partition_count = cell_areas(partition, masters, args.partition)
        macros += partition_macros
        count = top_count["macros"] + partition_count["macros"]
        utilization = 100.0 * (top_cells + partition_cells + macros) / core
        print(f"{stage}: core {x1 - x0:.2f} x {y1 - y0:.2f} um, cells {top_cells:.0f} um2 at the top "
              f"({top_count['cells']}) and {partition_cells:.0f} um2 in the partition ({partition_count['cells']}), "
              f"{count} macros {macros:.0f} um2")
        if count != args.macros:
            print(f"FAIL {stage}: {count} macros, expected {args.macros}")
            failures += 1
        results[stage] = utilization

    start = results["start"]
    print(f"FIGURE start_utilization_pct {start:.1f}")
    if "final" in results:
        print(f"FIGURE final_utilization_pct {results['final']:.1f}")
    ok = abs(start - args.target) <= args.tolerance
    print(f"{'pass' if ok else 'FAIL'} start utilization {start:.1f}%, target {args.target:g}% within {args.tolerance:g} points")
    failures += not ok
    if failures:
        print(f"{failures} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
