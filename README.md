# Boolean processor cluster

The Boolean processor cluster is one of the twelve compute clusters of an
emulation chip, in ASAP7 at 1.0 GHz, with a faster grade at 1.2 GHz (speed
grade 1200, release 2.0). Each core cycle its eight logic-evaluation
tiles (`bpc_tile`, one hardened partition placed eight times on the switchable
rail VDD_EV) evaluate 64 four-input lookup-table gates of the emulated design.
The top level (`bpc_cluster`, on VDD_AON) holds the 24 instruction SRAMs, the
step sequencer, the net exchange, the link interface, the register-ring node
and the clamps on every tile output.

![Routed cluster, release 1.1](doc/images/bpc_cluster_small.png)
![Routed cluster, speed grade 1200](doc/images/bpc_cluster_1200_small.png)

The documents are in `doc/`: the interface (ports, registers, ring protocol,
run control, resets, power sequence), the plan (pipeline, clocking, floorplan,
power grid, budgets), the design review and the integration notes. Runs are
recorded in `runs/`.

## Status

### Release 2.0, speed grade 1200

The speed grade 1200 is the same RTL and function at a `clk_core` period of
0.833 ns, for the chip's faster part, whose 19.2 Gb/s lanes keep the link at
one word a cycle. Both levels are implemented anew in the released outlines,
from the RTL of release 1.1 with one change: the clock mux wrapper names its
cells (`rtl/bpc_clock_mux_cell.sv`). `make ... GRADE=1200` builds the grade in
`build/<level>_1200/`, and `signoff/bpc_tile_1200.toml` and
`signoff/bpc_cluster_1200.toml` sign it off against its locked limits. The
plan's section *Speed grade 1200* derives the grade's budgets, the clock mux
cell and the link ready path, and `runs/2026-12-25-grade-1200-implementation.rst`
records the first placements and each closure step.

Where the grade stands, at commit `a0fc5a7`:

- The grade tile is signed off: its whole sign-off run on the project's build
  ended SIGNOFF PASS with 27 checks (`runs/signoff-bpc_tile_1200.txt`): setup
  +48.1 ps and hold +14.1 ps at 0.833 ns, 9.06 mW at the workload. In the
  release run at `8e1a755` (same tile layout) it ended SIGNOFF PASS with 28
  checks, the lock and the record compared.
- The grade cluster's first whole sign-off (build 8) failed two items
  besides the listed bench fault: `crossings`, where a synchronizer's first
  stage ended a scan chain, and hold in `shift` at the fast corner, -2.9 ps at
  a chain's first flop behind `scan_in[14]`. Both are fixed in the flow at
  `8e1a755` and `a0fc5a7` (`runs/2026-12-25-grade-1200-implementation.rst`).
  The whole sign-off of the final layout of `a0fc5a7` on the project's build
  passed every check but the listed bench fault (bench, gate-level
  simulation, coverage, mutants) and `levels`: setup +23.9 ps, hold +2.6 ps,
  `crossings`, `electrical`, `clocks`, `drc`, `lvs` and `ir` passed. Its
  `levels` failed because the grade tile's view GDS had been copied before a
  rebuild of the tile that rewrote only the GDS's dates; with the view copied
  again, `levels` and `power` passed in a run of their own. The release run
  below gives 192.8 mW at the workload, against about 191 mW in the plan.
- The release run at `8e1a755` (`runs/2026-12-25-release-8e1a755.rst`) did not
  state either release. Both tiles ended SIGNOFF PASS with 28 checks, the
  lock and the record compared, and every own check of both grades passed. The
  cluster of release 1.1 lost its sign-off to the out-of-memory killer, beside
  a third whole sign-off that ran on the project's build at the same time, and
  the grade cluster failed on the listed bench fault (which the release bars
  do not accept), the scan-input hold end fixed at `a0fc5a7`, and its record,
  which that third run was writing. A release run of the final commit, with
  no sign-off beside it, is still to be made.
- Every own check passes on the grade's final layout of `a0fc5a7` (`make
  checks GRADE=1200`, 10 of 10): off-state simulation, four-state reset on
  RTL and netlist, flat timing (slow setup +38.1 ps, slow hold +16.5 ps, fast
  hold +4.2 ps), SLVT share (3.66% tile, 7.92% cluster own logic), clock
  report, scan shift through all 16 chains, tile step check, mutant proofs,
  clock mux cells (duty-cycle distortion within 1.6 ps) and the cluster's
  floorplan rules.
- Release 1.1's layouts, rebuilt in the release run at `8e1a755`, equal those
  of `8938cb5` (`make same-layouts`: the tile, the rebuilt 1.0 and the
  cluster after the change stage, DEFs byte for byte and GDS record by
  record, dates aside).

The grade is not signed off, and cannot be with the locked testbench. Its
run `+test=link_held` fails at 0.833 ns for a fault of the bench: the timed
`RUN_STATUS` read that it aims two cycles behind a ready gap is placed with
the ring read latency of 1.0 GHz, where a ring cycle is 8 core cycles, so at
9.6 core cycles a ring cycle the read lands after the run has ended, and the
gap holds no step. The DUT and the bench's own link buffer model then agree
(`link_held` 0) where the test expects 1, and the synthesized and final
netlists fail exactly as the RTL does. The run passes at 1.0 ns and fails at
0.9, 0.833 and 0.8 ns. The bench is locked for the grade, so the fault is
listed in `signoff/pending` (bench, gate-level simulation, coverage and
mutants of `bpc_cluster_1200`), not mended, and the grade cluster's sign-off
ends OPEN, never PASS, while it stands.

### Release 1.1

Release 1.1 stands at commit `8938cb5` and is signed off. It is release 1.0's
routed cluster with one late functional change, `RUN_STATUS[2]`
(`link_held`), put in by a scripted ECO, and with the corrections listed
below. `make signoff` ran as one command in a clean clone of `8938cb5`,
beside the project, with an empty build folder, in 141 minutes, and ended
with exit code 0 (`runs/2026-12-24-release-1.1.rst`): the tile SIGNOFF PASS
with 28 checks, the cluster SIGNOFF PASS with 32 checks, `frozen` among them
(12 cells added, 2 removed, none moved or resized, 45 nets rerouted, and
ports, pins, outline, placement and clock tree kept), and every own check
passed. `make handoff` then ran on the same build, and `make check-handoff` and
`make check-handoff-faults` passed on it. Its layouts equal the project's build of
`2fdae86`, and the figures below come from that run.

An earlier attempt at `efd1979` ended with the cluster SIGNOFF FAIL on
`electrical` alone: the ECO had left a 295 um net from `eco_7` to `eco_8`
with a slew of 0.65 ns against 0.32 ns. Since `2fdae86` the change stage
repairs the new nets with every other cell and net held.

Release 1.0 stands at commit `c053685` (`runs/2026-12-24-release-c053685.rst`).

### What changed from 1.0

- `RUN_STATUS[2]` (`link_held`) tells software whether the link held the
  cluster in the current or last run (the interface, sections *Link port* and
  *Run control*). It is the only RTL change since the freeze at `ad305c9`: a register in
  the sequencer and one more term in the `RUN_STATUS` read. The testbench
  models it and checks it in the new run `+test=link_held`.
- The change went into release 1.0's routed layout by the flow's `change`
  stage (`flow/bpc_cluster/change.tcl`): 12 cells added (two of them buffers
  on the new net), 2 removed, none moved or resized, and every other cell, the pins, the outline and the clock tree
  kept, which sign-off's `frozen` check confirms against the 1.0 layout; its
  `equiv` check proves the result against the synthesis of the new RTL
  (`runs/2026-12-24-bpc_cluster-link-held-eco.rst`). Sign-off setup is
  +113.8 ps (1.0: +112.6 ps) and hold +2.9 ps (1.0: +4.0 ps); the new
  paths keep at least 15.1 ps of hold and 336.2 ps of setup at either corner
  (`make change-paths`).
- The locked limits now count each instruction SRAM at the power of its
  Liberty view plus 1.0 mW, about the 4 mW of the specification. Until 1.0,
  4.0 mW were added to the Liberty power, so each SRAM counted about 7 mW, and
  1.0's 231.6 mW for the cluster and 173.0 mW on VDD_AON overstated the
  specification's count by about 72 mW, as did the drops on VDD_AON and VSS.
  The cluster's power at the workload is now 159.6 mW.
- A shift-mode view of the cluster is handed off, with its difference from
  the layout's timing beside each port (the integration notes, section
  *Shift view*).
- The testbench guide, which had grown to 17.6 MB by a faulty edit, is
  restored, and CI fails on any tracked text file over 1 MB.

### How each release is rebuilt

`make LEVEL=bpc_cluster final` builds release 1.1. It first rebuilds release
1.0 in `build/bpc_cluster_1.0/` by the same flow from today's RTL with the
change taken out again (`flow/bpc_cluster/release-1.0.patch`), then runs the
`change` stage on 1.0's final database. `make cluster-1.0` builds release 1.0
alone; its synthesis, placement and final DEF equal those of the 1.0 release
run byte for byte. Release 1.1's file list keeps the behavioural clock mux
wrapper (`rtl/bpc_clock_mux.sv`), and the grade's (`flow/bpc_cluster/rtl_1200.f`)
names the wrapper with cells (`rtl/bpc_clock_mux_cell.sv`), so the rebuild of
1.1 leaves the grade's wrapper change out as the rebuild of 1.0 leaves out
`link_held`. `make same-layouts REFERENCE=<build folder>` compares release
1.1's final DEFs byte for byte, and its GDS files record by record with their
dates aside, with another build of it.

`make LEVEL=bpc_tile GRADE=1200 final` and then `make LEVEL=bpc_cluster
GRADE=1200 final` build release 2.0 in `build/bpc_tile_1200/` and
`build/bpc_cluster_1200/`. `make signoff` builds and signs off both releases
from a clean checkout, the two grades side by side and each tile before its
cluster, then runs the own checks and the hold reading of each grade.

### Closed

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Full-size RTL (`rtl/`) at `BANK_DEPTH` 160, reference model and
  self-checking testbench (`tb/`), with coverage and mutants in CI.
- Both levels synthesized, placed, clock-tree built, routed and streamed to GDS,
  with scan chains (two in the tile, sixteen in the cluster), clock gates at
  both levels, and the power intent in `upf/bpc_cluster.upf`.
- The tile's Liberty views carry the tile's extracted wires
  (`runs/2026-12-24-bpc_tile-views-on-wires.rst`), and each corner's view is
  written in a session of its own.
- The isolation clamps are kept whole: each tile's ten clamps sit beside its
  output pins, no cell stands between a tile output and its clamp, and the
  release net is the isolation signal that the power intent names
  (`runs/2026-12-24-bpc_cluster-isolation-and-views.rst`).
- `make handoff` gathers the views and reports of both levels for chip
  integration, the cluster's shift view among them (`runs/handoff.txt`).
  `make check-handoff` passes on them: the cluster's views in a wrapper at
  both corners in `func` and `ev_off`, and the power intent against the
  netlist. `make check-handoff-faults` sees each of these checks fail on
  13 bad inputs. All three passed on the release build of `8938cb5`.
- The views' clock-to-output arcs carry no on-chip variation derate, so an
  integrator's timer must derate them (the integration notes, sections
  *Hand-off views* and *Shift view*). `make check-handoff` now times the views
  with the derates on, as such a timer does, and judges that reading; it logs
  the as-written one beside it, in which the grade's link outputs would read
  up to 11.4 ps optimistic at the slow corner.
- The hold reading of `make hold-paths` is reconciled with sign-off's at the
  worst end (`runs/2026-12-23-bpc_cluster-hold-reading.rst`, section
  *Against sign-off at release 1.0*).

### Open

- In release 1.1 `bpc_clock_mux` is a plain assignment, so the cell at the
  root of each clock tree is synthesis's choice (an SLVT OA222x2). The grade
  names an AO22x2 there (closed at the grade); release 1.1 keeps its layout.
- The routing stage of release 1.1 pads tile inputs to 75 ps of hold slack, a
  margin chosen while the tile's views lacked their wires; it stays, since
  release 1.1 keeps 1.0's layout. The grade pads to 5 ps, derived from the
  views with wires against flat timing (`make tile-input-hold`).
- The cluster's worst sign-off hold slack is thin: +2.9 ps in release 1.1
  (1.0: +4.0 ps) at `ring_in_data[1]` in shift at the fast corner. Of the
  1.1 ps lost, 0.3 ps came from the router's reshaping of nets beside the
  ECO's wires, which added 0.04 to 0.07 fF to the ring tree's nets, and
  0.8 ps is the port budget's reference, the register nearest the mean
  clock arrival, which moved to another register 0.8 ps earlier while the
  path stayed the same (`runs/2026-12-24-release-1.1.rst`).
- Two mutants survive the cluster's mutant check, each with the run that
  settles it in `tb/README.rst`: the reset value of the pass limit reaches no
  output (`make mutant-proofs`), and the released scan-output clamp is caught
  on the netlists by the off-state simulation (sign-off fault
  `clamp_scan3_released`). A hand-built mutant of the new logic, the start's
  clear winning over a hold, survives as equivalent, since a start never
  meets a hold. `make mutant-proofs` proves it on the sequencer joined with
  the exchange, and sees the same proof fail when the start's clear is taken
  out.
- The SRAMs are black boxes in the cluster's GDS and DRC. Their timing rests on
  the kit's typical-only view with a 10% derate on delays and checks, and their
  power on their Liberty view plus 1.0 mW each, so every figure that reaches
  an SRAM is an estimate.
- CI takes 22.5 minutes (1,350 s at `2bae891`, 25 minutes at `8938cb5`)
  against its aim of 20, now with the grade covered (see *Running*).
- Release 2.0 is not stated. A release run of the final commit, with no other
  sign-off beside it, is still to be made; the run at `8e1a755` lost release
  1.1's cluster sign-off to the out-of-memory killer and predates the grade's
  scan-input hold fix. Even then the grade cluster cannot pass the release
  bars while the locked testbench's `link_held` run fails at 0.833 ns.
- At the grade the cluster has 963 hold buffers on the program-write staging
  register's chains, against 608 in release 1.1; the cause is not traced.

## Targets and results

### Release 2.0, speed grade 1200

The tile's sign-off figures come from its whole sign-off run on the
project's build of the grade (`runs/signoff-bpc_tile_1200.txt`; the release
run at `8e1a755` passed on the same layout), and the own checks' figures from
`make checks GRADE=1200` on the project's build of `a0fc5a7`. The cluster's
slack comes from its whole sign-off run on that layout, whose `slack` check
passed 54 of 54 items; the run had not ended when these figures were taken.
Corners, uncertainty and derates are those of release 1.1.

| Target | Specification | Tile | Cluster | Source |
| --- | --- | --- | --- | --- |
| Setup at SS with OCV, 1.2 GHz | slack at least 0 | +48.1 ps | +23.9 ps, at `u_exchange.link_data1_q[40]` from `link_out_ready` | sign-off `slack` |
| Hold at every corner | slack at least 0 | +14.1 ps | +2.6 ps, a scan path in the ring node at the fast corner | sign-off `slack` |
| Flat timing with the tile netlists | slack at least 0 | | slow setup +38.1 ps, slow hold +16.5 ps, fast hold +4.2 ps | `make flat-timing GRADE=1200` |
| Throughput | 64 evaluations a cycle | 64 | 64 | bench `workload` at 0.833 ns |
| Power at the workload (TT) | reported | 9.06 mW | 192.8 mW with tiles (estimate; release run at `8e1a755`) | sign-off `power` |
| Static IR drop at the workload | tile 0.3%, cluster 2.1% | VDD_EV 0.190%, VSS 0.179% | VDD_AON 0.52%, VDD_EV 1.04%, VSS 1.62% (release run at `8e1a755`) | sign-off `ir` |
| SLVT share | at most 28% | 3.66% | 7.92% own logic, 3.91% with tiles | `make slvt-share` |
| Die area | the released outlines | 5,274.7 um2 (88 x 59.94 um) | 200,000 um2 (500 x 400 um) | sign-off `goals`; floorplan |
| Standard cells as placed | tile ceiling 42,000; cluster ceiling 22,000 | 22,362 | 11,142 own logic | `make slvt-share` |
| Full scan | every flop on a chain | 2 chains | 16 chains through the tiles, 1,318 or 1,319 long | `make cluster-scan-shift GRADE=1200` |
| Off-state simulation | no always-on output unknown | | pass, 58,245 samples with VDD_EV off | `make off-state GRADE=1200` |
| Four-state reset | no control output unknown | | pass, RTL and netlist | `make reset-check GRADE=1200` |
| Clock mux cells | named cell, duty-cycle distortion reported | | AO22x2, at most 1.6 ps | `make clock-mux GRADE=1200` |
| Clock skew at the slow corner | reported | 11.1 ps, insertion 175.3 to 186.4 ps | core 93.1 ps, 32.9 ps at port registers; ring 6.1 ps | `make clock-report GRADE=1200` |
| Tile-input hold, view against flat timing | reported | | at most 2.5 ps apart | `make tile-input-hold GRADE=1200` |
| Static IR drop at 1.25 times the workload, both levels added | at most 3% | | VDD_AON 0.65%, VDD_EV 1.54%, VSS 2.25% (release run at `8e1a755`) | `make handoff GRADE=1200` (`runs/handoff_1200.txt`) |
| Hand-off views read as an integrator would | pass | | `make check-handoff GRADE=1200` 5 of 5 and `check-handoff-faults` 13 of 13 on the release build of `8e1a755` | `make check-handoff` |

### Release 1.1

The sign-off figures come from the release run of `make signoff` at commit
`8938cb5` (`runs/signoff-bpc_tile.txt`, `runs/signoff-bpc_cluster.txt`), the
own checks' figures from the same run (`runs/checks.txt`), and the hand-off
figures from `make handoff` on its build (`runs/handoff.txt`). Setup is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, hold at
every corner with 8 ps. The figures marked as estimates rest on the SRAM's
typical-only view or on the power that each SRAM is given (its Liberty
power plus 1.0 mW).

| Target | Specification | Tile | Cluster | Source |
| --- | --- | --- | --- | --- |
| Setup at SS with OCV, 1.0 GHz | slack at least 0 | +155.9 ps | +113.8 ps | sign-off `slack` |
| Hold at every corner | slack at least 0 | +11.5 ps | +2.9 ps | sign-off `slack` |
| Modes `func`, `ev_off`, `shift` | timed | pass | pass | sign-off `slack`, `sdc` |
| Static IR drop at the workload | tile 0.3%, cluster 2.1% (2.4% in all) | VDD_EV 0.141%, VSS 0.138% | VDD_AON 0.52%, VDD_EV 0.84%, VSS 1.31% (VDD_AON and VSS estimates) | sign-off `ir` |
| Static IR drop at 1.25 times the workload, both levels added | at most 3% | | VDD_AON 0.65%, VDD_EV 1.22%, VSS 1.81% | `make handoff` |
| Throughput | 64 evaluations a cycle | 64 | 64 | bench `workload` |
| Power at the workload (TT) | reported | 7.32 mW | 159.6 mW with tiles (estimate) | sign-off `power` |
| SLVT share | at most 28% | 0.43% | 3.30% own logic, 0.61% with tiles | `make slvt-share` |
| Die area | tile at most 5,300 um2, cluster at most 200,000 um2 | 5,274.7 um2 (88 x 59.94 um) | 200,000 um2 (500 x 400 um) | sign-off `goals` |
| Tile outline and utilization | near 1.5:1 at 52% | 1.47:1, 54.4% placed | | `make check-floorplan` |
| Channels between tiles | at most 12 um | | 11.936 um | `make check-cluster-floorplan` |
| Routing layers | tile M1 to M6, one M6 track in three free; top M1 to M7 | pass | pass | sign-off `routing`, floorplan checks |
| Standard cells as placed | tile 21,000; cluster ceiling 22,000 | 21,198 | 10,900 own logic | `make slvt-share` |
| Full scan | every flop on a chain | 2 chains of 1,236 | 16 chains through the tiles: 13 of 1,318, chains 0, 2 and 7 of 1,319 (these three invert) | `make scan-shift`, `cluster-scan-shift` |
| Off-state simulation | no always-on output unknown | | pass, 58,245 samples with VDD_EV off | `make off-state` |
| Isolation as the power intent names it | every tile output clamped | | 80 of 80 clamps, no cell ahead of one | `make check-handoff` |
| Four-state reset | no control output unknown | | pass, RTL and netlist | `make reset-check` |
| DRC and LVS | clean | pass | pass (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| Flat timing with the tile netlists | slack at least 0 | | slow setup +150.1 ps, slow hold +26.4 ps, fast hold +8.1 ps | `make flat-timing` |
| Clock skew at the slow corner | reported | 13.9 ps, insertion 178.4 to 192.2 ps | core 72.4 ps, 20.3 ps at port registers; ring 4.4 ps | `make clock-report` |

The cluster's cell count is that of its own standard cells, without the 24
SRAMs and 8 tiles that the flow's stage reports count with them (10,932 after
the `change` stage in the row of `8938cb5` in `runs/runs.csv`), and 180,484
with the tiles' cells.

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It first checks the locked files with `signoff lock`, which serve both
configurations, fails on any tracked text file over 1 MB and copies the kit.
It then runs its groups side by side, each sign-off run with its own output
folder under `build/ci/signoff/`, and prints each step's time and processor
time. CI ends with a line of passed and failed steps.

At 1.0 GHz each level gets three sign-off runs: one for its lock, design and
bench checks, one for coverage and one for mutants. The tile is taken through
global placement with its equivalence proof and its floorplan, scan and
constraint checks, and then through its early sign-off. The cluster is
synthesized and gets its early sign-off, and the tile step check and the
mutant proofs run on the RTL.

The speed grade 1200 gets the same flow checks in `build/<level>_1200/`: the
tile through global placement with its proof, floorplan checks and early
sign-off, and the cluster's synthesis with its early sign-off. A clean clone
has no tile views at either grade, so the cluster is synthesized and checked
with the tile as a box without timing. The grade cluster's lock, design and
bench checks run at its 0.833 ns period. The grade tile gets its design check
alone, because its bench is the cluster bench with the tile at `dut.u_tile0`,
ten of the cluster's eleven runs on the same RTL at the same period, which the
grade cluster's bench runs. Coverage and mutants are not repeated for the
grade. Its RTL is that of 1.0 GHz apart from the clock mux wrapper, two named
cells in place of one select, and the two mutant runs alone take four fifths
of CI's processor time. The grade's full sign-off runs both.

The cluster's mutant run starts first at full priority, since it spends its
first ten minutes or so building its mutated netlist on a few threads. The
tile's runs one step lower and the short groups lower still. Each mutant run
gets 24 threads, so that either can keep the 15 cores busy while the other
ends. The tile flows keep their four layout threads, so the layouts repeat.

From a clean clone of `56afbc5` with these CI changes in the working tree (not
committed), CI took 36 minutes (2,138 s) and 320 CPU-minutes, on a machine
shared with layout and sign-off runs (load average 9 to 76), of which it had
about 9 cores. At 320 CPU-minutes it cannot take less than 21 minutes on 15
cores of its own. 19 of its 21 steps passed. The grade cluster's bench failed
in its run `link_held`, which fails at each core period tried other than
1.0 ns (0.8, 0.833 and 0.9 ns). The grade tile's early sign-off was stopped
from outside the run, and passed when run again alone on the same placement.
Since then `signoff/pending` lists that run as a fault of the locked
testbench, so the step ends OPEN and passes. From a clean clone of `2bae891`
with an empty HOME, on the machine with nothing else running, CI passed all
21 steps in 22.5 minutes (1,350 s) and 317 CPU-minutes; the two mutant runs
ended last, after about 1,340 s.

Other targets, each by level (`LEVEL=bpc_tile` or `LEVEL=bpc_cluster`, the
tile first since the cluster uses its views), and by grade (`GRADE=1200` for
release 2.0, in `build/<level>_1200/`, `build/checks_1200/` and
`build/handoff_1200/`; without it, release 1.1):

| Target | Result |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the stage's database in `build/<level>/`, each stage restarting from the one before and redone only when its inputs' content changes |
| `make views` | views in `build/<level>/views/`: GDS, LEF, Liberty and SPEF (slow, typical, fast), netlist, SDC |
| `make eco` | the scripted timing ECO on the routed database |
| `make LEVEL=bpc_cluster final` | release 1.1 of the cluster: release 1.0 rebuilt in `build/bpc_cluster_1.0/`, then the `change` stage, which puts the `link_held` change into its routed database |
| `make cluster-1.0` | release 1.0 of the cluster alone, in `build/bpc_cluster_1.0/` |
| `make change-paths` | the new flop's paths at the slow and fast corners in the functional and shift modes, failing on any miss |
| `make checks` | the project's own checks: off-state simulation, four-state reset check, flat timing, SLVT share, clock report, scan shift through every chain, tile step check, mutant proofs, and the new flop's paths (release 1.1) or the clock mux cells and the cluster's floorplan rules (the grade) |
| `make hold-paths` | the twenty worst hold ends of the cluster in each mode at the fast corner, sorted by the model they rest on |
| `make signoff` | every level of both releases from a clean checkout to GDS with eight layout threads, then the sign-off command with the release bars at each level, the own checks and the hold reading of each grade; logs in `build/release/` |
| `make clock-mux GRADE=1200` | the grade's clock mux cells: their master, and their duty-cycle distortion at the slow and fast corners in `func` and `shift`, failing above 5 ps |
| `make tile-input-hold` | every tile input's hold slack through the tile's view and in flat timing with the tile's netlist, and the gap between them, at both corners in `func` and `shift` |
| `make grade-ends GRADE=1200` | the ends with under 167 ps of setup slack in a 1.0 GHz sign-off run (`ENDS_TABLE`), read at a stage of the grade (`ENDS_STAGE`, placement by default) |
| `make same-layouts REFERENCE=<folder>` | release 1.1's layouts against another build of them |
| `make handoff` | the hand-off of both levels in `build/handoff/` from the built layouts and their sign-off runs: views, the SDC of each mode, the UPF, timing of each mode at the slow and fast corners, static drop, off-state log, and a manifest |
| `make check-handoff`, `check-handoff-faults` | the cluster's views read as an integrator would, the power intent held to the netlist, and each of these checks on bad inputs |

The power intent is `upf/bpc_cluster.upf`. `build/` should be a link to a
folder outside the checkout, since a full build is several gigabytes.

## Tools

The flow needs `patch`, which takes the link_held change out of the RTL for
the rebuild of release 1.0, and the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Everything that
names those tools lives in `tools/`. The flow scripts in `flow/` and the
constraints in `constraints/` use OpenROAD's commands and plain SDC. KLayout
merges the GDS and OpenROAD draws the pictures. The ASAP7 kit and the
OpenROAD flow scripts' platform files are read where they are installed
(`$FLOW_HOME/platforms/asap7`), and no kit file is copied into the repository.
