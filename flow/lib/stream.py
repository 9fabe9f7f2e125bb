import sys
import pya

# klayout -zz -r stream.py -rd def=D -rd lefs="L ..." -rd gds="G ..." -rd tech=T.lyt -rd map=M -rd out=O
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False

# masters stay empty under the DEF and take their drawn views from the GDS
# files; a master that is already drawn keeps its first view
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
views = pya.LoadLayoutOptions()
views.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in gds.split():
    layout.read(name, views)

# every placed master needs a drawn view; an empty one means a missing GDS
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA") and cell.is_empty():
        empty.append(cell.name)
if empty:
    print("stream: masters without a drawn view: " + " ".join(sorted(empty)))
    sys.exit(1)

# the libraries' own top cells go, with their subcells that the design does not use: deleting them
# with all subcells took the pads out of the design too
extra = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in extra:
    layout.prune_cell(index, -1)

layout.write(out)
print(f"stream: {top.name} with {len(list(top.each_child_cell()))} masters to {out}")
