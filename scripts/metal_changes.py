#!/usr/bin/env python3
import argparse
import csv
import os
import sys
from collections import Counter, defaultdict

CHANGE_COLUMNS = ["instance", "function", "pin", "net"]
NET_COLUMNS = ["net", "action", "pins_before", "pins_after", "statements_before", "statements_after"]
SPARE_COLUMNS = ["island", "instance", "cell", "x_um", "y_um", "orientation", "role", "state", "function"]
ACTIONS = ["new", "extended", "joined", "pruned", "unloaded"]


class TableError(Exception):
    pass


def read_table(path, columns, what):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not rows or rows[0] != columns:
        raise TableError(f"{path}: not {what} (header {','.join(columns)})")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns) or not row[0]:
            raise TableError(f"{path}:{number}: cannot parse '{','.join(row)}'")
    return rows[1:]


def read_nets(path):
    nets = {}
    for number, row in enumerate(read_table(path, NET_COLUMNS, "a net list"), 2):
        if not row[1].isalpha() or not all(value.isdigit() for value in row[2:]) or row[0] in nets:
            raise TableError(f"{path}:{number}: cannot parse '{','.join(row)}'")
        nets[row[0]] = row
    return nets


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Write the metal revision's change list: spares taken and nets changed.")
    parser.add_argument("--change", required=True, help="change table: instance,function,pin,net")
    parser.add_argument("--nets", required=True, help="the stage's list of every net whose pins changed")
    parser.add_argument("--spares", required=True, help="spare list of the revision, with the taken spares marked")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        changes = read_table(arguments.change, CHANGE_COLUMNS, "a change table")
        nets = read_nets(arguments.nets)
        spares = {row[1]: row for row in read_table(arguments.spares, SPARE_COLUMNS, "a marked spare list")}
    except TableError as error:
        print(f"FAIL {error}")
        return 1

    functions = {}
    pins = defaultdict(list)
    for instance, function, pin, net in changes:
        functions[instance] = function
        pins[instance].append(f"{pin}={net}")

    # both lists come from the same change, so each must account for the other
    problems = []
    for net in sorted({row[3] for row in changes} - set(nets)):
        problems.append(f"{net}: in {arguments.change}, not in {arguments.nets}")
    for net in sorted(name for name, row in nets.items() if row[1] == "new" and name not in {row[3] for row in changes}):
        problems.append(f"{net}: new in {arguments.nets}, driven or loaded by no pin of {arguments.change}")
    for instance in sorted(functions):
        if instance.startswith("spare_") and spares.get(instance, [""] * 8)[7] != "used":
            problems.append(f"{instance}: in {arguments.change}, not marked used in {arguments.spares}")
    for instance in sorted(name for name, row in spares.items() if row[7] == "used" and name not in functions):
        problems.append(f"{instance}: used in {arguments.spares}, not in {arguments.change}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"FAIL change list: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
        return 1

    taken = [instance for instance in functions if instance in spares]
    others = [instance for instance in functions if instance not in spares]
    actions = Counter(row[1] for row in nets.values())
    order = {action: number for number, action in enumerate(ACTIONS + sorted(set(actions) - set(ACTIONS)))}
    counts = ", ".join(f"{actions[action]} {action}" for action in sorted(actions, key=order.get))
    lines = [f"Spare cells taken: {len(taken)} of {len(spares)}", ""]
    lines += table([["instance", "cell", "island", "function", "pins"]] +
                   [[instance, spares[instance][2], spares[instance][0], functions[instance], " ".join(pins[instance])]
                    for instance in taken])
    lines += ["", f"Other cells whose pins move: {len(others)}", ""]
    if others:
        lines += table([["instance", "function", "pins"]] +
                       [[instance, functions[instance], " ".join(pins[instance])] for instance in others])
    lines += ["", f"Nets whose pins changed: {len(nets)} ({counts})", ""]
    lines += table([["net", "action", "pins before", "pins after", "wiring before", "wiring after"]] +
                   sorted(nets.values(), key=lambda row: (order[row[1]], row[0])))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"change list {arguments.out}: {len(taken)} spares taken, {len(others)} other cells with moved pins, "
          f"{len(nets)} nets changed ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
