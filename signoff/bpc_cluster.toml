# Boolean processor cluster top with eight hardened tiles and 24 instruction SRAMs
include = ["signoff/bpc_cluster.limits.toml", "flow/bpc_cluster/power_sources.toml"]
design = "designs/bpc_cluster.json"
patience = 4

[files]
synth = "build/bpc_cluster/synth.v"
def = "build/bpc_cluster/5_final.def"
gds = "build/bpc_cluster/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpc_cluster_func.sdc"]

[[mode]]
name = "ev_off"
sdc = ["constraints/bpc_cluster_ev_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpc_cluster_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "bpc_tile"
lef = "build/bpc_tile/views/bpc_tile.lef"
gds = "build/bpc_tile/views/bpc_tile.gds"
lib = { slow = "build/bpc_tile/views/bpc_tile_slow.lib", typical = "build/bpc_tile/views/bpc_tile_typical.lib", fast = "build/bpc_tile/views/bpc_tile_fast.lib" }

# Cluster scan segments are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the cluster segments are stitched after global placement"

# Scan ports outside shift: scan_en and scan_mode are held by case analysis, so
# scan_in reaches no register, and scan_out carries the last flop of each chain
[[timing.port]]
name = "scan_*"
modes = ["func", "ev_off"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.3]

# Every port in scan shift, on the 10 ns scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Power over the steady-state window of the workload run, every slot and SRAM busy
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
