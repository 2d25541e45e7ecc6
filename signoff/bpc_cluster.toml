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

# Cluster scan segments are stitched after placement. Each segment ends at a tile's
# scan input, which the tile reads only while scan_en is 1, so those pins are held too.
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the cluster segments are stitched after global placement, ending at the tiles' scan inputs"

# Lockup latches where a chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between chain segments on different clock trees, which hold the shifted bit for half a scan cycle"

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

# Clock-domain crossings between the ring and the core

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.reg_ack_q", "u_prog_write.prog_ack_q", "u_ring_node.prog_req_q", "u_ring_node.reg_req_q"]
reason = "four-phase request and acknowledge levels of the register and program-word transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_rst_sync.stage1_q"]
reason = "outside pin, synchronized in the ring domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_rst_sync.stage1_q"]
reason = "outside pin, synchronized in the core domain"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2_q"]
reason = "the synchronized core reset, a level that the ring node synchronizes again to see the core in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.reg_status_q", "u_prog_write.busy_q"]
to = ["u_ring_node.status_q"]
reason = "loaded by the core when it accepts a request and kept, with no reset, until it accepts the next, which the ring node sends only after it has seen this acknowledge fall; a core reset therefore never changes them while the ring node can sample them, and the ring node loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.reg_rdata_q"]
to = ["u_ring_node.response_data_q"]
reason = "read value held by the core while its acknowledge is high; the ring node loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.prog_step_q"]
to = ["u_prog_write.sram_write_step_q"]
reason = "held by the ring node while its request is high; the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.prog_mask_q", "u_ring_node.prog_slice_q"]
to = ["u_prog_write.sram_we_q", "u_prog_write.sram_write_q"]
reason = "held by the ring node while its request is high; the core loads the write enables only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_q", "u_ring_node.request_index_q", "u_ring_node.write_q"]
reason = "program word and register request held by the ring node while its request is high; the core loads them only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_*"]
to = ["u_tile*.scan_in"]
reason = "scan path alone: outside shift mode the tile holds its scan enable at 0 and ignores scan_in, and in shift mode every flop runs on the scan clock"

# Scan clock select, held off in every function run
[[coverage.exclude]]
module = "bpc_clock_mux"
text = ["select_test ? clk_test : clk_func"]
reason = "scan_mode selects clk_scan only for scan shift, which needs the chains that are stitched into the netlist after placement; the RTL has no chains, so the function testbench holds scan_mode at 0 and the scan shift simulation of the final netlist covers the scan clock"

# The clamp of chain 3's scan output held released in the final netlist. The RTL mutant of
# this clamp survives the bench, since the tile RTL ties scan_out low; the off-state
# simulation of the netlists, with the tiles' outputs unknown while VDD_EV is off, must see it.
[[fault]]
name = "clamp_scan3_released"
build = "python3 scripts/faults/clamp_scan3_released.py"
command = "make off-state"
says = "scan_out=000X"
needs = ["build/bpc_cluster/5_final.v", "build/bpc_tile/5_final.v", "build/kit/cells_sim.v"]
