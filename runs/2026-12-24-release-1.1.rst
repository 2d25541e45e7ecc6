Release 1.1: make signoff
=========================

Release run at 8938cb5
----------------------

``make signoff`` ran as one command in a clean clone of ``8938cb5``, beside
the project so that ``signoff lock`` compares the locked limits, with
``build`` linked to an empty folder (``/var/cache/bpc/release8_build``) and no
``--record``. It ran 8,473 s (141 minutes) on 2026-12-25 and ended with exit
code 0. Both levels ended SIGNOFF PASS with the release bars
(``runs/signoff-bpc_tile.txt``, ``runs/signoff-bpc_cluster.txt``)::

   bpc_tile: SIGNOFF PASS bpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   bpc_cluster: SIGNOFF PASS bpc_cluster: 32 passed; not applicable: antenna, rebuilt

The layouts it built equal the project's build of ``2fdae86``: the final
DEFs of the tile, of the rebuilt release 1.0 and of the cluster after the
``change`` stage are byte for byte the same.

* ``frozen``, against release 1.0's final layout: 7 of 7 items passed, with
  ``cells_added`` 12, ``cells_removed`` 2, ``cells_resized`` 0,
  ``cells_moved`` 0 and ``nets_rerouted`` 45 (the list of changed cells is in
  ``runs/2026-12-24-bpc_cluster-link-held-eco.rst``, section *The edit as
  released*).
* ``equiv`` 6 of 6 against the synthesis of the new RTL; ``electrical`` 19 of
  19; ``slack`` 54 of 54, setup +113.8 ps and hold +2.9 ps.
* ``power`` 159.6 mW at the workload with each tile at the 7.317 mW of the
  tile's run; ``ir`` VDD_AON 0.52%, VDD_EV 0.84%, VSS 1.31% against 2.1%.
* ``mutants`` 28 of 30 and 20 of 20 at the cluster, 30 of 30 and 20 of 20 at
  the tile; ``levels``, ``goals``, ``faults`` and ``record`` (19 of 19 at the
  cluster, 17 of 17 at the tile) passed.

The own checks then passed, ``checks: PASS, 9 checks`` (``runs/checks.txt``):
off-state simulation (58,245 samples with VDD_EV off, none unknown),
four-state reset on the RTL and the netlist, flat timing (slow setup
+150.1 ps, slow hold +26.4 ps, fast hold +8.1 ps), SLVT share (cluster's own
logic 3.30% of 10,900 cells, 0.61% with the tiles), clock report (core tree
skew 72.4 ps over 725 registers, 20.3 ps at the port registers; ring 4.4 ps),
scan shift through all 16 chains (chains 0, 2 and 7 of 1,319 and inverting,
the others 1,318), the tile's step check, the mutant proofs and ``make
change-paths``. The tile's scan shift and floorplan checks passed, and the
hold reading gave +2.1 ps at the worst shift end at the fast corner.

Sign-off slack of each mode and corner, in ps, against release 1.0 and the
attempt at ``efd1979`` before the repair of the new net:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0
     - Setup ``efd1979``
     - Setup 1.1
     - Hold 1.0
     - Hold ``efd1979``
     - Hold 1.1
   * - ``func``, ``ev_off``
     - SS
     - +112.6
     - +112.5
     - +113.8
     - +26.6
     - +26.4
     - +25.8
   * - ``func``, ``ev_off``
     - TT
     - +230.8
     - +230.9
     - +230.9
     - +14.6
     - +14.6
     - +14.6
   * - ``func``, ``ev_off``
     - FF
     - +296.6
     - +295.4
     - +295.4
     - +8.1
     - +8.1
     - +8.1
   * - ``shift``
     - SS
     - +897.8
     - +897.8
     - +897.8
     - +11.0
     - +9.9
     - +11.3
   * - ``shift``
     - TT
     - +932.1
     - +932.1
     - +932.1
     - +7.0
     - +7.5
     - +7.6
   * - ``shift``
     - FF
     - +949.7
     - +949.7
     - +949.7
     - +4.0
     - +3.7
     - +2.9

The ECO gives away 1.1 ps of hold at the worst end, ``ring_in_data[1]`` in
shift at the fast corner; section *Fix at 2fdae86* below traces 0.8 ps of it
to the reference register of the port's budget, not to the path. Setup at the
slow corner is 1.3 ps better than at ``efd1979`` on the same worst path,
``link_out_ready`` to ``u_exchange.link_data1_q[55]``: the register nearest
the mean arrival, which the port's budget counts from, arrives 0.6 ps earlier
(``u_prog_write.sram_we_q[3]`` at 480.4 ps, against
``u_prog_write.staging_q[117]`` at 481.0 ps), and the capture clock 0.8 ps
later (1,411.3 against 1,410.5 ps).

The hand-off (``make handoff``, ``make check-handoff`` and ``make
check-handoff-faults``) then ran on the same build; see *Hand-off* at the end.

First attempt at c04d211
------------------------

``make signoff SIGNOFF_OPTIONS=--record`` ran in a clean clone of ``c04d211``
with an empty build folder (``/var/cache/bpc/release6_build``), so that one
run with the tile's sign-off in place would both sign off and renew the
cluster's record. The sign-off command refuses that::

   bpc_tile: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The make target went on without sign-off and ended with exit code 2 after
830 s. Its layouts and own checks stand:

* Release 1.0 rebuilt in ``build/bpc_cluster_1.0/`` with a final DEF equal to
  that of the 1.0 release run, and the ``change`` stage's final DEF equal to
  the project's build of ``400e7e0``.
* ``checks: PASS, 9 checks``. Flat timing: slow setup +145.0 ps, slow hold
  +22.1 ps, fast hold +8.1 ps. Scan shift through all 16 chains, chain 7 now
  1,319 long and inverting. ``make change-paths`` passed in both modes at both
  corners.

The record was then renewed in runs of its own on that build: the tile's full
sign-off (SIGNOFF PASS, 28 checks, 1,268 s at 15 cores), then the cluster's
``power`` check with ``--record``, which counted each tile with the 7.317 mW
of that run (159.57 mW), beside the figures of the partial run on the same
layout (``efd1979``).

Second attempt at efd1979
-------------------------

``make signoff`` ran as one command in a clean clone of ``efd1979``, beside
the project, with ``build`` linked to an empty folder
(``/var/cache/bpc/release7_build``). Its layouts equal those of the first
attempt. Verdicts (``runs/signoff-efd1979-bpc_tile.txt``,
``runs/signoff-efd1979-bpc_cluster.txt``)::

   bpc_tile: SIGNOFF PASS bpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   bpc_cluster: SIGNOFF FAIL bpc_cluster (not signed off): 31 passed; failed: electrical; not applicable: antenna, rebuilt

The cluster failed one check, for the ECO's own net::

   fail slew/func/SS: 2 pins over; worst eco_8/A3 0.6489 ns (at most 0.32), eco_7/Y 0.5891 ns (at most 0.32)

``eco_7`` (AO21x1) sits beside its three drivers near the link port, and its
one load ``eco_8`` 295 um away beside the sequencer. The change stage's own
electrical report showed the same two pins, and was not read before the run.
Every other check passed, ``frozen`` (7 of 7), ``equiv`` (1,323 registers,
98 outputs and 12,352 macro inputs proved), ``mutants`` (28 of 30, 20 of 20)
and ``record`` (19 of 19, the power at 159.6 mW) among them. Static drop at
the workload: VDD_AON 0.52% (1.0: 0.71%, which counted each SRAM at about
7 mW), VDD_EV 0.84%, VSS 1.31%.

Sign-off slack of each mode and corner against release 1.0, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - ``func``, ``ev_off``
     - SS
     - +112.6
     - +112.5
     - +26.6
     - +26.4
   * - ``func``, ``ev_off``
     - TT
     - +230.8
     - +230.9
     - +14.6
     - +14.6
   * - ``func``, ``ev_off``
     - FF
     - +296.6
     - +295.4
     - +8.1
     - +8.1
   * - ``shift``
     - SS
     - +897.8
     - +897.8
     - +11.0
     - +9.9
   * - ``shift``
     - TT
     - +932.1
     - +932.1
     - +7.0
     - +7.5
   * - ``shift``
     - FF
     - +949.7
     - +949.7
     - +4.0
     - +3.7

The worst hold end is ``ring_in_data[1]`` to ``u_ring_node.collect_q[193]`` in
both. Its capture clock arrives 0.2 ps later in 1.1, since the router's
reshaping of nets beside the ECO's wires added 0.04 to 0.07 fF to the ring
tree's nets.

Fix at 2fdae86
--------------

The change stage now repairs the new nets after legalizing the new cells,
with every other cell and net held (``set_dont_touch``): the repair made
``eco_7`` an AO21x2 and put two BUFx3 on its net. The stage's electrical
report is clean, and its timing reads setup +106.2 ps and hold +8.1 ps. A
partial sign-off of that layout on the project's build (``frozen``, ``equiv``,
``electrical``, ``slack``) is given below; the whole ``make signoff`` of the
fixed layout is the release run at ``8938cb5`` above.

On the fixed layout (project build of ``2fdae86``): ``frozen`` 7 of 7 and
``equiv`` 6 of 6 passed in a partial sign-off run, ``make change-paths``
passed in both modes at both corners on the flow's extraction (worst
new-path hold +16.6 ps, shift at the fast corner, leaving aside the
same-clock end of the read register, which the check reports but the
crossing's constraints do not time for hold; the net into ``eco_8`` now
reads setup +322.6 ps into the new flop at the slow corner, against
+240.4 ps before the repair), and the scan shift through all 16 chains
passed.

A partial sign-off of the fixed layout (``--only frozen,equiv,electrical,slack``,
1,859 s) passed every item: ``frozen`` 7 of 7 (12 cells added, 2 removed, 0
resized or moved, 45 nets rerouted), ``equiv`` 6 of 6, ``electrical`` 19 of
19 and ``slack`` 54 of 54, with setup +113.8 ps and hold +2.9 ps
(``ring_in_data[1]`` in shift at the fast corner; +3.7 ps before the fix).
The record's hold figure (+3.7 ps) is within its tolerance of 2% of the
period.

The 0.8 ps between the two layouts is not in the path. In the fast-corner
shift reports of both runs (``timing/shift/FF/hold.rpt``) the port's data
path (54.1 ps from the port to ``collect_q[193]/D``), the capture clock
(299.5 and 299.6 ps) and the required time (309.2 ps) agree to 0.1 ps. What
moved is the reference of the port's budget: the constraints set the input
delay against the register clock pin nearest the mean arrival of the scan
clock (``at_mean_arrival`` in the sign-off command's SDC helpers), which was
``u_prog_write.sram_we_q[14]`` at 258.8 ps before the fix and
``u_ring_node.collect_q[133]`` at 258.0 ps after it. A shift of the mean
by a fraction of a picosecond, from the repair's cells and the wires
rerouted beside them, is enough to make another register the nearest; the
mean itself was not read out. The budget moves with that register; the path
does not. The own checks of the ``efd1979`` run passed (``checks: PASS, 9
checks``) on the layout before the fix.

Hand-off
--------

On the build of the release run at ``8938cb5``, ``make handoff`` gathered 44
files in ``build/handoff/`` (``runs/handoff.txt``), and then both checks of
the hand-off passed:

* ``make check-handoff``: 5 passed, 0 failed. The cluster's views in a
  wrapper read every budgeted port's slack (264 each time) within the
  tolerance and the credit in ``func`` and ``ev_off`` at the slow and fast
  corners, the largest difference -11.49 ps (slow, ``ring_out_data[28]``
  hold, on the pessimistic side) and -7.17 ps (fast); the power intent's
  domains, supplies and 80 clamps were found in the netlist, and all 80 tile
  outputs traced to their clamps.
* ``make check-handoff-faults``: 13 passed, 0 failed; each check of the
  hand-off failed, as it must, on its bad input.

The shift view against the layout: derated, at most +0.05 ps (slow) and
+0.03 ps (fast) optimistic at any port; as written, up to +28.30 ps (slow,
``ring_out_data[31]`` setup) and +24.51 ps (fast, ``scan_out[7]`` setup). The
static drop at 1.25 times the workload, both levels added: VDD_AON 0.65%,
VDD_EV 1.22%, VSS 1.81%, against 3%.

Record
------

The record's slack figures were then renewed from the release build in a run
of its own, ``signoff run signoff/bpc_cluster.toml --only slack --record``
(2,009 s, 8 threads), since a release run may not record: setup 0.113789 ns
and hold 0.002913 ns, equal to the release run's. The other figures of
``runs/signoff.csv`` are within their tolerance of the release run's
(``record`` 19 of 19 in it) and were left as written at ``efd1979``.
