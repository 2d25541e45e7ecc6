Ring node repairs and the spine: both clusters laid out anew
=============================================================

Faults
------

Three faults sat in the cluster RTL that both grades share, and one in the
cluster floorplan that both grades use. The tile did not change.

* The ring node sent its response in the first ring cycle after the access
  completed, whatever ``ring_out`` carried the cycle before, and took the
  next header straight after its data flit. A packet forwarded just before
  the response, or one arriving just after it, then reached the next node
  joined to the response as one packet.
* Every register index but the two ring registers crossed into the core, so
  during a core reset an index that names no register was answered
  ``CORE_RESET`` instead of ``BAD_REQUEST``.
* ``busy_q`` of the program write block was cleared by the core reset. The
  ring node can see the core's acknowledge before its own reset synchronizer
  shows a reset that follows it, and then sampled the cleared bit, so a
  program word refused during a run was answered ``OK``.
* The upper tile row stood at 206.016 um and the lower row's top at
  193.992 um, a spine of 12.024 um against the limit of 12 um. The floorplan
  check passed any spine within 0.1 um of 12.

Repairs
-------

The response handler of ``bpc_ring_node`` passes through a lead and a trail
state around the header and data flit. In both, ``ring_out`` is idle and
arriving flits are dropped and counted with the rest of their packets. The
node decodes the register map when it takes the header and answers an unknown
index with ``BAD_REQUEST`` without a transfer, and the core's decoder no
longer refuses indices. ``busy_q`` keeps no reset, like the register status
and read data that the node samples on the same acknowledge (``e925420``).
The upper tile row is rounded down on the M6 track grid, and the floorplan
check fails a spine over 12.0 um (``3d3a137``).

The testbench gained cases for each RTL fault (``9477cb3``), first as three
runs of their own. The sign-off's design check admits at most 12 bench runs,
so they became the last parts of the runs ``ring`` (the response gap and the
unknown indices) and ``reset_transfer`` (the refused program write under a
core reset) at ``272a7a1``. On the RTL of ``c74c1f7`` each fails:

.. code-block:: text

   response_gap alone: BENCH FAIL at 983.300 ns: write for a node 3 hops on, 40 data flits:
     ring_out in cycle 78 (response header in 79): expected idle, actual 10800011
   unknown_index alone: BENCH FAIL at 279.300 ns: read register 02: expected status
     BAD_REQUEST, actual CORE_RESET
   refused_write_reset alone: BENCH FAIL at 6111.300 ns: program write with a core reset
     6.400 ns after its last flit: expected status BUSY, actual OK
   ring: BENCH FAIL ring: 80 of 12446 checks failed (with the error limit raised)
   reset_transfer: BENCH FAIL at 43647.300 ns in reset_transfer: program write with a core
     reset 6.400 ns after its last flit: expected status BUSY, actual OK

On ``e925420`` every run passes at 1.0 ns, and at 0.833 ns all but
``link_held``, whose fault of the bench at that period is listed in
``signoff/pending``. The run ``run_control`` now allows its open run 96
passes instead of 64 before the stop lands, since each response leaves one
ring cycle later. The floorplan check reads 11.808 um on the new placement
and fails on a copy of it with the upper row moved up by 0.192 um
(12.008 um).

New layouts
-----------

Both clusters were laid out from synthesis with eight threads. Release 1.1's
cluster was release 1.0's layout with a functional ECO. The 1.0 GHz cluster
is now built by the flow like the grade, and the scripts of that ECO stay in
the tree, unused, for release 1.1 at ``8938cb5``.

The grade's first placement stopped in scan stitching, since timing-driven
global placement had put a chain of inverters, one of them a CKINVDCx20,
between ``scan_in[14]`` and its tile. The stitching follows clock buffers and
inverters as well now (``5e772cf``); the 1.0 GHz layout is unchanged by it
(final DEF equal byte for byte).

A partial sign-off of the grade (``slack``, ``electrical``) then failed hold
in shift mode at the fast corner by 1.0 ps, from ``scan_in[9]`` to
``u_exchange.link_data0_q[3]``, a link register whose clock the grade delays.
The flow had read +27.3 ps on the same path. Both time the port against the
register nearest the mean clock arrival, but the flow chooses it with both
corners loaded and sign-off at each corner alone, and the flow's reference
was clocked about 45 ps later at the fast corner (320.9 ps against 275.8 ps at
``scan_lockup_11_4``). The grade's scan inputs are now padded to 40 ps in the
flow's reading instead of 15.

The new 1.0 GHz layout ended detailed routing with one V6 cut-spacing
violation on ``net12867`` over ``u_tile3``, which ten rounds of the router did
not close. Routing that net again from its global route cleared it, and the
routing stage now does so for the nets of any violation that it leaves
(``9ef34b5``). The stage figures did not move.

.. list-table::
   :header-rows: 1

   * - Level, stage (flow's reading)
     - Setup
     - Hold
     - Cells
   * - ``bpc_cluster``, release 1.1 after the change stage
     - +106.2 ps
     - +8.1 ps
     - 10,932
   * - ``bpc_cluster``, new layout, final
     - +40.3 ps
     - +2.6 ps
     - 12,264
   * - ``bpc_cluster_1200``, ``a0fc5a7``, final
     - +20.7 ps
     - +4.2 ps
     - 11,174
   * - ``bpc_cluster_1200``, new layout, final
     - +29.3 ps
     - +6.5 ps
     - 13,536

Cell counts include the 24 SRAMs and 8 tiles.

Sign-off
--------

Whole sign-off runs with ``--record`` on the project's build: the tiles at
``9477cb3`` on their unchanged layouts, the clusters at ``272a7a1`` on the
layouts of ``9ef34b5`` (1.0 GHz) and ``bafee36`` (grade). Excerpts are in
``runs/signoff-*.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - Power
   * - ``bpc_tile``
     - SIGNOFF PASS, 27 checks
     - +155.9 ps
     - +11.5 ps
     - 7.32 mW
   * - ``bpc_cluster``
     - SIGNOFF PASS, 30 checks
     - +57.6 ps
     - +2.1 ps
     - 159.5 mW
   * - ``bpc_tile_1200``
     - SIGNOFF PASS, 27 checks
     - +48.1 ps
     - +14.1 ps
     - 9.06 mW
   * - ``bpc_cluster_1200``
     - SIGNOFF OPEN, 26 checks passed
     - +23.3 ps
     - +3.8 ps
     - 192.8 mW

The grade cluster is open on bench, gate-level simulation, coverage and
mutants alone, for the listed fault of the bench's ``link_held`` run at
0.833 ns, which now reads in core cycle 306 of its run. ``make checks``
passed 9 of 9 at 1.0 GHz and 10 of 10 at the grade on the same build, and
``make handoff``, ``make check-handoff`` (5 of 5) and ``make
check-handoff-faults`` (13 of 13) passed at both grades.

The 1.0 GHz cluster's setup slack fell from +113.8 ps in release 1.1 to
+57.6 ps. Its worst path, from ``link_out_ready`` to
``u_exchange.link_data1_q[1]``, passes three buffers that the hold repair
after the clock tree inserted (about 96 ps at the slow corner). In the final
layout the ends behind them keep 43 to 60 ps of hold at the fast corner in the
flow's extraction:

.. code-block:: text

   func hold16272 start link_out_ready end u_exchange.link_data1_q[7]/D slack 43.5
   func hold16272 start link_out_ready end u_exchange.link_data1_q[2]/D slack 44.7
   func hold16272 start link_out_ready end u_exchange.link_data1_q[15]/D slack 49.8
   func hold16275 start u_exchange.link_data2_q[1]/QN end u_exchange.link_data1_q[1]/D slack 51.7

The buffers are left as they are.

Not run: a release run (``make signoff`` in a clean clone with an empty
build folder) of these layouts had not ended when this record was written.
