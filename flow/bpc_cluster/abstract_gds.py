# Layout of a macro drawn from its LEF abstract
#
# Run as: klayout -zz -rd lef=L -rd tech=T.lyt -rd out=G -r abstract_gds.py
# The kit ships fakeram7_256x256 as LEF and Liberty only. Its outline, pins and obstructions
# stand in for the layout, so that the merged GDS has every cell filled.

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.produce_obstructions = True
options.lefdef_config.produce_pins = True

layout = pya.Layout()
layout.read(lef, options)
print(f"abstract: {' '.join(cell.name for cell in layout.top_cells())}")
layout.write(out)
print(f"abstract: wrote {out}")
