#!/usr/bin/env python3
import argparse
import bisect
import math
import sys
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
               "ORIGINAL": 1, "FREQUENCY": 1, "XTALK": 1, "FIXEDBUMP": 0}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NEAR_LIMITS = (5, 10, 20, 50)
REACH = 10
TOUCH = 1


class DefError(Exception):
    pass


class Statement:
    def __init__(self, path, section, tokens, marks):
        self.path = path
        self.section = section
        self.tokens = tokens
        self.marks = marks

    def fail(self, index, expected):
        index = min(index, len(self.tokens))
        line = self.marks[bisect.bisect_right([mark[0] for mark in self.marks], index) - 1][1]
        found = self.tokens[index] if index < len(self.tokens) else "';'"
        raise DefError(f"{self.path}:{line}: {self.section}: cannot parse '{found}', expected {expected}")


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}


def number(statement, index):
    token = statement.tokens[index] if index < len(statement.tokens) else ";"
    try:
        return int(token)
    except ValueError:
        try:
            return float(token)
        except ValueError:
            statement.fail(index, "a number")


def point(statement, index, last):
    tokens = statement.tokens
    if index >= len(tokens) or tokens[index] != "(":
        statement.fail(index, "'('")
    values = []
    index += 1
    while index < len(tokens) and tokens[index] != ")" and len(values) < 3:
        if tokens[index] == "*" and len(values) < 2 and last is not None:
            values.append(last[len(values)])
        else:
            values.append(number(statement, index))
        index += 1
    if len(values) < 2 or index >= len(tokens) or tokens[index] != ")":
        statement.fail(index, "a point ( x y [extension] )")
    extension = values[2] if len(values) == 3 else None
    return (values[0], values[1], extension), index + 1


def read_wiring(statement, index, tag, wiring):
    tokens = statement.tokens
    while True:
        if index >= len(tokens) or tokens[index] in ("(", "+", "NEW"):
            statement.fail(index, "a layer")
        layer = tokens[index]
        index += 1
        width = []
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                width.append("TAPER")
                index += 1
            else:
                width.append(" ".join(tokens[index:index + 2]))
                index += 2
        width = " ".join(width)
        last, index = point(statement, index, None)
        mask = None
        after_via = False
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            after_via, was_via = False, after_via
            if token == "(":
                next_point, index = point(statement, index, last)
                ends = (last, next_point) if last[:2] <= next_point[:2] else (next_point, last)
                wiring.append(("wire", tag, layer, width, mask, ends[0], ends[1]))
                last = next_point
                mask = None
            elif token == "MASK":
                mask = number(statement, index + 1)
                index += 2
            elif token == "RECT":
                if index + 6 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    statement.fail(index + 1, "RECT ( dx0 dy0 dx1 dy1 )")
                box = [number(statement, index + offset) for offset in range(2, 6)]
                wiring.append(("rect", tag, layer, mask, last[0] + box[0], last[1] + box[1],
                               last[0] + box[2], last[1] + box[3]))
                index += 7
                mask = None
            elif token == "VIRTUAL":
                next_point, index = point(statement, index + 1, last)
                wiring.append(("virtual", tag, layer, last, next_point))
                last = next_point
            else:
                # a word straight after a via is a stray, as no writer stacks two vias on one point
                if was_via:
                    statement.fail(index, "a point, RECT, MASK, VIRTUAL, NEW, '+' or ';' after a via")
                orient = None
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                wiring.append(("via", tag, token, orient, mask, last[0], last[1]))

                # the layer above or below the via is in the LEF, so later points carry the via's name instead
                layer = f"{layer}+{token}"
                index += 2 if orient else 1
                mask = None
                after_via = True
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def read_net(statement, design):
    tokens = statement.tokens
    if len(tokens) < 2 or tokens[0] != "-":
        statement.fail(0, "'- name'")
    name = tokens[1]
    if name in design.nets:
        statement.fail(1, "a net name not seen before")
    pins = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 < len(tokens) and tokens[index + 3] == ")":
            pins.add((tokens[index + 1], tokens[index + 2]))
            index += 4
        elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            pins.add((tokens[index + 1], tokens[index + 2]))
            index += 6
        else:
            statement.fail(index + 3, "')' closing a connection")
    attributes = []
    wiring = []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            statement.fail(index, "'+ keyword' or ';'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in NET_OPTIONS:
            count = NET_OPTIONS[keyword]
            if index + count > len(tokens):
                statement.fail(index, f"{count} value after {keyword}")
            attributes.append((keyword, *tokens[index:index + count]))
            index += count
        elif keyword == "PROPERTY":
            start = index
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            attributes.append((keyword, *tokens[start:index]))
        elif keyword in WIRING:
            attributes.append((keyword,))
            index = read_wiring(statement, index, "", wiring)
        elif keyword == "SHIELD":
            if index >= len(tokens):
                statement.fail(index, "a shield net")
            index = read_wiring(statement, index + 1, tokens[index], wiring)
        else:
            statement.fail(index - 1, "a net keyword of DEF 5.8 that this script reads")
    design.nets[name] = (frozenset(pins), tuple(sorted(attributes)), tuple(wiring))


def read_component(statement, design):
    tokens = statement.tokens
    if len(tokens) < 3 or tokens[0] != "-":
        statement.fail(0, "'- name master'")
    name, master = tokens[1], tokens[2]
    place = None
    physical = False
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            statement.fail(index, "'+ keyword' or ';'")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            (x, y, _), after = point(statement, index + 2, None)
            if after >= len(tokens) or tokens[after] not in ORIENTS:
                statement.fail(after, "an orientation")
            place = (x, y, tokens[after])
            index = after + 1
        else:
            if keyword == "SOURCE" and index + 2 < len(tokens) and tokens[index + 2] == "DIST":
                physical = True
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    design.components[name] = (master, place, physical)


def read_named(statement, table):
    tokens = statement.tokens
    if len(tokens) < 2 or tokens[0] != "-":
        statement.fail(0, "'- name'")
    table[tokens[1]] = " ".join(tokens[2:])


def read_def(path):
    design = Design(path)
    declared = {}
    section = None
    tokens = []
    marks = []
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in SECTIONS:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(f"{path}:{line_number}: cannot parse the {words[0]} header")
                    section = words[0]
                    if section in declared:
                        raise DefError(f"{path}:{line_number}: a second {section} section")
                    declared[section] = (int(words[1]), line_number)
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    design.dbu = int(words[3])
                continue
            if words == ["END", section]:
                if tokens:
                    raise DefError(f"{path}:{line_number}: {section}: statement not ended by ';'")
                section = None
                continue
            marks.append((len(tokens), line_number))
            for word in words:
                if word != ";":
                    tokens.append(word)
                    continue
                statement = Statement(path, section, tokens, marks)
                if section == "NETS":
                    read_net(statement, design)
                elif section == "COMPONENTS":
                    read_component(statement, design)
                elif section == "PINS":
                    read_named(statement, design.pins)
                else:
                    read_named(statement, design.special)
                tokens = []
                marks = [(0, line_number)]
            if not tokens:
                marks = []
    if section is not None:
        raise DefError(f"{path}: {section} section has no END {section}")
    for required in ("COMPONENTS", "NETS"):
        if required not in declared:
            raise DefError(f"{path}: no {required} section")
    if design.dbu is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    tables = {"COMPONENTS": design.components, "PINS": design.pins,
              "SPECIALNETS": design.special, "NETS": design.nets}
    for name, (count, line_number) in declared.items():
        if count != len(tables[name]):
            raise DefError(f"{path}:{line_number}: {name} declares {count} entries, {len(tables[name])} were read")
    return design


def read_ripped(path):
    names = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    names.add(line)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    return names


def check_changes(path, frozen, eco):
    # the stage's change list must name exactly the cells that the DEFs show added, removed, resized or moved
    listed = set()
    try:
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] not in ("added", "removed", "resized", "moved") or len(words) != (4 if words[0] == "resized" else 3):
                    raise DefError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
                listed.add(tuple(words))
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    found = set()
    for name, (master, place, physical) in eco.components.items():
        if physical:
            continue
        if name not in frozen.components:
            found.add(("added", name, master))
            continue
        old_master, old_place, _ = frozen.components[name]
        if old_master != master:
            found.add(("resized", name, old_master, master))
        if old_place != place:
            found.add(("moved", name, master))
    for name, (master, _, physical) in frozen.components.items():
        if not physical and name not in eco.components:
            found.add(("removed", name, master))
    for kind, entries in (("not in the DEFs", listed - found), ("not listed", found - listed)):
        if entries:
            raise DefError(f"{path}: {len(entries)} changes {kind}, first: {' '.join(sorted(entries)[0])}")
    return len(listed)


def box(element):
    kind = element[0]
    if kind == "wire" or kind == "virtual":
        first, second = element[-2], element[-1]
        return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
    if kind == "via":
        return (element[5], element[6], element[5], element[6])
    return (min(element[4], element[6]), min(element[5], element[7]), max(element[4], element[6]), max(element[5], element[7]))


def changed_wiring(frozen, eco, name):
    old_wiring = Counter(frozen.nets[name][2] if name in frozen.nets else ())
    new_wiring = Counter(eco.nets[name][2] if name in eco.nets else ())
    return (new_wiring - old_wiring) + (old_wiring - new_wiring)


class Grid:
    """Boxes in square buckets, for the nearest box within one bucket's reach."""

    def __init__(self, size):
        self.size = size
        self.buckets = {}

    def add(self, area, item):
        for i in range(int(area[0] // self.size), int(area[2] // self.size) + 1):
            for j in range(int(area[1] // self.size), int(area[3] // self.size) + 1):
                self.buckets.setdefault((i, j), []).append((area, item))

    def nearest(self, area):
        best = (math.inf, None)
        for i in range(int(area[0] // self.size) - 1, int(area[2] // self.size) + 2):
            for j in range(int(area[1] // self.size) - 1, int(area[3] // self.size) + 2):
                for other, item in self.buckets.get((i, j), ()):
                    distance = math.hypot(max(area[0] - other[2], other[0] - area[2], 0),
                                          max(area[1] - other[3], other[1] - area[3], 0))
                    if distance < best[0]:
                        best = (distance, item)
        return best if best[0] <= self.size else (math.inf, None)


def gap(area, x, y):
    return math.hypot(max(area[0] - x, 0, x - area[2]), max(area[1] - y, 0, y - area[3]))


def nearest(boxes, cells):
    """Nearest cell origin to any of the boxes, by first ranking the cells against the boxes' bounding box."""
    outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    best = (math.inf, None)
    for bound, name, x, y in sorted((gap(outline, x, y), name, x, y) for name, (x, y) in cells.items()):
        if bound >= best[0]:
            break
        distance = min(gap(area, x, y) for area in boxes)
        if distance < best[0]:
            best = (distance, name)
    return best


def compare(frozen, eco, ripped):
    moved = set()
    for name, (master, place, physical) in eco.components.items():
        if name in frozen.components and not physical:
            old_master, old_place, _ = frozen.components[name]
            if old_master != master or old_place != place:
                moved.add(name)
    added_cells = {name: entry[1][:2] for name, entry in eco.components.items()
                   if name not in frozen.components and not entry[2] and entry[1]}
    removed_cells = [name for name, entry in frozen.components.items()
                     if name not in eco.components and not entry[2]]
    changed_io = {name for name, text in eco.pins.items() if frozen.pins.get(name, text) != text}

    result = {"new": [], "removed": [], "pins": [], "same": 0, "order": 0, "attributes": 0,
              "changed": [], "pins_same_wiring": 0, "moved": moved, "added_cells": added_cells,
              "removed_cells": removed_cells}
    for name in sorted(set(frozen.nets) | set(eco.nets)):
        if name not in frozen.nets:
            result["new"].append(name)
            continue
        if name not in eco.nets:
            result["removed"].append(name)
            continue
        old_pins, old_attributes, old_wiring = frozen.nets[name]
        new_pins, new_attributes, new_wiring = eco.nets[name]
        shifted = {f"{cell}/{pin}" for cell, pin in new_pins & old_pins
                   if cell in moved or (cell == "PIN" and pin in changed_io)}
        same = old_wiring == new_wiring
        if not same and Counter(old_wiring) == Counter(new_wiring):
            same = True
            result["order"] += 1
        if old_attributes != new_attributes:
            result["attributes"] += 1
        if new_pins != old_pins or shifted:
            result["pins"].append((name, new_pins - old_pins, old_pins - new_pins, shifted, same))
            if same:
                result["pins_same_wiring"] += 1
        elif same:
            result["same"] += 1
        else:
            result["changed"].append(name)

    # wiring rerouted with the same pins
    result["ripped"] = []
    result["rerouted"] = []
    for name in result["changed"]:
        (result["ripped"] if ripped is not None and name in ripped else result["rerouted"]).append((name, True))
    if ripped is not None:
        settled = {entry[0] for entry in result["pins"]} | set(result["changed"])
        for name in sorted(ripped):
            if name in frozen.nets and name in eco.nets and name not in settled:
                result["ripped"].append((name, False))
        result["ripped"].sort()

    # nearest added cell and nearest wiring that the stage changed
    caused = Grid(REACH * eco.dbu)
    stage_nets = [entry[0] for entry in result["pins"]] + result["new"] + result["removed"]
    stage_nets += [name for name, changed in result["ripped"] if changed]
    for name in stage_nets:
        for element in changed_wiring(frozen, eco, name):
            caused.add(box(element), name)
    result["hints"] = {}
    for name, _ in result["rerouted"]:
        difference = changed_wiring(frozen, eco, name)
        boxes = [box(element) for element in difference]
        distance, cell = nearest(boxes, added_cells) if added_cells else (math.inf, None)
        neighbour = min((caused.nearest(area) for area in boxes), default=(math.inf, None))
        result["hints"][name] = (distance / eco.dbu, cell, neighbour[0] / eco.dbu, neighbour[1],
                                 sum(difference.values()), len(eco.nets[name][2]))
    return result


def names(pins):
    return ",".join(sorted(f"{cell}/{pin}" for cell, pin in pins)) or "-"


def write_list(path, frozen, eco, result, ripped):
    with open(path, "w") as handle:
        handle.write("# generated-by: scripts/eco_nets.py\n")
        handle.write("# group net detail (a: pins changed, b: ripped by the stage, c: rerouted by the router)\n")
        for name in result["new"]:
            handle.write(f"a-new {name} added={names(eco.nets[name][0])}\n")
        for name in result["removed"]:
            handle.write(f"a-removed {name} removed={names(frozen.nets[name][0])}\n")
        for name, added, removed, shifted, same in result["pins"]:
            detail = f"added={names(added)} removed={names(removed)}"
            if shifted:
                detail += " moved=" + ",".join(sorted(shifted))
            if same:
                detail += " wiring=unchanged"
            handle.write(f"a {name} {detail}\n")
        group = "c" if ripped is not None else "bc"
        for name, changed in result["ripped"]:
            handle.write(f"b {name} wiring={'changed' if changed else 'unchanged'}\n")
        for name, _ in result["rerouted"]:
            distance, cell, reach, neighbour, count, total = result["hints"][name]
            reach = f"{reach:.1f}um" if neighbour else f">{REACH}um"
            handle.write(f"{group} {name} nearest_added={distance:.1f}um "
                         f"cell={cell or '-'} nearest_stage_wiring={reach} net={neighbour or '-'} "
                         f"elements_changed={count} elements={total}\n")


def summary(frozen, eco, result, ripped, out):
    def row(label, value, note=""):
        out.write(f"{label:<56}{value:>8}{'  ' + note if note else ''}\n")

    with_wiring = lambda design, name: bool(design.nets[name][2])
    new_routed = sum(with_wiring(eco, name) for name in result["new"])
    removed_routed = sum(with_wiring(frozen, name) for name in result["removed"])
    pins_rerouted = len(result["pins"]) - result["pins_same_wiring"]
    both = len(frozen.nets) - len(result["removed"])

    out.write(f"frozen  {frozen.path}\neco     {eco.path}\n\n")
    row("nets, frozen", len(frozen.nets))
    row("nets, eco", len(eco.nets))
    row("cells added (fill aside)", len(result["added_cells"]))
    row("cells removed (fill aside)", len(result["removed_cells"]))
    row("cells moved or resized", len(result["moved"]))
    out.write("\n")
    row("nets in both", both)
    row("  same pins, wiring unchanged", result["same"])
    row("  same pins, wiring changed", len(result["changed"]))
    row("  pins changed", len(result["pins"]))
    row("  wiring differs in order only", result["order"], "(counted as unchanged)")
    row("  attributes changed (USE, rule, status)", result["attributes"])
    out.write("\nrerouted nets\n")
    group_a = len(result["pins"]) + len(result["new"]) + len(result["removed"])
    row("(a) pins added, removed or moved", group_a)
    row("      pins changed", len(result["pins"]), f"({result['pins_same_wiring']} kept their wiring)")
    row("      new nets", len(result["new"]), f"({len(result['new']) - new_routed} not routed)")
    row("      removed nets", len(result["removed"]))
    if ripped is None:
        row("(b+c) no pin change", len(result["rerouted"]))
    else:
        changed_ripped = sum(changed for _, changed in result["ripped"])
        row("(b) no pin change, ripped by the stage", len(result["ripped"]),
            f"({len(result['ripped']) - changed_ripped} came back with the same wiring)")
        row("(c) no pin change, not ripped, rerouted", len(result["rerouted"]))
    out.write("\n")
    total_both = pins_rerouted + len(result["changed"])
    row("changed wiring, nets in both", total_both)
    row("changed wiring, with new and removed nets", total_both + new_routed + removed_routed)

    if ripped is not None:
        pinned = {entry[0] for entry in result["pins"]} | set(result["new"])
        unknown = ripped - set(frozen.nets) - set(eco.nets)
        out.write("\nripped list\n")
        row("  names read", len(ripped))
        row("  with pins changed, so in (a)", len(ripped & pinned))
        row("  in neither DEF", len(unknown), ("first: " + " ".join(sorted(unknown)[:3])) if unknown else "")
        row("  (a) nets with changed wiring not in the list",
            sum(1 for name, *_, same in result["pins"] if not same and name not in ripped)
            + sum(1 for name in result["new"] if name not in ripped and with_wiring(eco, name)))

    if result["rerouted"]:
        label = "(c)" if ripped is not None else "(b+c)"
        distances = sorted(hint[0] for hint in result["hints"].values())
        out.write(f"\n{label} changed wiring to the nearest added cell origin\n")
        for limit in NEAR_LIMITS:
            row(f"  within {limit} um", bisect.bisect_right(distances, limit))
        row(f"  farther than {NEAR_LIMITS[-1]} um", len(distances) - bisect.bisect_right(distances, NEAR_LIMITS[-1]))
        row("  median, um", f"{distances[len(distances) // 2]:.1f}")
        touching = sum(1 for hint in result["hints"].values() if hint[0] > NEAR_LIMITS[0] and hint[2] <= TOUCH)
        row(f"  farther, but within {TOUCH} um of wiring the stage changed", touching)
        row("  neither", len(distances) - bisect.bisect_right(distances, NEAR_LIMITS[0]) - touching)

    changed_special = sum(1 for name, text in eco.special.items() if frozen.special.get(name) != text)
    changed_special += sum(1 for name in frozen.special if name not in eco.special)
    out.write("\n")
    row("special nets changed (not compared further)", changed_special)


def main():
    parser = argparse.ArgumentParser(description="Sort the nets that an ECO rerouted by cause.")
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--ripped", help="nets whose wires the ECO stage destroyed, one a line")
    parser.add_argument("--list", help="write one line per rerouted net to this file")
    parser.add_argument("--changes", help="the stage's list of added, removed, resized and moved cells, checked against the DEFs")
    arguments = parser.parse_args()

    try:
        ripped = read_ripped(arguments.ripped) if arguments.ripped else None
        frozen = read_def(arguments.frozen)
        eco = read_def(arguments.eco)
        if frozen.dbu != eco.dbu:
            raise DefError(f"database units differ: {frozen.dbu} and {eco.dbu}")
        if ripped is not None and ripped and not ripped & (set(frozen.nets) | set(eco.nets)):
            raise DefError(f"{arguments.ripped}: no name matches a net of either DEF")
        changes = check_changes(arguments.changes, frozen, eco) if arguments.changes else None
    except DefError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    result = compare(frozen, eco, ripped)
    summary(frozen, eco, result, ripped, sys.stdout)
    if changes is not None:
        print(f"change list {arguments.changes}: {changes} cells, as the DEFs show")
    if arguments.list:
        write_list(arguments.list, frozen, eco, result, ripped)
    return 0


if __name__ == "__main__":
    sys.exit(main())
