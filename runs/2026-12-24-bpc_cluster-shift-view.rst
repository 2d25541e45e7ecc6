Cluster shift view
==================

The hand-off held timing models of the cluster in the functional mode only, so
the chip could not time its scan shift through the cluster. A trial view of the
shift mode on an earlier layout had read the ring outputs 15 to 29 ps
optimistic, and no shift view was handed off.

``make handoff`` now writes ``bpc_cluster_shift_CORNER.lib`` at the slow,
typical and fast corners, one corner a session, from the final database with
its extraction and the shift constraints without their driving cells, as the
functional views are written (``scripts/handoff/shift_view.tcl``). The timing
report of every mode gains a section ``port times`` with each port's arrival
and required time. ``scripts/handoff/compare_view.tcl`` places the view in a
wrapper under the hand-off SDC of the shift mode and compares it port by port
with the shift report of the same corner, at the slow and fast corners, into
``reports/shift_view_CORNER.rpt``.

The wrapper check of the functional views moved its wrapper and SDC steps into
``scripts/handoff/wrapper.tcl``, which the comparison shares. Its results on the
release build are the same, line for line, as before the move.

Reading the view
----------------

The view's clock-to-output arcs carry no on-chip variation derate. Written at
the slow corner with the derates of the constraints removed, the shift view
and the functional view keep every clock-to-output arc, and only their setup
and hold checks and clock insertion change. Timed with the block's derates on
its delays, the shift view matches the layout at every input within 0.2 ps and
at every output to the reconvergence credit of the layout's path. Timed with
its delays as written, as the functional wrapper check times its views, each
output's arrival falls between the layout's early and late arrival. Where the
credit is small, as at the link and scan outputs against the ring-node
reference register of the shift budgets, the view is then optimistic.

Figures
-------

Hand-off of the release layout, slow / fast corner, worst port of each group
(differences are the view's slack less the layout's, positive where the view
is optimistic)::

   bpc_cluster/reports/shift_view_slow.rpt
     worst difference derated +0.05 ps (ring_in_data[18] hold)
     worst difference written +41.25 ps (scan_out[15] setup)
   bpc_cluster/reports/shift_view_fast.rpt
     worst difference derated +0.03 ps (ring_in_data[0] hold)
     worst difference written +24.51 ps (scan_out[7] setup)

.. list-table::
   :header-rows: 1

   * - Ports
     - Layout setup / hold slack
     - Difference, derated
     - Difference, as written
   * - link outputs
     - +6,700.95 / +37.04; +6,830.42 / +12.77 ps
     - -5.82; -2.86 ps
     - +27.14; +15.60 ps
   * - ring outputs
     - +6,720.96 / +134.08; +6,844.81 / +69.66 ps
     - -52.97; -34.03 ps
     - -18.87; -14.95 ps
   * - scan outputs
     - +6,401.98 / +194.14; +6,637.53 / +112.22 ps
     - -5.84; -2.86 ps
     - +41.25; +24.51 ps
   * - every input
     - +6,010.85 / +16.73; +6,411.45 / +7.85 ps
     - +0.05; +0.03 ps
     - +0.05; +0.03 ps

The 3.0 ns budgets leave every port at least 6,010 ps of setup slack, which
covers the largest difference many times over. Their hold side is 0, so they
cover no hold difference. Derated, the view is never more than 0.05 ps
optimistic. As written, it adds up to 14.73 ps of hold slack at the link
outputs, which keep 12.77 ps at the fast corner. The integration notes
(section *Shift view*) therefore ask for the view to be timed derated.

Runs
----

All on a copy of the release build (the ``c053685`` layout, the same bytes as
the project's build) and of its sign-off run, outside the project, with the
working tree at ``54908df`` and these changes:

* ``make handoff`` from an empty hand-off folder: 56 s, 44 files in the
  manifest. A second call rebuilt nothing but the manifest.
* ``make check-handoff``: 5 passed, 0 failed in 4 s, the view check's lines
  the same as those of the release run.
* ``make check-handoff-faults``: 13 passed, 0 failed in 7 s. The two new
  faults are a shift report without its port times, which the comparison
  refuses, and the slow shift view given as the fast one, which the manifest
  refuses because the library inside is not named after its file.

Not done: the typical shift view is handed off but not compared, since the
hand-off times the layout at the slow and fast corners only. No sign-off ran,
``runs/handoff.txt`` was not renewed from this run, and the functional wrapper
check still times its views as written.
