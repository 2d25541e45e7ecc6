# Boolean processor cluster top with eight hardened tiles and 24 instruction SRAMs
include = "signoff/bpc_cluster.limits.toml"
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
