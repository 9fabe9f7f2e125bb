#!/usr/bin/env python3
import argparse
import csv
import itertools
import os
import re
import sys

import metal_route

CHANGE_COLUMNS = ["instance", "function", "pin", "net"]
SPARE_COLUMNS = ["island", "instance", "cell", "x_um", "y_um", "orientation", "role", "state"]
ADDRESS_BITS = 6
EVENT_BITS = 7
# distances closer than this are a tie, which stops the plan
SAME_UM = 1.0
PIN_ALLOWANCE_UM = 10.0
FLIP_FLOP_SIZE_UM = (16.8, 3.78)
# a 4x repeater pays on the compare's drive-1 net only past this much wire; nearer, it adds its own delay
COMPARE_REPEATER_UM = 100.0

# The revision's cells and pins. A net written @name is found in the layout by query, the others are new.
CHANGE = [
    ("hit register", "THRESHOLD_HIT register", "D=metal_hit_next RESET_B=@reset"),
    ("enable register", "IRQ_ENABLE[7] register", "D=metal_enable_next RESET_B=@reset"),
    ("hit repeater", "THRESHOLD_HIT repeater", "A=@hit X=metal_hit_copy"),
    ("enable repeater", "IRQ_ENABLE[7] repeater", "A=@enable X=metal_enable_copy"),
    ("enable load", "IRQ_ENABLE[7] load", "S=@enable_write A0=@enable A1=@command_data X=metal_enable_next"),
    ("clear", "STATUS[7] clear", "A=@status_write B=@command_data Y=metal_clear_n"),
    ("read decode", "read decode of 0x02 and 0x03", "A=@upper_address B=@address_1 Y=metal_read_decode_n"),
    ("read select", "read select", "A=metal_read_decode_n B=@chip_read_n Y=metal_read_select"),
    ("read bit", "read bit", "S=@address_0_n A0=metal_enable_copy A1=metal_hit_copy X=metal_read_bit"),
    ("read data gate", "read data bit 7", "A1=metal_read_select A2=metal_read_bit B1=@read_data_term Y=metal_read_data_n"),
    ("read data inverter", "read data bit 7", "A=metal_read_data_n Y=metal_read_data"),
    ("read data register", "read data register", "D=metal_read_data"),
    ("interrupt gate", "interrupt", "A1=metal_hit_copy A2=@enable B1=@interrupt_term Y=metal_irq_n"),
    ("interrupt inverter", "interrupt", "A=metal_irq_n Y=metal_irq_next"),
    ("interrupt register", "interrupt register", "D=metal_irq_next"),
    ("bin_done repeater", "bin_done repeater", "A=@bin_done X=metal_bin_done"),
    ("event gate", "event", "A=metal_bin_done B=@exceeded Y=metal_event_n"),
    ("event inverter", "event", "A=metal_event_n Y=metal_event_local"),
    ("event repeater", "event repeater", "A=metal_event_local X=metal_event"),
    ("next state gate", "STATUS[7] next state", "A1=metal_hit_copy A2=metal_clear_n B1=metal_event Y=metal_hit_next_n"),
    ("next state inverter", "STATUS[7] next state", "A=metal_hit_next_n Y=metal_hit_next"),
    ("compare gate", "threshold compare", "Y=metal_threshold_compare"),
    ("compare repeater", "threshold compare repeater", "A=metal_threshold_compare X=@compare"),
]

# Spares are taken in this order, each group in one island. A group placed by its sources goes to the
# island nearest the cells in place that drive its inputs; the others follow the group they serve. The
# enable register sits with the enable load, which drives IRQ_ENABLE[7] and reads it back, and the hit
# register in the nearest island with a flip-flop free, which is the same island where it has two.
PLACEMENT = [
    (["enable load:mux2", "enable register:dff"], "sources"),
    (["hit register:dff"], "near enable register"),
    (["hit repeater:buf_4"], "with hit register"),
    (["enable repeater:xor2"], "with enable register"),
    (["clear:nand2"], "sources"),
    (["read decode:nand2"], "sources"),
    (["read select:nor2"], "sources"),
    (["read bit:mux2"], "sources"),
    (["read data gate:a21oi", "read data inverter:inv"], "sources"),
    (["interrupt gate:a21oi", "interrupt inverter:inv"], "sources"),
    (["bin_done repeater:buf_4"], "sources"),
    (["event gate:nand2", "event inverter:inv", "event repeater:buf_4"], "sources"),
    (["next state gate:a21oi", "next state inverter:inv"], "near hit register"),
    (["compare repeater:buf_4"], "sources"),
]

IN_PLACE = {
    "read data register": "u_core.u_registers.read_data[7]",
    "interrupt register": "u_core.u_registers.irq",
}


class Undecided(Exception):
    pass


# Liberty functions and state cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Undecided(f"{path}: {error.strerror}")
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with handle:
            for line in handle:
                words = line.strip()
                found = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", words)
                if found and cell is None:
                    cell, cell_depth = found.group(1), depth
                    cells[cell] = {"functions": {}, "state": False}
                elif cell:
                    found = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", words)
                    if found and pin is None:
                        pin, pin_depth = found.group(1), depth
                    elif re.match(r"(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", words):
                        cells[cell]["state"] = True
                    else:
                        found = re.match(r"function\s*:\s*\"([^\"]*)\"", words)
                        if found and pin:
                            cells[cell]["functions"][pin] = parse_function(found.group(1), f"{cell}/{pin}")
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    if not cells:
        raise Undecided("no cell in the Liberty files")
    return cells


def parse_function(text, where):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Undecided(f"{where}: cannot parse the function '{text}'")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1] if position[0] <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Undecided(f"{where}: cannot parse the function '{text}'")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Undecided(f"{where}: cannot parse the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = differ()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, differ())
        return node

    node = either()
    if peek() is not None:
        raise Undecided(f"{where}: cannot parse the function '{text}'")
    return node


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(pins_of(part) for part in node[1:]))


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    first, second = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


# DEF placement and connectivity
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Undecided(f"{path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;\s*$(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;\s*$(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        raise Undecided(f"{path}: no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    placed = {}
    for entry in components.group(2).split(";")[:-1]:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not found:
            raise Undecided(f"{path}: cannot parse the component '{entry.strip()[:80]}'")
        where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = (int(where.group(1)) / scale, int(where.group(2)) / scale) if where else None
        placed[found.group(1)] = (found.group(2), place)
    if len(placed) != int(components.group(1)):
        raise Undecided(f"{path}: {len(placed)} components read, the header gives {components.group(1)}")
    connections = {}
    for entry in nets.group(2).split(";")[:-1]:
        found = re.match(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*(?:\+\s*SYNTHESIZED\s*)?\))*)", entry)
        if not found:
            raise Undecided(f"{path}: cannot parse the net '{entry.strip()[:80]}'")
        connections[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)", found.group(2))
    if len(connections) != int(nets.group(1)):
        raise Undecided(f"{path}: {len(connections)} nets read, the header gives {nets.group(1)}")
    return placed, connections


class Layout:
    def __init__(self, path, cells):
        self.components, self.nets = read_def(path)
        self.cells = cells
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net
        self.registers = {}
        for instance, (master, _) in self.components.items():
            if master in cells and cells[master]["state"]:
                self.registers.setdefault(instance.split("$")[0].replace("\\", ""), []).append(instance)
        self.memo = {}

    def master(self, instance):
        if instance not in self.components:
            raise Undecided(f"no instance {instance} in the layout")
        return self.components[instance][0]

    def place(self, instance):
        place = self.components[instance][1]
        if place is None:
            raise Undecided(f"{instance} is not placed")
        return place

    def functions(self, instance):
        return self.cells.get(self.master(instance), {"functions": {}})["functions"]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]
                if instance != "PIN" and pin in self.functions(instance)]

    def loads(self, net):
        return len(self.nets[net]) - len(self.drivers(net))

    def pin_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise Undecided(f"{instance}/{pin} is on no net")
        return net

    def register(self, name):
        found = self.registers.get(name, [])
        if len(found) != 1:
            raise Undecided(f"register {name}: {len(found)} found in the layout")
        return found[0]

    def gate(self, net):
        drivers = self.drivers(net)
        if len(drivers) != 1 or self.cells[self.master(drivers[0][0])]["state"]:
            return None
        instance, pin = drivers[0]
        return instance, self.functions(instance)[pin]

    def copy_kind(self, instance):
        functions = self.functions(instance)
        if len(functions) != 1 or self.cells[self.master(instance)]["state"]:
            return None
        function = next(iter(functions.values()))
        inputs = pins_of(function)
        if len(inputs) != 1:
            return None
        return {0b10: "buffer", 0b01: "inverter"}.get(evaluate(function, {inputs.pop(): 0b10}, 0b11))

    def inputs(self, instance):
        functions = self.functions(instance)
        return [self.net_of.get((instance, pin)) for pin in sorted(set().union(*map(pins_of, functions.values())))]

    def cone(self, net):
        seen, found, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            gate = self.gate(current) if current else None
            if gate:
                found.add(gate[0])
                stack.extend(self.inputs(gate[0]))
        return found

    # truth table over the variable nets, None where the net depends on others
    def table(self, net, variables, mask):
        if net is None:
            return None
        if net in variables:
            return variables[net]
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        gate = self.gate(net)
        if gate:
            instance, function = gate
            values = {}
            for pin in pins_of(function):
                values[pin] = self.table(self.net_of.get((instance, pin)), variables, mask)
                if values[pin] is None:
                    return None
            self.memo[net] = evaluate(function, values, mask)
        return self.memo[net]

    def logic_loads(self, net):
        return {instance for instance, pin in self.nets[net]
                if instance != "PIN" and (instance, pin) not in self.drivers(net) and self.functions(instance)
                and not self.copy_kind(instance) and not self.cells[self.master(instance)]["state"]}

    def gap(self, net, point):
        return min(abs(x - point[0]) + abs(y - point[1])
                   for x, y in (self.place(instance) for instance, _ in self.nets[net] if instance != "PIN"))


def one(found, what):
    if len(found) != 1:
        listed = ", ".join(sorted(found)[:6]) if found else "none"
        raise Undecided(f"{what}: {len(found)} nets found ({listed})")
    return next(iter(found))


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def step(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def pins(role):
    return [tuple(item.split("=")) for row in CHANGE if row[0] == role for item in row[2].split()]


# decodes over the command registers
def decodes(layout):
    names = ["u_core.u_registers.command_valid", "u_core.u_registers.command_read"] + \
        [f"u_core.u_registers.command_address[{bit}]" for bit in range(ADDRESS_BITS)]
    rows = 1 << len(names)
    mask = (1 << rows) - 1
    variables, patterns = {}, []
    for index, name in enumerate(names):
        pattern = sum(1 << row for row in range(rows) if row >> index & 1)
        variables[layout.pin_net(layout.register(name), "Q")] = pattern
        patterns.append(pattern)
    valid, read, address = patterns[0], patterns[1], patterns[2:]

    def address_is(value):
        result = mask
        for bit in range(ADDRESS_BITS):
            result &= address[bit] if value >> bit & 1 else ~address[bit] & mask
        return result

    targets = {
        "status_write": valid & ~read & address_is(0x02) & mask,
        "enable_write": valid & ~read & address_is(0x03) & mask,
        "enable_write_n": ~(valid & ~read & address_is(0x03)) & mask,
        "chip_read_n": ~(valid & read) & mask,
        "upper_address": ~(address[2] | address[3] | address[4] | address[5]) & mask,
        "address_1": address[1],
        "address_0_n": ~address[0] & mask,
    }
    found = {name: set() for name in targets}
    for net in layout.nets:
        table = layout.table(net, variables, mask)
        for name, target in targets.items():
            if table == target:
                found[name].add(net)
    return found


# A write strobe may be split over buffered copies: the one whose gates reach the most bits is taken.
def strobe(layout, registers, copies, what):
    cones = [layout.cone(layout.pin_net(register, "D")) for register in registers]
    served = {net: sum(1 for cone in cones if layout.logic_loads(net) & cone) for net in copies}
    most = max(served.values(), default=0)
    if most == 0:
        raise Undecided(f"{what}: no net with its function loads a gate of the registers' next state")
    return one({net for net, count in served.items() if count == most}, f"{what}, copies serving {most} bits")


def queries(layout, fanout):
    for name in ("status", "irq_enable"):
        if f"u_core.u_registers.{name}[{EVENT_BITS}]" in layout.registers:
            raise Undecided(f"the layout already has u_core.u_registers.{name}[{EVENT_BITS}]")
    status = [layout.register(f"u_core.u_registers.status[{bit}]") for bit in range(EVENT_BITS)]
    enables = [layout.register(f"u_core.u_registers.irq_enable[{bit}]") for bit in range(EVENT_BITS)]
    found = decodes(layout)
    nets = {}

    # write strobes and read select
    nets["status_write"] = strobe(layout, status, found["status_write"], "STATUS write strobe")
    nets["enable_write"] = strobe(layout, enables, found["enable_write"], "IRQ_ENABLE write strobe")
    # a strobe with no room for the enable load's select gives way to its complement, with the load's
    # data inputs swapped
    swapped = layout.loads(nets["enable_write"]) >= fanout
    if swapped:
        nets["enable_write"] = strobe(layout, enables, found["enable_write_n"], "IRQ_ENABLE write strobe, inverted")
    nets["chip_read_n"] = one({net for net in found["chip_read_n"]
                               if layout.gate(net) and not layout.copy_kind(layout.gate(net)[0])},
                              "chip read select, low, at its gate")

    # address terms of 0x02 and 0x03
    # repair may put the term behind a buffer: the copy at the decode gates is taken
    nets["upper_address"] = one({net for net in found["upper_address"] if layout.logic_loads(net)},
                                "address bits 5 to 2 at 0, at the decode gates")
    # synthesis may join bit 1 to bits 5 to 2 a gate or more before the last, and from more than one copy:
    # the copy that loads the fan-in of the most decode gates is taken
    cones = [layout.cone(layout.pin_net(gate, next(iter(layout.functions(gate)))))
             for gate in layout.logic_loads(nets["upper_address"])]
    served = {net: sum(1 for cone in cones if layout.logic_loads(net) & cone) for net in found["address_1"]}
    most = max(served.values(), default=0)
    nets["address_1"] = one({net for net, count in served.items() if count == most and most > 0},
                            f"address bit 1 at the decode of bits 5 to 2, copies serving {most} gates")
    nets["address_0_n"] = one(found["address_0_n"], "address bit 0, inverted")

    # register pins
    nets["command_data"] = layout.pin_net(layout.register("u_core.u_registers.command_data[7]"), "Q")
    nets["read_data_term"] = layout.pin_net(layout.register(IN_PLACE["read data register"]), "D")
    nets["interrupt_term"] = layout.pin_net(layout.register(IN_PLACE["interrupt register"]), "D")
    nets["bin_done"] = layout.pin_net(layout.register("u_core.u_notch.bin_done"), "Q")
    exceeded = layout.register("u_core.u_notch.exceeded")
    nets["exceeded"] = layout.pin_net(exceeded, "Q")
    nets["compare"] = layout.pin_net(exceeded, "D")
    gate = layout.gate(nets["compare"])
    if not gate or layout.copy_kind(gate[0]):
        raise Undecided(f"{nets['compare']} on the D of {exceeded} is not driven by a logic gate")
    return nets, gate[0], swapped


# The new bits reset with the register-file registers that the change joins: of their reset nets, the
# nearest with room for both flip-flops.
def reset_net(layout, joined, point, fanout):
    room = {}
    for register in joined:
        net = layout.pin_net(register, "RESET_B")
        if layout.loads(net) + 2 <= fanout:
            room[net] = layout.gap(net, point)
    if not room:
        raise Undecided(f"no reset net of {', '.join(joined)} has room for two more loads under {fanout}")
    best = min(room.values())
    return one({net for net, gap in room.items() if gap - best < SAME_UM}, "reset net of the joined registers")


def read_spares(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise Undecided(f"{path}: {error.strerror}")
    if not rows or rows[0] != SPARE_COLUMNS:
        raise Undecided(f"{path}: not a spare list (header {','.join(SPARE_COLUMNS)})")
    spares = []
    for number, row in enumerate(rows[1:], 2):
        try:
            spare = dict(zip(SPARE_COLUMNS, row), place=(float(row[3]), float(row[4])))
        except (IndexError, ValueError):
            spare = None
        if spare is None or len(row) != len(SPARE_COLUMNS):
            raise Undecided(f"{path}:{number}: cannot parse '{','.join(row)}'")
        spares.append(spare)
    if not spares:
        raise Undecided(f"{path}: no spare cells")
    return spares


def fits(role, kind):
    return role == kind or re.fullmatch(re.escape(kind) + r"_\d+", role) is not None


def take(group, island, free):
    chosen = []
    for item in group:
        kind = item.split(":")[1]
        found = sorted(spare["instance"] for spare in free
                       if spare["island"] == island and fits(spare["role"], kind) and spare["instance"] not in chosen)
        if not found:
            return None
        chosen.append(found[0])
    return chosen


# cells in place driving a group
def sources(layout, group, nets, in_place, spares):
    spare_names = {spare["instance"] for spare in spares}
    driven = {net: in_place[role] for role in in_place for pin, net in pins(role)
              if pin in layout.functions(in_place[role])}
    found = []
    for item in group:
        role, kind = item.split(":")
        outputs = {pin for spare in spares if fits(spare["role"], kind) for pin in layout.functions(spare["instance"])}
        for pin, net in pins(role):
            if pin in outputs:
                continue
            if net.startswith("@") and net[1:] in nets:
                found += [instance for instance, _ in layout.drivers(nets[net[1:]]) if instance not in spare_names]
            elif net in driven:
                found.append(driven[net])
    return found


def place_spares(layout, spares, nets, in_place, held=frozenset(), left_out=frozenset(), fixed=None):
    free = [spare for spare in spares if spare["state"] == "free" and spare["instance"] not in held]
    by_name = {spare["instance"]: spare for spare in spares}
    placed = {}
    for index, (group, rule) in enumerate(PLACEMENT):
        if {item.split(":")[0] for item in group} & left_out:
            continue
        roles = [item.split(":")[0] for item in group]
        what = ", ".join(roles)
        if fixed is not None and not rule.startswith("with "):
            chosen = take(group, fixed[index], free)
            if not chosen:
                return None
        elif rule.startswith("with "):
            island = by_name[placed[rule[5:]]]["island"]
            chosen = take(group, island, free)
            if not chosen:
                if fixed is not None:
                    return None
                raise Undecided(f"{what}: {island}, the island of the {rule[5:]}, has no free {' '.join(group)}")
        else:
            if rule == "sources":
                found = sources(layout, group, nets, in_place, spares)
                if not found:
                    raise Undecided(f"{what}: no cell in place drives an input")
                anchor = centre([layout.place(instance) for instance in found])
            else:
                anchor = by_name[placed[rule[5:]]]["place"]
            ranked = sorted((step(anchor, by_name[chosen[0]]["place"]), island, chosen)
                            for island in sorted({spare["island"] for spare in free})
                            for chosen in [take(group, island, free)] if chosen)
            if not ranked:
                raise Undecided(f"{what}: no island has {' '.join(group)} free")
            if len(ranked) > 1 and ranked[1][0] - ranked[0][0] < SAME_UM:
                raise Undecided(f"{what}: {ranked[0][1]} and {ranked[1][1]} are equally near, "
                                f"{ranked[0][0]:.1f} and {ranked[1][0]:.1f} um")
            chosen = ranked[0][2]
        for role, instance in zip(roles, chosen):
            layout.master(instance)
            placed[role] = instance
        free = [spare for spare in free if spare["instance"] not in chosen]
    return placed


# A spare flip-flop whose reset pin is reached by a via stack from Metal5 or above cannot leave that net
# in metal alone: the stack stays with the held layers and its lower vias with it, over the pin.
def held_resets(layout, routing, spares, size):
    held = set()
    for spare in spares:
        if not fits(spare["role"], "dff") or spare["state"] != "free":
            continue
        x, y = layout.place(spare["instance"])
        net = layout.pin_net(spare["instance"], "RESET_B")
        for statement in metal_route.statements(metal_route.net_parts(routing.nets[net])[2]):
            for px, py in re.findall(r"\(\s*(\d+)\s+(\d+)[^)]*\)\s+(?:Via4|TopVia)", statement):
                if x <= int(px) / 1000.0 <= x + size[0] and y <= int(py) / 1000.0 <= y + size[1]:
                    held.add(spare["instance"])
    return held


# Copies of a net behind non-inverting buffers, nearest first in the buffer chain.
def buffered_copies(layout, net):
    copies, frontier = [], [net]
    while frontier:
        source = frontier.pop(0)
        for instance, pin in sorted(layout.nets[source]):
            if instance == "PIN" or (instance, pin) in layout.drivers(source):
                continue
            if layout.copy_kind(instance) == "buffer":
                copy = layout.pin_net(instance, next(iter(layout.functions(instance))))
                copies.append(copy)
                frontier.append(copy)
    return copies


# The bin_done register drives at 1, so its net with the repeater must stay within the reach of a
# drive-1 net: its routed wire and the step to the repeater, with room for the pins' offsets.
def within_reach(layout, routing, net, repeater, reach):
    driver = layout.drivers(net)[0][0]
    if metal_route.drive(layout.master(driver)) != 1:
        return True
    here = layout.place(repeater)
    step_um = min(step(here, layout.place(instance)) for instance, _ in layout.nets[net] if instance != "PIN")
    return metal_route.wire_length(routing.nets[net], None) + step_um <= reach - PIN_ALLOWANCE_UM


# the change table of a placement, with the nets that follow from where its flip-flops are
def change_rows(layout, nets, placed, in_place, left_out, swapped, fanout):
    nets = dict(nets)
    nets["hit"] = layout.pin_net(placed["hit register"], "Q")
    nets["enable"] = layout.pin_net(placed["enable register"], "Q")
    flops = centre([layout.place(placed["hit register"]), layout.place(placed["enable register"])])
    joined = [layout.register("u_core.u_registers.command_data[7]"), in_place["read data register"],
              in_place["interrupt register"]]
    nets["reset"] = reset_net(layout, joined, flops, fanout)
    rows = []
    for role, function, _ in CHANGE:
        if role in left_out:
            continue
        instance = placed.get(role) or in_place[role]
        inputs = dict(pins(role))
        if swapped and role == "enable load":
            inputs["A0"], inputs["A1"] = inputs["A1"], inputs["A0"]
        for pin, net in inputs.items():
            if net.startswith("@"):
                net = nets[net[1:]]
            elif net in layout.nets:
                raise Undecided(f"the new net {net} is already in the layout")
            rows.append((instance, function, pin, net))
    return nets, rows


# Wire of each net that a drive-1 cell drives after the change, as the revision's stage estimates it:
# the routed wire, and a step from each new pin to the nearest pin already on the net. Returns the
# length over the reach, summed, and the nets over it.
def overreach(layout, routing, rows, reach):
    added = {}
    for instance, _, pin, net in rows:
        added.setdefault(net, []).append((instance, pin))
    moved = {(instance, pin) for instance, _, pin, _ in rows}
    over, names = 0.0, []
    for net, new in sorted(added.items()):
        old = [(i, p) for i, p in layout.nets.get(net, []) if i != "PIN" and (i, p) not in moved]
        driver = [i for i, p in new if p in layout.functions(i)] or [i for i, p in old if p in layout.functions(i)]
        if not driver or metal_route.drive(layout.master(driver[0])) != 1:
            continue
        length = metal_route.wire_length(routing.nets[net], None) if net in routing.nets else 0.0
        reached = [layout.place(i) for i, _ in old]
        for instance, _ in new:
            here = layout.place(instance)
            if reached:
                length += min(step(here, point) for point in reached)
            reached.append(here)
        if length > reach - PIN_ALLOWANCE_UM:
            over += length - (reach - PIN_ALLOWANCE_UM)
            names.append(net)
    return over, names


# Islands near the register file are few, so the first choice of each group can leave a drive-1 net
# past its reach. Groups are then moved one at a time to the island that shortens those nets most,
# until no move helps.
def shorten(layout, routing, spares, nets, in_place, placed, held, left_out, swapped, arguments):
    by_name = {spare["instance"]: spare for spare in spares}
    movable = [index for index, (group, rule) in enumerate(PLACEMENT) if not rule.startswith("with ")
               and not {item.split(":")[0] for item in group} & left_out]
    fixed = {index: by_name[placed[PLACEMENT[index][0][0].split(":")[0]]]["island"] for index in movable}
    islands = sorted({spare["island"] for spare in spares if spare["state"] == "free"})

    def cost(assignment):
        trial = place_spares(layout, spares, nets, in_place, held, left_out, assignment)
        if trial is None:
            return None, None
        try:
            _, rows = change_rows(layout, nets, trial, in_place, left_out, swapped, arguments.fanout)
        except Undecided:
            return None, None
        return overreach(layout, routing, rows, arguments.reach)[0], trial

    best, best_placed = cost(fixed)
    if best is None:
        return placed
    places = {spare["island"]: (float(spare["x_um"]), float(spare["y_um"])) for spare in spares}
    while best > 0.0:
        trials = []
        for index in movable:
            for island in islands:
                if island != fixed[index] and step(places[fixed[index]], places[island]) <= 2 * arguments.reach:
                    trials.append({**fixed, index: island})
        for first, second in itertools.combinations(movable, 2):
            if fixed[first] != fixed[second]:
                trials.append({**fixed, first: fixed[second], second: fixed[first]})
        found = None
        for trial in trials:
            value, trial_placed = cost(trial)
            if value is not None and value < best - SAME_UM and (found is None or value < found[0]):
                found = (value, trial, trial_placed)
        if found is None:
            break
        best, fixed, best_placed = found
    return best_placed


# the nets that carry a net's value through buffers, up to its first driver that is not a buffer and
# down every buffered copy
def equivalents(layout, net):
    while True:
        driver = layout.drivers(net)
        if len(driver) != 1 or layout.copy_kind(driver[0][0]) != "buffer":
            break
        net = layout.inputs(driver[0][0])[0]
    return [net] + buffered_copies(layout, net)


# A net of the layout whose drive-1 driver cannot reach the new loads hands them to a copy of its value
# with a stronger driver and room for them, the one nearest them; without such a copy it gets a free 4x
# buffer of the island nearest its pins, and the new loads move to the buffer's output.
def repeat_far_nets(layout, routing, spares, placed, held, rows, reach, fanout):
    free = [spare for spare in spares if spare["state"] == "free" and fits(spare["role"], "buf_4")
            and spare["instance"] not in placed.values() and spare["instance"] not in held]
    repeated = []
    for net in overreach(layout, routing, rows, reach)[1]:
        if net not in layout.nets:
            continue
        moved = {(instance, pin) for instance, _, pin, _ in rows}
        new = [layout.place(instance) for instance, _, _, target in rows if target == net]
        strong = {}
        for copy in equivalents(layout, net):
            driver = layout.drivers(copy)
            if copy == net or len(driver) != 1 or metal_route.drive(layout.master(driver[0][0])) < 2:
                continue
            if layout.loads(copy) + len(new) > fanout:
                continue
            strong[copy] = sum(min(step(point, layout.place(instance)) for instance, _ in layout.nets[copy]
                                   if instance != "PIN") for point in new)
        if strong:
            copy = min(sorted(strong), key=lambda name: strong[name])
            rows = [(instance, function, pin, copy if target == net else target)
                    for instance, function, pin, target in rows]
            continue
        points = [layout.place(instance) for instance, pin in layout.nets[net]
                  if instance != "PIN" and (instance, pin) not in moved]
        ranked = sorted((min(step((float(spare["x_um"]), float(spare["y_um"])), point) for point in points),
                         spare["instance"]) for spare in free)
        if not ranked:
            break
        if len(ranked) > 1 and ranked[1][0] - ranked[0][0] < SAME_UM:
            raise Undecided(f"repeater of {net}: {ranked[0][1]} and {ranked[1][1]} are equally near")
        repeater = ranked[0][1]
        free = [spare for spare in free if spare["instance"] != repeater]
        copy = f"metal_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}_copy"
        rows = [(instance, function, pin, copy if target == net else target)
                for instance, function, pin, target in rows]
        rows += [(repeater, f"{net} repeater", "A", net), (repeater, f"{net} repeater", "X", copy)]
        repeated.append((net, repeater))
    return rows, repeated


def plan(arguments):
    layout = Layout(arguments.start, read_liberty(arguments.liberty))
    spares = read_spares(arguments.spares)
    nets, compare_gate, swapped = queries(layout, arguments.fanout)
    in_place = {role: layout.register(name) for role, name in IN_PLACE.items()}
    in_place["compare gate"] = compare_gate

    # bin_done is tapped at its register or, past the reach, at the first buffered copy within it
    routing = metal_route.Design(arguments.start)
    held = held_resets(layout, routing, spares, FLIP_FLOP_SIZE_UM)
    left_out = set()
    if metal_route.wire_length(routing.nets[nets["compare"]], None) <= COMPARE_REPEATER_UM:
        left_out = {"compare gate", "compare repeater"}
    for tap in [nets["bin_done"]] + buffered_copies(layout, nets["bin_done"]):
        nets["bin_done"] = tap
        placed = place_spares(layout, spares, nets, in_place, held, left_out)
        if within_reach(layout, routing, tap, placed["bin_done repeater"], arguments.reach):
            break
    else:
        raise Undecided(f"bin_done: no copy of it reaches an island's repeater within {arguments.reach:g} um")

    placed = shorten(layout, routing, spares, nets, in_place, placed, held, left_out, swapped, arguments)

    # the xor2 repeats its input only with its other input held low
    repeater = placed["enable repeater"]
    tie = layout.gate(layout.pin_net(repeater, "B"))
    if not tie or tie[1] != ("constant", 0):
        raise Undecided(f"{repeater}/B is not held low by a tie cell")

    nets, rows = change_rows(layout, nets, placed, in_place, left_out, swapped, arguments.fanout)
    rows, repeated = repeat_far_nets(layout, routing, spares, placed, held, rows, arguments.reach,
                                     arguments.fanout)
    over, names = overreach(layout, routing, rows, arguments.reach)
    if names:
        raise Undecided(f"no placement keeps every drive-1 net within {arguments.reach:g} um: {', '.join(names)}")
    for name, repeater in repeated:
        placed[f"{name} repeater"] = repeater

    # loads once every pin has moved
    moved = {(instance, pin): net for instance, _, pin, net in rows}
    joined_nets = sorted({net for _, _, _, net in rows if net in layout.nets})
    for net in joined_nets:
        members = {pin for pin in layout.nets[net] if moved.get(pin, net) == net}
        members |= {pin for pin, target in moved.items() if target == net}
        loads = sum(1 for instance, pin in members if instance == "PIN" or pin not in layout.functions(instance))
        if loads > arguments.fanout:
            raise Undecided(f"{net} would have {loads} loads, over {arguments.fanout}")

    with open(arguments.out + ".new", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(CHANGE_COLUMNS)
        writer.writerows(rows)
    os.replace(arguments.out + ".new", arguments.out)
    islands = {spare["island"] for spare in spares if spare["instance"] in placed.values()}
    print(f"metal plan: {len(rows)} pins, {len(placed)} spares in {len(islands)} islands, "
          f"{len(in_place)} cells in place, {len(joined_nets)} nets of the layout joined")
    for name in sorted(nets):
        print(f"  {name}: {nets[name]}")


def main():
    parser = argparse.ArgumentParser(description="Write the metal revision's change table from the late change's layout.")
    parser.add_argument("--start", required=True, help="the late change's routed DEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty with the functions of the cells")
    parser.add_argument("--spares", required=True, help="spare list of the start")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--reach", type=float, default=250.0, help="longest wire of a drive-1 net, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        plan(arguments)
    except Undecided as error:
        print(f"FAIL metal plan: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
