# Boolean processor cluster, speed grade 1200: the same cluster at a 0.833 ns core clock
kind = "block"
kit = "asap7"

# Top level's own logic: about 11,000 cells as placed at 1.0 GHz; the ceiling is twice that
cells = 22000

# Static drop on VDD_AON, VDD_EV and VSS in the cluster grid, from the bumps to the
# tile and macro pins. The requirement is 3% at 1.25 times the heaviest draw, which is
# 2.4% at the workload, shared 0.3% tile and 2.1% cluster. VDD_AON has no lower level.
[limits]
ir_drop_pct = 2.1

# Each instruction SRAM counts 4 mW at 1.0 GHz, which scales with the access rate to
# 4.8 mW at 1.2 GHz. Sign-off adds macro_mw to the power of the SRAM's own Liberty
# view, which gave about 3.0 mW per SRAM at 1.0 GHz (0.13 mW of it leakage), so about
# 3.6 mW at 1.2 GHz, and 1.2 mW more brings each to about 4.8 mW.
[power]
macro_mw.fakeram7_256x256 = 1.2

# Cluster routes signals on M1 to M7; the bump meshes are on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock of the grade at the slow corner with OCV, with both rails on and with VDD_EV off
[[timing.clock]]
name = "clk_core"
modes = ["func", "ev_off"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Register-ring clock, asynchronous to the core, as in the base grade
[[timing.clock]]
name = "clk_ring"
modes = ["func", "ev_off"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, asynchronous to the core, as in the base grade
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Link block: valid/ready on the core clock. The budget stays 450 ps, since the link
# block's clock-to-output and wire delays do not shrink with the period.
[[timing.port]]
name = "link_*"
modes = ["func", "ev_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Register ring on the ring clock
[[timing.port]]
name = "ring_*"
modes = ["func", "ev_off"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload: 8 tiles of 8 slots, one step a cycle
[[goal]]
figure = "bench_evals_per_cycle"
min = 64.0

# Outline of the released cluster: 500 x 400 um, on the bump map of the chip
[[goal]]
figure = "die_area_um2"
max = 200000.0
