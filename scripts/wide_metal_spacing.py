#!/usr/bin/env python3
"""Wide-line spacing of one metal layer in a GDS, the kit's recommended rule TM2.bR by default.

The rule: two lines of the layer stand at least SPACE um apart where at least one of them is wider
than WIDTH um and they run side by side over more than RUN um. A line is wider than WIDTH where it
survives a shrink by WIDTH/2 and the grow back. Every pair of edges of the layer closer than SPACE
is found where one edge is a wide line's and the two face each other across the gap, projecting
on each other over more than RUN um; each merged gap is a marker.

Prints each marker with its box in um, then 'FIGURE <name> N', and exits 1 on a marker. A GDS that
can't be read, a missing top cell or an empty layer exits 2, since the rule was then not judged.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--layer", default="134/0", help="layer/datatype, TopMetal2 drawing by default")
    parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide (um)")
    parser.add_argument("--space", type=float, default=5.0, help="least space beside a wide line (um)")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run over which the rule holds (um)")
    parser.add_argument("--rule", default="TM2.bR", help="the rule's name in the messages")
    parser.add_argument("--figure", default="tm2_br_markers", help="the figure's name")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"ERROR: {args.gds} can't be read: {error}")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR: no cell {args.top} in {args.gds}")
        return 2
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    metal = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    if metal.is_empty():
        print(f"ERROR: layer {args.layer} is empty in {args.top}: the rule was not judged")
        return 2
    metal.merge()

    dbu = layout.dbu
    half = round(args.width / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    # edges of wide lines against every edge of the layer: where the two edges face each other across
    # a gap, the projection is measured along the wide line's edge
    pairs = wide.edges().separation_check(metal.edges(), round(args.space / dbu), False, db.Edges.Euclidian,
                                          None, round(args.run / dbu) + 1, None)
    markers = pairs.polygons().merged()

    print(f"{args.rule}: {args.gds} cell {args.top} layer {args.layer}: {metal.count()} polygons, "
          f"{wide.count()} wider than {args.width} um")
    for marker in sorted(markers.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)):
        box = marker.bbox()
        print(f"FAIL {args.rule}: gap {min(box.width(), box.height()) * dbu:.2f} um over "
              f"{max(box.width(), box.height()) * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f}), centre ({box.center().x * dbu:.2f}, "
              f"{box.center().y * dbu:.2f})")
    count = markers.count()
    print(f"FIGURE {args.figure} {count}")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
