import os
import pya

# Run as: klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... -rd lyt=... -rd map_file=...
#   -rd lefs="TECH CELLS MACROS..." -rd layouts="CELLS.gds MACROS.gds..." -rd top=spa

# LAYOUTS OF THE CELLS
# Every cell and macro of the DEF is taken from the kit's GDS, never from its LEF abstract.
cell_layouts = []
for path in layouts.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)

# READ THE DEF
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(map_file)
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

# CHECKS
# A cell that kept its abstract, or an empty one, would pass unseen into the GDS.
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError("no top cell " + top)
missing = []
for cell_index in top_cell.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:10]))

# WRITE
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.name != top:
        cell.delete()
layout.write(gds_file)
print("wrote %s with %d cells" % (gds_file, layout.cells()))
