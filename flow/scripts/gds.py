# Stream the final DEF with the kit's cell and SRAM layouts into one GDS
#
# klayout -zz -r flow/scripts/gds.py -rd lyt=TECH.lyt -rd lefs="..." \
#     -rd layouts="..." -rd def_file=FINAL.def -rd gds_file=OUT.gds \
#     -rd empty_ok=REGEXP

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology's LEF and map paths would count from the DEF's folder, so
# both are given in full.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), lefdef.map_file)
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells of the kit's layouts
library_cells = set()
for path in layouts.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

# Abstracts from the LEF are emptied, then filled from the layouts. Vias of
# the DEF are cells of their own and stay as drawn.
allowed_empty = re.compile(empty_ok) if empty_ok else None
abstracts = []
missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.name in library_cells:
        abstracts.append(child.name)
        child.clear()
    elif not child.name.startswith("VIA_"):
        missing.append(child.name)
if missing:
    print("gds: no layout for %s" % ", ".join(sorted(missing)))
    sys.exit(1)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in layouts.split():
    layout.read(path, merge)

# Library cells that nothing uses
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = [name for name in abstracts
         if layout.cell(name).is_empty() and not (allowed_empty and allowed_empty.fullmatch(name))]
if empty:
    print("gds: empty layout for %s" % ", ".join(sorted(empty)))
    sys.exit(1)

# KLayout ends with 0 after an exception in a script, so a failed write is
# caught here.
try:
    layout.write(gds_file)
except RuntimeError as error:
    print("gds: %s" % error)
    sys.exit(1)
print("gds: %s, %d cells under %s" % (gds_file, len(abstracts), top.name))
