Boolean processor cluster integration notes
===========================================

The Boolean processor cluster (``bpc_cluster``) is a hardened ASAP7 block of
500 x 400 um that evaluates 64 lookup-table gates of an emulated design per
core cycle. The emulation chip carries twelve copies. Each copy holds eight
tiles on the switchable supply VDD_EV and, on the always-on supply VDD_AON,
24 instruction SRAMs, the sequencer, the link interface and a register-ring
node. You connect each copy to the chip's bump map, clocks, resets, link block,
register ring and scan controller. Its ports and registers are specified in
*Boolean processor cluster interface*, and its pipeline, clocking and
floorplan in *Boolean processor cluster plan*.

These notes describe release 1.2 as the project builds it now, with the
ring-reset repair of commit 8b6417f that came after the release run. It
replaces release 1.1 with the same outline, bump map and pins, and its ring
node leaves ``ring_out`` idle for one cycle on each side of a response. Where the idle cycle before a response
would cut a passing request for another node right after a well framed part of
it, the node forwards one more flit and sends its response one ring cycle
later. A ring reset is handled alike. Where its first edge would cut a passing
request for another node right after a well framed part, the node forwards
that flit too, and ``ring_out_valid`` is 0 from the fourth ``clk_ring`` edge
after ``rst_ring_n`` falls instead of the third. The destination of a request
cut either way answers ``FRAMING``, or ``BAD_REQUEST`` if its opcode is
unknown (see *Boolean processor cluster interface*, sections *Resets* and
*Ring protocol*).

Every measured figure below names the run that produced it by its commit, and
the runs are listed under *Sources of the figures*. When a later run changes a
figure, search this page for the old commit to find every figure of that run.

Placement
---------

The cluster's bump map is fixed in its own coordinates and repeats every
100 um in both directions. Place the twelve copies at offsets that are
multiples of 100 um in x and y, in phase with the chip's map, so that the
cluster's bump at (25, 25) um lands on a chip bump of the same kind. Copies
can abut at a pitch of 500 um in x and 400 um in y.

Place every copy R0. A mirror about either axis moves each bump column or row
by an odd number of pitches, which puts VDD where the map has VSS. A mirrored
copy is possible only if the chip's bump map is mirrored with it, including
the positions of the VDD_EV bumps.

The cluster uses M1 to M7 for signals and M8 and M9 for its power meshes.
Route no chip wiring over it. The LEF view gives the pin positions.

Port connections
----------------

Each copy needs the connections below. The link, clock and reset ports of the
core side and all scan ports are on the west edge, and the ring ports with
``clk_ring`` and ``rst_ring_n`` are on the east edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Connect to
     - Budget outside the cluster
   * - ``clk_core``
     - the clock of the link block's registers
     - see *Clocks and resets*
   * - ``clk_ring``
     - the register ring's clock, common to every node on the ring
     - see *Clocks and resets*
   * - ``clk_scan``
     - the tester's shift clock, held low outside scan mode
     - see *Scan*
   * - ``rst_core_n``, ``rst_ring_n``
     - the chip's reset controller
     - none, because both are synchronized inside
   * - ``link_out_data``, ``link_out_valid``, ``link_out_ready``
     - the chip's link block
     - 450 ps in and out, on ``clk_core``
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_out_data`` and ``ring_out_valid`` of the previous node
     - 3.2 ns, on ``clk_ring``
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_in_data`` and ``ring_in_valid`` of the next node
     - 3.2 ns, on ``clk_ring``
   * - ``scan_mode``, ``scan_en``
     - the scan controller, or tied to 0
     - static, see *Scan*
   * - ``scan_in``, ``scan_out``
     - the scan controller
     - 3.0 ns in and out, on ``clk_scan``

An input budget is the time after the clock edge by which the input must be
stable. An output budget is the time before the next edge that the outside
needs. Both count from the mean insertion delay of that clock over the
cluster's registers (see *Clocks and resets*), so clock skew between the
cluster and the link block or the next ring node comes out of your share. The
views assume that each input is driven by a ``BUFx4_ASAP7_75t_L`` and that
each port carries 5 fF. Buffer any longer connection to stay within these.

The slack that the cluster leaves inside each budget is given below, from the
hand-off timing reports (``reports/timing_MODE_CORNER.rpt``), which time the
routed cluster with the flow's extraction and the tiles' Liberty views, setup
at the slow corner and hold at the fast corner. ``ev_off`` gives the same
figures as ``func``. Each row is the worst port of its group.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Setup slack
     - Hold slack
     - Source
   * - ``link_out_ready``
     - ``func``, ``ev_off``
     - +49.3 ps
     - +47.9 ps
     - c0c8224, hand-off timing
   * - ``link_out_data``, ``link_out_valid``
     - ``func``, ``ev_off``
     - +302.8 ps
     - +22.2 ps
     - c0c8224, hand-off timing
   * - ``ring_in_data``, ``ring_in_valid``
     - ``func``, ``ev_off``
     - +3,577.5 ps
     - +45.0 ps
     - c0c8224, hand-off timing
   * - ``ring_out_data``, ``ring_out_valid``
     - ``func``, ``ev_off``
     - +4,595.6 ps
     - +49.8 ps
     - c0c8224, hand-off timing
   * - ``scan_in``
     - ``shift``
     - +6,432.0 ps
     - +39.6 ps
     - c0c8224, hand-off timing
   * - ``scan_out``
     - ``shift``
     - +6,473.8 ps
     - +88.4 ps
     - c0c8224, hand-off timing

The resets reach their synchronizers within their 1 ns bound in every mode.
Sign-off of the same layout passed its slack check in every mode at every
corner, with a worst slack over all timed paths of +52.4 ps for setup and
+7.1 ps for hold (c0c8224, sign-off ``slack``). Sign-off extracts and times
the layout on its own, and on the same two paths the hand-off reports read
+49.3 ps (from ``link_out_ready``, slow corner) and +13.12 ps (a scan path
from ``tile_rst_q[6]`` into the core reset synchronizer, fast corner).

Supplies and bumps
------------------

Both supplies are 0.7 V. Each copy has 80 bumps on a 50 um pitch from (25, 25)
um, 40 VDD and 40 VSS in a checkerboard, and its supply pins are on M9 at the
bump sites. A VDD bump whose centre lies over a tile is VDD_EV, which gives one
for each tile.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps in each copy
     - Switched
     - Supplies
   * - VDD_EV
     - 8, at (125, 225), (225, 225), (325, 225), (425, 225), (75, 175),
       (175, 175), (275, 175) and (375, 175) um, over ``u_tile0`` to
       ``u_tile7``
     - yes, by the board regulator
     - the tiles
   * - VDD_AON
     - the other 32 VDD bumps
     - no
     - SRAMs, sequencer, exchange, link interface, ring node, clamps
   * - VSS
     - all 40 VSS bumps
     - no
     - everything

The power of each supply at the workload (every slot and SRAM busy, the link
always ready) is given below at the typical corner. The current is the power
divided by 0.7 V, and the current per bump is that divided by the rail's bump
count, so it is a mean over the rail's bumps. VDD_EV carries the eight tiles,
each at the power of the tile's own sign-off. VDD_AON carries the rest of the
cluster's power. Each SRAM counts the power that its Liberty view gives at the
workload (3.00 to 3.10 mW) plus 1.0 mW, which makes about the 4 mW that the
specification gives for an SRAM. The SRAMs' power is not measured, so the
VDD_AON and VSS figures are estimates.

.. list-table::
   :header-rows: 1

   * - Net
     - Power
     - Current
     - Per bump
     - Source
   * - VDD_EV
     - 58.5 mW (8 x 7.317 mW)
     - 83.6 mA
     - 10.5 mA
     - c0c8224, sign-off ``power`` of ``bpc_tile``
   * - VDD_AON (estimate)
     - 101.1 mW
     - 144.4 mA
     - 4.5 mA
     - c0c8224, sign-off ``power`` of ``bpc_cluster`` less VDD_EV
   * - VSS (estimate)
     - 159.6 mW
     - 228.0 mA
     - 5.7 mA
     - c0c8224, sign-off ``power`` of ``bpc_cluster``

The static drop at the same power is given below as a share of 0.7 V, with the
drop at 1.25 times the workload beside it. The cluster's analysis is fed at
points on the M9 straps under each bump pad and assumes the nominal voltage at
the bumps. The tile's drop adds to the cluster's on VDD_EV and VSS, and the sum
adds the worst point of each level, so it bounds the drop from above. The drop
in the package and the chip's bumps is yours. The cluster's VDD_AON and VSS
figures rest on the SRAMs' estimated power, so they are estimates too.

.. list-table::
   :header-rows: 1

   * - Net
     - Tile grid
     - Cluster grid
     - Sum
     - Limit at the workload
     - Sum at 1.25 times (target 3%)
   * - VDD_EV
     - 0.14% (1.0 mV)
     - 0.84% (5.9 mV)
     - 0.98%
     - 2.4% (tile 0.3%, cluster 2.1%)
     - 1.23%
   * - VSS
     - 0.14% (1.0 mV)
     - 1.31% (9.2 mV), estimate
     - 1.45%
     - 2.4% (tile 0.3%, cluster 2.1%)
     - 1.81%
   * - VDD_AON
     -
     - 0.61% (4.3 mV), estimate
     - 0.61%
     - 2.1%
     - 0.77%

Source: c0c8224, sign-off ``ir`` of ``bpc_tile`` and of ``bpc_cluster``, and
the hand-off drop report (``reports/ir.rpt``).

VDD_AON must stay on while the chip runs, because it holds the programs, the
ring and the link port.

Power sequence
--------------

The chip's controller switches VDD_EV of a copy with ring requests to that
copy, in the order below, which is the one given in *Boolean processor
cluster interface* (section *Power-down and power-up*). Send each request
after the response to the one before. ``TILE_CTRL`` (index 0x14) holds
``clamp_en`` in bit 0, ``tile_rst`` in bit 1 and ``tile_clk_en`` in bit 2.

To switch VDD_EV off:

#. Write ``RUN_CTRL`` (0x10) = 0x2 to stop the run, if one is in progress.
#. Read ``RUN_STATUS`` (0x13) until bit 0 (running) is 0.
#. Write ``TILE_CTRL`` = 0x1 (clamps on, tiles out of reset, tile clocks off).
#. Read ``TILE_CTRL`` back. It must return 0x1.
#. Have the regulator drop VDD_EV.

To switch VDD_EV on:

#. Have the regulator raise VDD_EV, and wait until it has settled.
#. Write ``TILE_CTRL`` = 0x7 (tile clocks on, tiles in reset, clamps on).
#. Write ``TILE_CTRL`` = 0x5 (tile reset released).
#. Write ``TILE_CTRL`` = 0x4 (clamps released).

The banks are then zero, and the next run (``RUN_CTRL`` = 0x1) starts from
step 0. A ``TILE_CTRL`` write during a run is answered ``BUSY`` and changes
nothing. The ring and link ports of a copy stay in service while its VDD_EV
is off.

At chip power-on, raise both supplies, start the clocks and hold both resets
for at least 40 ns with the clocks running. All flip-flops are reset
synchronously, so a reset with a stopped clock has no effect. A core reset
leaves ``TILE_CTRL`` at 0x3 (clamps on, tiles in reset, tile clocks off), so
write 0x7, 0x5 and 0x4 as in the power-up above before the first start.

Clocks and resets
-----------------

The frequencies are given in *Boolean processor cluster interface* and the
periods and uncertainties in *Boolean processor cluster plan*. The three clocks
are asynchronous to each other, and the cluster makes its own crossings. The
link port has no crossing, so ``clk_core`` must be the clock of the link
block's registers. The ring ports likewise need the clock of the neighbouring
ring nodes.

Balance your clock tree against the mean insertion delay of each clock below,
because the port budgets count from it. The figures are at the slow corner,
from the clock port to the register clock pins. The port registers are those
on a path from or to a port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion delay
     - Mean
     - Port registers
     - Source
   * - ``clk_core``
     - 725
     - 406.9 to 493.5 ps
     - 479.3 ps
     - 203, 465.1 to 490.1 ps, at most 14.2 ps from the mean
     - c0c8224, clock report
   * - ``clk_ring``
     - 622
     - 357.4 to 366.7 ps
     - 361.2 ps
     - 421, 357.4 to 366.7 ps, at most 5.6 ps from the mean
     - c0c8224, clock report

The tiles' registers are not among those counted. Inside each tile the clock
reaches its 2,472 registers 178.4 to 192.2 ps after the tile's clock pin
(c0c8224, clock report).

``rst_core_n`` and ``rst_ring_n`` can be asserted and released at any time,
because they are synchronized inside. Their minimum length is 40 ns (see the
interface, section *Resets*).

Link and ring
-------------

The cluster never waits for ``link_out_ready`` before it raises
``link_out_valid``, so the link block may wait for valid before it raises
ready.

When the link block is slow to take words, the cluster holds its steps until
they drain. Software can read ``RUN_STATUS`` (0x13) after a run to learn
whether that happened. Bit 2 (``link_held``) is 1 when the link held at least
one step of the last run or its drain, and the next start clears it (see the
interface, section *Run control*).

Requests address a ring node by hop count, so the copies need no identity
strap, and the host addresses a copy by its position on the ring. Each node
forwards a flit one ring cycle after it arrives.

Scan
----

The sixteen chains run straight from ``scan_in[c]`` to ``scan_out[c]``, each
through a cluster segment, a lockup latch and chain c mod 2 of tile c/2. A
bit shifted in at
``scan_in[c]`` appears at ``scan_out[c]`` after as many rising edges of
``clk_scan`` as the chain has flip-flops, because the lockup latches add no
edge. Every tile chain has 1,236 flip-flops.

ASAP7's scan flip-flop (``SDFH``) has only an inverting output, so every
flip-flop on a chain inverts the bit, and so does every inverter that repair
put on the chain. The buffers, the lockup latches and the clamps do not. A
chain with an odd count returns the complement of the bit shifted in. The scan
shift simulation flushes every chain with zeros and reads the level at which
each output rests, which gives the eleven inverting chains below, and it counts
each chain's length.

.. list-table::
   :header-rows: 1

   * - Chains
     - Tile chain
     - Cluster flip-flops
     - Length
     - Inverts
   * - 0, 6, 12
     - 0
     - 82
     - 1,318
     - no
   * - 3, 13
     - 1
     - 82
     - 1,318
     - no
   * - 2, 4, 8, 10, 14
     - 0
     - 83
     - 1,319
     - yes
   * - 1, 5, 7, 9, 11, 15
     - 1
     - 83
     - 1,319
     - yes

Source: c0c8224, scan shift of the project build.

Run the scan test under the conditions below.

.. list-table::
   :header-rows: 1

   * - Signal
     - During a scan test
   * - ``scan_mode``
     - 1 for the whole test, so that ``clk_scan`` clocks every flip-flop in the
       cluster and its tiles. Tie it to 0 in function, or drive it from the
       test controller. It is static and not timed, so change it only while
       every clock is stopped
   * - ``scan_en``
     - 1 to shift every chain by one bit per rising edge of ``clk_scan``. It is
       not timed, so change it only while ``clk_scan`` is stopped
   * - ``clk_scan``
     - at most 100 MHz, the 10 ns period of the shift constraints
   * - ``clk_core``, ``clk_ring``
     - stopped and held low. They reach no register in scan mode
   * - ``rst_core_n``, ``rst_ring_n``
     - held high, as in the scan shift simulation
   * - VDD_EV
     - on, because the clamps are released in scan mode
   * - ``scan_in``, ``scan_out``
     - 3.0 ns budgets against ``clk_scan`` (see *Port connections*)

The shift constraints time the shift alone, with ``scan_en`` held at 1. A
capture cycle (``scan_en`` at 0 with ``clk_scan`` running) is not timed. The
SRAMs are not on a chain, so your pattern generator must treat their outputs
as unknown unless the test loads and reads them with known contents.

Hand-off views
--------------

``make handoff`` gathers the views and reports of both levels into
``build/handoff/bpc_tile/`` and ``build/handoff/bpc_cluster/`` from the built
layouts and their sign-off runs, with a manifest of checksums. It builds
nothing, and it stops when a view is older than its layout or a report lacks a
section. Use the cluster's views. The tile's are there for flat timing and to
check the tile on its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the cluster with the tile layouts merged in and the SRAMs as
       black boxes
   * - ``LEVEL.lef``
     - abstract with pins, blockages and supply pins
   * - ``LEVEL_CORNER.lib``
     - timing model at the slow, typical and fast corners, written one corner
       a session from the functional constraints
   * - ``bpc_cluster_shift_CORNER.lib``
     - the cluster's timing model of the shift mode at the slow, typical and
       fast corners (see *Shift view*)
   * - ``LEVEL.v``, ``bpc_cluster.pg.v``
     - routed netlist, the cluster with the tiles as instances, and the
       cluster's netlist with supply pins
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics at each corner (one set of RC rules serves all
       three)
   * - ``LEVEL_MODE.sdc``
     - the constraints of each mode as the timer read them (``func``,
       ``ev_off`` and ``shift`` for the cluster, ``func`` and ``shift`` for the
       tile)
   * - ``bpc_cluster.upf``
     - the VDD_EV and VDD_AON domains with the clamps as isolation
   * - ``reports/timing_MODE_CORNER.rpt``
     - worst setup and hold paths and the slack of every budgeted port group,
       at the slow and fast corners, with VDD_EV on (``func``) and off
       (``ev_off``), and the slack and times of every budgeted port
   * - ``reports/shift_view_CORNER.rpt``
     - the shift view's port timing against the layout's at the slow and fast
       corners
   * - ``reports/ir.rpt``
     - static drop of each rail at the workload and at 1.25 times it, with the
       tile's and the cluster's shares added
   * - ``reports/off_state.log``
     - the off-state simulation of the final netlists

``make check-handoff`` reads the cluster's LEF, Liberty, netlist and SDC
without its database, applies the link and ring budgets in a wrapper, and
compares the port slacks with the timing reports in the ``func`` and
``ev_off`` modes at the slow and fast corners. The wrapper is timed as your
timer times the chip, with the on-chip variation derates of the hand-off SDC
(0.95 early and 1.05 late) on every cell, the view included. The check also
holds every domain, supply and isolation cell that the power intent names to
the netlist, and traces every tile output to its clamp.

Time the Liberty views with your own on-chip variation derates on their
delays, as on any cell. Their clock-to-output arcs carry no derate, so a view
read as written gives every output about 5% of its arrival more slack than the
same view derated, in setup and in hold. The view also has one clock pin and
one clock-to-output table for early and late paths. An output path in the
layout takes the clock reconvergence credit of the tree that its register
shares with the reference register of its budget. The view cannot take it, so
it reads output slack lower by that credit. The timing reports give the credit
of each port's worst path, in the columns ``setup_crpr`` and ``hold_crpr``.

The check passes a view where no port reads more slack at the wrapper than in
the report beyond the Liberty tolerance (1% of the model's figure, or 0.5 ps)
and none reads less by more than the credit and the tolerance. It judges the
derated reading and logs the reading with the view's delays as written beside
it. The table gives both as the wrapper's slack less the layout's, over the
link and ring ports, in which ``func`` and ``ev_off`` read the same.

.. list-table::
   :header-rows: 1

   * - Ports and reading
     - Release 1.2, slow / fast
     - Release 2.0 (speed grade 1200), slow / fast
   * - outputs, derated
     - -47.95 to -27.44 / -29.02 to -16.15 ps
     - -45.57 to -22.66 / -16.79 to -11.40 ps
   * - outputs, derated, plus the credit
     - -1.93 to +1.24 / -1.68 to +1.07 ps
     - -0.58 to -0.02 / -0.34 to +0.03 ps
   * - outputs, as written
     - -23.98 to +2.39 / -15.17 to +0.68 ps
     - -17.50 to -0.57 / -4.73 to +5.16 ps
   * - inputs, either reading
     - -1.38 to +1.13 / -1.21 to +1.01 ps
     - -0.34 to +0.23 / -0.29 to +0.19 ps

Source: c0c8224, ``make check-handoff`` on the hand-off of the project build,
for each release.

Derated, every port of both releases stays at least 1.39 ps inside the
pessimistic limit, and every output at least 14.39 ps inside the optimistic
one. Read as written, the outputs of release 1.2 read at most 2.39 ps (slow)
and 0.68 ps (fast) more slack than the layout, inside the tolerance. Those of
release 2.0 read less slack than the layout at the slow corner, by 0.57 ps or
more, and up to 5.16 ps more at the fast corner. There every link output
exceeds the tolerance, in setup and in hold, by up to 1.79 ps, which the check
would fail. Where your timer leaves the model's delays as written, take 5.2 ps
off the fast-corner setup and hold slack of every output of release 2.0's
views.

Shift view
~~~~~~~~~~

``bpc_cluster_shift_CORNER.lib`` times the cluster in scan shift: ``clk_scan``
at its 10 ns period clocks every register, ``scan_mode`` and ``scan_en`` are
held at 1, and ``clk_core`` and ``clk_ring`` at 0, as in the shift constraints
(``bpc_cluster_shift.sdc``). Use it to time the shift through the chains and
the link and ring ports at your level. It is written like the functional
views, from the final database with its extracted wires, one corner a session
and from the shift constraints without their driving cells, and only
``clk_scan`` has arcs in it. In shift every port has a budget of 3.0 ns in and
out, counted from the mean arrival of ``clk_scan``.

Time the view with your own on-chip variation derates on its delays, like
the functional views. Its clock-to-output arcs carry no derate: a view written
at the slow corner with the derates of the constraints removed has the same
clock-to-output arcs, and only its setup and hold checks and its clock
insertion change.

``make handoff`` compares the view with the layout's own timing in the shift
report (``reports/timing_shift_CORNER.rpt``) port by port, at the slow and
fast corners, and writes ``reports/shift_view_CORNER.rpt``. The view is placed
in a wrapper under the hand-off SDC of the shift mode, as an integrator would,
and is timed twice: with the block's derates on its delays, and with its
delays as written. For every port and check the report gives the layout's
slack and clock reconvergence credit, the time at the port in the layout and
in each reading of the view (an output's arrival, an input's required time),
and the difference, which is the view's slack less the layout's, so that a
positive difference is optimistic. The table gives the worst port of each
group, each figure as slow / fast.

.. list-table::
   :header-rows: 1

   * - Ports
     - Layout setup slack
     - Layout hold slack
     - Difference, derated
     - Difference, as written
   * - ``link_out_data``, ``link_out_valid``
     - +6,756.95 / +6,867.71 ps
     - +60.85 / +19.64 ps
     - -36.26 / -21.26 ps
     - -1.70 / -2.01 ps
   * - ``ring_out_data``, ``ring_out_valid``
     - +6,725.05 / +6,842.51 ps
     - +46.48 / +16.55 ps
     - -5.75 / -2.85 ps
     - +28.66 / +16.56 ps
   * - ``scan_out``
     - +6,473.83 / +6,684.55 ps
     - +169.87 / +88.40 ps
     - -36.35 / -21.27 ps
     - +8.05 / +3.83 ps
   * - every input
     - +5,760.26 / +6,331.30 ps
     - +58.54 / +29.23 ps
     - +0.14 / +0.08 ps
     - +0.14 / +0.08 ps

Source: c0c8224, shift view hand-off of the project build.

Derated, the view is at most 0.14 ps optimistic at any port at either
corner, which is inside the Liberty tolerance of 0.5 ps. At the outputs it is
pessimistic by the reconvergence credit that the layout's path takes against
the reference register of its budget, up to 43.2 ps (slow) and 24.9 ps (fast)
at the scan outputs, because the view has a single clock pin. Which outputs
take the credit depends on the branch of the tree that their registers share
with the reference register, the clock pin nearest the mean arrival at that
corner: ``u_sequencer.step_q[0]`` at the slow corner and
``u_prog_write.sram_we_q[16]`` at the fast corner. The link and scan outputs
share much of that branch at both corners (credit 36.3 ps and up to 42.6 ps
slow, 21.2 ps and up to 24.4 ps fast), and the ring outputs little of it
(5.7 ps slow, 2.8 ps fast). Read as written, the view puts each output's
arrival between the layout's early and late arrival, so the ring and scan
outputs read up to 28.66 ps and 8.05 ps optimistic at the slow corner, and up
to 16.56 ps and 3.83 ps at the fast corner. The link outputs, whose credit is
larger than that, read less slack than the layout in either reading.

The 3.0 ns budgets cover that difference in setup, where every port keeps at
least 5,760 ps of slack. The hold side of each budget is 0, so in hold only
the layout's own slack covers it. The narrowest case is ``ring_out_valid`` at
the fast corner, which keeps 16.55 ps of hold slack against the 15.38 ps that
the view as written adds to it. Time the view derated all the same. Note that
at the fast corner the derated view reads the hold of ten link outputs below
zero, down to -1.91 ps at ``link_out_data[48]``, because it cannot take the
21.21 ps credit of their paths, while the layout keeps at least +19.64 ps
there. With each port's credit from the shift report added back, the derated
view reads at most 0.34 ps less than the layout at those ports. Where your
timer leaves the model's delays as written, take 28.7 ps (slow) and 16.6 ps
(fast) off the setup and hold slack of the ring outputs, and 8.1 ps and
3.9 ps off that of the scan outputs.

The inputs' hold rests on the flow's extraction, like every figure of the
hand-off reports. The worst input of the shift report at the fast corner is
``ring_in_data[4]``, at +29.23 ps. Sign-off's own extraction and timer find
their worst ring input at the same port, at +28.0 ps.

Isolation in the netlist
------------------------

The power intent isolates every tile output with a clamp: ``u_clamp_ex0`` to
``u_clamp_ex63`` and ``u_clamp_scan0`` to ``u_clamp_scan15`` of
``u_exchange``, each an ``AND2x2`` whose second input is the release net
``u_exchange.released``. That net is low while ``clamp_en`` is set and
``scan_mode`` is low, and the power intent names it as the isolation signal,
active low. Each tile's ten clamps sit in the spine row beside the tile's
output pins. Each tile output net reaches its clamp alone, with no buffer, and
the layout flow leaves the clamps and these nets untouched. The power-intent
check of ``make check-handoff`` finds all 80 clamps under these names and
traces every tile output to its clamp.

Estimates and open figures
--------------------------

The figures below are estimates or have not been measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Status
   * - timing of the paths that reach the SRAMs
     - estimate, because the SRAM's Liberty view is typical only and is
       derated by 10% in its delays and in its setup and hold times
   * - power of VDD_AON, the cluster's total power, and the current per bump
       of VDD_AON and VSS
     - estimate, because each SRAM counts its Liberty power plus 1.0 mW,
       about the 4 mW of the specification, and is not measured
   * - static drop of VDD_AON and VSS in the cluster grid
     - estimate, because it rests on the SRAMs' estimated power
   * - port slack read from the cluster's Liberty view
     - within the Liberty tolerance on the optimistic side and the
       reconvergence credit on the pessimistic side when the view is derated
       as the chip's cells; in release 2.0 up to 5.16 ps optimistic at the
       outputs at the fast corner when its delays are taken as written (see
       *Hand-off views*)
   * - shift timing from the shift view
     - within 0.14 ps on the optimistic side when the view is derated as the
       chip's cells, and pessimistic at the outputs by the reconvergence
       credit; up to 28.66 ps (slow) and 16.56 ps (fast) optimistic at the
       outputs when its delays are taken as written (see *Shift view*)
   * - timing of a capture cycle in scan mode
     - not measured, because no mode of the constraints holds ``scan_en`` at 0
       with ``clk_scan`` running

Sources of the figures
----------------------

Every run below was made on the project's build of commit c0c8224, not on a
release run from a clean clone. Both clusters were laid out anew there from
synthesis on the RTL of commit 8b6417f, and the 1.0 GHz cluster keeps the
port-skew balancing of 8f0f1d9. The tiles' layouts are unchanged from release
1.1 at 1.0 GHz and from commit a0fc5a7 at the speed grade 1200. Both tiles
were signed off again because their bench, the cluster's testbench, changed.
The sign-off of ``bpc_tile`` ran with the working tree at commit e3ea933,
which has the same design files as c0c8224. The hand-off manifests name the
working tree as commit c0c8224, with changes in the README and run records
only. The release run of release 1.2, at commit 750202d, predates the
ring-reset change of 8b6417f, and these layouts have had no release run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Figures
   * - c0c8224
     - whole sign-off run of ``bpc_tile`` with ``--record``, SIGNOFF
       PASS (27 checks passed)
     - the tile's power (VDD_EV) and its static drop (sign-off ``power`` and
       ``ir``)
   * - c0c8224
     - whole sign-off run of ``bpc_cluster`` with ``--record``, SIGNOFF
       PASS (30 checks passed)
     - the cluster's power and static drop (sign-off ``power`` and ``ir``),
       worst slack (sign-off ``slack``), the ring inputs' hold as sign-off
       reads it
   * - c0c8224
     - whole sign-off run of ``bpc_tile_1200`` with ``--record``, SIGNOFF
       PASS (27 checks passed)
     - the tile's views and reports in release 2.0's hand-off
   * - c0c8224
     - whole sign-off run of ``bpc_cluster_1200`` with ``--record``, SIGNOFF
       OPEN (26 checks passed, with bench, coverage, mutants and gatesim
       open, all from the listed fault of the testbench's ``link_held`` run at
       the grade's period)
     - the cluster's views and reports in release 2.0's hand-off
   * - c0c8224
     - own checks of the layouts, ``make checks`` (9 of 9 passed),
       ``make checks GRADE=1200`` (10 of 10 passed) and ``make hold-paths``
       (passed)
     - clock insertion delay (clock report), chain lengths and inversions
       (scan shift)
   * - c0c8224
     - ``make handoff``, then ``make check-handoff`` (5 of 5 passed) and
       ``make check-handoff-faults`` (13 of 13 faults caught) on it
     - the drop report, port slack (hand-off timing) in every mode, shift view
       against the layout, port slack read from the cluster's views, derated
       and as written
   * - c0c8224
     - ``make handoff GRADE=1200``, then ``make check-handoff`` (5 of 5
       passed) and ``make check-handoff-faults`` (13 of 13 faults caught) with
       ``GRADE=1200``
     - release 2.0's port slack read from the cluster's views, derated and as
       written
