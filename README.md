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

Both levels are routed and streamed to GDS at 1.0 GHz. The tile (`bpc_tile`)
is signed off: its whole sign-off run at commit `fcf90c6` ends SIGNOFF PASS
(`runs/signoff-bpc_tile.txt`). The cluster (`bpc_cluster`) is signed off as well: its whole sign-off run at
commit `f707f9b` ends SIGNOFF PASS (`runs/signoff-bpc_cluster.txt`).
The RTL is frozen at commit `ad305c9` (see the plan, section *RTL freeze*).
`signoff/pending` lists every open sign-off item with its figure, and
`runs/signoff.csv` holds the figures that the whole runs recorded.

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Full-size RTL (`rtl/`) at `BANK_DEPTH` 160, reference model and
  self-checking testbench (`tb/`), with coverage and mutants in CI.
- Both levels synthesized, placed, clock-tree built, routed and streamed to GDS,
  with scan chains (two in the tile, sixteen in the cluster), clock gates at
  both levels, and the power intent in `upf/bpc_cluster.upf`.
- The tile's whole sign-off run: SIGNOFF PASS.

Open:

- `signoff/pending` is empty.
- The project's own flat timing and clock report did not run on the final
  build of this session, because the tile's views were older than its
  rebuilt database. Both passed on the layouts of the previous build (slow
  setup 130.7 ps and hold 25.2 ps flat).
- Three mutants survive the cluster bench, listed with their reasons in
  `tb/README.rst`.
- `make signoff` has not been run as one command. Its steps were run one by
  one on a build that started from an empty `build/` folder.

## Targets and results

The figures come from the whole sign-off runs of both levels at commit
`fcf90c6` (`runs/signoff-bpc_tile.txt`, `runs/signoff-bpc_cluster.txt`) and
from the project's own checks (`make checks`) on the same layouts, recorded in
`runs/checks.txt`. Setup is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command at each level and the own checks |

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
