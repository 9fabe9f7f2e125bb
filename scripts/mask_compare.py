#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter

import klayout.db as db

# IHP SG13G2 layer numbers, for a run without the kit's layer properties
LAYERS = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 10: "Metal2", 19: "Via1", 29: "Via2", 30: "Metal3",
          49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
          134: "TopMetal2"}
PURPOSES = {0: "drawing", 1: "label", 2: "pin", 4: "boundary", 22: "filler", 23: "nofill", 25: "text", 29: "res"}
COLUMNS = ["layer", "name", "result", "compared", "xor_um2", "xor_polygons", "texts", "allowed"]


class CompareError(Exception):
    pass


def read_names(path):
    names = {}
    if path is None:
        return names
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}")
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)(?:@\d+)?</source>", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CompareError(f"{path}: no layer with a name and a source layer/datatype")
    return names


def layer_name(names, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    if layer in LAYERS:
        return f"{LAYERS[layer]}.{PURPOSES.get(datatype, datatype)}"
    return "-"


def mask_name(names, layer):
    # the mask of a layer number is the name its layers share ahead of the purpose
    found = {name.split(".")[0] for (number, _), name in names.items() if number == layer}
    if layer in LAYERS:
        return LAYERS[layer]
    return found.pop() if len(found) == 1 else str(layer)


def allowed_layers(words, names):
    numbers = {}
    for (layer, _), name in names.items():
        numbers.setdefault(name.split(".")[0], layer)
    numbers.update({name: layer for layer, name in LAYERS.items()})
    allowed = set()
    for word in words:
        if word.isdigit():
            allowed.add(int(word))
        elif word in numbers:
            allowed.add(numbers[word])
        else:
            raise CompareError(f"allowed layer {word} is neither a layer number nor a known layer name")
    return allowed


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CompareError(f"{path}: cannot read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path}: {len(tops)} top cells, one expected")
    return layout, tops[0]


def layer_set(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def suspects(reference, revised, layers):
    """Layers that may differ when flattened, found cell by cell; every other layer is equal."""
    if reference.dbu != revised.dbu or reference.top_cell().name != revised.top_cell().name:
        return set(layers), "the database units or top cell names differ"
    found = set(layers ^ layer_set(revised)) | set(layers ^ layer_set(reference))
    state = {"layer": None}
    children = {"a": set(), "b": set()}
    cells_alone = []

    def shape(*_):
        found.add(state["layer"])

    diff = db.LayoutDiff()
    diff.on_begin_layer(lambda info, *_: state.__setitem__("layer", (info.layer, info.datatype)))
    for event in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        for side in ("a", "b"):
            getattr(diff, f"on_{event}_in_{side}_only")(shape)
    diff.on_instance_in_a_only(lambda instance, *_: children["a"].add(instance.cell_index))
    diff.on_instance_in_b_only(lambda instance, *_: children["b"].add(instance.cell_index))
    diff.on_cell_in_a_only(lambda cell: cells_alone.append(cell.name))
    diff.on_cell_in_b_only(lambda cell: cells_alone.append(cell.name))
    diff.compare(reference, revised, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)
    if cells_alone:
        return set(layers), f"{len(cells_alone)} cells are in one file only ({', '.join(sorted(cells_alone)[:3])})"

    # an instance in one file only brings every layer that its cell holds, down the hierarchy
    for side, layout in (("a", reference), ("b", revised)):
        indexes = {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
        for cell_index in children[side]:
            cell = layout.cell(cell_index)
            found |= {pair for pair, index in indexes.items() if not cell.bbox(index).empty()}
    return found & layers, None


def xor_layers(reference, revised, layers, tile_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = reference.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    results = {}
    for number, (layer, datatype) in enumerate(sorted(layers)):
        processor.input(f"a{number}", reference, reference.top_cell().cell_index(), reference.layer(layer, datatype))
        processor.input(f"b{number}", revised, revised.top_cell().cell_index(), revised.layer(layer, datatype))
        results[(layer, datatype)] = db.Region()
        processor.output(f"x{number}", results[(layer, datatype)])
        # a layout within one tile is read whole and has no _tile
        processor.queue(f"_output(x{number}, _tile ? ((a{number} ^ b{number}) & _tile) : (a{number} ^ b{number}))")
    if layers:
        try:
            processor.execute("mask comparison")
        except RuntimeError as error:
            raise CompareError(f"XOR stopped: {error}")
    for region in results.values():
        region.merge()
    return results


def text_differences(reference, revised, layer, datatype):
    def labels(layout):
        texts = db.Texts(layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype)))
        return Counter((text.string, text.x, text.y) for text in texts.each())
    first, second = labels(reference), labels(revised)
    return sum(((first - second) + (second - first)).values())


def compare(arguments):
    names = read_names(arguments.layer_names)
    allowed = allowed_layers(arguments.allow.split(",") if arguments.allow else [], names)
    reference, _ = read_layout(arguments.reference)
    revised, _ = read_layout(arguments.revised)

    layers = layer_set(reference) | layer_set(revised)
    candidates, reason = suspects(reference, revised, layers)
    if reason:
        print(f"note: {reason}, so every layer is compared flat")
    regions = xor_layers(reference, revised, candidates, arguments.tile, arguments.threads)

    rows = []
    differing = {}
    area_unit = reference.dbu * reference.dbu
    for layer, datatype in sorted(layers):
        if (layer, datatype) in candidates:
            region = regions[(layer, datatype)]
            area, polygons = region.area() * area_unit, region.count()
            texts = text_differences(reference, revised, layer, datatype)
            compared = "xor"
        else:
            area, polygons, texts, compared = 0.0, 0, 0, "cells"
        differs = polygons > 0 or texts > 0
        if differs:
            differing.setdefault(layer, []).append(f"{layer}/{datatype}")
        rows.append([f"{layer}/{datatype}", layer_name(names, layer, datatype), "differs" if differs else "equal", compared,
                     f"{area:.4f}", str(polygons), str(texts), "yes" if layer in allowed else "no"])
    return rows, differing, allowed, names


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer, flattened from their top cells.")
    parser.add_argument("reference", help="GDS of the layout as it was")
    parser.add_argument("revised", help="GDS of the revised layout")
    parser.add_argument("--allow", default="", help="comma-separated layer names or numbers that may differ, every datatype")
    parser.add_argument("--layer-names", help="the kit's KLayout layer properties, for the layers' names")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--csv", help="the same table as CSV")
    parser.add_argument("--tile", type=float, default=500.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    arguments = parser.parse_args()

    for path in (arguments.out, arguments.csv):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        rows, differing, allowed, names = compare(arguments)
    except CompareError as error:
        print(f"FAIL {error}")
        return 1

    widths = [max(len(row[column]) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    masks = [f"{mask_name(names, layer)} ({', '.join(pairs)})" for layer, pairs in sorted(differing.items())]
    outside = [mask for mask, layer in zip(masks, sorted(differing)) if layer not in allowed]
    with open(arguments.out, "w") as handle:
        handle.write(f"reference {arguments.reference}\nrevised   {arguments.revised}\n")
        handle.write(f"compared: cells, where every cell and instance that holds the layer is the same in both files, "
                     f"or xor, flattened from the top cell in tiles of {arguments.tile:g} um\n\n")
        for row in [COLUMNS] + rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        handle.write(f"\nmasks that differ: {', '.join(masks) if masks else 'none'}\n")
        handle.write(f"differing outside the allowed set: {', '.join(outside) if outside else 'none'}\n")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(COLUMNS)
            writer.writerows(rows)

    equal = sum(row[2] == "equal" for row in rows)
    print(f"masks that differ: {', '.join(masks) if masks else 'none'}")
    if outside:
        print(f"FAIL masks outside the allowed set differ: {', '.join(outside)}")
        return 1
    print(f"mask comparison {arguments.revised} against {arguments.reference}: {len(rows)} layers, {equal} equal, "
          f"{len(rows) - equal} differ, each within the allowed set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
