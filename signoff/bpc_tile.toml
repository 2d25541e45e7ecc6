# Logic-evaluation tile, hardened once and placed eight times
include = "signoff/bpc_tile.limits.toml"
design = "designs/bpc_tile.json"

[files]
synth = "build/bpc_tile/synth.v"
def = "build/bpc_tile/5_final.def"
gds = "build/bpc_tile/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpc_tile_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"
