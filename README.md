# Boolean processor cluster

The Boolean processor cluster is one of the twelve compute clusters of an
emulation chip, in ASAP7 at 1.0 GHz (release 1.2), with a faster grade at
1.2 GHz (speed grade 1200, release 2.0). Each core cycle its eight
logic-evaluation tiles (`bpc_tile`, one hardened partition placed eight times
on the switchable rail VDD_EV) evaluate 64 four-input lookup-table gates of
the emulated design. The top level (`bpc_cluster`, on VDD_AON) holds the 24
instruction SRAMs, the step sequencer, the net exchange, the link interface,
the register-ring node and the clamps on every tile output.

![Routed cluster, release 1.2](doc/images/bpc_cluster_small.png)
![Routed cluster, speed grade 1200](doc/images/bpc_cluster_1200_small.png)

The documents are in `doc/`: the interface (ports, registers, ring protocol,
run control, resets, power sequence), the plan (pipeline, clocking, floorplan,
power grid, budgets), the design review and the integration notes. Runs are
recorded in `runs/`.

## Status

### Releases 1.2 and 2.0

Release 1.2 (1.0 GHz) and release 2.0 (the speed grade 1200, a `clk_core`
period of 0.833 ns) share one RTL and one function. Both clusters are laid
out from the RTL of `8b6417f`, which mends five faults of release 1.1's ring
node and program write block, in a floorplan whose tile rows are 11.808 um
apart (release 1.1's spine was 12.024 um, over the 12 um limit):

- The ring node keeps an idle `ring_out` cycle before its response header and
  after its data flit, and drops the flits that arrive in those cycles, so a
  response is never joined to a packet that passes just before or after it.
- A response never cuts a request for another node into a well framed one.
  Where the cycle before the response would leave a well framed part of a
  passing request, the node forwards one more flit and sends its response one
  ring cycle later, so the destination answers `FRAMING` and changes nothing
  (`086bad4`, `runs/2026-12-26-ring-node-cut-request.rst`).
- A ring reset never cuts a request for another node into a well framed one
  either. Where the reset's first edge would leave a well framed part of a
  passing request, the node forwards that flit too, and `ring_out_valid`
  falls one edge later (`8b6417f`,
  `runs/2026-12-26-ring-node-reset-cut.rst`).
- A read or write of an index that names no register is answered
  `BAD_REQUEST`, also while the core is in reset.
- A program write refused during a run is answered `BUSY` or `CORE_RESET`,
  never `OK`, when a core reset follows its refusal.

The tiles did not change. `bpc_tile` is release 1.1's tile and `bpc_tile_1200`
the grade's tile of `a0fc5a7`, rebuilt by the same scripts with the same stage
figures (`runs/runs.csv`). The testbench checks each fault in the last cases
of its runs `ring`, `reset_ring` and `reset_transfer`, since sign-off admits
at most 12 bench runs. Each case was seen to fail on the RTL before its repair
(`runs/2026-12-25-ring-node-repairs-and-spine.rst`,
`runs/2026-12-26-ring-node-cut-request.rst`,
`runs/2026-12-26-ring-node-reset-cut.rst`). The routing stage moves a port
register that the routed tree clocks far from the clock's mean latency onto a
nearer clock net (`8f0f1d9`), since release 1.2's first layout of `086bad4`
failed sign-off's port skew by 5.4 ps at one register. The grade's
budgets are derived in the plan's section *Speed grade 1200*, and the grade's
closure is recorded in `runs/2026-12-25-grade-1200-implementation.rst`.
`make ... GRADE=1200` builds the grade in `build/<level>_1200/`.

Where they stand, from the whole sign-off runs with `--record` on the
project's build of `c0c8224` (`runs/signoff-*.txt`). Both clusters were laid
out anew there from synthesis on the RTL of `8b6417f`. The tiles' layouts did
not change, and both tiles were signed off again because their bench, the
cluster's testbench, changed:

- At 1.0 GHz both levels end SIGNOFF PASS, the tile with 27 checks and the
  cluster with 30. The cluster's setup is +52.4 ps and its hold +7.1 ps, at
  159.6 mW at the workload. `make checks` passed 9 of 9 and `make
  hold-paths` passed on the same build (`runs/checks-8b6417f.txt`).
- At the grade the tile ends SIGNOFF PASS with 27 checks. The cluster passes
  26 checks and ends OPEN on the listed bench fault alone (bench, gate-level
  simulation, coverage and mutants), with setup +22.6 ps, hold +6.9 ps and
  192.8 mW. `make checks GRADE=1200` passed 10 of 10.
- `make handoff`, `make check-handoff` (5 of 5) and `make
  check-handoff-faults` (13 of 13) passed at both grades on the same build.

Release 1.2 stands at commit `750202d`, whose design files are those of
`8f0f1d9`, without the ring-reset repair of `8b6417f`. Its half of `make
signoff` (`make signoff-grade GRADE=`, with 12 sign-off threads a level in
place of 4 and 7), run in a clean clone of `750202d` with an empty build
folder, ended with exit code 0. Both levels ended SIGNOFF PASS with the
release bars (tile 27 checks, cluster 30), and the tile's scan shift and
floorplan checks, `make checks` (9 of 9) and the cluster's hold reading passed
(`runs/release-1.2-*.txt`, `runs/checks-release-1.2.txt`). Its final DEFs were
byte-identical to the project's build of `8f0f1d9`. The layouts of `8b6417f`
have had no release run. Release 2.0 has had no release run either, and with
the release bars its cluster fails on the listed bench fault.

The grade is not signed off, and cannot be while its bench's `link_held` run
fails at 0.833 ns. The run aims a timed `RUN_STATUS` read two cycles behind a
ready gap with the ring read latency of 1.0 GHz, where a ring cycle is 8 core
cycles, so at 9.6 core cycles a ring cycle the read lands after the run has
ended, and the gap holds no step. The DUT and the bench's own link buffer
model then agree (`link_held` 0) where the test expects 1, and the
synthesized and final netlists fail exactly as the RTL does. The run passes at
1.0 ns and fails at 0.9, 0.833 and 0.8 ns. The grade is closed against the
bench as it was locked, so the fault is listed in `signoff/pending` (bench,
gate-level simulation, coverage and mutants of `bpc_cluster_1200`), and the
grade cluster's sign-off ends OPEN at best, and FAIL with the release bars.

### Release 1.1

Release 1.1 stands at commit `8938cb5` and was signed off there
(`runs/2026-12-24-release-1.1.rst`). Its cluster was release 1.0's routed
layout with the `link_held` change put in by the flow's `change` stage. The
scripts of that stage (`flow/bpc_cluster/change.tcl`, `change_cones.py` and
`release-1.0.patch`, and `scripts/change_paths.tcl`) stay in the tree and run
at `8938cb5`. The build no longer calls them, since both clusters are now
laid out from synthesis. Release 1.0 stands at commit `c053685`
(`runs/2026-12-24-release-c053685.rst`).

### How each release is rebuilt

`make LEVEL=bpc_tile final` and then `make LEVEL=bpc_cluster final` build
release 1.2 in `build/bpc_tile/` and `build/bpc_cluster/`, and the same with
`GRADE=1200` builds release 2.0 in `build/bpc_tile_1200/` and
`build/bpc_cluster_1200/`. Release 1.2 names the behavioural clock mux wrapper
(`rtl/bpc_clock_mux.sv`) in its file list and the grade the wrapper with cells
(`flow/bpc_cluster/rtl_1200.f`). `make signoff` builds and signs off both
releases from a clean checkout, the two grades side by side and each tile
before its cluster, then runs the own checks and the hold reading of each
grade. `make same-layouts REFERENCE=<build folder>` compares the final DEFs
byte for byte, and the GDS files record by record with their dates aside,
with another build.

### Closed

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Full-size RTL (`rtl/`) at `BANK_DEPTH` 160, reference model and
  self-checking testbench (`tb/`), with coverage and mutants in CI.
- Both levels synthesized, placed, clock-tree built, routed and streamed to GDS,
  with scan chains (two in the tile, sixteen in the cluster), clock gates at
  both levels, and the power intent in `upf/bpc_cluster.upf`.
- The channels between tiles (11.936 um) and the spine between the tile rows
  (11.808 um) are within 12 um at both grades, and `make
  check-cluster-floorplan` fails either over 12.0 um.
- The tile's Liberty views carry the tile's extracted wires
  (`runs/2026-12-24-bpc_tile-views-on-wires.rst`), and each corner's view is
  written in a session of its own, from constraints without driving cells.
- The isolation clamps are kept whole: each tile's ten clamps sit beside its
  output pins, no cell stands between a tile output and its clamp, and the
  release net is the isolation signal that the power intent names
  (`runs/2026-12-24-bpc_cluster-isolation-and-views.rst`).
- `make handoff` gathers the views and reports of both levels for chip
  integration, the cluster's shift view among them (`runs/handoff.txt`,
  `runs/handoff_1200.txt`). `make check-handoff` passes on them: the
  cluster's views in a wrapper at both corners in `func` and `ev_off`, timed
  with the derates on as an integrator's timer does, and the power intent
  against the netlist (80 of 80 clamps). `make check-handoff-faults` sees
  each of these checks fail on 13 bad inputs. All three passed at both grades
  on the project's build of `c0c8224`.
- CI passes in 16.6 minutes (998 s from a clean clone of `6de78a6`), within
  its aim of 20 (see *Running*).
- Port skew is balanced on the routed tree: after extraction the routing
  stage moves a port register more than four fifths of the port-skew bound
  from its clock's mean latency onto a nearer leaf net, or up its own branch,
  and repairs hold after the move (`8f0f1d9`).
- The hold reading of `make hold-paths` is reconciled with sign-off's at the
  worst end (`runs/2026-12-23-bpc_cluster-hold-reading.rst`, section
  *Against sign-off at release 1.0*).

### Open

- The grade cluster's `link_held` run, a fault of the bench at 0.833 ns (see
  above), listed in `signoff/pending`.
- The ring node's rule for a passing program write cut after whole words by
  a response is never reached at the specified clock periods, so no test
  exercises it there. The bench's `reset_ring` reaches the same rule at a
  ring reset, which shares the node's framing tracker. A probe of the node on
  the RTL of `086bad4` (scratch cases, not in the repository) measured 4 to
  10 ring cycles from a request's last flit to its response header at 1.0
  and 0.833 ns, for every kind of request, also refused ones and ones under a
  core reset. A passing program write then has
  at most 6 data flits forwarded before the cut, where the rule needs 8, and
  a latency of 12. With `clk_core` at 4.0 ns, outside the specification, the
  same probe reached the rule, and it failed on a copy of the node without
  the rule.
- The testbench's `ring_send` returns the number of a request's last flit,
  not of the idle cycle after it as its comment says, so its 40-cycle bound
  on a response is one cycle stricter than the interface's.
- Release 1.2 keeps the behavioural clock mux wrapper, so the cell at the root
  of each clock tree is synthesis's choice (an SLVT OA222x2). The grade names
  an AO22x2 there.
- The routing stage of release 1.2 pads tile inputs to 75 ps of hold slack,
  the margin that releases 1.x chose while the tile's views lacked their
  wires. The grade pads to 5 ps, derived from the views with wires against
  flat timing (`make tile-input-hold`).
- The flow chooses the register that a port budget counts from with both
  corners loaded, and sign-off at each corner alone. At the grade's fast
  corner in shift mode the two differed by about 45 ps, so the grade pads its
  scan inputs to 40 ps of hold in the flow's reading. Other port paths rest
  on the margin that they happen to have.
- The cluster's worst sign-off hold slack is thin: +7.1 ps at 1.0 GHz,
  from `tile_rst_q[6]` to the scan input of `u_core_rst_sync.stage2_q` at
  the fast corner, and +6.9 ps at the grade, from
  `u_prog_write.request_seen_q` to the scan input of `prog_ack_q` at the fast
  corner. On the flow's extraction, the hand-off timing reads the ring
  inputs' hold at the fast corner at +45.0 ps at 1.0 GHz and +18.6 ps at
  the grade, and the worst input hold of the shift reports at +29.2 ps
  (`ring_in_data[4]`) and +12.1 ps (`link_out_ready`).
- The worst setup paths of both clusters start at `link_out_ready` and pass
  two hold buffers that the flow's hold repair inserted: about 64 ps at the
  slow corner at 1.0 GHz (to `u_exchange.link_data1_q[48]`, +52.4 ps)
  and about 51 ps at the grade (to `u_exchange.link_data0_q[49]`,
  +22.6 ps). Whether the hold ends behind them still need that delay in the
  final layouts was not measured, and the buffers are left as they are.
- Two readings of the cluster's hand-off views differ from the layout beyond
  what an integrator would expect (integration notes, *Hand-off views*,
  figures of `c0c8224`). Release 2.0's functional views read
  as written are up to 5.16 ps optimistic at the fast corner, 1.79 ps over
  the tolerance at every link output (derated they pass). The shift view
  read derated puts the fast-corner hold of ten link outputs below zero,
  down to -1.91 ps, because it cannot take their paths' 21.21 ps
  reconvergence credit, while the layout keeps at least +19.64 ps there.
- Two mutants survive the cluster's mutant check at 1.0 GHz (28 of 30), each
  with the run that settles it in `tb/README.rst`: the reset value of the
  pass limit reaches no output (`make mutant-proofs`), and the released
  scan-output clamp is caught on the netlists by the off-state simulation
  (sign-off fault `clamp_scan3_released`). No mutant is drawn at the grade,
  whose run `link_held` fails with no mutant on.
- The SRAMs are black boxes in the cluster's GDS and DRC. Their timing rests on
  the kit's typical-only view with a 10% derate on delays and checks, and their
  power on their Liberty view plus 1.0 mW each, so every figure that reaches
  an SRAM is an estimate.
- Each cluster carries about 1,800 hold buffers (1,812 at 1.0 GHz and 1,818 at
  the grade, in the final netlists of `c0c8224`), and more than half of them
  sit on chains into the program-write staging register (1,027 and 1,117,
  counted by `python3 scripts/hold_chains.py` on each final netlist, which
  fails on a netlist without hold buffers). The staging register's lanes shift
  into each other under clock gates of different depths. The cause is not
  traced further.

## Targets and results

### Release 2.0, speed grade 1200

The sign-off figures come from the whole sign-off runs with `--record` on the
project's build of `c0c8224` (`runs/signoff-bpc_tile_1200.txt`,
`runs/signoff-bpc_cluster_1200.txt`), the own checks' figures from `make
checks GRADE=1200` on the same build (`runs/checks-8b6417f.txt`), and the
hand-off figures from `make handoff GRADE=1200` on it
(`runs/handoff_1200.txt`). Corners, uncertainty and derates are those of
release 1.2.

| Target | Specification | Tile | Cluster | Source |
| --- | --- | --- | --- | --- |
| Setup at SS with OCV, 1.2 GHz | slack at least 0 | +48.1 ps | +22.6 ps, at `u_exchange.link_data0_q[49]` from `link_out_ready` | sign-off `slack` |
| Hold at every corner | slack at least 0 | +14.1 ps | +6.9 ps, a scan path in the program write block at the fast corner | sign-off `slack` |
| Flat timing with the tile netlists | slack at least 0 | | slow setup +38.1 ps, slow hold +19.8 ps, fast hold +6.9 ps | `make flat-timing GRADE=1200` |
| Throughput | 64 evaluations a cycle | 64 | 64 | bench `workload` at 0.833 ns |
| Power at the workload (TT) | reported | 9.06 mW | 192.8 mW with tiles (estimate) | sign-off `power` |
| Static IR drop at the workload | tile 0.3%, cluster 2.1% | VDD_EV 0.190%, VSS 0.179% | VDD_AON 0.54%, VDD_EV 1.04%, VSS 1.62% | sign-off `ir` |
| SLVT share | at most 28% | 3.66% | 4.84% own logic, 3.74% with tiles | `make slvt-share` |
| Die area | the released outlines | 5,274.7 um2 (88 x 59.94 um) | 200,000 um2 (500 x 400 um) | sign-off `goals`; floorplan |
| Channels between tiles, spine | at most 12 um | | 11.936 um, spine 11.808 um | `make check-cluster-floorplan` |
| Standard cells as placed | tile ceiling 42,000; cluster ceiling 22,000 | 22,362 | 13,055 own logic | `make slvt-share` |
| Full scan | every flop on a chain | 2 chains | 16 chains through the tiles, 1,318 or 1,319 long | `make cluster-scan-shift GRADE=1200` |
| Off-state simulation | no always-on output unknown | | pass, 59,415 samples with VDD_EV off | `make off-state GRADE=1200` |
| Four-state reset | no control output unknown | | pass, RTL and netlist | `make reset-check GRADE=1200` |
| Clock mux cells | named cell, duty-cycle distortion reported | | AO22x2, at most 2.8 ps | `make clock-mux GRADE=1200` |
| Clock skew at the slow corner | reported | 11.1 ps, insertion 175.3 to 186.4 ps | core 76.2 ps, 42.5 ps at port registers; ring 4.3 ps | `make clock-report GRADE=1200` |
| Tile-input hold, view against flat timing | reported | | at most 2.5 ps apart | `make tile-input-hold GRADE=1200` |
| Static IR drop at 1.25 times the workload, both levels added | at most 3% | | VDD_AON 0.68%, VDD_EV 1.54%, VSS 2.25% | `make handoff GRADE=1200` |
| Hand-off views read as an integrator would | pass | | `make check-handoff GRADE=1200` 5 of 5 and `check-handoff-faults` 13 of 13 | `make check-handoff` |

### Release 1.2

The sign-off figures come from the whole sign-off runs with `--record` on the
project's build of `c0c8224` (`runs/signoff-bpc_tile.txt`,
`runs/signoff-bpc_cluster.txt`), the own checks' figures from `make checks` on
the same build (`runs/checks-8b6417f.txt`), and the hand-off figures from
`make handoff` on it (`runs/handoff.txt`). Setup is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, hold at every corner with 8
ps. The figures marked as estimates rest on the SRAM's typical-only view or on
the power that each SRAM is given (its Liberty power plus 1.0 mW).

| Target | Specification | Tile | Cluster | Source |
| --- | --- | --- | --- | --- |
| Setup at SS with OCV, 1.0 GHz | slack at least 0 | +155.9 ps | +52.4 ps, at `u_exchange.link_data1_q[48]` from `link_out_ready` | sign-off `slack` |
| Hold at every corner | slack at least 0 | +11.5 ps | +7.1 ps, a scan path into the core reset synchronizer at the fast corner | sign-off `slack` |
| Modes `func`, `ev_off`, `shift` | timed | pass | pass | sign-off `slack`, `sdc` |
| Static IR drop at the workload | tile 0.3%, cluster 2.1% (2.4% in all) | VDD_EV 0.141%, VSS 0.138% | VDD_AON 0.61%, VDD_EV 0.84%, VSS 1.31% (VDD_AON and VSS estimates) | sign-off `ir` |
| Static IR drop at 1.25 times the workload, both levels added | at most 3% | | VDD_AON 0.77%, VDD_EV 1.23%, VSS 1.81% | `make handoff` |
| Throughput | 64 evaluations a cycle | 64 | 64 | bench `workload` |
| Power at the workload (TT) | reported | 7.32 mW | 159.6 mW with tiles (estimate) | sign-off `power` |
| SLVT share | at most 28% | 0.43% | 2.88% own logic, 0.60% with tiles | `make slvt-share` |
| Die area | tile at most 5,300 um2, cluster at most 200,000 um2 | 5,274.7 um2 (88 x 59.94 um) | 200,000 um2 (500 x 400 um) | sign-off `goals` |
| Tile outline and utilization | near 1.5:1 at 52% | 1.47:1, 54.4% placed | | `make check-floorplan` |
| Channels between tiles, spine | at most 12 um | | 11.936 um, spine 11.808 um | `make check-cluster-floorplan` |
| Routing layers | tile M1 to M6, one M6 track in three free; top M1 to M7 | pass | pass | sign-off `routing`, floorplan checks |
| Standard cells as placed | tile 21,000; cluster ceiling 22,000 | 21,198 | 12,653 own logic | `make slvt-share` |
| Full scan | every flop on a chain | 2 chains of 1,236 | 16 chains through the tiles, 1,318 or 1,319 long | `make scan-shift`, `cluster-scan-shift` |
| Off-state simulation | no always-on output unknown | | pass, 59,415 samples with VDD_EV off | `make off-state` |
| Isolation as the power intent names it | every tile output clamped | | 80 of 80 clamps, no cell ahead of one | `make check-handoff` |
| Four-state reset | no control output unknown | | pass, RTL and netlist | `make reset-check` |
| DRC and LVS | clean | pass | pass (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| Flat timing with the tile netlists | slack at least 0 | | slow setup +85.9 ps, slow hold +26.8 ps, fast hold +7.0 ps | `make flat-timing` |
| Clock skew at the slow corner | reported | 13.9 ps, insertion 178.4 to 192.2 ps | core 86.6 ps, 25.0 ps at port registers; ring 9.3 ps | `make clock-report` |

The cluster's cell count is that of its own standard cells, without the 24
SRAMs and 8 tiles that the flow's stage reports count with them (12,685 in the
final row of `runs/runs.csv`), and 182,237 with the tiles' cells.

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
ten of the cluster's fourteen runs on the same RTL at the same period, which the
grade cluster's bench runs. Coverage and mutants are not repeated for the
grade. Its RTL is that of 1.0 GHz apart from the clock mux wrapper, two named
cells in place of one select, and the two mutant runs alone take four fifths
of CI's processor time. The grade's full sign-off runs both.

The cluster's mutant run starts first at full priority, since it spends its
first ten minutes or so building its mutated netlist on a few threads. The
tile's runs one step lower and the short groups lower still. Each mutant run
gets 24 threads, so that either can keep the 15 cores busy while the other
ends. The tile flows keep their four layout threads, so the layouts repeat.

From a clean clone of `6de78a6` with an empty HOME, on the machine with
nothing else running, CI passed all 21 steps in 16.6 minutes (998 s) and
233 CPU-minutes; the two mutant runs ended last, after 968 and 995 s. The
grade cluster's bench step ends OPEN and passes, because `signoff/pending`
lists its run `link_held` as a fault of the bench at 0.833 ns.

Other targets, each by level (`LEVEL=bpc_tile` or `LEVEL=bpc_cluster`, the
tile first since the cluster uses its views), and by grade (`GRADE=1200` for
release 2.0, in `build/<level>_1200/`, `build/checks_1200/` and
`build/handoff_1200/`; without it, release 1.2):

| Target | Result |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the stage's database in `build/<level>/`, each stage restarting from the one before and redone only when its inputs' content changes |
| `make views` | views in `build/<level>/views/`: GDS, LEF, Liberty and SPEF (slow, typical, fast), netlist, SDC |
| `make eco` | the scripted timing ECO on the routed database |
| `make checks` | the project's own checks: off-state simulation, four-state reset check, flat timing, SLVT share, clock report, scan shift through every chain, tile step check, mutant proofs, the cluster's floorplan rules, and at the grade the clock mux cells |
| `make hold-paths` | the twenty worst hold ends of the cluster in each mode at the fast corner, sorted by the model they rest on |
| `make signoff` | every level of both releases from a clean checkout to GDS with eight layout threads, then the sign-off command with the release bars at each level, the own checks and the hold reading of each grade; logs in `build/release/` |
| `make clock-mux GRADE=1200` | the grade's clock mux cells: their master, and their duty-cycle distortion at the slow and fast corners in `func` and `shift`, failing above 5 ps |
| `make tile-input-hold` | every tile input's hold slack through the tile's view and in flat timing with the tile's netlist, and the gap between them, at both corners in `func` and `shift` |
| `make grade-ends GRADE=1200` | the ends with under 167 ps of setup slack in a 1.0 GHz sign-off run (`ENDS_TABLE`), read at a stage of the grade (`ENDS_STAGE`, placement by default) |
| `make same-layouts REFERENCE=<folder>` | the final layouts of both levels of a grade against another build of them |
| `make handoff` | the hand-off of both levels in `build/handoff/` from the built layouts and their sign-off runs: views, the SDC of each mode, the UPF, timing of each mode at the slow and fast corners, static drop, off-state log, and a manifest |
| `make check-handoff`, `check-handoff-faults` | the cluster's views read as an integrator would, the power intent held to the netlist, and each of these checks on bad inputs |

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
