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

Sign-off of the ECO on that build, each check in a run of its own:

* ``frozen``: 7 of 7 items passed (ports, pins, pin order, outline,
  placement and clock tree kept), with the two removed cells and the added
  flop named under ``except``.
* ``equiv``: 6 of 6 items passed against the synthesis of the new RTL.
* Detailed routing ended with 0 violations. The flow's own timing after the
  stage: setup +105.9 ps, hold +8.1 ps (1.0: +106.0 ps and +8.1 ps).

New paths
---------

``make change-paths`` times the new flop's paths on the layout's own
parasitics, one session for each mode and corner. Worst slack of each kind,
build of ``400e7e0``:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - Into ``link_held_q`` (worst setup from ``u_exchange.step_en_q``, worst
       hold its own feedback)
     - +240.4 ps
     - +155.0 ps
     - +537.2 ps
     - +76.9 ps
   * - ``link_held_q`` to ``u_ctrl.reg_rdata_q[2]``
     - +715.8 ps
     - +148.3 ps
     - +842.9 ps
     - +69.9 ps
   * - ``u_ctrl.reg_rdata_q[2]`` to the ring node (``response_data_q[2]``,
       a crossing under the 1 ns maximum delay; its hold is not checked by
       the constraints, so the hold figure is its worst same-clock end)
     - +776.9 ps
     - +40.0 ps
     - +883.4 ps
     - +15.1 ps
   * - Shift: scan into ``link_held_q`` from ``u_sequencer.draining_q``
     - +9,875.7 ps
     - +44.3 ps
     - +9,920.1 ps
     - +17.6 ps
   * - Shift: scan out of ``link_held_q`` to ``u_prog_write.staging_q[225]``
     - +9,715.8 ps
     - +43.3 ps
     - +9,842.9 ps
     - +16.6 ps

The check was seen to fail on release 1.0's database, which has no such flop.
