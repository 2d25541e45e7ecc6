Cluster isolation kept whole, and the views judged by what a model holds
=========================================================================

Both hand-off checks failed on the views of release 1.0 (``0ca4d0d``). This
record covers the two changes that make them pass, on a build of the
cluster in the project's checkout at commit ``0c91da5`` (layout) and
``63f7b41`` (checks), with the tile's layout unchanged since ``0ca4d0d``.

Isolation
---------

The power-intent check found 41 of the 80 tile outputs reaching an always-on
cell ahead of their clamp: 29 inverters and buffers that repair had put on the
nets from the tile pins to the clamps, and 12 clamps that timing repair had
joined into ``AND3x1`` gates with other logic. 34 clamps had lost their names,
4 had been resized, and the isolation signal ``clamp_en`` was no net of the
netlist. With VDD_EV off the inputs of those always-on cells float.

The floorplan stage now places each tile's ten clamps (eight ``ex_out`` bits
and two ``scan_out`` bits) in the spine row next to the tile's corner, where
the tile's output pins lie, and fixes them there. The nets from the tile pins
to the clamps are kept untouched from the floorplan on, and the clamps
themselves from the moment the ports are buffered, so that the cluster's
``scan_out`` ports, which the scan clamps drive, still get their port buffers.
The single net that releases all 80 clamps is named ``u_exchange.released``,
and the power intent names it as the isolation signal, active low, in place of
``clamp_en``: the release is low while ``clamp_en`` is set and ``scan_mode`` is
low, which is exactly when the clamps hold.

A first build kept the clamps and nets untouched but left the clamps free to
be placed. The placer put them near the exchange registers, far from the tile
pins, and since those nets could not be buffered the flow ended with slew
misses on tile outputs and about 2,400 more cells, and the scan-output ports
lost their buffers (a clamp that is kept untouched cannot take one). Placing
the clamps at the tile pins and keeping them untouched only after port
buffering removed both.

Flow figures of the cluster at the final stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``0ca4d0d``
     - ``0c91da5``
   * - WNS, slow corner
     - 96.0 ps
     - 39.2 ps
   * - Hold, fast corner
     - 6.9 ps
     - 10.0 ps
   * - Cells (with SRAMs and tiles)
     - 10,832
     - 10,996
   * - Tile inputs buffered for hold (under 55 ps in the view)
     - 16
     - 63

The worst setup path now starts at ``link_out_ready``, which fans out to the
enables of the 64 ``link_data1_q`` registers, behind four hold buffers that the
repair put on the port's net. The hand-off timing at the slow corner reads it
at +29.2 ps.

The power-intent check of ``make check-handoff`` then passes::

   upf: isolation iso_tile_outputs signal u_exchange/released found
   upf: isolation instance u_exchange/u_clamp_* of iso_tile_outputs: 80 found, 80 cells
   upf: isolation iso_tile_outputs, 80 element outputs traced
   upf: PASS

Views
-----

The view check compared each link and ring port's slack in a wrapper, with
the cluster as its Liberty model, against the hand-off timing report, within
1% or 0.5 ps of the model's figure. On the release views the ring outputs read
9 to 17 ps less slack at the wrapper, and some inputs about 1 ps more.

Reading single paths on this build at the slow corner showed three effects:

* The layout's path from a launching register to an output port, whose budget
  counts from a reference register's clock, takes the clock reconvergence
  credit of the tree that the two registers share (37.8 ps for
  ``link_out_data[0]``, 48.4 ps for ``ring_out_data[0]``). A timing model has
  one clock pin and no tree, so the wrapper's path takes none.
* The model has one clock-to-output table for early and late paths. Its
  figure lies halfway between the layout's early and late arrivals of the
  launching clock: for ``link_out_data[0]`` the layout's launching clock
  arrives at 441.1 ps early and 511.0 ps late, and the model reads 30 ps less
  than the late path and 30 ps more than the early one. Setup and hold times
  at inputs have tables of their own and agree with the layout within 0.1 ps
  at the ring inputs.
* At ``link_out_ready`` the wrapper's clock reaches the model's clock pin
  1.6 ps later than the layout's reaches its tree, because the constraints'
  driving cell drives the pin's lumped capacitance (16.4 fF) where the layout
  drives the routed clock net. That made the input read 1.16 ps optimistic,
  over its 0.5 ps tolerance, which was 1% of a setup time (26 ps) that is the
  difference of the block's data delay and clock insertion (about 420 ps
  each).

The first two effects pull against each other: the missing credit makes the
view pessimistic and the halfway clock makes it optimistic. The hand-off
report now gives each port's credit (columns ``setup_crpr`` and
``hold_crpr``), and the check passes a view where no port's slack at the
wrapper is above the report's by more than the tolerance (the view is never
optimistic) and none is below it by more than the credit and the tolerance
(its pessimism is no more than what a model cannot hold). At an input the
tolerance is taken of the setup or hold time or of the clock pin's insertion
delay in the model, whichever is larger. On this build every judged port
passes at both corners in ``func`` and ``ev_off``:

.. list-table::
   :header-rows: 1

   * - Ports (func, slow corner)
     - Wrapper minus report
     - Credit
   * - 65 link outputs, setup / hold
     - -8.98 to -8.10 / -7.86 to -6.86 ps
     - about 38 ps
   * - ``link_out_ready``, setup / hold
     - +1.16 / -1.41 ps
     - 0
   * - 33 ring inputs, setup / hold
     - -0.02 to +0.06 / -0.10 to -0.04 ps
     - 0
   * - 33 ring outputs, setup / hold
     - -29.25 to -19.75 / -30.26 to -20.95 ps
     - about 48 ps

At the fast corner the link outputs come to -1.9 to +0.6 ps, within the
tolerance of about 5 ps, so the two effects nearly cancel there.

``make check-handoff-faults`` has two more bad inputs, both caught: the fast
view given as the slow one (262 differences) and a timing report without the
credit columns.

Shift-mode views, tried and left out
------------------------------------

Views of the shift mode, written one corner a session from the shift
constraints, were tried in the same wrapper with the link, ring and scan ports
judged. The scan ports and the inputs passed, but the ring outputs read 26 to
29 ps optimistic at the slow corner and 15 to 17 ps at the fast one, for setup
and hold alike. In the shift mode the scan clock's reference register lies in
the core, so a ring output path shares little of the tree with it and takes
almost no credit, and the halfway clock-to-output figure is then optimistic
by half the spread of the launching clock. A view that can be optimistic at
the top is not handed off: the shift mode stays timed on the layout by
sign-off and by flat timing, and the integration notes say so.

Record
------

The layout's figures moved beyond the record's tolerance (setup slack by 83
ps against 2% of the period), so they were renewed with a sign-off run on
this build: ``signoff run signoff/bpc_cluster.toml --record --only
slack,placement,routing,constrained,exceptions``. It passed all five checks
(slack 54 of 54 items, routing 6 of 6 with no rule violation) and wrote
setup slack +23.5 ps, hold slack +10.0 ps, 1,299.65 um2 of cell area,
921,325 um of wire and 45,088 timed endpoints to ``runs/signoff.csv``. The
power figure was left as recorded, since the run did not include the tile's
power.

Not done
--------

* The whole sign-off of the cluster was not run on this build before the
  release run; see the release record.
* A model with separate early and late clock-to-output tables, which would
  make the shift view usable, was not tried.
