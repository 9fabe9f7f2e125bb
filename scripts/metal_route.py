#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

DRIVE_ONE = re.compile(r"_1$")
OUTPUT_PINS = {"X", "Y", "Q", "L_LO", "L_HI"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Failure(Exception):
    pass


# LEF: vias, layer widths and the pins of the cells that the change touches
def read_lef(paths):
    vias, widths, macros = {}, {}, {}
    for path in paths:
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name, shapes, layer = words[1], [], None
                index += 1
                while not lines[index].split()[:1] == ["END"]:
                    item = lines[index].split()
                    if item[:1] == ["LAYER"]:
                        layer = item[1]
                    elif item[:1] == ["RECT"]:
                        x1, y1, x2, y2 = (round(float(value) * 1000) for value in item[1:5])
                        shapes.append((layer, (x1, y1, x2, y2)))
                    index += 1
                vias[name] = shapes
            elif len(words) == 2 and words[0] == "LAYER":
                name = words[1]
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    item = lines[index].split()
                    if item[:1] == ["WIDTH"] and len(item) >= 2 and name not in widths:
                        widths[name] = round(float(item[1].rstrip(";")) * 1000)
                    index += 1
            elif len(words) == 2 and words[0] == "MACRO":
                name, pins, size, pin = words[1], {}, None, None
                layer = None
                index += 1
                while lines[index].split()[:2] != ["END", name]:
                    item = lines[index].split()
                    if item[:1] == ["SIZE"]:
                        size = (round(float(item[1]) * 1000), round(float(item[3]) * 1000))
                    elif item[:1] == ["PIN"]:
                        pin = item[1]
                        pins[pin] = []
                    elif item[:1] == ["OBS"]:
                        pin = None
                    elif item[:1] == ["LAYER"]:
                        layer = item[1]
                    elif item[:1] == ["RECT"] and pin is not None:
                        x1, y1, x2, y2 = (round(float(value) * 1000) for value in item[1:5])
                        pins[pin].append((layer, (x1, y1, x2, y2)))
                    index += 1
                macros[name] = (size, pins)
            index += 1
    return vias, widths, macros


def place(rect, origin, orientation, size):
    x, y = origin
    width, height = size
    x1, y1, x2, y2 = rect
    if orientation == "N":
        box = (x + x1, y + y1, x + x2, y + y2)
    elif orientation == "S":
        box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    elif orientation == "FN":
        box = (x + width - x2, y + y1, x + width - x1, y + y2)
    elif orientation == "FS":
        box = (x + x1, y + height - y2, x + x2, y + height - y1)
    else:
        raise Failure(f"orientation {orientation} is not handled")
    return box


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# DEF, with the nets kept as their text
class Design:
    def __init__(self, path):
        self.text = open(path).read()
        match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", self.text, re.S | re.M)
        if not match:
            raise Failure(f"{path}: no NETS section")
        self.before = self.text[:match.start()]
        self.after = self.text[match.end():]
        self.order, self.nets = [], {}
        for entry in re.findall(r"^ *- .*?;\n", match.group(2), re.S | re.M):
            name = entry.split()[1]
            self.order.append(name)
            self.nets[name] = entry
        if len(self.order) != int(match.group(1)):
            raise Failure(f"{path}: {len(self.order)} nets read, the header gives {match.group(1)}")
        self.components = {}
        block = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", self.text, re.S | re.M).group(1)
        for entry in block.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if found:
                self.components[found.group(1)] = (found.group(2), (int(found.group(3)), int(found.group(4))),
                                                   found.group(5))

    def write(self, path, nets, order):
        with open(path, "w") as out:
            out.write(self.before)
            out.write(f"NETS {len(order)} ;\n")
            for name in order:
                out.write(nets[name])
            out.write("END NETS\n")
            out.write(self.after)


def net_parts(entry):
    head, _, rest = entry.partition("+")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    routing = ""
    found = re.search(r"\+ ROUTED (.*?)(?:\n\s*\+ (?!ROUTED)|;\n$)", entry, re.S)
    if found:
        routing = found.group(1)
    properties = re.findall(r"\+ (USE \S+|NONDEFAULTRULE \S+)", entry)
    return pins, properties, routing


def statements(routing):
    return [part.strip() for part in re.split(r"\bNEW\b", routing) if part.strip()]


def elements(statement, vias, widths):
    tokens = re.findall(r"\(\s*[^)]*\)|RECT\s*\(\s*[^)]*\)|\S+", statement)
    layer = tokens[0]
    shapes, point = [], None
    for token in tokens[1:]:
        if token == "TAPER" or token.startswith("MASK"):
            continue
        if token.startswith("RECT"):
            dx1, dy1, dx2, dy2 = (int(value) for value in token[4:].strip(" ()").split())
            shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
        elif token.startswith("("):
            values = token.strip("() ").split()
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None and (x, y) != point:
                half = widths[layer] // 2
                grow = half if extension is None else extension
                x1, x2 = sorted((point[0], x))
                y1, y2 = sorted((point[1], y))
                if x1 == x2:
                    shapes.append((layer, (x1 - half, y1 - grow, x2 + half, y2 + grow)))
                elif y1 == y2:
                    shapes.append((layer, (x1 - grow, y1 - half, x2 + grow, y2 + half)))
                else:
                    raise Failure(f"diagonal wire in '{statement}'")
            point = (x, y)
        elif token in vias:
            for via_layer, (x1, y1, x2, y2) in vias[token]:
                shapes.append((via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
            layers = [via_layer for via_layer, _ in vias[token] if via_layer in METALS]
            layer = [name for name in layers if name != layer][0] if layer in layers else layers[-1]
        else:
            raise Failure(f"unknown token '{token}' in '{statement}'")
    return shapes


def layers_of(shapes):
    return {layer for layer, _ in shapes}


# geometry of a net: its statements, the shapes of each, and which pins each one touches
class Wiring:
    def __init__(self, entry, design, lef):
        self.vias, self.widths, self.macros = lef
        self.pins, self.properties, routing = net_parts(entry)
        self.statements = statements(routing)
        self.shapes = [elements(statement, self.vias, self.widths) for statement in self.statements]
        self.design = design

    def pin_shapes(self, instance, pin):
        if instance == "PIN":
            return []
        master, origin, orientation = self.design.components[instance]
        size, pins = self.macros[master]
        return [(layer, place(rect, origin, orientation, size)) for layer, rect in pins[pin]]

    def graph(self, pins):
        count = len(self.shapes)
        links = [set() for _ in range(count)]
        for first in range(count):
            for second in range(first + 1, count):
                if any(a == c and touch(b, d) for a, b in self.shapes[first] for c, d in self.shapes[second]
                       if a in METALS):
                    links[first].add(second)
                    links[second].add(first)
        attached = [set() for _ in range(count)]
        for number, (instance, pin) in enumerate(pins):
            for layer, rect in self.pin_shapes(instance, pin):
                for element in range(count):
                    if any(a == layer and touch(b, rect) for a, b in self.shapes[element]):
                        attached[element].add(number)
        return links, attached

    def connected(self, pins, keep):
        links, attached = self.graph(pins)
        seen, stack = set(), [element for element in keep if element < len(links)]
        for element in range(len(links)):
            if attached[element] and element not in seen and not stack:
                stack = [element]
        while stack:
            element = stack.pop()
            if element in seen:
                continue
            seen.add(element)
            stack.extend(links[element])
        reached = set()
        for element in seen:
            reached |= attached[element]
        return reached

    # drop the wiring that only leads to pins the net no longer has
    # Shapes on held layers stay, and so does the wiring below them down to the first wire, so that no
    # via is left without its landing. A kept via at the cut keeps its first wire too, for the same reason.
    def support(self, group, links, held, hinge):
        keep = {element for element in group if layers_of(self.shapes[element]) & held}
        stack = list(keep)
        if hinge is not None and (layers_of(self.shapes[hinge]) & held or self.is_via(hinge)):
            stack.append(hinge)
        while stack:
            element = stack.pop()
            for other in links[element] & group:
                if other in keep:
                    continue
                keep.add(other)
                if self.is_via(other):
                    stack.append(other)
        return keep

    def is_via(self, element):
        return any(token in self.vias for token in self.statements[element].split()[1:])

    def prune(self, kept_pins, removed_pins, held=frozenset()):
        pins = kept_pins + removed_pins
        links, attached = self.graph(pins)
        kept = set(range(len(kept_pins)))
        removed = set(range(len(kept_pins), len(pins)))
        alive = set(range(len(self.shapes)))
        routable = [pin for pin in pins if pin[0] != "PIN"]
        if self.statements and len(self.reach(links, attached, alive)) != len(routable):
            raise Failure(f"the wiring does not join all {len(routable)} pins before the change")
        alive -= {element for element in alive if attached[element] & removed and not attached[element] & kept}
        # Wiring that hangs off one element and reaches no kept pin is dead, loops of touching shapes
        # included; anything else stays as it was drawn.
        changed = True
        while changed:
            changed = False
            for hinge in [None] + sorted(alive):
                rest = alive - {hinge}
                for group in self.groups(links, rest):
                    if any(attached[element] & kept or layers_of(self.shapes[element]) & held for element in group):
                        continue
                    boundary = set().union(*(links[element] for element in group)) & alive
                    if boundary - group <= {hinge}:
                        dead = group - self.support(group, links, held, hinge)
                        if dead:
                            alive -= dead
                            changed = True
                if changed:
                    break
        left = [self.statements[element] for element in sorted(alive)]
        touched = [element for element in alive if attached[element] & removed]
        if touched:
            raise Failure(f"wiring still touches a removed pin after pruning: {self.statements[touched[0]]}")
        if alive and len(self.reach(links, attached, alive) & kept) != len([p for p in kept_pins if p[0] != "PIN"]):
            raise Failure("the pruned wiring no longer joins the kept pins")
        return left, [self.statements[element] for element in sorted(set(range(len(self.shapes))) - alive)]

    @staticmethod
    def groups(links, alive):
        pending, found = set(alive), []
        while pending:
            stack, group = [pending.pop()], set()
            while stack:
                element = stack.pop()
                group.add(element)
                for other in links[element] & pending:
                    pending.discard(other)
                    stack.append(other)
            found.append(group)
        return found

    @staticmethod
    def reach(links, attached, alive):
        pins = set()
        start = [element for element in alive if attached[element]]
        if not start:
            return pins
        seen, stack = set(), [start[0]]
        while stack:
            element = stack.pop()
            if element in seen or element not in alive:
                continue
            seen.add(element)
            pins |= attached[element]
            stack.extend(links[element])
        return pins


def cell_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def net_text(name, pins, properties, statements_kept):
    head = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
    text = head + "".join(f" + {item}" for item in properties)
    if statements_kept:
        text += "\n      + ROUTED " + "\n      NEW ".join(statements_kept)
    return text + " ;\n"


def read_change(path):
    rows = list(csv.DictReader(open(path)))
    if not rows or set(rows[0]) != {"instance", "function", "pin", "net"}:
        raise Failure(f"{path}: the columns must be instance, function, pin, net")
    return rows


def load_lef(paths):
    return read_lef(paths)


# the change on the netlist, with each net's new pins and the wiring that stays
def rewire(design, rows, lef):
    pin_net = {}
    for name in design.order:
        for pin in net_parts(design.nets[name])[0]:
            pin_net[pin] = name
    new_pins = {name: list(net_parts(design.nets[name])[0]) for name in design.order}
    created = []
    for row in rows:
        pin = (row["instance"], row["pin"])
        if row["instance"] not in design.components:
            raise Failure(f"no instance {row['instance']}")
        master = design.components[row["instance"]][0]
        if row["pin"] not in lef[2][master][1]:
            raise Failure(f"{master} has no pin {row['pin']}")
        old = pin_net.get(pin)
        if old == row["net"]:
            raise Failure(f"{row['instance']}/{row['pin']} is already on {row['net']}")
        if old is not None:
            new_pins[old].remove(pin)
        if row["net"] not in new_pins:
            new_pins[row["net"]] = []
            created.append(row["net"])
        new_pins[row["net"]].append(pin)
        pin_net[pin] = row["net"]
    return new_pins, created


def anchor(wiring, left, gained, held, design, lef):
    points = []
    for instance, pin in gained:
        for layer, rect in wiring.pin_shapes(instance, pin):
            points.append(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    best = None
    for statement in left:
        if any(token in lef[0] for token in statement.split()[1:]) or "RECT" in statement:
            continue
        for layer, rect in elements(statement, lef[0], lef[1]):
            if layer in held or layer == "Metal1":
                continue
            gap = max(rect[0] - x, 0, x - rect[2]) + max(rect[1] - y, 0, y - rect[3])
            if best is None or gap < best[0]:
                best = (gap, statement, layer, rect)
    if best is None:
        raise Failure("no kept wire below the held layers to join")
    return {"statement": best[1], "layer": best[2], "rect": best[3], "kept": left}


def drivers(pins, design):
    return [(instance, pin) for instance, pin in pins if instance != "PIN" and pin in OUTPUT_PINS]


def revise(args):
    lef = load_lef(args.lef)
    design = Design(args.start)
    rows = read_change(args.change)
    new_pins, created = rewire(design, rows, lef)
    routed, pruned, deleted, anchors = [], [], [], {}
    nets, order, report = dict(design.nets), list(design.order), []
    held_layers = set(args.held_layers.split(","))
    for name in design.order:
        old = list(net_parts(design.nets[name])[0])
        new = new_pins[name]
        if old == new:
            continue
        wiring = Wiring(design.nets[name], design, lef)
        gained = [pin for pin in new if pin not in old]
        lost = [pin for pin in old if pin not in new]
        used = set().union(*[layers_of(shapes) for shapes in wiring.shapes]) if wiring.shapes else set()
        if len(drivers(new, design)) == len(new):
            # the driver keeps its net, so that the cell stays in the netlist, but the net has no wire
            deleted.append(name)
            nets[name] = net_text(name, new, wiring.properties, [])
            report.append((name, "unloaded", len(old), len(new), len(wiring.statements), 0))
            continue
        # only the branches to the removed pins go; the rest is kept for the router to extend
        left = wiring.prune([pin for pin in new if pin in old], lost, held_layers)[0] if lost else wiring.statements
        nets[name] = net_text(name, new, wiring.properties, left)
        if gained and used & held_layers:
            # The router would route such a net anew on its layers alone. It gets the new pins and a pin
            # standing in for the kept wire nearest to them, and the rest of the wiring is held.
            anchors[name] = anchor(wiring, left, gained, held_layers, design, lef)
            routed.append(name)
            report.append((name, "joined", len(old), len(new), len(wiring.statements), len(left)))
        elif gained or not used & held_layers:
            routed.append(name)
            report.append((name, "extended", len(old), len(new), len(wiring.statements), len(left)))
        else:
            pruned.append(name)
            report.append((name, "pruned", len(old), len(new), len(wiring.statements), len(left)))
    for name in created:
        if not drivers(new_pins[name], design):
            raise Failure(f"new net {name} has no driver")
        order.append(name)
        nets[name] = net_text(name, new_pins[name], ["USE SIGNAL"], [])
        routed.append(name)
        report.append((name, "new", 0, len(new_pins[name]), 0, 0))
    for name in order:
        pins = new_pins.get(name) or net_parts(nets[name])[0]
        if len(drivers(pins, design)) > 1:
            raise Failure(f"{name} has {len(drivers(pins, design))} drivers")
    design.write(args.patched, nets, order)
    with open(args.routed_list, "w") as out:
        out.write("\n".join(routed) + "\n")
    with open(args.report, "w") as out:
        out.write("net,action,pins_before,pins_after,statements_before,statements_after\n")
        for line in report:
            out.write(",".join(str(value) for value in line) + "\n")
    scratch(design, nets, order, routed, anchors, new_pins, lef, args)
    print(f"metal revision: {len(routed)} nets to route ({len(created)} new), {len(pruned)} pruned, "
          f"{len(deleted)} left without loads")


# The router's session holds every other net as blockages around the nets to route, and has no net but these.
def scratch(design, nets, order, routed, anchors, new_pins, lef, args):
    vias, widths, macros = lef
    boxes, session = [], {}
    for name in routed:
        if name in anchors:
            old = set(net_parts(design.nets[name])[0])
            pins = [pin for pin in new_pins[name] if pin not in old] + [(f"metal_anchor_{cell_name(name)}", "A")]
            session[name] = net_text(name, pins, ["USE SIGNAL"], [])
        else:
            session[name] = nets[name]
    for name in routed:
        points = []
        for instance, pin in net_parts(nets[name])[0]:
            master, origin, orientation = design.components[instance]
            size, pins = macros[master]
            for layer, rect in pins[pin]:
                points.append(place(rect, origin, orientation, size))
        margin = args.margin * 1000
        boxes.append((min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
                      max(p[2] for p in points) + margin, max(p[3] for p in points) + margin))
    with open(args.boxes, "w") as out:
        for box in boxes:
            out.write(" ".join(str(int(value)) for value in box) + "\n")
    blockages = []
    for name in order:
        if name in routed and name not in anchors:
            continue
        _, _, routing = net_parts(nets[name])
        for statement in statements(routing):
            if name in anchors and statement == anchors[name]["statement"]:
                continue
            for layer, rect in elements(statement, vias, widths):
                if any(touch(rect, box) for box in boxes):
                    blockages.append((layer, rect))
    text = design.before
    found = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.S | re.M)
    lines = [f"    - LAYER {layer} RECT ( {r[0]} {r[1]} ) ( {r[2]} {r[3]} ) ;\n" for layer, r in blockages]
    if found:
        count = int(found.group(1)) + len(lines)
        text = text[:found.start()] + f"BLOCKAGES {count} ;\n" + found.group(2) + "".join(lines) + \
            "END BLOCKAGES\n" + text[found.end():]
    else:
        raise Failure("the start DEF has no BLOCKAGES section to extend")
    # each anchor is a cell of its own whose one pin is the kept wire
    with open(args.anchor_lef, "w") as out:
        out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n")
        for name in anchors:
            x1, y1, x2, y2 = anchors[name]["rect"]
            out.write(f"MACRO metal_anchor_{cell_name(name)}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                      f"  SIZE {(x2 - x1) / 1000:.3f} BY {(y2 - y1) / 1000:.3f} ;\n"
                      f"  PIN A\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n"
                      f"      LAYER {anchors[name]['layer']} ;\n"
                      f"        RECT 0 0 {(x2 - x1) / 1000:.3f} {(y2 - y1) / 1000:.3f} ;\n"
                      f"    END\n  END A\nEND metal_anchor_{cell_name(name)}\n")
        out.write("END LIBRARY\n")
    found = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    lines = [f"    - metal_anchor_{cell_name(name)} metal_anchor_{cell_name(name)} + FIXED ( {anchors[name]['rect'][0]} "
             f"{anchors[name]['rect'][1]} ) N ;\n" for name in anchors]
    text = text[:found.start()] + f"COMPONENTS {int(found.group(1)) + len(lines)} ;\n" + "".join(lines) + \
        text[found.end():]
    with open(args.scratch, "w") as out:
        out.write(text)
        out.write(f"NETS {len(routed)} ;\n")
        for name in routed:
            out.write(session[name])
        out.write("END NETS\n")
        out.write(design.after)
    print(f"metal revision: router's session holds {len(blockages)} blockage shapes in {len(boxes)} net boxes")


# the router's wiring of the changed nets goes into the revised DEF; every other net must stay as it was
def splice(args):
    lef = load_lef(args.lef)
    boxes = [tuple(int(value) for value in line.split()) for line in open(args.boxes) if line.strip()]
    patched = Design(args.patched)
    routed = Design(args.routed)
    names = [line.strip() for line in open(args.routed_list) if line.strip()]
    nets = dict(patched.nets)
    for name in names:
        if name not in routed.nets:
            raise Failure(f"the router's DEF has no net {name}")
        before, properties, kept = net_parts(patched.nets[name])
        after, _, routing = net_parts(routed.nets[name])
        if "+ ROUTED" not in routed.nets[name]:
            raise Failure(f"{name} was not routed")
        if any(instance.startswith("metal_anchor_") for instance, _ in after):
            joined = [pin for pin in after if not pin[0].startswith("metal_anchor_")]
            if not set(joined) <= set(before):
                raise Failure(f"{name}: the router's DEF has other pins")
            nets[name] = net_text(name, before, properties, statements(kept) + statements(routing))
        elif sorted(before) != sorted(after):
            raise Failure(f"{name}: the router's DEF has other pins")
        else:
            nets[name] = routed.nets[name]
        wiring = Wiring(nets[name], patched, lef)
        # every new shape must lie where the session held the other nets' wiring
        for statement in statements(net_parts(routed.nets[name])[2]):
            for layer, rect in elements(statement, lef[0], lef[1]):
                if not any(box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]
                           for box in boxes):
                    raise Failure(f"{name}: wiring at ({rect[0] / 1000:.2f}, {rect[1] / 1000:.2f}) um on {layer} "
                                  "lies outside the area whose wiring the router saw")
        links, attached = wiring.graph(wiring.pins)
        reached = wiring.reach(links, attached, set(range(len(wiring.statements))))
        if len(reached) != len(wiring.pins):
            raise Failure(f"{name}: the router's wiring joins {len(reached)} of {len(wiring.pins)} pins")
    patched.write(args.out, nets, patched.order)
    print(f"metal revision: {len(names)} routed nets spliced into {args.out}")


# nets compared with the start: every net outside the change list keeps its text
def compare(args):
    start = Design(args.start)
    final = Design(args.final)
    allowed = {line.split(",")[0] for line in open(args.report).read().splitlines()[1:] if line}
    differ, missing = [], []
    for name in start.order:
        if name not in final.nets:
            missing.append(name)
        elif final.nets[name] != start.nets[name]:
            differ.append(name)
    outside = [name for name in differ + missing if name not in allowed]
    lef = load_lef(args.lef)
    held = set(args.held_layers.split(","))
    def held_statements(design, name):
        if name not in design.nets:
            return []
        found = [statement for statement in statements(net_parts(design.nets[name])[2])
                 if layers_of(elements(statement, lef[0], lef[1])) & held]
        return sorted(found)
    moved = [name for name in differ + missing if held_statements(start, name) != held_statements(final, name)]
    added = [name for name in final.order if name not in start.nets]
    with open(args.out, "w") as out:
        out.write(f"nets in the start: {len(start.order)}\nnets in the revision: {len(final.order)}\n")
        out.write(f"nets changed: {len(differ)}\nnets removed: {len(missing)}\nnets added: {len(added)}\n")
        out.write(f"nets changed outside the change list: {len(outside)}\n")
        out.write(f"nets whose wiring on {args.held_layers} changed: {len(moved)}\n")
        for name in outside:
            out.write(f"FAIL {name} changed but is not in the change list\n")
        for name in moved:
            out.write(f"FAIL {name} changed its wiring on a held layer\n")
    print(open(args.out).read(), end="")
    if outside or moved:
        raise Failure(f"{len(outside)} nets outside the change list and {len(moved)} on held layers differ")


def wire_length(entry, lef):
    total = 0
    for statement in statements(net_parts(entry)[2]):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", statement.split("RECT")[0])
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total / 1000.0


def drive(master):
    found = re.search(r"_(\d+)$", master)
    return int(found.group(1)) if found else 0


# The plan, made before routing from the spare list and the pin places: what each spare becomes, and for
# each net that changes its driver's strength, its loads and an estimate of its wire.
def plan(args):
    lef = load_lef(args.lef)
    design = Design(args.start)
    rows = read_change(args.change)
    spares = {row["instance"]: row for row in csv.DictReader(open(args.spares))}
    new_pins, created = rewire(design, rows, lef)
    final = Design(args.final) if args.final else None
    failures = []

    def centre(instance, pin):
        master, origin, orientation = design.components[instance]
        size, pins = lef[2][master]
        boxes = [place(rect, origin, orientation, size) for layer, rect in pins[pin]]
        return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2000.0,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2000.0)

    nets = sorted({row["net"] for row in rows} | {name for name in design.order
                   if name in new_pins and list(net_parts(design.nets[name])[0]) != new_pins[name]})
    table = []
    for name in nets:
        pins = new_pins[name]
        old = list(net_parts(design.nets[name])[0]) if name in design.nets else []
        sources = drivers(pins, design)
        if not sources:
            continue
        master = design.components[sources[0][0]][0]
        length = wire_length(design.nets[name], lef) if name in design.nets else 0.0
        reached = [centre(*pin) for pin in pins if pin in old and pin[0] != "PIN"]
        for pin in pins:
            if pin in old:
                continue
            here = centre(*pin)
            if reached:
                length += min(abs(here[0] - x) + abs(here[1] - y) for x, y in reached)
            reached.append(here)
        loads = len(pins) - len(sources)
        routed = wire_length(final.nets[name], lef) if final and name in final.nets else None
        verdict = "ok"
        if drive(master) == 1 and length > args.reach:
            verdict = f"FAIL over {args.reach:g} um for a drive-1 driver"
        if loads > args.fanout:
            verdict = f"FAIL {loads} loads over {args.fanout}"
        if verdict != "ok":
            failures.append(f"{name}: {verdict[len('FAIL '):]}")
        table.append((name, sources[0][0], master, len(old) - len(drivers(old, design)) if old else 0, loads,
                       f"{length:.0f}", "" if routed is None else f"{routed:.0f}", verdict))
    for name in design.order:
        if re.search(r"_tie_\d+_net$", name) and name in new_pins:
            loads = len(new_pins[name]) - len(drivers(new_pins[name], design))
            if loads > args.fanout:
                failures.append(f"{name}: {loads} tie loads over {args.fanout}")
    with open(args.nets_out, "w") as out:
        out.write("net,driver,driver_cell,loads_before,loads_after,estimated_um,routed_um,check\n")
        for line in table:
            out.write(",".join(str(value) for value in line) + "\n")
    by_instance = {}
    for row in rows:
        by_instance.setdefault(row["instance"], []).append(row)
    with open(args.cells_out, "w") as out:
        out.write("instance,island,cell,function,inputs,outputs\n")
        for instance, items in by_instance.items():
            master = design.components[instance][0]
            if instance.startswith("spare_"):
                if instance not in spares or spares[instance]["state"] != "free":
                    failures.append(f"{instance} is not a free spare of the start")
                island = spares.get(instance, {}).get("island", "")
            else:
                island = "(in place)"
            inputs = " ".join(f"{row['pin']}={row['net']}" for row in items if row["pin"] not in OUTPUT_PINS)
            outputs = " ".join(f"{row['pin']}={row['net']}" for row in items if row["pin"] in OUTPUT_PINS)
            out.write(f"{instance},{island},{master},{items[0]['function']},{inputs},{outputs}\n")
    print(f"metal plan: {len(by_instance)} cells, {len(table)} nets, {len(failures)} failures")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        raise Failure("the plan breaks a limit")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("revise")
    step.add_argument("--start", required=True)
    step.add_argument("--change", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--held-layers", default="Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2")
    step.add_argument("--margin", type=float, default=200.0)
    step.add_argument("--boxes", required=True)
    step.add_argument("--patched", required=True)
    step.add_argument("--scratch", required=True)
    step.add_argument("--anchor-lef", required=True)
    step.add_argument("--routed-list", required=True)
    step.add_argument("--report", required=True)
    step = sub.add_parser("splice")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--routed-list", required=True)
    step.add_argument("--boxes", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step = sub.add_parser("compare")
    step.add_argument("--start", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--held-layers", default="Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2")
    step.add_argument("--out", required=True)
    step = sub.add_parser("plan")
    step.add_argument("--start", required=True)
    step.add_argument("--change", required=True)
    step.add_argument("--spares", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--final")
    step.add_argument("--reach", type=float, default=250.0)
    step.add_argument("--fanout", type=int, default=8)
    step.add_argument("--cells-out", required=True)
    step.add_argument("--nets-out", required=True)
    args = parser.parse_args()
    try:
        {"revise": revise, "splice": splice, "compare": compare, "plan": plan}[args.step](args)
    except Failure as failure:
        print(f"FAIL metal revision: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
