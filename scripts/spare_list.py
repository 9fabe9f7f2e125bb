#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_OPTIONS = {"EEQMASTER", "GENERATE", "SOURCE", "FOREIGN", "REGION", "WEIGHT", "MASKSHIFT", "HALO",
                     "ROUTEHALO", "PROPERTY"}
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
               "ORIGINAL": 1, "FREQUENCY": 1, "XTALK": 1, "FIXEDBUMP": 0}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPARE = re.compile(r"(spare_c\d+_r\d+)_(.+)")
ISLAND = re.compile(r"spare_c(\d+)_r(\d+)")
TIE_NET = re.compile(r"(spare_c\d+_r\d+_tie_\d+)_net")
COLUMNS = ["island", "instance", "cell", "x_um", "y_um", "orientation", "role", "state"]
CHANGE_COLUMNS = ["instance", "function", "pin", "net"]
SHOWN = 20


class DefError(Exception):
    pass


class Statement:
    def __init__(self, path, section, line, tokens):
        self.path = path
        self.section = section
        self.line = line
        self.tokens = tokens

    def fail(self, index, expected):
        found = self.tokens[index] if index < len(self.tokens) else "';'"
        raise DefError(f"{self.path}:{self.line}: {self.section}: cannot parse '{found}', expected {expected}")

    def number(self, index):
        if index < len(self.tokens):
            try:
                return int(self.tokens[index])
            except ValueError:
                pass
        self.fail(index, "an integer")

    def point(self, index, star=False):
        tokens = self.tokens
        if index >= len(tokens) or tokens[index] != "(":
            self.fail(index, "'('")
        index += 1
        values = 0
        while index < len(tokens) and tokens[index] != ")" and values < 3:
            if not (star and tokens[index] == "*"):
                self.number(index)
            values += 1
            index += 1
        if values < 2 or index >= len(tokens) or tokens[index] != ")":
            self.fail(index, "a point ( x y )")
        return index + 1


def read_lef(paths):
    pins = {}
    diodes = set()
    for path in paths:
        macro = None
        pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    pin = None
                    pins[macro] = {}
                elif macro and pin is None and words[:3] == ["CLASS", "CORE", "ANTENNACELL"]:
                    diodes.add(macro)
                elif macro and pin is None and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[macro][pin] = ["", "SIGNAL"]
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    pins[macro][pin][0] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    pins[macro][pin][1] = words[1]
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and pin is None and words[:2] == ["END", macro]:
                    macro = None
    if not pins:
        raise DefError("no MACRO in the LEF files")
    return pins, diodes


def is_diode(design, diodes, instance):
    component = design["components"].get(instance)
    return component is not None and component[0] in diodes


def skip_wiring(statement, index):
    tokens = statement.tokens
    while True:
        if index >= len(tokens) or tokens[index] in ("(", ")", "+", "NEW", "*"):
            statement.fail(index, "a layer")
        index += 1
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if tokens[index] == "TAPER" else 2
        index = statement.point(index)
        after_via = False
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            was_via, after_via = after_via, False
            if token == "(":
                index = statement.point(index, star=True)
            elif token == "MASK":
                statement.number(index + 1)
                index += 2
            elif token == "RECT":
                if index + 6 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    statement.fail(index + 1, "RECT ( dx0 dy0 dx1 dy1 )")
                for offset in range(2, 6):
                    statement.number(index + offset)
                index += 7
            elif token == "VIRTUAL":
                index = statement.point(index + 1, star=True)
            else:
                # two words in a row can't both be vias, so the second is not DEF
                if was_via:
                    statement.fail(index, "a point, RECT, MASK, NEW, '+' or ';' after a via")
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS else 1
                after_via = True
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def read_component(statement, design):
    tokens = statement.tokens
    if len(tokens) < 3 or tokens[0] != "-" or tokens[2] == "+":
        statement.fail(0, "'- name master'")
    name, master = tokens[1], tokens[2]
    if name in design["components"]:
        statement.fail(1, "a component name not seen before")
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            statement.fail(index, "'+ keyword' or ';'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            after = statement.point(index)
            if after >= len(tokens) or tokens[after] not in ORIENTS:
                statement.fail(after, "an orientation")
            place = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[after], keyword)
            index = after + 1
        elif keyword == "UNPLACED":
            continue
        elif keyword in COMPONENT_OPTIONS:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            statement.fail(index - 1, "a component keyword")
    design["components"][name] = (master, place)


def read_net(statement, design):
    tokens = statement.tokens
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] in ("(", "+"):
        statement.fail(0, "'- name'")
    name = tokens[1]
    if name in design["nets"]:
        statement.fail(1, "a net name not seen before")
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 < len(tokens) and tokens[index + 3] == ")":
            step = 4
        elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            step = 6
        else:
            statement.fail(index + 3, "')' closing a connection")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += step
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            statement.fail(index, "'+ keyword' or ';'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in NET_OPTIONS:
            if index + NET_OPTIONS[keyword] > len(tokens):
                statement.fail(index, f"a value after {keyword}")
            index += NET_OPTIONS[keyword]
        elif keyword == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif keyword in WIRING:
            index = skip_wiring(statement, index)
        elif keyword == "SHIELD":
            index = skip_wiring(statement, index + 1)
        else:
            statement.fail(index - 1, "a net keyword")
    design["nets"][name] = connections


def read_def(path):
    design = {"dbu": None, "components": {}, "nets": {}}
    readers = {"COMPONENTS": read_component, "NETS": read_net}
    declared = {}
    section = None
    tokens = []
    start = 0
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
                if words[0] in readers:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError(f"{path}:{line_number}: cannot parse the {words[0]} header")
                    if words[0] in declared:
                        raise DefError(f"{path}:{line_number}: a second {words[0]} section")
                    section = words[0]
                    declared[section] = (int(words[1]), line_number)
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5 and words[3].isdigit():
                    design["dbu"] = int(words[3])
                continue
            if words == ["END", section]:
                if tokens:
                    raise DefError(f"{path}:{start}: {section}: entry not ended by ';'")
                section = None
                continue
            if not tokens:
                start = line_number
            for word in words:
                if word != ";":
                    tokens.append(word)
                    continue
                readers[section](Statement(path, section, start, tokens), design)
                tokens = []
                start = line_number
    if section is not None:
        raise DefError(f"{path}: {section} section has no END {section}")
    for required in readers:
        if required not in declared:
            raise DefError(f"{path}: no {required} section")
    if not design["dbu"]:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    tables = {"COMPONENTS": design["components"], "NETS": design["nets"]}
    for name, (count, line_number) in declared.items():
        if count != len(tables[name]):
            raise DefError(f"{path}:{line_number}: {name} declares {count} entries, {len(tables[name])} were read")
    return design


def micrometres(value, dbu):
    digits = len(str(dbu)) - 1 if str(dbu).rstrip("0") == "1" else 4
    return f"{value / dbu:.{digits}f}"


def spare_cells(design, library):
    """The spare cells by instance, and the problems found in their names, masters and places."""
    problems = []
    cells = {}
    for name, (master, place) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.fullmatch(name)
        if not found:
            problems.append(f"{name}: not named spare_cC_rR_ROLE")
            continue
        island, role = found.groups()
        if role.startswith("dff_"):
            kind = "flip-flop"
        elif role.startswith("tie_"):
            kind = "tie"
        else:
            kind = "gate"
        if master not in library:
            problems.append(f"{name}: master {master} is in none of the LEF files")
            continue
        if place is None:
            problems.append(f"{name}: not placed")
            continue
        cells[name] = {"island": island, "role": role, "kind": kind, "master": master, "place": place}
    return cells, problems


def cell_state(name, cell, design, library, diodes, pin_nets, taken=(), open_tie=False):
    """'free', or why the cell is not; pins in taken are left out, and open_tie lets a tie drive no net."""
    island = cell["island"]
    pins = library[cell["master"]]
    nets = design["nets"]

    def own_tie_net(net):
        found = TIE_NET.fullmatch(net or "")
        return found is not None and found.group(1).rsplit("_tie_", 1)[0] == island

    if cell["kind"] == "flip-flop":
        if "D" not in pins:
            return f"master {cell['master']} has no pin D"
        if "D" in taken:
            return "free"
        net = pin_nets.get((name, "D"))
        return "free" if own_tie_net(net) else f"D on {net or 'no net'}, not on a tie net of {island}"

    reasons = []
    for pin, (direction, use) in sorted(pins.items()):
        if use in ("POWER", "GROUND") or pin in taken:
            continue
        net = pin_nets.get((name, pin))
        if cell["kind"] == "tie" and direction == "OUTPUT":
            if net is None and open_tie:
                continue
            if net != f"{name}_net":
                reasons.append(f"output {pin} on {net or 'no net'}, not on {name}_net")
        elif direction == "INPUT":
            if not own_tie_net(net):
                reasons.append(f"input {pin} on {net or 'no net'}, not on a tie net of {island}")
        elif net is not None:
            loads = [f"{inst}/{other}" for inst, other in nets[net]
                     if (inst, other) != (name, pin) and not is_diode(design, diodes, inst)]
            if loads:
                more = f" and {len(loads) - 3} more" if len(loads) > 3 else ""
                reasons.append(f"output {pin} drives {', '.join(loads[:3])}{more} on {net}")
    return "; ".join(reasons) if reasons else "free"


def tie_net_problems(design, cells, library, diodes, fanout):
    problems = []
    for net, connections in design["nets"].items():
        found = TIE_NET.fullmatch(net)
        if not found:
            continue
        tie = found.group(1)
        island = tie.rsplit("_tie_", 1)[0]
        loads = 0
        for inst, pin in connections:
            # an antenna diode that routing added is no load
            if inst == tie or is_diode(design, diodes, inst):
                continue
            cell = cells.get(inst)
            if cell is None or cell["island"] != island:
                problems.append(f"{net}: drives {inst}/{pin}, not a spare cell of {island}")
                continue
            direction = library[cell["master"]].get(pin, ("", ""))[0]
            if cell["kind"] == "tie" or direction != "INPUT" or (cell["kind"] == "flip-flop" and pin != "D"):
                problems.append(f"{net}: joins {inst}/{pin}, which is no gate input or flip-flop D")
            loads += 1
        if tie not in cells:
            problems.append(f"{net}: its tie cell {tie} is missing")
        if loads > fanout:
            problems.append(f"{net}: {loads} loads, more than {fanout}")
    return problems


def mix_problems(cells):
    mixes = defaultdict(dict)
    for cell in cells.values():
        mixes[cell["island"]][cell["role"]] = cell["master"]
    common = Counter(frozenset(mix.items()) for mix in mixes.values()).most_common(1)[0][0]
    reference = dict(common)
    problems = []
    for island in sorted(mixes, key=island_order):
        mix = mixes[island]
        if mix == reference:
            continue
        parts = [f"lacks {role} ({master})" for role, master in sorted(reference.items()) if role not in mix]
        parts += [f"has {role} ({master}) in addition" for role, master in sorted(mix.items()) if role not in reference]
        parts += [f"{role} is {master}, not {reference[role]}" for role, master in sorted(mix.items())
                  if role in reference and master != reference[role]]
        problems.append(f"{island} differs from the mix of the other islands: {', '.join(parts)}")
    return problems, reference, len(mixes)


def island_order(island):
    return tuple(int(number) for number in ISLAND.fullmatch(island).groups())


def read_list(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if not rows or rows[0] not in (COLUMNS, COLUMNS + ["function"]):
        raise DefError(f"{path}: not a spare list (header {','.join(COLUMNS)}[,function])")
    listed = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(rows[0]) or row[1] in listed:
            raise DefError(f"{path}:{number}: cannot parse '{','.join(row)}'")
        listed[row[1]] = row
    return rows[0], listed


def compare_lists(path, rows, columns):
    """Instances compared and their differences; a cell used here may have been free there."""
    header, other = read_list(path)
    shared = [column for column in columns if column in header]
    ours = {row[1]: row for row in rows}
    differences = []
    taken = 0
    for instance in sorted(set(other) | set(ours)):
        if instance not in ours:
            differences.append(f"{instance}: in {path}, not in this layout")
            continue
        if instance not in other:
            differences.append(f"{instance}: in this layout, not in {path}")
            continue
        mine = dict(zip(columns, ours[instance]))
        theirs = dict(zip(header, other[instance]))
        if mine["state"] == "used" and theirs["state"] == "free":
            taken += 1
            shared_here = [column for column in shared if column not in ("state", "function")]
        else:
            shared_here = shared
        fields = [f"{column} {theirs[column]} -> {mine[column]}" for column in shared_here if theirs[column] != mine[column]]
        if fields:
            differences.append(f"{instance}: {', '.join(fields)}")
    return len(set(other) | set(ours)), taken, differences


def read_changes(path):
    """The change table: each instance's function, and the net of each pin it lists."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if not rows or rows[0] != CHANGE_COLUMNS:
        raise DefError(f"{path}: not a change table (header {','.join(CHANGE_COLUMNS)})")
    functions = {}
    nets = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(CHANGE_COLUMNS) or not all(row):
            raise DefError(f"{path}:{number}: cannot parse '{','.join(row)}'")
        instance, function, pin, net = row
        if functions.setdefault(instance, function) != function:
            raise DefError(f"{path}:{number}: {instance} has a second function, {function} after {functions[instance]}")
        if (instance, pin) in nets:
            raise DefError(f"{path}:{number}: {instance}/{pin} is listed twice")
        nets[(instance, pin)] = net
    return functions, nets


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF and check that every one is free.")
    parser.add_argument("def_file", metavar="DEF", help="layout to read")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the spare cells' masters, for their pin directions")
    parser.add_argument("--out", required=True, help="CSV to write, only once every check has passed")
    parser.add_argument("--same-as", metavar="CSV", help="spare list of another layout that this one must equal")
    parser.add_argument("--used", metavar="CSV", help="change table (instance,function,pin,net) of the spares that are taken")
    parser.add_argument("--tie-fanout", type=int, default=8, help="most loads on one tie net")
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        library, diodes = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        functions, changes = read_changes(arguments.used) if arguments.used else ({}, {})
    except DefError as error:
        print(f"FAIL {error}")
        return 1

    cells, problems = spare_cells(design, library)
    if not cells and not problems:
        print(f"FAIL {arguments.def_file}: no spare cells (no component named spare_cC_rR_ROLE)")
        return 1

    pin_nets = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            if connection in pin_nets and connection[0] in cells:
                problems.append(f"{connection[0]}/{connection[1]}: on two nets, {pin_nets[connection]} and {net}")
            pin_nets[connection] = net
    # every pin of the change table is on its net, and each spare that it names is taken
    for (instance, pin), net in changes.items():
        if instance not in design["components"]:
            problems.append(f"{instance}: in {arguments.used}, not in the layout")
        elif instance.startswith("spare_") and instance not in cells:
            problems.append(f"{instance}: in {arguments.used}, not a spare cell of the layout")
        elif pin_nets.get((instance, pin)) != net:
            problems.append(f"{instance}/{pin}: on {pin_nets.get((instance, pin)) or 'no net'} in the layout, "
                            f"{net} in {arguments.used}")

    columns = COLUMNS + (["function"] if arguments.used else [])
    rows = []
    for name, cell in cells.items():
        taken = {pin for instance, pin in changes if instance == name}
        state = cell_state(name, cell, design, library, diodes, pin_nets, taken, open_tie=bool(arguments.used))
        if state != "free" and taken:
            problems.append(f"{name} ({cell['kind']}): used, but {state}")
        elif state != "free":
            problems.append(f"{name} ({cell['kind']}): not free, {state}")
        x, y, orient, _ = cell["place"]
        row = [cell["island"], name, cell["master"], micrometres(x, design["dbu"]), micrometres(y, design["dbu"]),
               orient, cell["role"], "used" if taken else state]
        rows.append(row + ([functions.get(name, "")] if arguments.used else []))
    problems += tie_net_problems(design, cells, library, diodes, arguments.tie_fanout)
    if cells:
        mixed, reference, islands = mix_problems(cells)
        problems += mixed
    rows.sort(key=lambda row: (island_order(row[0]), row[1]))

    compared = None
    if arguments.same_as and not problems:
        try:
            compared, taken, differences = compare_lists(arguments.same_as, rows, columns)
        except DefError as error:
            differences = [str(error)]
        problems += [f"differs from {arguments.same_as}: {difference}" for difference in differences]

    if problems:
        for problem in problems[:SHOWN]:
            print(f"FAIL {problem}")
        if len(problems) > SHOWN:
            print(f"FAIL and {len(problems) - SHOWN} more")
        print(f"FAIL spare list {arguments.def_file}: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, "
              f"{len(cells)} spare cells read")
        return 1

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(columns)
        writer.writerows(rows)
    masters = Counter(reference.values())
    mix = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    used = sum(row[7] == "used" for row in rows)
    states = f"{used} used as {arguments.used} gives, {len(rows) - used} free" if arguments.used else "all free"
    print(f"spare list {arguments.def_file}: {islands} islands of {sum(masters.values())} cells ({mix}), "
          f"{len(rows)} cells, {states}")
    if compared is not None:
        besides = f" but the {taken} used here, free there" if taken else ""
        print(f"same as {arguments.same_as}: {compared} spare cells compared, none differs{besides}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
