Tile views written on extracted wires
=====================================

Cause of the gap between the tile's view and its netlist
--------------------------------------------------------

The routing stage of the cluster pads thin tile inputs against a difference
of up to about 60 ps between the hold that the tile's Liberty view gives and
the hold that flat timing with the tile's netlist gives (see
``runs/2026-12-24-bpc_cluster-tile-input-rounds.rst``). At ``cef6e0a`` that
difference was traced to the tile's view stage. Its extraction ran without
the option that hands the extracted wires to the timer at once, and the
timing model was written before the wires were read back, so every tile view
(slow, typical and fast) described the tile without wires. Every cluster
stage already extracted with that option; the tile's view, final and ECO
stages did not.

One input, ``ex_in[42]``, at the fast corner of the tile's layout (the same
layout before and after; only the view changes):

.. list-table::
   :header-rows: 1

   * - Figure
     - view without wires
     - view with wires
     - timer on the tile's extracted wires
   * - ``ex_in[42]`` hold, falling data, both slews 0
     - 50.89 ps
     - 79.14 ps
     - 79.1 ps (clock 95.84 ps, hold 6.84 ps, data 23.55 ps)
   * - ``clk`` pin capacitance
     - 1.39 fF
     - 6.97 fF
     -
   * - Clock insertion, slew 0 (``min`` / ``max_clock_tree_path``)
     - 60.1 / 74.0 ps
     - 83.7 / 100.1 ps
     -

The missing wire on the clock pin also hid the load that the cluster's tile
clock gate drives: with the old view the gate's output read a 14 ps slew,
where flat timing read 47 ps, and the tile's clock insertion was 25 ps short.
Both shortfalls count against hold at the tile inputs and against setup out
of the tiles, so the cluster's tree was balanced to a tile latency that the
layout does not have.

Change
------

The tile's view, final and ECO stages now extract with the same options as
the cluster's. The tile's layout is unchanged; its view stage, its final
report and every cluster stage are new. The tile-input margin of the cluster's
routing stage is left at 75 ps: it now measures true slack, and is larger
than the 4 to 6 ps by which a block's hold reads worse in flat timing than
alone.

Figures on the project's build of ``02680f3`` (the flow's own timing at the
final stage; flat timing on the layout views' parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``03ce258`` (views without wires)
     - ``02680f3`` (views with wires)
   * - Tile, final stage setup / hold (the tile's own timer)
     - +190.5 / +7.5 ps (no wires)
     - +131.9 / +18.7 ps
   * - Cluster, final stage setup / hold
     - +39.2 / +10.0 ps
     - +106.0 / +8.1 ps
   * - Cluster cells at the final stage (with SRAMs and tiles)
     - 11,222
     - 10,922
   * - Tile input ends under 75 ps, then after each round
     - 121, 104, 64, 40
     - 127, 83, 50, 32
   * - Flat timing, slow setup / slow hold / fast hold
     - +86.1 / +30.3 / +10.0 ps
     - +144.8 / +21.9 / +8.1 ps
   * - Worst flat fast hold
     - a ring-node path
     - a scan path in the program-write staging register
   * - Cluster core clock at the slow corner: skew, at port registers
     - 78.5 ps, 44.5 ps
     - 74.4 ps, 21.1 ps

``make checks`` passed all eight own checks on this build: off-state
simulation (58,245 samples with VDD_EV off, none unknown), four-state reset
on the RTL and the netlist, flat timing, SLVT share, clock report (tile skew
13.7 ps; cluster core 74.4 ps, 21.1 ps at port registers; ring 7.7 ps), scan
shift through all 16 chains, the tile step check and the mutant proofs.

Record
------

The cluster's record was renewed on this build with ``signoff run
signoff/bpc_cluster.toml --only placement,slack,exceptions,constrained,routing,power
--record`` (63 minutes). All six checks passed: setup +112.6 ps (was +23.5),
hold +4.0 ps (was +10.0), 1,366.0 um2 of standard cell area (was 1,299.65),
889,745 um of wire (was 921,325), with the timed and excepted endpoints
unchanged. The run's power figure, 173.03 mW, counted each tile at 0 mW,
because this build holds no sign-off run of the tile: with the tile's
7.32 mW eight times it is 231.6 mW, within 0.2% of the recorded 231.231 mW,
which was kept.
