#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 1e-6
SHOWN = 10

# cell families of the kit by master
PAD = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)$|bondpad_\w+$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w*_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")
MUX = re.compile(r"sg13g2_mux[24]_\d+$")
LOGIC = re.compile(r"sg13g2_(a21oi|a21o|a221oi|a22oi|o21ai|and[234]|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2"
                   r"|mux[24]|ebufn|einvn)_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
EMPTY = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$")
FAMILIES = (PAD, SRAM, BUFFER, CLOCK_GATE, FLOP, LATCH, MUX, LOGIC, TIE, EMPTY)

# instance names given by the flow; remap cells come from the timing repair's rebuilt cones of logic
SPARE_FLOP = re.compile(r"spare_\w*_dff_\w+$")
SPARE = re.compile(r"spare_")
REPAIR = re.compile(r"(rebuffer|fanout|hold|load_slew|input|output|split|wire|max_cap|max_length|remap)\d")
RESET_TREE = re.compile(r"reset_tree_\d+$")
LATE_CHANGE = re.compile(r"eco_")
SYNTHESIS = re.compile(r"_\d+_$|.*\.")
TAP = re.compile(r"clock_tap_(\w+)$")
BRANCH = re.compile(r"clock_branch_(\w+)_\d+$")
DELAY = re.compile(r"clock_delay_(\w+)$")
TRUNK = re.compile(r"clock_(root|trunk)_\w+$")

FIGURES = (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
           ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("pad", "pad_power_mw"))


class Failure(Exception):
    pass


def fail_all(messages):
    if messages:
        shown = messages[:SHOWN]
        if len(messages) > SHOWN:
            shown.append(f"and {len(messages) - SHOWN} more")
        raise Failure("\n".join(shown))


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_table(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(column) for column in COLUMNS]
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            total = number(fields[index[5]])
            if total is None:
                raise Failure(f"{path}:{line_number}: total_w '{fields[index[5]]}' is not a number")
            if not name or not cell:
                raise Failure(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            if name in rows:
                raise Failure(f"{path}:{line_number}: {name} is listed twice")
            rows[name] = (cell, total)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def read_clocks(path):
    clocked, registers, sources = set(), set(), {}
    finished = False
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["GROUP", "clock"] and len(words) == 3:
                clocked.add(words[2])
            elif words[:2] == ["GROUP", "sequential"] and len(words) == 3:
                registers.add(words[2])
            elif words[:1] == ["CLOCK"] and len(words) == 4 and number(words[2]) is not None:
                sources[words[1]] = number(words[2])
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            elif words:
                raise Failure(f"{path}:{line_number}: cannot parse '{line.strip()}'")
    if not finished:
        raise Failure(f"{path}: no SCRIPT FINISHED line, so the clock groups may be cut short")
    if not clocked or not sources:
        raise Failure(f"{path}: no clock network or no clock")
    return clocked, registers, sources


def read_report(path):
    with open_text(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: not JSON ({error})")
    try:
        power = report["checks"]["power"]
        figures = {key: float(value["value"]) for key, value in power["figures"].items()
                   if isinstance(value, dict) and value.get("value") is not None}
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path}: no power check with figures")
    wanted = ["power_mw", "leakage_power_mw"] + [key for _, key in FIGURES]
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)} in the power check")
    total = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    return {"name": report.get("name", Path(path).parent.name), "top": report.get("top", "?"), "figures": figures,
            "run": total[0] if total else ""}


def read_lef(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and pin is None and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1].replace("\\", "")
                    directions[macro][pin] = None
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    directions[macro][pin] = words[1]
                elif pin and len(words) == 2 and words[0] == "END" and words[1].replace("\\", "") == pin:
                    pin = None
                elif macro and pin is None and words[:2] == ["END", macro]:
                    macro = None
    if not directions:
        raise Failure(f"no MACRO in {' '.join(map(str, paths))}")
    return directions


def read_def(path):
    components, nets = {}, {}
    section = None
    statement = []
    net = None
    state = None
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            if words == ["END", section]:
                if statement or state == "connections":
                    raise Failure(f"{path}:{line_number}: {section}: an entry is not ended by ';'")
                section, state = None, None
                continue

            # components: '- name master + ... ;', named without the escapes that the table lacks too
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if len(statement) < 4 or statement[0] != "-":
                    raise Failure(f"{path}:{line_number}: COMPONENTS: cannot parse '{' '.join(statement)}'")
                components[statement[1].replace("\\", "")] = statement[2]
                statement = []
                continue

            # nets: connections up to the first '+', then wiring that is skipped
            if words[0] == "-" and state is None:
                if len(words) < 2:
                    raise Failure(f"{path}:{line_number}: NETS: cannot parse '{line.strip()}'")
                net = words[1].replace("\\", "")
                nets[net] = []
                state = "connections"
                words = words[2:]
            elif state is None:
                raise Failure(f"{path}:{line_number}: NETS: cannot parse '{line.strip()}'")
            elif state == "wiring":
                if words[0] not in ("+", "NEW", ";"):
                    raise Failure(f"{path}:{line_number}: NETS: cannot parse '{line.strip()}'")
                if words[-1] == ";":
                    state = None
                continue
            index = 0
            while index < len(words) and state == "connections":
                word = words[index]
                if word == "(":
                    end = words.index(")", index) if ")" in words[index:] else -1
                    if end not in (index + 3, index + 5):
                        raise Failure(f"{path}:{line_number}: NETS: cannot parse the connection in '{line.strip()}'")
                    instance, pin = words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")
                    nets[net].append((instance, pin))
                    index = end + 1
                elif word == "+":
                    state = "wiring"
                elif word == ";":
                    state = None
                else:
                    raise Failure(f"{path}:{line_number}: NETS: cannot parse '{word}' in '{line.strip()}'")
            if state == "wiring" and words[-1] == ";":
                state = None
    if section is not None:
        raise Failure(f"{path}: the {section} section has no END")
    if not components or not nets:
        raise Failure(f"{path}: no COMPONENTS or no NETS")
    return components, nets


class Layout:
    def __init__(self, components, nets, directions, clocked, sources):
        self.components = components
        self.nets = nets
        self.directions = directions
        self.clocked = clocked
        self.sources = sources
        self.inputs = defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.inputs[instance].append((pin, net))
        self.drivers = {}

    def direction(self, instance, pin):
        master = self.components[instance]
        if master not in self.directions:
            raise Failure(f"{instance}: no LEF macro {master}")
        if pin not in self.directions[master]:
            raise Failure(f"{instance}: the LEF macro {master} has no pin {pin}")
        return self.directions[master][pin]

    # the instance or port that drives a net, None if nothing does
    def driver(self, net):
        if net not in self.drivers:
            outputs = [(instance, pin) for instance, pin in self.nets[net]
                       if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]
            ports = [("PIN", pin) for instance, pin in self.nets[net] if instance == "PIN"]
            if len(outputs) > 1:
                raise Failure(f"net {net} has {len(outputs)} drivers: "
                              + ", ".join(f"{instance}/{pin}" for instance, pin in outputs))
            self.drivers[net] = (outputs or ports or [None])[0]
        return self.drivers[net]

    def carries_clock(self, net):
        driver = self.driver(net)
        if driver is None:
            return False
        if driver[0] == "PIN":
            return driver[1] in self.sources
        return driver[0] in self.clocked

    # the net at the clock input: the only input of a buffer, the one input of a gate on a clock net
    def clock_input(self, instance):
        inputs = [(pin, net) for pin, net in self.inputs.get(instance, [])
                  if self.direction(instance, pin) == "INPUT"]
        if not inputs:
            return None
        if len(inputs) == 1:
            return inputs[0][1]
        clocks = [net for pin, net in inputs if self.carries_clock(net)]
        return clocks[0] if len(clocks) == 1 else None


def region_of_name(name, regions):
    if match := TAP.match(name):
        return "tap", match.group(1)
    if match := BRANCH.match(name):
        return "branch", match.group(1) if match.group(1) in regions else None
    if match := DELAY.match(name):
        known = [region for region in regions if match.group(1).startswith(region + "_")]
        return "delay", max(known, key=len) if known else None
    if TRUNK.match(name):
        return "trunk", None
    return None, None


def start_label(name):
    parts = [part for part in name.split(".") if part != "u_cell"]
    return parts[-1] if parts else name


# walk up from a tree cell to the first tap, branch, balancing cell, root, pad, mux or register
def place_tree_cell(name, layout, regions):
    role, region = region_of_name(name, regions)
    if role in ("tap", "branch", "delay") and region is None:
        raise Failure(f"{name}: no clock region, the name matches no tap")
    if role in ("tap", "branch"):
        return "clock tree: taps and branches"
    if role == "delay":
        return "clock tree: balancing delay"
    if role == "trunk":
        return "clock tree: roots and trunk"
    gated = False
    seen = {name}
    current = name
    while True:
        net = layout.clock_input(current)
        if net is None:
            raise Failure(f"{name}: no clock region, {current} has no single clock input")
        driver = layout.driver(net)
        if driver is None:
            raise Failure(f"{name}: no clock region, net {net} above it has no driver")
        instance, pin = driver
        below = ", below gates" if gated else ", above gates"
        if instance == "PIN":
            if pin not in layout.sources:
                raise Failure(f"{name}: no clock region, net {net} above it comes from the port {pin}, not a clock")
            return f"clock tree from port {pin}{below}"
        master = layout.components[instance]
        role, region = region_of_name(instance, regions)
        if role in ("tap", "branch", "delay"):
            if region is None:
                raise Failure(f"{name}: no clock region, {instance} above it names no known tap")
            return f"clock tree: {region}{below}"
        if role == "trunk":
            return "clock tree: roots and trunk"
        if PAD.match(master) or MUX.match(master) or FLOP.match(master) or LATCH.match(master):
            return f"clock tree from {start_label(instance)}{below}"
        if CLOCK_GATE.match(master):
            gated = True
        elif not BUFFER.match(master):
            raise Failure(f"{name}: no clock region, net {net} above it comes from {instance} ({master})")
        if instance in seen:
            raise Failure(f"{name}: no clock region, the walk up loops at {instance}")
        seen.add(instance)
        current = instance


def classify(name, cell, level, partition_cell, clocked, registers, tree):
    if PAD.match(cell):
        return "pads"
    if SRAM.match(cell):
        return "SRAMs"
    if cell == partition_cell:
        if level != "chip":
            raise Failure(f"{name}: the partition {cell} at the {level} level")
        return "partition (own run)"
    if SPARE.match(name):
        return "spare flip-flops" if SPARE_FLOP.match(name) else "spare gates"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if name in clocked:
        if BUFFER.match(cell):
            return tree(name)
        if MUX.match(cell):
            return "clock muxes"
        if not ((FLOP.match(cell) or LATCH.match(cell)) and name in registers):
            raise Failure(f"{name}: {cell} on the clock network, neither a tree cell, a gate, a mux nor a register")
    if FLOP.match(cell) or LATCH.match(cell):
        if name not in registers:
            raise Failure(f"{name}: {cell} is not among sign-off's registers")
        return "registers"
    if BUFFER.match(cell):
        if RESET_TREE.match(name):
            return "reset tree"
        if REPAIR.match(name):
            return "repair buffers"
        if LATE_CHANGE.match(name):
            return "late-change logic"
        if SYNTHESIS.match(name):
            return "logic"
        raise Failure(f"{name}: {cell} off the clock network with a name of no known origin")
    if LOGIC.match(cell):
        return "late-change logic" if LATE_CHANGE.match(name) else "logic"
    if TIE.match(cell):
        return "tie cells"
    if EMPTY.match(cell):
        return "fill, decap and antenna"
    raise Failure(f"{name}: unknown cell {cell}")


def order(group):
    fixed = ["pads", "SRAMs", "partition (own run)", "clock tree: roots and trunk", "clock tree: taps and branches",
             "clock tree: balancing delay"]
    after = ["clock muxes", "clock gates", "registers", "spare flip-flops", "spare gates", "repair buffers", "reset tree",
             "logic", "late-change logic", "tie cells", "fill, decap and antenna"]
    if group in fixed:
        return (fixed.index(group), "")
    if group in after:
        return (len(fixed) + 2 + after.index(group), "")
    if group.startswith("clock tree from"):
        return (len(fixed) + 1, group)
    return (len(fixed), group)


def breakdown(options):
    power = Path(options.power)
    table = read_table(power / "instances.tsv")
    clocked, registers, sources = read_clocks(power / "clocks.log")
    report = read_report(options.report)
    power_mw = report["figures"]["power_mw"]

    named = [f"{power / 'clocks.log'}: {name} is not in the table" for name in sorted(clocked | registers)
             if name not in table]
    fail_all(named)
    unknown = [f"{name}: unknown cell {cell}" for name, (cell, _) in table.items()
               if cell != options.partition_cell and not any(family.match(cell) for family in FAMILIES)]
    fail_all(unknown)

    # the layout, checked against the table
    components, nets = read_def(options.def_file)
    stray = [f"{name}: in the table, not in the layout" if name not in components else
             f"{name}: in the table as {cell}, in the layout as {components[name]}"
             for name, (cell, _) in table.items() if components.get(name) != cell]
    stray += [f"{name}: in the layout, not in the table" for name in components if name not in table]
    fail_all(stray)
    layout = Layout(components, nets, read_lef(options.lef), clocked, sources)
    regions = {match.group(1) for name in components if (match := TAP.match(name))}

    groups = defaultdict(lambda: [0, []])
    errors = []
    for name, (cell, total) in table.items():
        try:
            group = classify(name, cell, options.level, options.partition_cell, clocked, registers,
                             lambda tree_cell: place_tree_cell(tree_cell, layout, regions))
        except Failure as error:
            errors.append(str(error))
            continue
        groups[group][0] += 1
        groups[group][1].append(total * 1e3)
    fail_all(errors)

    # the partition's own run fills its row at the chip
    table_mw = math.fsum(total for _, total in table.values()) * 1e3
    rows = {group: (count, math.fsum(values)) for group, (count, values) in groups.items()}
    counted_mw = math.fsum(mw for _, mw in rows.values())
    if abs(counted_mw - table_mw) > TOLERANCE_MW:
        raise Failure(f"the groups hold {counted_mw:.9f} mW, the table {table_mw:.9f} mW")
    partition = "partition (own run)"
    if options.level == "chip":
        if partition not in rows or rows[partition][0] != 1:
            raise Failure(f"no single {options.partition_cell} instance in the table of a chip")
        if rows[partition][1] != 0.0:
            raise Failure(f"the partition has {rows[partition][1]} mW in the table, where its own run was to count")
        share = power_mw - table_mw
        own = read_report(options.partition_report)["figures"]["power_mw"]
        rows[partition] = (1, share)
        summed = table_mw + own
        if abs(summed - power_mw) > TOLERANCE_MW:
            raise Failure(f"the groups sum to {summed:.9f} mW ({table_mw:.9f} mW in the table, {own:.9f} mW of the "
                          f"partition's own run), sign-off's power_mw is {power_mw:.9f} mW")
    elif abs(table_mw - power_mw) > TOLERANCE_MW:
        raise Failure(f"the groups sum to {table_mw:.9f} mW, sign-off's power_mw is {power_mw:.9f} mW")
    return report, sorted(rows.items(), key=lambda item: order(item[0])), sources, regions


def split_of(group):
    if group.startswith("clock"):
        return "clock"
    if group in ("registers", "spare flip-flops"):
        return "sequential"
    if group in ("SRAMs", "partition (own run)"):
        return "macro"
    if group == "pads":
        return "pad"
    return "combinational"


def write_outputs(options, report, rows, sources, regions):
    figures = report["figures"]
    total = figures["power_mw"]
    cells = sum(count for _, (count, _) in rows)
    summed = math.fsum(mw for _, (_, mw) in rows)
    lines = [
        f"power of {report['name']} ({report['top']}) by group of instances",
        f"sign-off: {report['run'] or 'no run named'}",
        "clocks: " + ", ".join(f"{name} {period * 1e9:.4g} ns" for name, period in sorted(sources.items())),
        "clock regions: " + (", ".join(sorted(regions)) or "none"),
        "a register counts whole, as the table gives it, most of it at its clock pin",
    ]
    if options.level == "chip":
        lines.append("the partition's row is sign-off's power_mw less the table's sum, equal to its own run's power_mw")
    width = max(len(group) for group, _ in rows) + 2
    lines += ["", f"{'group':<{width}}{'cells':>8}{'mW':>12}{'share':>9}"]
    for group, (count, mw) in rows:
        lines.append(f"{group:<{width}}{count:>8}{mw:>12.4f}{100 * mw / total:>8.2f}%")
    lines.append(f"{'total':<{width}}{cells:>8}{summed:>12.4f}{100 * summed / total:>8.2f}%")

    # sign-off's own split beside the same split of the groups
    grouped = defaultdict(list)
    for group, (_, mw) in rows:
        grouped[split_of(group)].append(mw)
    lines += ["", f"{'sign-off split':<{width}}{'groups mW':>12}{'sign-off mW':>13}{'share':>9}"]
    for label, key in FIGURES:
        lines.append(f"{label:<{width}}{math.fsum(grouped[label]):>12.4f}{figures[key]:>13.4f}"
                     f"{100 * figures[key] / total:>8.2f}%")
    lines.append(f"{'power_mw':<{width}}{summed:>12.4f}{total:>13.4f}{100.0:>8.2f}%")
    lines.append(f"{'of which leakage':<{width}}{'':>12}{figures['leakage_power_mw']:>13.4f}"
                 f"{100 * figures['leakage_power_mw'] / total:>8.2f}%")
    lines += ["", f"pass {cells} cells in {len(rows)} groups sum to sign-off's power_mw within {TOLERANCE_MW:g} mW"]
    print("\n".join(lines))

    if options.csv:
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["group", "cells", "mw", "share"])
            for group, (count, mw) in rows:
                writer.writerow([group, count, f"{mw:.6f}", f"{mw / total:.6f}"])
            writer.writerow(["total", cells, f"{summed:.6f}", f"{summed / total:.6f}"])
    if options.rst:
        text = [f".. generated by scripts/power_breakdown.py from the power check of {report['name']}", "",
                f".. list-table:: Power of {report['name']} by group",
                "   :header-rows: 1", "   :widths: 50 12 14 12", "",
                "   * - Group", "     - Cells", "     - mW", "     - Share"]
        for group, count, mw in [(group, count, mw) for group, (count, mw) in rows] + [("Total", cells, summed)]:
            text += [f"   * - {group}", f"     - {count}", f"     - {mw:.3f}", f"     - {100 * mw / total:.1f} %"]
        Path(options.rst).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="sign-off's power by group of instances")
    parser.add_argument("--power", required=True, help="the run's power folder (instances.tsv, clocks.log)")
    parser.add_argument("--def", dest="def_file", required=True, help="the run's routed layout")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEF files of the cells in the layout")
    parser.add_argument("--report", required=True, help="the run's report.json")
    parser.add_argument("--level", choices=("chip", "frontend"), required=True)
    parser.add_argument("--partition-report", help="the partition's own report.json, needed at the chip")
    parser.add_argument("--partition-cell", default="ecd_frontend")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    options = parser.parse_args()
    if options.level == "chip" and not options.partition_report:
        parser.error("--partition-report is needed at the chip")
    for output in (options.csv, options.rst):
        if output:
            Path(output).unlink(missing_ok=True)
    try:
        report, rows, sources, regions = breakdown(options)
    except Failure as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}")
        return 1
    write_outputs(options, report, rows, sources, regions)
    return 0


if __name__ == "__main__":
    sys.exit(main())
