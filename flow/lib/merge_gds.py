# GDS merge of a routed DEF with the cell layouts
#
# Run as: klayout -zz -rd layout_def=D -rd out=G -rd lefs=L1,L2 -rd gds=G1,G2 -rd tech=T.lyt -r merge_gds.py
# The LEF paths are given whole, because the technology file names them from another folder.

import os
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
lefdef.macro_resolution_mode = 2

# Read the routed design with empty cells for the macros
layout = pya.Layout()
layout.read(layout_def, options)
design = layout.top_cell()
print(f"merge: read {design.name}")

# Fill the macro cells from the cell layouts
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split(","):
    layout.read(path, cell_options)

# Drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

empty = [layout.cell(index).name for index in design.called_cells() if layout.cell(index).is_empty()]
if empty:
    print(f"merge: empty cells {' '.join(sorted(set(empty)))}")
layout.write(out)
print(f"merge: wrote {out}")
