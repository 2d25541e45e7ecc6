# Boolean processor cluster

The Boolean processor cluster is one of the twelve compute clusters of an
emulation chip, in ASAP7 at 1.0 GHz. Each core cycle its eight logic-evaluation
tiles (`bpc_tile`, one hardened partition placed eight times on the switchable
rail VDD_EV) evaluate 64 four-input lookup-table gates of the emulated design.
The top level (`bpc_cluster`, on VDD_AON) holds the 24 instruction SRAMs, the
step sequencer, the net exchange, the link interface, the register-ring node
and the clamps on every tile output.

![Routed cluster](doc/images/bpc_cluster_small.png)

The documents are in `doc/`: the interface (ports, registers, ring protocol,
run control, resets, power sequence), the plan (pipeline, clocking, floorplan,
power grid, budgets), the design review and the integration notes. Runs are
recorded in `runs/`.

## Status

Both levels are routed and streamed to GDS at 1.0 GHz and signed off.
`make signoff`, run as one command in a clean clone of commit `310f5fd`
with an empty build folder, built both levels and ran the sign-off command with the release
bars: the tile (`bpc_tile`) ends SIGNOFF PASS with 26 checks passed
(`runs/signoff-bpc_tile.txt`) and the cluster (`bpc_cluster`) SIGNOFF PASS
with 30 (`runs/signoff-bpc_cluster.txt`). The project's own checks passed on
the same build (`runs/checks.txt`); the run is recorded in
`runs/2026-12-23-make-signoff.rst`. The RTL is frozen at commit `ad305c9`
(see the plan, section *RTL freeze*). `signoff/pending` is empty, and
`runs/signoff.csv` holds the figures of the whole runs recorded at `fcf90c6`
and `f707f9b`, which this run matched.

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Full-size RTL (`rtl/`) at `BANK_DEPTH` 160, reference model and
  self-checking testbench (`tb/`), with coverage and mutants in CI.
- Both levels synthesized, placed, clock-tree built, routed and streamed to GDS,
  with scan chains (two in the tile, sixteen in the cluster), clock gates at
  both levels, and the power intent in `upf/bpc_cluster.upf`.
- `make signoff` from a clean checkout: both levels SIGNOFF PASS with the
  release bars, and every own check passed (off-state simulation, four-state
  reset, flat timing at the slow and fast corners, SLVT share, clock report,
  scan shift through every chain, tile floorplan rules).

Open:

- `signoff/pending` is empty.
- Three mutants survive the cluster's RTL bench, listed with their reasons in
  `tb/README.rst`. One of them, the released scan-output clamp, is caught on
  the netlists by the off-state simulation, which the sign-off fault
  `clamp_scan3_released` shows; the other two change no port.
- Hold at the cluster is thin: +0.5 ps in sign-off, and +5.3 ps at the fast
  corner in flat timing with the tile netlists.
- The SRAMs are black boxes in the cluster's GDS and DRC, and their timing
  rests on the kit's typical-only model with a 10% derate.

## Targets and results

The figures come from the release run of `make signoff` at commit `310f5fd`
(`runs/signoff-bpc_tile.txt`, `runs/signoff-bpc_cluster.txt`) and from the
project's own checks on the same layouts (`runs/checks.txt`). Setup is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 30 ps uncertainty, hold at every corner with 8 ps. Timing that reaches the
SRAMs rests on the kit's typical-only SRAM model, so those paths are estimates.

| Target | Specification | Tile | Cluster | Source |
| --- | --- | --- | --- | --- |
| Setup at SS with OCV, 1.0 GHz | slack at least 0 | +155.9 ps | +106.5 ps | sign-off `slack` |
| Hold at every corner | slack at least 0 | +11.5 ps | +0.5 ps | sign-off `slack` |
| Modes `func`, `ev_off`, `shift` | timed | pass | pass | sign-off `slack`, `sdc` |
| Static IR drop (share of 2.4% at the workload) | tile 0.3%, cluster 2.1% | VDD_EV 0.14%, VSS 0.14% | VDD_AON 0.71%, VDD_EV 0.84%, VSS 1.32% | sign-off `ir` |
| Throughput | 64 evaluations a cycle | 64 | 64 | bench `workload` |
| Power at the workload (TT) | reported | 7.32 mW | 231.2 mW | sign-off `power` |
| SLVT share | at most 28% | 0.43% | 4.10% own logic, 0.66% with tiles | `make slvt-share` |
| Tile outline and utilization | near 1.5:1 at 52% | 88 x 59.94 um, 1.47:1, 54.4% placed | | `make check-floorplan` |
| Channels between tiles | at most 12 um | | 11.936 um | `make check-cluster-floorplan` |
| Routing layers | tile M1 to M6, one M6 track in three free; top M1 to M7 | pass | pass | sign-off `routing`, floorplan checks |
| Cells as placed | tile 21,000, cluster 187,000 | 21,198 | 10,959 own logic, 180,543 with tiles | flow reports, `make slvt-share` |
| Full scan | every flop on a chain | 2 chains of 1,236 | 16 chains through the tiles | `make scan-shift`, `cluster-scan-shift` |
| Off-state simulation | no always-on output unknown | | pass, 58,245 samples with VDD_EV off | `make off-state` |
| Four-state reset | no control output unknown | | pass, RTL and netlist | `make reset-check` |
| DRC and LVS | clean | pass | pass (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | passes the bars, 3 survivors | sign-off `mutants` |
| Flat timing with the tile netlists | slack at least 0 | | slow setup +145.8 ps, hold +25.2 ps; fast hold +5.3 ps | `make flat-timing` |
| Clock skew at the slow corner | reported | 13.9 ps, insertion 178.4 to 192.2 ps | core 81.3 ps, 37.2 ps at port registers; ring 6.3 ps | `make clock-report` |


## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff lock`, then side by side the sign-off command's design,
bench, coverage and mutant checks of each level and the flow checks: the tile
through global placement with its equivalence proof and floorplan and scan
checks, a synthesis of the cluster, and the early sign-off of both levels. It
ends with a line of passed and failed steps.

Other targets, each by level (`LEVEL=bpc_tile` or `LEVEL=bpc_cluster`, the
tile first since the cluster uses its views):

| Target | Result |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the stage's database in `build/<level>/`, each stage restarting from the one before and redone only when its inputs' content changes |
| `make views` | hand-off views in `build/<level>/views/`: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC |
| `make eco` | the scripted timing ECO on the routed database |
| `make checks` | the project's own checks: off-state simulation, four-state reset check, flat timing, SLVT share, clock report, scan shift through every chain |
| `make signoff` | every level from a clean checkout to GDS with eight layout threads, then the sign-off command with the release bars at each level and the own checks; logs in `build/release/` |

The power intent is `upf/bpc_cluster.upf`. `build/` should be a link to a
folder outside the checkout, since a full build is several gigabytes.

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Everything that
names those tools lives in `tools/`. The flow scripts in `flow/` and the
constraints in `constraints/` use OpenROAD's commands and plain SDC. KLayout
merges the GDS and OpenROAD draws the pictures. The ASAP7 kit and the
OpenROAD flow scripts' platform files are read where they are installed
(`$FLOW_HOME/platforms/asap7`), and no kit file is copied into the repository.
