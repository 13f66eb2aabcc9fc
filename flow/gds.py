"""GDS merge of a routed level: its DEF with the layouts of the cells and blocks it places."""

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
technology_file = os.environ["GDS_TECH"]
lef_files = os.environ["GDS_LEFS"].split()
cell_layouts = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Stream in
# Cells are read from the DEF as empty shells, which the cell layouts fill afterwards, so
# that every instance carries the library's own layout and not its LEF abstract.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_placement_blockages = False
config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A block's GDS brings its own copies of the library cells, which must not be added a
# second time to those already read.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in cell_layouts:
    layout.read(path, cell_options)

# Unused library cells
for cell in list(layout.top_cells()):
    if cell.name != top.name:
        layout.delete_cell_rec(cell.cell_index())

# Empty cells
# A cell that is still empty has no layout in the files given, which only the SRAMs may lack.
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty()
)
missing = [name for name in empty if not allow_empty.search(name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")

# Pin shapes onto metal
# The DEF's pins land on the pin datatype alone, and a wire of the level above that ends
# on a pin would then stop short of metal. We copy each pin shape of the design's own cell
# onto the drawn layer of its metal.
text = open(technology_file).read()
drawn = {name: (int(layer), int(datatype))
         for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}
pins = {name: (int(layer), int(datatype))
        for name, layer, datatype in re.findall(r"'(\w+)\.PIN : (\d+)/(\d+)'", text)}
copied = 0
for name, pin in pins.items():
    if name not in drawn:
        continue
    source = layout.find_layer(*pin)
    if source is None:
        continue
    target = layout.layer(*drawn[name])
    for shape in top.shapes(source).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
        top.shapes(target).insert(shape)
        copied += 1

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(empty)} cells without layout, {copied} pin shapes copied")
