# Logic-evaluation tile, speed grade 1200: the same tile at a 0.833 ns core clock
kind = "block"
kit = "asap7"

# Planned size: 21,000 cells as placed; this is the ceiling for synthesis settings
cells = 42000

# Static drop on VDD_EV and VSS inside the tile. The requirement is 3% at 1.25 times
# the heaviest draw, which is 2.4% at the workload, shared 0.3% tile and 2.1% cluster.
[limits]
ir_drop_pct = 0.3

# Tile routes M1 to M6; M7 and above belong to the cluster
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock of the grade at the slow corner with OCV
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, carried on the same tile clock port, as in the base grade
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the released tile: 88 x 59.94 um
[[goal]]
figure = "die_area_um2"
max = 5300.0
