Functional ECO for RUN_STATUS.link_held
=======================================

Change
------

``RUN_STATUS[2]`` (``link_held``) was added to the RTL at ``54908df``: a new
register in the sequencer, set in every cycle in which a step is held for the
link, and one more term in the ``RUN_STATUS`` read of the control block. The
tile does not change. Release 1.1 of the cluster is release 1.0's routed
layout with this change put in by the flow's ``change`` stage
(``flow/bpc_cluster/change.tcl``), so that the closure work of 1.0 is kept.

The stage starts from release 1.0's final database, which the flow rebuilds in
``build/bpc_cluster_1.0/`` from today's RTL with the change taken out again
(``flow/bpc_cluster/release-1.0.patch``). On the build of ``400e7e0`` that
rebuild's synthesis, placement and final DEF equal those of the 1.0 release
run (``runs/2026-12-24-release-c053685.rst``) byte for byte.

Finding the changed cones
-------------------------

``flow/bpc_cluster/change_cones.py`` reads both syntheses and the 1.0 layout's
netlist. Register names match between them; gate and net names do not.

* 1,224 register and macro inputs differ in the structure of the logic in
  front of them, since synthesis restructures far from the change. None of
  them differs in function over 4,096 random patterns.
* One input reads the new register: ``u_ctrl.reg_rdata_q[2]/D``. Random
  patterns alone miss it, since ``RUN_STATUS`` is one of 256 register indexes.
* The new register ``u_sequencer.link_held_q`` and that input are rebuilt from
  the new synthesis. Every net of their cones that an existing net of the
  layout computes for every pattern is taken from the layout (26 nets), which
  leaves 9 gates to add.

The equivalence check of sign-off proves the result against the new
synthesis, so a wrong pick by the patterns would fail there.

The edit
--------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``, build of ``400e7e0``)
     - Value
   * - ``cells_added``
     - 10: ``u_sequencer.link_held_q`` (SDFHx1), ``eco_0`` to ``eco_8``
       (INVx1 twice, OA21x2, AO32x1 three times, AO221x1, OA211x2, AO21x1)
   * - ``cells_removed``
     - 2: ``_11207_`` (AO332x1) and ``_11208_`` (AO32x1), the old next state of
       ``u_ctrl.reg_rdata_q[2]``
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
   * - ``nets_rerouted``
     - 42 (the stage removed the wires of 25 nets whose pins changed; the
       router reshaped 17 neighbours)

Every other cell was locked while the new ones were legalized into free
sites beside the logic they join, and the fill was put back afterwards. The
new flop takes the clock leaf of ``u_sequencer.drain_left_q[0]``
(``clknet_leaf_45__07550_``) and its scan enable. It is stitched into the
cluster segment of chain 7 behind ``u_sequencer.draining_q``, 1.5 um away, so
that chain is now 1,319 flops long with the tile's; the scan shift check
reads the new length from the stage's chain list and shifts 6,144 bits
through all 16 chains. The full list of added cells and their places is in
``build/bpc_cluster/reports/change.txt``.

The release run at ``efd1979`` failed sign-off's slew limit on the net from
``eco_7`` to ``eco_8`` (``runs/2026-12-24-release-1.1.rst``). Since ``2fdae86``
the stage repairs the new nets with every other cell and net held, which adds
two BUFx3 (``load_slew14591``, ``load_slew14592``) and makes ``eco_7`` an
AO21x2, so 12 cells are added. The figures above and below are those of the
layout before that repair unless marked.

The edit as released
--------------------

Release 1.1 is the layout of ``2fdae86`` and later, rebuilt unchanged by the
release run of ``8938cb5`` (``runs/2026-12-24-release-1.1.rst``). Sign-off's
``frozen`` figures of that layout (partial run on the project's build of
``2fdae86``, renewed by the release run):

* ``cells_added`` 12, ``cells_removed`` 2, ``cells_resized`` 0,
  ``cells_moved`` 0, ``nets_rerouted`` 45.
* Every item kept: ports, pins, pin order, outline, placement and clock tree
  (0 changes each), and no ``except`` name left unmatched.

The changed cells, as the stage's report (``reports/change.txt``) lists them,
with their places in um (lower left):

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place
     - Role
   * - ``u_sequencer.link_held_q$_SDFFE_PP0P_``
     - SDFHx1 (LVT)
     - 437.724, 201.690
     - the new register; clock leaf ``clknet_leaf_45__07550_``, chain 7
       behind ``u_sequencer.draining_q``
   * - ``eco_0``
     - INVx1 (LVT)
     - 439.074, 201.690
     - the register's value from its inverted output, to the read and the
       next state
   * - ``eco_1``, ``eco_2``, ``eco_3``
     - AO32x1, AO221x1, AO32x1 (LVT)
     - 448.308, 202.500; 448.254, 201.960; 454.572, 202.770
     - the new next state of ``u_ctrl.reg_rdata_q[2]``: ``RUN_STATUS[2]``
       among the other registers of that bit
   * - ``eco_4``, ``eco_6``
     - OA21x2, OA211x2 (LVT)
     - 396.090, 200.070; 398.088, 200.070
     - the start and the core reset terms of the register's next state
   * - ``eco_5``
     - INVx1 (SLVT)
     - 432.000, 201.420
     - the start, inverted
   * - ``eco_7``
     - AO21x2 (SLVT; AO21x1 LVT before the repair)
     - 97.146, 201.690
     - the link buffer's fill term of a held step (``link_full_q[2]``, or
       ``link_full_q[1]`` with ``step_en_q``), beside the exchange's link
       registers
   * - ``eco_8``
     - AO32x1 (LVT)
     - 392.634, 201.420
     - the register's next state
   * - ``load_slew14591``, ``load_slew14592``
     - BUFx3 (LVT)
     - 175.014, 201.690; 268.380, 201.690
     - the repair's buffers on the 295 um net from ``eco_7`` to ``eco_8``
   * - ``_11207_``, ``_11208_`` (removed)
     - AO332x1, AO32x1
     - 
     - the old next state of ``u_ctrl.reg_rdata_q[2]``

Sign-off of the ECO on that build, each check in a run of its own:

* ``frozen``: 7 of 7 items passed (ports, pins, pin order, outline,
  placement and clock tree kept), with the two removed cells and the added
  flop named under ``except``.
* ``equiv``: 6 of 6 items passed against the synthesis of the new RTL.
* Detailed routing ended with 0 violations. The flow's own timing after the
  stage: setup +105.9 ps, hold +8.1 ps (1.0: +106.0 ps and +8.1 ps).

New paths
---------

``make change-paths`` times the new flop's paths one session for each mode
and corner, on sign-off's extraction where a sign-off run newer than the
layout is in place and on the flow's own extraction otherwise. Worst slack of
each kind in the release run of ``8938cb5`` (``runs/checks.txt``, on sign-off's
extraction), in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - Into ``link_held_q`` (worst setup from ``u_exchange.step_en_q``, worst
       hold its own feedback)
     - +336.2
     - +183.1
     - +576.1
     - +92.7
   * - ``link_held_q`` to ``u_ctrl.reg_rdata_q[2]``
     - +695.4
     - +160.2
     - +834.8
     - +75.5
   * - ``u_ctrl.reg_rdata_q[2]`` to the ring node (``response_data_q[2]``,
       a crossing under the 1 ns maximum delay; its hold is not checked by
       the constraints, so the hold figure is its worst same-clock end)
     - +779.5
     - +40.0
     - +884.9
     - +15.1
   * - Shift: scan into ``link_held_q`` from ``u_sequencer.draining_q``
     - +9,875.5
     - +44.4
     - +9,920.0
     - +17.8
   * - Shift: out of ``link_held_q`` (worst setup its own feedback, worst
       hold the scan path to ``u_prog_write.staging_q[225]``)
     - +9,677.6
     - +43.0
     - +9,827.4
     - +16.5

Before the repair of the new net (build of ``400e7e0``, flow's extraction)
the worst setup into the new flop was +240.4 ps at the slow corner, through
the slow edge of that net; after it, on the same extraction, +322.6 ps.

The check was seen to fail on release 1.0's database, which has no such flop.
