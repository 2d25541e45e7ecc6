Release 1.0 sign-off from a clean checkout
==========================================

``make signoff`` ran as one command in a clean clone of commit ``0ca4d0d``,
placed beside the project so that ``signoff lock`` compares the locked limits,
with ``build`` linked to an empty folder. It built both levels to GDS and their
views with eight layout threads, ran the sign-off command with the release bars
at each level (the tile with five threads beside the cluster's layout, the
cluster with nine), then the tile's scan shift and floorplan checks, the own
checks and the hold reading. It ended after 102 minutes with exit code 2: the
tile passed, every own check passed, and the cluster's sign-off failed
``levels`` and ``record``::

   FAIL  levels       0 of 1 items passed, 0 s
           fail bpc_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 172.65, recorded as 231.23 (within 4.62)

The make target started the cluster's sign-off beside the tile's, and the
cluster's power check ran before the tile's run had ended, so it counted each
tile at 0 mW (172.65 mW is the cluster less eight tiles of 7.32 mW), and the
levels check found no finished run of the tile. The release at ``310f5fd``
had passed only because the tile's run happened to end first. ``make
signoff`` now waits for the tile's sign-off before it starts the cluster's
(commit ``f91a3f7``). On the same build, once the tile's run had passed, the
cluster's sign-off was run again with the release bars:
``signoff run signoff/bpc_cluster.toml --release -j 14``. A whole
``make signoff`` at ``f91a3f7`` was not run, for lack of time.

``make handoff``, ``make check-handoff`` and ``make check-handoff-faults``
then ran in the project's checkout on a build of the same commit, whose DEF
files are byte for byte those of the release build, with the release's
sign-off runs as the source of power and drop.

An earlier attempt at ``38f35cc`` passed ``--record`` with ``--release``,
which the sign-off command refuses, so neither level was signed off. Its own
checks still ran on the built layouts and found the flat-timing hold miss that
``runs/2026-12-23-bpc_cluster-tile-input-hold.rst`` records.

Results
-------

::

   bpc_tile: SIGNOFF PASS bpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   bpc_cluster (run again): SIGNOFF PASS bpc_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   checks: PASS, 8 checks

.. list-table::
   :header-rows: 1

   * - Figure
     - ``310f5fd``
     - ``0ca4d0d``
   * - Cluster setup slack, slow corner (sign-off)
     - +106.5 ps
     - +100.7 ps
   * - Cluster hold slack (sign-off)
     - +0.5 ps
     - +4.9 ps
   * - Tile setup / hold (sign-off)
     - +155.9 / +11.5 ps
     - +155.9 / +11.5 ps
   * - Cluster power with tiles (TT)
     - 231.2 mW
     - 231.2 mW
   * - Cluster standard cell area
     - 1,345.1 um2
     - 1,324.9 um2
   * - Cluster wire length
     - 917,557 um
     - 915,272 um
   * - Static drop, cluster VDD_AON / VDD_EV / VSS
     - 0.71 / 0.84 / 1.32%
     - 0.71 / 0.84 / 1.32%
   * - Flat timing: slow setup, slow hold, fast hold
     - +145.8, +25.2, +5.3 ps
     - +147.1, +26.2, +4.7 ps
   * - Cluster clock skew, core / at port registers / ring
     - 81.3 / 37.2 / 6.3 ps
     - 116.2 / 10.7 / 7.8 ps
   * - Cluster standard cells, own logic
     - 10,959
     - 10,800

The tile's layout is the same as at ``310f5fd``. The cluster's differs by the
SRAM check derate and the tile-input buffers. Its figures moved within the
record's tolerance, and ``record`` passed against ``runs/signoff.csv``, which
was left as it was: the sign-off command refuses ``--record`` with
``--release``, and a separate ``--record`` run outside the release counted the
tiles at 0 mW.

Hand-off
--------

``make handoff`` gathered 39 files and a manifest (excerpt in
``runs/handoff.txt``). The static drop at 1.25 times the workload, both levels
added at their worst points, meets the 3% target on every rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - At the workload
     - At 1.25 times
     - Target
   * - VDD_AON (estimate)
     - 0.707%
     - 0.884%
     - 3%
   * - VDD_EV
     - 0.979% (tile 0.141%, cluster 0.838%)
     - 1.224%
     - 3%
   * - VSS (estimate)
     - 1.456% (tile 0.138%, cluster 1.319%)
     - 1.821%
     - 3%

``make check-handoff`` failed both of its checks on the release views::

   views: FAIL, 76 differences at bpc_cluster func slow
   views: ring output setup     33 ports, wrapper minus report -17.46 to -16.34 ps, 33 over the limit
   upf: FAIL, isolation iso_tile_outputs signal clamp_en is not a net or port of the netlist
   upf: FAIL, 46 problems

The cluster's Liberty view reads the ring outputs 9 to 17 ps more
pessimistically than the timing reports of the layout, because its arcs take
the mean clock latency without the credit for reconvergence. The link ports
and ring inputs agree within about 1 ps, a little over the 0.5 ps tolerance at
some ring inputs. The power-intent check found 41 of the 80 tile outputs
reaching an always-on cell ahead of their clamp: 29 inverters and buffers that
repair inserted, and 12 clamps that synthesis merged into ``AND3x1`` gates.
``make check-handoff-faults`` passed all eight bad inputs, each failing with
its own message.

Not run or not passed
---------------------

* ``make check-handoff`` fails on both checks, as listed in
  ``signoff/pending``. The cluster's Liberty view reads ring-output slack 9 to
  17 ps below the timing reports, and the netlist does not keep the clamps
  that the power intent names.
* The SRAMs are black boxes in DRC and LVS, and their timing and power are
  estimates.
