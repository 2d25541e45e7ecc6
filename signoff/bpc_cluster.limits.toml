# Boolean processor cluster: top level with eight bpc_tile partitions and 24 instruction SRAMs
kind = "block"
kit = "asap7"

# Top level's own logic: planned 19,000 cells as placed, corrected at the first synthesis to
# about 11,000 as placed; the ceiling is twice that, for synthesis settings
cells = 22000

# Static drop on VDD_AON, VDD_EV and VSS in the cluster grid, from the bumps to the
# tile and macro pins. The requirement is 3% at 1.25 times the heaviest draw, which is
# 2.4% at the workload, shared 0.3% tile and 2.1% cluster. VDD_AON has no lower level.
[limits]
ir_drop_pct = 2.1

# Each instruction SRAM counts 4 mW at the heaviest draw. Sign-off adds macro_mw to the
# power that the SRAM's own Liberty view gives. At the workload of release 1.0 that view
# gave 3.00 to 3.10 mW per SRAM (2.69 internal, 0.18 to 0.28 on its output nets, 0.13
# leakage), so 1.0 mW more brings each to about 4 mW. Until release 1.0 this was 4.0,
# which counted about 7 mW per SRAM.
[power]
macro_mw.fakeram7_256x256 = 1.0

# Cluster routes signals on M1 to M7; the bump meshes are on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock at the slow corner with OCV, with both rails on and with VDD_EV off
[[timing.clock]]
name = "clk_core"
modes = ["func", "ev_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register-ring clock, asynchronous to the core
[[timing.clock]]
name = "clk_ring"
modes = ["func", "ev_off"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, asynchronous to the core
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Link block: valid/ready on the core clock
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

# Outline at RTL freeze: 500 x 400 um, ten by eight bump pitches, so that every copy on a
# 100 um pitch in the chip sees the same bump map
[[goal]]
figure = "die_area_um2"
max = 200000.0
