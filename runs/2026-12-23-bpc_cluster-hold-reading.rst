Cluster hold at the fast corner
===============================

The release run of ``make signoff`` at ``310f5fd`` passed the cluster with
+0.5 ps of hold slack, and flat timing with the tile netlists with +5.3 ps at
the fast corner. The twenty worst hold ends of each mode were read at the fast
corner on that layout (rebuilt unchanged at ``3633607``), with sign-off's
extraction of the layout and the kit's sequential views with the clock gates'
arc conditions removed, as sign-off reads them. ``make hold-paths`` writes the
tables (``scripts/hold_paths.tcl``). Sign-off's own reports of the same layout
came from a timing run of that commit (``--only corners,parasitics,slack``).

What the ends are
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst (sign-off)
     - The twenty worst ends
     - What makes them thin
   * - ``func``
     - +5.3 ps
     - 1 SRAM write enable, 16 scan inputs (``SI``) of core and ring registers,
       3 tile outputs into the exchange register
     - The SRAM end is a two-cell path (``INVx1``, ``BUFx2``) into a 50 ps hold
       time, with the SRAM clocked 8 ps after the launching register. The scan
       ends are direct wires from ``QN`` to the next flop's ``SI``, 0.6 to
       5.9 ps of skew apart. The tile ends start at the tile's clock gate and
       take 27 to 28 ps more clock at the capturing register.
   * - ``ev_off``
     - +5.3 ps
     - the same, less the tile ends (clamped), plus one ring input port and a
       second SRAM write enable
     - as above
   * - ``shift``
     - +0.5 ps
     - 20 ring input ports into ring-node registers
     - Each port's budget counts from a register near the mean arrival of
       ``clk_scan`` (265 ps), and the ring-node registers take the clock 40 to
       45 ps later. A buffer and a wire of 50 to 60 ps then leave 0.5 to 3 ps.

Which figures are estimates
---------------------------

* SRAM inputs. The hold time of 50 ps comes from the SRAM's typical-only view
  and holds at every corner. The 10% derate of the constraints applied only to
  the SRAM's cell delays, not to its timing checks, so the worst SRAM end had
  5.3 ps against a view error of about 5 ps (10% of 50 ps). The plan counts
  that 10% in the hold at the SRAM pins (50 + 5 + 8 = 63 ps, section *Timing
  budgets at the tile boundary*), but the constraints left it out. This was
  the one real risk that the reading showed.
* Tile pins. The tile's outputs are timed from its fast Liberty view, which is
  written in a session with the fast corner alone. Flat timing with the tile
  netlists gives the figure without the model (+5.3 ps at the fast corner on
  this layout, ``runs/checks.txt`` of ``310f5fd``).
* Scan, ring and port ends rest on the kit's standard cells and the extracted
  wires only. The shift-mode port ends are thin against their budget, but the
  budget is the specification's. A reading in another session chose another
  register near the mean and gave -1.1 ps for the worst of them, so the figure
  moves by about 1.5 ps with that choice.

Fix
---

The SRAM constraints now derate the SRAM's setup and hold times by the same
10% as its delays (``set_timing_derate -early -cell_check 1.10``, and
``-late`` for setup), so the view's error is inside every SRAM figure and the
flow repairs against it. No uncertainty, derate or budget was lowered. The
cluster was rebuilt from synthesis with this alone, and a sign-off timing run
of the rebuilt layout (``--only corners,parasitics,slack,sdc,clocks,electrical``)
passed every item, the ``sdc`` check with the new derates among them.

.. list-table::
   :header-rows: 1

   * - Figure (fast corner)
     - ``310f5fd`` layout
     - Rebuilt with the check derate
   * - Worst hold, ``func`` / ``ev_off`` / ``shift`` (sign-off)
     - +5.3 / +5.3 / +0.5 ps
     - +4.9 / +4.9 / +4.9 ps (the same SRAM end)
   * - Worst SRAM end, hold time read
     - +5.3 ps against 50 ps
     - +4.9 ps against 55 ps (+9.9 ps against 50 ps)
   * - Worst shift-mode ring port end
     - +0.5 ps
     - +8.9 ps
   * - Setup WNS at the slow corner (sign-off)
     - +106.5 ps
     - +100.7 ps
   * - Hold buffers
     - 1,092
     - 1,270
   * - Cells as placed (flow report)
     - 10,991
     - 10,816
   * - Setup WNS at the slow corner (flow report)
     - 104.0 ps
     - 96.0 ps

The rebuilt layout moved the clock tree (the derate changes the timing that
the tree stage repairs against), which took the ring-node registers in shift
mode closer to the mean arrival and so gave the ring ports more hold as well.
A buffer in front of each input-port end under 5 ps was tried in the routing
stage, but the flow's own reading found no such end, since it chooses the
reference register before extraction, so the step was taken out again.

Against sign-off at release 1.0
-------------------------------

On the release layout (``c053685``) the hold reading gave +2.2 ps for
``ring_in_data[1]`` to ``u_ring_node.collect_q[193]`` in the shift mode at the
fast corner, and sign-off +4.0 ps for the same end. Both readings were run
again on this one path, on copies of the release build and its sign-off run,
changing one setting at a time. Both read sign-off's own extraction of
the fast corner, which ``make hold-paths`` takes where it is newer than the
layout, so the parasitics account for none of the gap. Three settings account
for all of it.

.. list-table::
   :header-rows: 1

   * - Reading
     - Slack
     - Change
   * - ``make hold-paths`` as run, in the layout tool's timer
     - +2.24 ps
     -
   * - the budgets' reference register taken as sign-off's
       (``u_prog_write.sram_we_q[14]`` in place of ``sram_we_q[17]``)
     - +2.71 ps
     - +0.47 ps
   * - the two scan-clock inputs of each clock mux timed one at a time
     - +5.04 ps
     - +2.34 ps
   * - sign-off's timer (OpenROAD) in place of the layout tool's
     - +4.00 ps
     - -1.04 ps
   * - sign-off ``slack``, shift mode at the fast corner
     - +4.00 ps
     -

Each reading takes the register nearest the mean arrival of ``clk_scan`` as
the reference of the port budgets, and the two timers pick registers 0.47 ps
apart. The scan clock enters each OA222 clock mux on two pins (A2 and C1). The
layout tool times inputs of a gate that carry one signal as switching
together, which adds 1.87 ps to the ring tree's mux (``_10815_``) on the rising
edge, 1.97 ps with the late derate, and takes 0.26 ps off the launch through
the core tree's mux (``_10404_``) and the buffer behind it. Sign-off's timer
times each input alone. With the
inputs timed alone both timers give the mux the same delay, but sign-off's
timer gives its output a wider early and late slew (8.7 and 17.6 ps against
10.6 and 15.1 ps), so the BUFx12 behind each mux reads about 0.5 ps faster at
the launch and 0.5 ps slower at the capture.

These changed the path by 0.00 ps in either timer: sign-off's list of
Liberty views (its RVT views besides, the kit's compressed views in place of
the copies), its copy of the sequential views (the clock gates' arc condition
alone removed, where ``make hold-paths`` removes it from the power and pulse
width groups too), the order of reading, the analysis type
``on_chip_variation``, the SPEF read again after the constraints, the gated
clock and recovery checks, and the database read from sign-off's DEF. The
path takes no reconvergence credit in either reading. With the kit's own
sequential views sign-off's timer reads +2.81 ps, because the registers behind
the clock gates leave the mean and the reference moves to a lockup latch,
while the layout tool reads +2.24 ps either way.

The layout's own extraction, which the hand-off reports and views read, gives
the same path +7.85 ps in the layout tool and +9.11 ps in sign-off's timer,
5.6 and 5.1 ps more than sign-off's extraction. Its net capacitances differ
from sign-off's by up to about 10% (17.2 against 15.6 fF on the net into
``collect_q[193]/D``), and the reference register moves with them.

Speed grade 1200
----------------

The grade uses the same shift constraints, so its worst hold end in each mode
and corner is read from the grade cluster's sign-off. The first whole run
(build 8, the layout of ``8e1a755``) gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - ``func``
     - +19.0 ps
     - +9.0 ps
     - +2.6 ps
   * - ``ev_off``
     - +19.0 ps
     - +9.0 ps
     - +2.6 ps
   * - ``shift``
     - +19.0 ps
     - +7.1 ps
     - -2.9 ps

On the final layout (build 9, ``a0fc5a7``) the whole run's ``slack`` check
passed 54 of 54 items. Its worst hold end is +2.6 ps at the fast corner in
every mode, +9.0 ps at the typical and +19.0 ps at the slow corner, and the
``shift`` end behind ``scan_in[14]`` no longer leads.

The ``shift`` miss of build 8 at the fast corner, from ``scan_in[14]`` to the first flop
of its chain, ``u_exchange.link_data2_q[4]/SI``, is traced in the grade's run
record (section *Scan chains and scan inputs*) and fixed in the routing stage.

The ``func`` and ``ev_off`` end at the fast corner is the scan path from
``u_ring_node.hold_q[41]`` to ``u_ring_node.collect_q[9]/SI``: the first flop's
output wired straight to the next one's scan input, 29.5 ps of clock to output
and no gate between. The two flops hang on different leaves of the ring tree,
and the capture clock arrives 25.4 ps after the launch clock, of which about
17 ps is the 5% derate on each side of the tree's 170 ps insertion delay and
about 8 ps the leaves' own skew. With 8 ps of uncertainty, 12.9 ps of
reconvergence credit and a hold time of 6.6 ps the path keeps +2.6 ps. The
flow's hold repair stops at a margin of -0.5 ps in the layout's own
extraction, which reads such short paths a few ps better than sign-off's, so
ends of this kind come out between 0 and 5 ps. The scan enable is held at 0 in
``func`` and ``ev_off``, so the path carries no function there, but its hold
check stands.
