Speed grade 1200: first placements and closure
==============================================

The grade implements both levels anew at a ``clk_core`` period of 0.833 ns, in
the released outlines, from the RTL of release 1.1 with the clock mux wrapper
that names its cells. A path has 803 ps after the setup uncertainty, 166.7 ps
less than at 1.0 GHz. The figures below are the flow's own timing (slow corner,
5% OCV, 30 ps uncertainty) unless a line names a sign-off run. Builds use
eight layout threads, as ``make signoff`` does.

First placements
----------------

Every end with under 167 ps of setup slack in release 1.1's sign-off
(``func`` at the slow corner) was read at the grade's first placement with
``make grade-ends`` (``ENDS_TABLE`` pointing at that sign-off run's timing
table). Placement times with ideal clocks, so the figures leave out skew and
the tree's OCV, which the later stages add back. The ``ev_off`` mode lists the
same ends less the two ``scan_out`` ports, and ``shift`` has none.

.. list-table::
   :header-rows: 1

   * - Level
     - Ends
     - Count
     - 1.0 GHz sign-off
     - Grade, placed
   * - tile
     - ``rst`` to ``g_slot[*].u_bank.g_group[*].u_gate.u_icg/ENA``
     - 7
     - +155.9 ps
     - +132.2 ps
   * - tile
     - ``instr_q`` to ``g_slot[*].operand_q[*]``
     - 1
     - +162.5 ps
     - +63.5 ps
   * - cluster
     - ``link_out_ready`` to ``u_exchange.link_data1_q[*]``
     - 64
     - +113.8 ps
     - +53.1 ps
   * - cluster
     - ``link_out_ready`` to ``u_exchange.link_data2_q[*]``
     - 64
     - +122.2 ps
     - +62.3 ps
   * - cluster
     - ``link_out_ready`` to ``u_exchange.link_data0_q[*]``
     - 64
     - +136.2 ps
     - +62.0 ps
   * - cluster
     - ``passes_done_q`` to ``u_sequencer.drain_left_q[*]``
     - 2
     - +157.6 ps
     - +58.8 ps
   * - cluster
     - tile ``scan_out`` to ``scan_out[*]``
     - 2
     - +161.8 ps
     - +96.2 ps

The tile placed at +55.4 ps (worst of all ends) and the cluster at +53.1 ps,
both within 7% of the period before the tree. The tile's ``rst`` ends gained
from its budget falling from 450 to 400 ps.

Closure steps
-------------

Synthesis constraints
~~~~~~~~~~~~~~~~~~~~~

The first grade builds took their period and budgets from a table read with
``dict with``. Synthesis reads SDC with a reader of its own, which skipped that
command and every line that used its values, so both levels were synthesized
with no clock at all (and release 1.1's tile, rebuilt from the same files,
came out with 899 cells more than its release). The table now keeps to plain
``if`` and ``set``. Release 1.1's synthesis and layouts then equal those of
``8938cb5`` again (``make same-layouts``), and the grade's tile improved:

.. list-table::
   :header-rows: 1

   * - Tile at the grade
     - Unconstrained synthesis
     - Synthesis at 0.833 ns
   * - Placed (ideal clocks)
     - +47.1 ps
     - +55.4 ps
   * - Final, flow's timing
     - +19.6 ps
     - +28.0 ps
   * - Sign-off setup (``--only timing``)
     - +20.1 ps
     - +48.1 ps
   * - Sign-off hold
     - +14.4 ps
     - +14.1 ps

Clock mux cells
~~~~~~~~~~~~~~~

With the AO22x2 named in the wrapper, the tree builder copied each mux once
and split its tree behind the copies, so the cluster had three trees where
the shift balancing expects two, and the stage stopped. The tree builder is
now told to copy no gates at the grade. Timing repair also swapped the core
mux to SLVT, so both mux cells and their select inverters are kept as named
from placement on, and freed only while the shift balancing puts a buffer in
front of their scan clock pins. ``make clock-mux GRADE=1200`` on the final
layout (views' parasitics):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Core mux, rise / fall / DCD
     - Ring mux, rise / fall / DCD
   * - slow, ``func``
     - 25.97 / 26.71 / -0.74 ps
     - 41.16 / 42.13 / -0.96 ps
   * - slow, ``shift``
     - 23.41 / 24.44 / -1.03 ps
     - 32.31 / 31.65 / +0.66 ps
   * - fast, ``func``
     - 15.00 / 14.08 / +0.93 ps
     - 22.33 / 23.91 / -1.58 ps

The check was seen to fail on the earlier layout, where both muxes were
SLVT and the core mux's scan input had a 94 ps edge from a buffer 183 um away
(-10.4 ps at the slow corner in ``shift``), and on copies of the final layout
with an SLVT or x1 mux.

Crossing bound
~~~~~~~~~~~~~~

The crossings' ``set_max_delay`` first followed the period. The flow leaves the
scan enable free, so it timed ``scan_in`` to the ring node's first chain flops
as a core-to-ring crossing and read -72 ps after the tree. The bound holds the
handshake's data inside two cycles of the 8 ns ring clock and does not depend
on the core period, so it stays 1 ns at every grade.

Link ready path
~~~~~~~~~~~~~~~

Read on build 2 below. ``link_out_ready`` enters at the west
edge (x 0, y 201 um), next to ``clk_core``. The three link buffer entries sit
35 to 44 um in (y 187 to 214 um), so the data path is short: the port buffer, a
BUFx12 at the pin, two gates for the pop and load selects, an OR2x6 that drives
38 loads, and the OA332 and inverter of each bit, about 220 ps in all. The
capture clock is the larger loss. The budget counts from the mean arrival of
the cluster's registers (the reference register read 484 ps late), while the
link registers sit on the shortest branches of the core tree near the clock
port, 35 ps before the mean, and their early, derated arrival was 382 ps, so
about 100 ps of the 353 ps went to skew and OCV. Release 1.1's four hold
buffers on this path are not traced here; the grade's are explained below.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Worst ready end, flow's timing
   * - 1
     - as synthesized, mux copied by the tree builder
     - +14.7 ps
   * - 2
     - mux kept whole, one tree
     - -5.0 ps
   * - 3
     - one BUFx4 in front of the link registers' clock pins (17 buffers, 195 registers)
     - +7.6 ps
   * - 4
     - the exchange register delayed too
     - +7.9 ps
   * - 6
     - build 3 with synthesis at 0.833 ns and the tile-input margin at 5 ps
     - +22.1 ps
   * - 7
     - build 6 without the clock delay
     - +10.8 ps

The sign-off timing of build 6 (``--only timing``, stopped before its last two
sessions) read +16.6 ps at ``link_data1_q[39]`` in ``ev_off`` at the slow
corner, its worst setup end, and +5.1 ps of hold at the fast corner.

In build 6 two hold buffers (31 ps each) sit on the ready path's shared trunk
behind the port buffer: the ready port's minimum delay is 0 from the mean
arrival, and the delayed link registers take their clock after it, so the
hold repair pads the trunk that every link register shares. Without the clock
delay (build 7) the repair adds none there, and the path ends 11 ps worse, so
the delay stays. Build 4 showed that the hold buffers that stayed at the link registers' data
pins came from the ready port's zero minimum delay, not from the exchange
register, so the exchange register keeps its clock. In build 6 the link
registers sit within 31.8 ps of the mean at the slow corner (``make
clock-report GRADE=1200``: 203 port registers from 425.0 to 476.1 ps, mean
444.3 ps).

Tile-input hold margin
~~~~~~~~~~~~~~~~~~~~~~

``make tile-input-hold GRADE=1200`` times every tile input pin's hold through
the tile's view and through the tile's netlist in flat timing, in ``func`` and
``shift`` at both corners. The largest gap (view less flat) is 2.5 ps, at
``instr[576]`` with about 200 ps of slack; the pins under the old 75 ps margin
have gaps of -0.5 to +0.02 ps. The routing stage now pads tile inputs to 5 ps at
the grade: the 2.5 ps measured, about 2 ps by which sign-off's extraction reads
the cluster's wires worse, and 0.5 ps of drift between layouts. Releases 1.x
keep 75 ps, since their layouts do not change.

.. list-table::
   :header-rows: 1

   * - Hold buffers in the cluster
     - Release 1.1
     - Grade, build 6
     - Grade, build 9 (final)
   * - at tile inputs (and, in build 9, scan inputs)
     - 520
     - 0
     - 4
   * - elsewhere
     - 1,177
     - 1,976
     - 1,590
   * - of these, on chains into ``u_prog_write.staging_q``
     - 608
     - 1,259
     - 963

The grade's layout has 103 hold buffers fewer than release 1.1's in all. The
others grew with the grade's tree, most of them on the program-write staging
register, whose lanes shift into each other under clock gates of different
depths. That costs area and power only; it was not traced further.

The builds are rows of ``runs/runs.csv`` (level ``bpc_tile_1200`` and
``bpc_cluster_1200``). Builds 1 to 4 and 7 ran on working trees and are not
kept; build 6 is the layout of ``70c457c``.

Scan chains and scan inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole sign-off of the grade cluster (build 8, the layout of
``8e1a755``) failed two items, each fixed in the flow and absent from
release 1.1's chains and layout:

* ``crossings``: the ring reset synchronizer's first stage ended chain 11, so
  it fed the lockup latch in front of the tile besides its second stage. The
  stitching now lets a synchronizer's first stage trade places with the flop
  before it where it would end a tree's run or a segment (build 8 onwards).
  No first stage stands there in release 1.1's chains, so they are unchanged.
* ``slack``: hold in ``shift`` at the fast corner missed by 2.9 ps from
  ``scan_in[14]`` to ``u_exchange.link_data2_q[4]/SI``, a chain that starts at
  a link register behind the clock delay, where the layout's own extraction
  read over 4 ps. The routing stage now pads the ends behind the scan inputs
  to 15 ps at the grade (build 9, ``a0fc5a7``); two ends took a buffer.

Still open
----------

* The grade cluster's bench fails its ``link_held`` run at 0.833 ns, a fault
  of the locked testbench (see the README).
