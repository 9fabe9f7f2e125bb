#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 50.0
SLACK = 0.005
VIA_REACH = 5.0


def read_tech(path):
    """Layer order, kind and DC current limit (mA per um of width, or per cut) from the technology LEF."""
    layers = []
    limits = {}
    vias = {}
    name = None
    kind = None
    via = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and via is None and name is None and len(words) == 2:
            name = words[1]
        elif name and words[0] == "TYPE":
            kind = words[1]
            layers.append((name, kind))
        elif name and words[0] == "DCCURRENTDENSITY":
            if len(words) >= 3 and words[1] == "AVERAGE" and re.fullmatch(r"[\d.]+", words[2]):
                limits[name] = float(words[2])
            else:
                raise ValueError(f"{path}: only a single DCCURRENTDENSITY AVERAGE value is read, not '{line.strip()}'")
        elif name and words[:2] == ["END", name]:
            name = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {"cuts": defaultdict(list)}
            current = None
        elif via and words[0] == "LAYER":
            current = words[1]
        elif via and words[0] == "RECT" and current:
            x0, y0, x1, y1 = map(float, words[1:5])
            vias[via]["cuts"][current].append((x0, y0, x1, y1))
        elif via and words[:2] == ["END", via]:
            via = None
    return layers, limits, vias


def def_blocks(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not found:
        raise ValueError(f"no {section} section in the DEF")
    return [block.strip() for block in re.split(r"^\s*- ", found.group(1), flags=re.M) if block.strip()]


def read_def_vias(text, scale, tech_vias, kinds):
    vias = {}
    for name, shapes in tech_vias.items():
        vias[name] = {"cuts": {layer: rects for layer, rects in shapes["cuts"].items() if kinds.get(layer) == "CUT"},
                      "metals": {layer: rects for layer, rects in shapes["cuts"].items() if kinds.get(layer) == "ROUTING"}}
    found = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not found:
        return vias
    for block in def_blocks(text, "VIAS"):
        words = block.replace(";", " ").split()
        name = words[0]
        fields = {}
        index = 1
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                values = []
                index += 2
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                fields.setdefault(key, []).append(values)
            else:
                index += 1
        cuts = defaultdict(list)
        metals = defaultdict(list)
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                raise ValueError(f"via {name}: cut patterns are not read")
            bottom, cut, top = fields["LAYERS"][0]
            size_x, size_y = (float(value) / scale for value in fields["CUTSIZE"][0])
            space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"][0])
            rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            origin_x, origin_y = (float(value) / scale for value in fields.get("ORIGIN", [["0", "0"]])[0])
            width = columns * size_x + (columns - 1) * space_x
            height = rows * size_y + (rows - 1) * space_y
            enclosure = [float(value) / scale for value in fields.get("ENCLOSURE", [["0", "0", "0", "0"]])[0]]
            for layer, (dx, dy) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                metals[layer].append((origin_x - width / 2 - dx, origin_y - height / 2 - dy,
                                      origin_x + width / 2 + dx, origin_y + height / 2 + dy))
            for row in range(rows):
                for column in range(columns):
                    x0 = origin_x - width / 2 + column * (size_x + space_x)
                    y0 = origin_y - height / 2 + row * (size_y + space_y)
                    cuts[cut].append((x0, y0, x0 + size_x, y0 + size_y))
        for values in fields.get("RECT", []):
            layer = values[0]
            numbers = [float(value) / scale for value in values[1:] if value not in "()"]
            if kinds.get(layer) == "CUT":
                cuts[layer].append(tuple(numbers[:4]))
            elif kinds.get(layer) == "ROUTING":
                metals[layer].append(tuple(numbers[:4]))
        if "POLYGON" in fields:
            raise ValueError(f"via {name}: polygons are not read")
        vias[name] = {"cuts": dict(cuts), "metals": dict(metals)}
    return vias


def read_pin_shapes(paths):
    """Pin rectangles of every macro, by pin name, in the macro's own frame."""
    masters = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "pins": defaultdict(list)}
            elif macro and words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin, layer = words[1], None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and layer and words[0] == "RECT":
                numbers = [float(value) for value in words[1:] if value not in ("MASK",)][-4:]
                masters[macro]["pins"][pin].append((layer, tuple(numbers)))
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return masters


def place(box, size, orient, origin):
    width, height = size
    points = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        points.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    xs = [point[0] + origin[0] for point in points]
    ys = [point[1] + origin[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[i, j].append((box, item))

    def near(self, x, y):
        return self.buckets.get((int(x // BUCKET), int(y // BUCKET)), [])


def inside(box, x, y, margin=SLACK):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def read_net(text, net, scale, vias, kinds, masters, components):
    """Wire and pin rectangles by routing layer and via cut arrays by cut layer of one special net."""
    blocks = [block for block in def_blocks(text, "SPECIALNETS") if block.split()[0] == net]
    if not blocks:
        raise ValueError(f"no special net {net} in the DEF")
    wires = defaultdict(Index)
    cuts = defaultdict(Index)
    counts = {"wires": 0, "vias": 0, "pins": 0}
    tokens = re.findall(r"\(|\)|[^\s()]+", blocks[0])

    # the net's own ports
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for block in (def_blocks(text, "PINS") if pins else []):
        if not re.search(r"\+ NET " + re.escape(net) + r"\b", block):
            continue
        for port in re.split(r"\+ PORT\b", block):
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                continue
            origin = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                points = [turn[placed.group(3)](int(corners[i]) / scale, int(corners[i + 1]) / scale) for i in (0, 2)]
                box = (origin[0] + min(p[0] for p in points), origin[1] + min(p[1] for p in points),
                       origin[0] + max(p[0] for p in points), origin[1] + max(p[1] for p in points))
                wires[layer].add(box, "pin")
                counts["pins"] += 1

    # pins named in the net's connections, on every instance for a * entry
    header = blocks[0].split("+")[0]
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
        if instance == "PIN":
            continue
        chosen = components if instance == "*" else [entry for entry in components if entry[0] == instance.replace("\\", "")]
        for _, master, origin, orient in chosen:
            shapes = masters.get(master)
            if not shapes or pin not in shapes["pins"]:
                continue
            for layer, box in shapes["pins"][pin]:
                placed = place(box, shapes["size"], orient, origin)
                wires[layer].add(placed, "pin")
                counts["pins"] += 1
    index = 0
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
            layer = tokens[index + 1]
            width = float(tokens[index + 2]) / scale
            index += 3
            point = None
            while index < len(tokens) and tokens[index] not in ("NEW", ";") and not (
                    tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "USE", "SOURCE", "WEIGHT", "PROPERTY")):
                token = tokens[index]
                if token == "+":
                    index += 3 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = point[0] if values[0] == "*" else float(values[0]) / scale
                    y = point[1] if values[1] == "*" else float(values[1]) / scale
                    if point is not None:
                        half = width / 2
                        box = (min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half)
                        if point[1] == y and point[0] != x:
                            box = (min(point[0], x), y - half, max(point[0], x), y + half)
                        elif point[0] == x and point[1] != y:
                            box = (x - half, min(point[1], y), x + half, max(point[1], y))
                        wires[layer].add(box, "wire")
                        counts["wires"] += 1
                    point = (x, y)
                    index = close + 1
                    continue
                if token in vias and point is not None:
                    for cut, rects in vias[token]["cuts"].items():
                        box = (point[0] + min(r[0] for r in rects), point[1] + min(r[1] for r in rects),
                               point[0] + max(r[2] for r in rects), point[1] + max(r[3] for r in rects))
                        cuts[cut].add(box, (box, len(rects)))
                    for layer, rects in vias[token]["metals"].items():
                        for rect in rects:
                            box = (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3])
                            wires[layer].add(box, "wire")
                    counts["vias"] += 1
                elif re.fullmatch(r"[A-Za-z_]\w*", token) and kinds.get(token) is None and token not in (
                        "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "PADRING", "BLOCKRING", "IOWIRE", "DRCFILL", "FILLWIRE"):
                    raise ValueError(f"{net}: unknown via {token}")
                index += 1
        elif tokens[index] == "RECT" and index > 0 and tokens[index - 1] == "+":
            layer = tokens[index + 1]
            numbers = [float(value) / scale for value in tokens[index + 2:index + 10] if value not in "()"]
            box = tuple(numbers[:4])
            wires[layer].add(box, "wire")
            counts["wires"] += 1
            index += 8
        elif tokens[index] == "POLYGON" and index > 0 and tokens[index - 1] == "+":
            raise ValueError(f"{net}: polygons are not read")
        else:
            index += 1
    return wires, cuts, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, pad and macro LEF files, for their pin shapes")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    ir = Path(args.ir)
    files = sorted(ir.glob("*.current.csv")) if ir.is_dir() else []
    if not files:
        print(f"FAIL no current files (NET.current.csv) under {ir}; the sign-off ir check has not run on this layout")
        return 1

    layers, limits, tech_vias = read_tech(args.tech_lef)
    kinds = dict(layers)
    order = [name for name, _ in layers]
    text = open(args.layout).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{args.layout}: no UNITS line")
    scale = float(units.group(1))
    vias = read_def_vias(text, scale, tech_vias, kinds)
    masters = read_pin_shapes(args.lef)
    components = []
    for block in def_blocks(text, "COMPONENTS"):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if placed:
            name, master = block.split()[:2]
            components.append((name.replace("\\", ""), master,
                               (int(placed.group(1)) / scale, int(placed.group(2)) / scale), placed.group(3)))

    failures = 0
    worst_all = 0.0
    worst_pins = 0.0
    for path in files:
        net = path.name[:-len(".current.csv")]
        wires, cuts, counts = read_net(text, net, scale, vias, kinds, masters, components)
        worst = {}
        unmatched = []
        shares = defaultdict(int)
        pending = []
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                raise ValueError(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) != 7:
                    raise ValueError(f"{path}:{number}: {len(row)} fields")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                milliamps = abs(float(row[6])) * 1e3
                rows += 1
                if layer0 == layer1:
                    if layer0 not in limits:
                        raise ValueError(f"{path}:{number}: no current limit for {layer0}")
                    widths = {"wire": [], "pin": []}
                    for box, kind in wires[layer0].near(x0, y0):
                        if inside(box, x0, y0) and inside(box, x1, y1):
                            if abs(y0 - y1) <= SLACK and abs(x0 - x1) > SLACK:
                                widths[kind].append(box[3] - box[1])
                            elif abs(x0 - x1) <= SLACK and abs(y0 - y1) > SLACK:
                                widths[kind].append(box[2] - box[0])
                            else:
                                widths[kind].append(min(box[2] - box[0], box[3] - box[1]))
                    kind = "wire" if widths["wire"] else "pin"
                    widths = widths[kind]
                    if not widths:
                        ends = [[box for box, _ in wires[layer0].near(x, y) if inside(box, x, y)] for x, y in ((x0, y0), (x1, y1))]
                        if all(ends):
                            widths = [min(min(min(box[2] - box[0], box[3] - box[1]) for box in end) for end in ends)]
                    if not widths:
                        unmatched.append(number)
                        continue
                    where, amount = layer0, milliamps / max(widths)
                    if kind == "pin":
                        where = f"{layer0} pins"
                else:
                    low, high = sorted((order.index(layer0), order.index(layer1)))
                    between = [name for name in order[low + 1:high] if kinds[name] == "CUT"]
                    if len(between) != 1 or between[0] not in limits:
                        raise ValueError(f"{path}:{number}: no single cut layer with a limit between {layer0} and {layer1}")
                    where = between[0]
                    kind = "via"
                    found = []
                    for x, y in ((x0, y0), (x1, y1)):
                        for box, item in cuts[where].near(x, y):
                            found.append((distance(box, x, y), item))
                    found = [entry for entry in found if entry[0] <= VIA_REACH]
                    if not found:
                        unmatched.append(number)
                        continue
                    array = min(found)[1]
                    shares[array] += 1
                    pending.append((where, milliamps, array, number, row))
                    continue
                ratio = amount / limits[where.split()[0]]
                if ratio > worst.get(where, (0.0,))[0]:
                    worst[where] = (ratio, amount, number, row)
        # the solver splits a wide via array into several resistors, so each is given an equal share of its cuts
        for where, milliamps, array, number, row in pending:
            amount = milliamps * shares[array] / array[1]
            ratio = amount / limits[where]
            if ratio > worst.get(where, (0.0,))[0]:
                worst[where] = (ratio, amount, number, row)
        print(f"{net}: {rows} segments, {counts['wires']} wires, {counts['vias']} vias and {counts['pins']} pin shapes in the layout")
        for where in [name for layer in order for name in (layer, f"{layer} pins")]:
            if where in worst:
                ratio, amount, number, row = worst[where]
                layer = where.split()[0]
                unit = "mA per cut" if kinds[layer] == "CUT" else "mA/um"
                print(f"  {where:15s} worst {amount:.4f} {unit} against {limits[layer]:g} ({100 * ratio:.1f}%), "
                      f"line {number}: {','.join(row[:6])}")
                # cell pins are the library's own metal, so they are shown and not judged
                if where.endswith("pins"):
                    worst_pins = max(worst_pins, ratio)
                    continue
                worst_all = max(worst_all, ratio)
                if ratio > 1.0:
                    print(f"FAIL {net} {where}: {amount:.4f} {unit} exceeds {limits[layer]:g}")
                    failures += 1
        if unmatched:
            print(f"FAIL {net}: {len(unmatched)} segments match no wire or via of the layout (lines {', '.join(map(str, unmatched[:5]))})")
            failures += 1
        if rows == 0:
            print(f"FAIL {net}: no segments in {path}")
            failures += 1

    print(f"FIGURE em_current_density{args.label}_pct {100 * worst_all:.1f}")
    print(f"cell pin metal, not judged: worst {100 * worst_pins:.1f}% of the layer's limit")
    if failures:
        print(f"{failures} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
