# klayout -zz -rd design=DEF -rd lefs="LEF.." -rd cells="GDS.." -rd layer_map=MAP -rd out=GDS -r flow/gds.py
import re
import sys

import klayout.db as db

lef_paths = lefs.split()
gds_paths = cells.split()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_paths
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
# Cells take their layout from the GDS files; LEF geometry would stand in only for a cell that has none
config.macro_layout_files = gds_paths
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# EVERY PLACED MACRO NEEDS A DRAWN LAYOUT
macros = set()
for path in lef_paths:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
drawn = set()
for path in gds_paths:
    source = db.Layout()
    source.read(path)
    drawn.update(cell.name for cell in source.each_cell())
placed = {layout.cell(index).name for index in top.called_cells()} & macros
missing = sorted(placed - drawn)

# Without time stamps the same layout always streams to the same bytes
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"{out}: top cell {top.name}, {len(placed)} kinds of cells placed")
if missing:
    print("cells without a drawn layout: " + " ".join(missing))
    sys.exit(1)
