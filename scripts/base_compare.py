#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_OPTIONS = {"EEQMASTER", "GENERATE", "SOURCE", "FOREIGN", "REGION", "WEIGHT", "MASKSHIFT", "HALO",
                     "ROUTEHALO", "PROPERTY"}
PIN_OPTIONS = {"NET", "SPECIAL", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
SHOWN = 5


SPARE = re.compile(r"spare_c\d+_r\d+_\w+")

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

    def point(self, index):
        if index >= len(self.tokens) or self.tokens[index] != "(":
            self.fail(index, "a point ( x y )")
        point = (self.number(index + 1), self.number(index + 2))
        if index + 3 >= len(self.tokens) or self.tokens[index + 3] != ")":
            self.fail(index + 3, "')' closing a point")
        return point, index + 4

    def place(self, index):
        point, index = self.point(index)
        if index >= len(self.tokens) or self.tokens[index] not in ORIENTS:
            self.fail(index, "an orientation")
        return point, self.tokens[index], index + 1

    def options(self, index):
        """Index of the next '+' or of the end."""
        while index < len(self.tokens) and self.tokens[index] != "+":
            index += 1
        return index


def read_component(statement, design):
    tokens = statement.tokens
    if len(tokens) < 3 or tokens[0] != "-" or tokens[2] == "+":
        statement.fail(0, "'- name master'")
    name, master = tokens[1], tokens[2]
    if name in design["components"]:
        statement.fail(1, "a component name not seen before")
    status = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            statement.fail(index, "'+ keyword' or ';'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            point, orient, index = statement.place(index)
            status = (keyword, point, orient)
        elif keyword == "UNPLACED":
            status = (keyword,)
        elif keyword in COMPONENT_OPTIONS:
            index = statement.options(index)
        else:
            statement.fail(index - 1, "a component keyword")
    design["components"][name] = (master, status)


def read_pin(statement, design):
    tokens = statement.tokens
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] == "+":
        statement.fail(0, "'- name'")
    name = tokens[1]
    if name in design["pins"]:
        statement.fail(1, "a pin name not seen before")
    direction = None
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            statement.fail(index, "'+ keyword' or ';'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "DIRECTION":
            if index >= len(tokens):
                statement.fail(index, "a direction")
            direction = tokens[index]
            index += 1
            continue
        if keyword in PIN_OPTIONS or keyword.startswith("ANTENNA"):
            index = statement.options(index)
            continue
        if keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
            continue
        if keyword not in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            statement.fail(index - 1, "a pin keyword")

        # a pin without PORT has one port
        if port is None:
            port = {"shapes": [], "place": None}
            ports.append(port)
        if keyword in ("PLACED", "FIXED", "COVER"):
            point, orient, index = statement.place(index)
            port["place"] = (keyword, point, orient)
            continue
        if index >= len(tokens):
            statement.fail(index, f"a {'via' if keyword == 'VIA' else 'layer'} name")
        layer = tokens[index]
        rules = []
        index += 1
        while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            rules += [tokens[index], str(statement.number(index + 1))]
            index += 2
        points = []
        while index < len(tokens) and tokens[index] == "(":
            point, index = statement.point(index)
            points.append(point)
        wanted = {"LAYER": 2, "VIA": 1}.get(keyword, 3)
        if len(points) < wanted or (keyword != "POLYGON" and len(points) != wanted):
            statement.fail(index, f"{wanted} points after {keyword}")
        port["shapes"].append((keyword, layer, tuple(rules), tuple(points)))
    for port in ports:
        if not port["shapes"] or port["place"] is None:
            statement.fail(len(tokens), "a port with shapes and a placement")
    design["pins"][name] = (direction, tuple(sorted((tuple(sorted(port["shapes"])), port["place"]) for port in ports)))


def read_def(path):
    design = {"dbu": None, "diearea": None, "components": {}, "pins": {}}
    readers = {"COMPONENTS": read_component, "PINS": read_pin}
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
                elif words[0] == "DIEAREA":
                    if design["diearea"] is not None:
                        raise DefError(f"{path}:{line_number}: a second DIEAREA")
                    if words[-1] != ";":
                        raise DefError(f"{path}:{line_number}: cannot parse the DIEAREA, expected it on one line")
                    statement = Statement(path, "DIEAREA", line_number, words[1:-1])
                    points = []
                    index = 0
                    while index < len(statement.tokens):
                        point, index = statement.point(index)
                        points.append(point)
                    if len(points) < 2:
                        raise DefError(f"{path}:{line_number}: cannot parse the DIEAREA, expected two points or more")
                    design["diearea"] = tuple(points)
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
    if not design["dbu"]:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if "COMPONENTS" not in declared:
        raise DefError(f"{path}: no COMPONENTS section")
    tables = {"COMPONENTS": design["components"], "PINS": design["pins"]}
    for name, (count, line_number) in declared.items():
        if count != len(tables[name]):
            raise DefError(f"{path}:{line_number}: {name} declares {count} entries, {len(tables[name])} were read")
    return design


def show_place(status):
    keyword, (x, y), orient = status
    return f"{keyword} ( {x} {y} ) {orient}"


def show_ports(ports):
    parts = []
    for shapes, place in ports:
        for keyword, layer, rules, points in shapes:
            parts.append(" ".join([keyword, layer, *rules] + [f"( {x} {y} )" for x, y in points]))
        parts.append(show_place(place))
    return " ".join(parts) if parts else "no port"


def show_pin(pin):
    return f"DIRECTION {pin[0]} {show_ports(pin[1])}"


def show_pin_change(older, newer):
    """Only what differs: the direction and the ports found in one DEF but not the other."""
    parts = []
    if older[0] != newer[0]:
        parts.append(f"DIRECTION {older[0]} -> {newer[0]}")
    gone = [port for port in older[1] if port not in newer[1]]
    come = [port for port in newer[1] if port not in older[1]]
    if gone or come:
        parts.append(f"{show_ports(gone)} -> {show_ports(come)}")
    return ", ".join(parts)


def differences(older, newer, show, show_change=None):
    """Names missing from the newer table, added to it, and changed, each with a few lines to print."""
    missing = sorted(set(older) - set(newer))
    added = sorted(set(newer) - set(older))
    changed = sorted(name for name in set(older) & set(newer) if older[name] != newer[name])
    if show_change is None:
        show_change = lambda before, after: f"{show(before)} -> {show(after)}"
    lines = [f"missing {name}: {show(older[name])}" for name in missing[:SHOWN]]
    lines += [f"added {name}: {show(newer[name])}" for name in added[:SHOWN]]
    lines += [f"changed {name}: {show_change(older[name], newer[name])}" for name in changed[:SHOWN]]
    return len(missing), len(added), len(changed), lines


def main():
    parser = argparse.ArgumentParser(description="Compare the die, fixed components and pins of two DEFs of one level.")
    parser.add_argument("older", help="DEF of the older release")
    parser.add_argument("newer", help="DEF of the newer release")
    parser.add_argument("--no-fixed", action="store_true",
                        help="the level has no fixed components, so both DEFs must have none")
    parser.add_argument("--spares-added", action="store_true",
                        help="the newer release adds fixed spare cells (spare_cC_rR_ROLE), which are counted "
                             "apart; the spare list checks them")
    arguments = parser.parse_args()

    try:
        older = read_def(arguments.older)
        newer = read_def(arguments.newer)
    except DefError as error:
        print(f"FAIL {error}")
        print("FAIL base compare: a DEF could not be read")
        return 1

    print(f"base compare {arguments.older} (older) with {arguments.newer} (newer)")
    failed = []

    # database units scale every figure below, so they must agree first
    if older["dbu"] != newer["dbu"]:
        print(f"FAIL units: {older['dbu']} and {newer['dbu']} per um")
        print("FAIL base compare: the DEFs use different units")
        return 1

    die = (older["diearea"], newer["diearea"])
    if die == (None, None):
        print("FAIL die area: in neither DEF")
        failed.append("die area")
    elif die[0] != die[1]:
        shown = [" ".join(f"( {x} {y} )" for x, y in area) if area else "none" for area in die]
        print(f"FAIL die area: {shown[0]} -> {shown[1]}")
        failed.append("die area")
    else:
        print(f"die area: {len(die[0])} points compared, same")

    tables = []
    for design in (older, newer):
        tables.append({name: (master, status[1], status[2]) for name, (master, status) in design["components"].items()
                       if status and status[0] == "FIXED"})
    if arguments.spares_added:
        spares = sorted(name for name in tables[1] if SPARE.fullmatch(name) and name not in tables[0])
        for name in spares:
            del tables[1][name]
        if spares:
            print(f"spare cells: {len(spares)} fixed in the newer only, set apart for the spare list")
        else:
            print("FAIL spare cells: none added in the newer")
            failed.append("spare cells")
    counts = f"{len(tables[0])} in the older, {len(tables[1])} in the newer"
    if arguments.no_fixed:
        if tables[0] or tables[1]:
            print(f"FAIL fixed components: {counts}, where none are expected")
            failed.append("fixed components")
        else:
            print("fixed components: none in either, as expected")
    elif not tables[0] and not tables[1]:
        print("FAIL fixed components: none in either DEF")
        failed.append("fixed components")
    else:
        missing, added, changed, lines = differences(
            tables[0], tables[1], lambda entry: f"{entry[0]} ( {entry[1][0]} {entry[1][1]} ) {entry[2]}")
        summary = f"{counts}, {missing} missing, {added} added, {changed} moved, turned or of another master"
        if lines:
            print(f"FAIL fixed components: {summary}")
            failed.append("fixed components")
        else:
            print(f"fixed components: {counts}, same")
        for line in lines:
            print(f"  {line}")

    pins = (older["pins"], newer["pins"])
    counts = f"{len(pins[0])} in the older, {len(pins[1])} in the newer"
    if not pins[0] and not pins[1]:
        print("FAIL pins: none in either DEF")
        failed.append("pins")
    else:
        missing, added, changed, lines = differences(pins[0], pins[1], show_pin, show_pin_change)
        if lines:
            print(f"FAIL pins: {counts}, {missing} missing, {added} added, {changed} changed")
            failed.append("pins")
        else:
            print(f"pins: {counts}, same")
        for line in lines:
            print(f"  {line}")

    if failed:
        print(f"FAIL base compare: {len(failed)} categories failed ({', '.join(failed)})")
        return 1
    print("base compare: same die area, fixed components and pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
