# ------------------------------------------------------------------------------
# stream_gds.py    routed DEF merged with cell layouts into GDS
# ------------------------------------------------------------------------------

import sys

import pya

# Given by klayout -rd: def_file, gds_file, layer_map, lef_files, cell_gds
lefs = lef_files.split()
cell_layouts = cell_gds.split()

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design_name = top.name

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The DEF reader draws each cell from its LEF view. Those views are replaced
# by the kit's own layouts, which carry the same names.
macros = set()
for path in lefs:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
used = {layout.cell(index).name for index in top.called_cells()} & macros

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_layouts:
    layout.read(path, merge)

# Cells that the design does not use come in with the libraries and leave
# again here.
for cell in list(layout.top_cells()):
    if cell.name != design_name:
        cell.prune_cell()

drawn = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
missing = sorted(used - drawn)
if missing:
    print("no layout for: " + " ".join(missing))
    sys.exit(1)

layout.write(gds_file)
print("wrote %s with %d cells" % (gds_file, layout.cells()))
