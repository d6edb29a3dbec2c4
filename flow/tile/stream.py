# ------------------------------------------------------------------------------
# stream.py : tile GDS from its DEF and the cells' layouts
# ------------------------------------------------------------------------------
# Run as: klayout -zz -r stream.py -rd layout_def=IN.def -rd layout_gds=OUT.gds -rd top=NAME
#           -rd tech=PLATFORM.lyt -rd lefs="TECH.lef CELLS.lef ..."
#           -rd layouts="CELLS.gds ..." [-rd allow_empty="PATTERN ..."]
# The globals layout_def, layout_gds, top, tech, lefs and layouts come from -rd.
# Cells that match allow_empty may stay without a layout.

import fnmatch
import sys

import pya

# ------------------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------------------
# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEFs are named here in full instead.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Each cell is taken from its drawn layout, never from the LEF outline, and
# stays an instance in the top cell.
lefdef.macro_layout_files = layouts.split()
lefdef.macro_resolution_mode = 2

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream.py: {layout_def} holds no cell {top}")

allowed = globals().get("allow_empty", "").split()
empty = [layout.cell(index).name for index in top_cell.each_child_cell()
         if layout.cell(index).is_empty()
         and not any(fnmatch.fnmatch(layout.cell(index).name, pattern) for pattern in allowed)]
if empty:
    sys.exit(f"stream.py: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top_cell.cell_index())
layout.write(layout_gds, save)
print(f"stream.py: {layout_gds} with {top_cell.child_instances()} instances")
