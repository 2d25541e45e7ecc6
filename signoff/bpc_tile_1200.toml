# Logic-evaluation tile at the speed grade 1200: the same tile, implemented anew at a 0.833 ns core clock
include = "signoff/bpc_tile_1200.limits.toml"
design = "designs/bpc_tile_1200.json"

[files]
synth = "build/bpc_tile_1200/synth.v"
def = "build/bpc_tile_1200/5_final.def"
gds = "build/bpc_tile_1200/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpc_tile_func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/bpc_tile_shift.sdc"]
vars = { GRADE = "1200" }

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

# Port budgets of the tile at the grade, from the plan, section Speed grade 1200: the cluster's
# share and the tile's share of each boundary path sum to at most 803 ps.
# The instruction bus leaves the SRAM 240 ps after the clock and crosses about 100 ps of wire.
[[timing.port]]
name = "instr*"
modes = ["func"]
input_ns = [0.1, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Step enable and reset come from cluster registers in the spine. At the grade the
# cluster's share of step_en is 420 ps and of rst 400 ps, so that the tile's paths into
# the bank clock gates fit in the rest.
[[timing.port]]
name = "step_en"
modes = ["func"]
input_ns = [0.02, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.02, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Exchange word from xchg_q, and slot results out through the clamps to xchg_q
[[timing.port]]
name = "ex_in*"
modes = ["func"]
input_ns = [0.02, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ex_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan ports while scan is off
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift, from the cluster's scan segments on the 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clock port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Power over the steady-state window of the workload run, every slot and SRAM busy
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
