import time
import pya

# klayout -zz -r fill.py -rd input=IN.gds -rd out=OUT.gds -rd seal_ring=WIDTH_UM
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
start = time.time()

# drawn shapes stay in their cells while they are sized, which keeps this fast
store = pya.DeepShapeStore()
store.threads = 4


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype, skip):
    iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
    iterator.unselect_cells(skip)
    return pya.Region(iterator, store)


# pads keep their own metal; the SRAMs too below Metal5, which their LEF leaves open
pads = [cell.cell_index() for cell in layout.each_cell()
        if cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))]
srams = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13")]
pad_area = pya.Region()
sram_area = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in pads:
        pad_area.insert(instance.bbox())
    elif instance.cell_index in srams:
        sram_area.insert(instance.bbox())
hard = pads + srams

# cell outlines: no Activ or GatPoly fill inside any placed cell
outlines = pya.Region()
for instance in top.each_inst():
    if not layout.cell(instance.cell_index).name.startswith("VIA"):
        outlines.insert(instance.bbox())
outlines.merge()

die = pya.Region(top.bbox()).sized(-um(float(seal_ring) + 5.0))
open_area = die - pad_area - sram_area
upper_area = die - pad_area

# The I/O cells draw little Metal2 (0 to 10% in most of them), and the pad ring
# is half of the die, so Metal2 missed its global minimum of 35% (32.4%) and the
# 800 um windows along the edges their 25%. Metal2 fill therefore also goes into
# the I/O cells, clear of their own Metal2, but not under the bond pads.
bond_area = pya.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("bondpad"):
        bond_area.insert(instance.bbox())
metal2_area = die - sram_area - bond_area

# metal fill by layer: squares as (pitch, side), the large ones first and the
# small ones in the gaps they leave, the space to drawn metal (the rule's
# 0.42 um, 3 um on the top metals) and the area open to it. Metal1 and Metal2
# pack their squares at the fill's own minimum space, since the partition's
# cells leave them little room: at a 1.2 um space the 800 um windows over the
# partition reached 25.1% Metal2 against a minimum of 25%, and Metal1 36.3%
# globally against 35%.
tiles = [
    ("Metal1", 8, [(4.42, 4.0), (2.02, 1.6), (1.42, 1.0)], 0.42, open_area),
    ("Metal2", 10, [(4.42, 4.0), (2.02, 1.6), (1.42, 1.0)], 0.42, metal2_area),
    ("Metal3", 30, [(5.2, 4.0), (2.44, 1.6), (1.84, 1.0)], 0.42, open_area),
    ("Metal4", 50, [(5.2, 4.0), (2.44, 1.6), (1.84, 1.0)], 0.42, open_area),
    ("Metal5", 67, [(5.2, 4.0), (2.44, 1.6), (1.84, 1.0)], 0.42, upper_area),
    ("TopMetal1", 126, [(9.0, 6.0)], 3.0, upper_area),
    ("TopMetal2", 134, [(9.0, 6.0)], 3.0, upper_area),
]


def fill(name, pitch, parts, region):
    cell = layout.create_cell(f"fill_{name}")
    for layer, width, height in parts:
        x = um((pitch - width) / 2.0)
        y = um((pitch - height) / 2.0)
        cell.shapes(layout.layer(layer, 22)).insert(pya.Box(x, y, um(pitch) - x, um(pitch) - y))
    before = top.child_instances()
    remaining = pya.Region()
    top.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), None, remaining)
    print(f"fill: {name} {top.child_instances() - before} arrays, {time.time() - start:.0f} s")
    return remaining


# A metal revision fills only the layers that it changed, and takes every other layer's fill from the
# layout that it revises, so that those masks stay as they were.
refill = globals().get("layers")
if refill:
    refill = refill.split(",")
    tiles = [tile for tile in tiles if tile[0] in refill]
    kept = pya.Layout()
    kept.read(keep)
    copies = {}
    for instance in kept.top_cell().each_inst():
        source = kept.cell(instance.cell_index)
        if not source.name.startswith("fill_") or source.name[len("fill_"):].split("_")[0] in refill:
            continue
        if source.cell_index() not in copies:
            target = layout.create_cell(source.name)
            target.copy_tree(source)
            copies[source.cell_index()] = target.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = copies[source.cell_index()]
        top.insert(array)
    print(f"fill: {', '.join(refill)} filled again, the rest taken from {keep}")

for name, layer, sizes, space, area in tiles:
    # The pads' own metal counts as drawn metal on the layers that fill beside or inside them, because
    # bond pads and I/O cells draw the upper metals up to their outlines. Where a macro's or pad's
    # shapes are left out for speed, its outline is kept at the rule's space instead: the SRAMs draw
    # Metal2 at their edges, which fill packed at the minimum space would otherwise reach.
    if area is upper_area:
        region = area - shapes(layer, 0, []).sized(um(space))
    elif area is metal2_area:
        region = area - sram_area.sized(um(space)) - shapes(layer, 0, srams).sized(um(space))
    else:
        region = area - (pad_area + sram_area).sized(um(space)) - shapes(layer, 0, hard).sized(um(space))
    for pitch, side in sizes:
        region = fill(f"{name}_{side:g}", pitch, [(layer, side, side)], region)

# Activ and GatPoly fill only outside the cells: every device layer is drawn
# inside a cell, so the outlines grown by the largest device spacing (1.1 um)
# keep it clear. Each tile is an Activ square under a GatPoly plate that
# overhangs it by 0.18 um at two ends (GFil.j).
if not refill:
    fill("Activ", 4.6, [(1, 3.4, 3.4), (5, 3.76, 3.0)], open_area - outlines.sized(um(1.1)))

layout.write(out)
