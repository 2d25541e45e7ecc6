Release 1.0: make signoff at c053685
====================================

``make signoff`` ran as one command in a clean clone of commit ``c053685``,
beside the project so that ``signoff lock`` compares the locked limits, with
``build`` linked to an empty folder (``/var/cache/bpc/release5_build``). It ran
for 153 minutes and ended with exit code 0: both levels signed off with the
release bars, and every own check passed.

The cluster layout it built is byte for byte that of the project's own build
of ``02680f3`` (``5_final.def`` compared with ``cmp``), from which the
cluster's record was renewed (``runs/2026-12-24-bpc_tile-views-on-wires.rst``).
The run's ``record`` check passed 19 of 19 items against it. The power figure
of the run, 231.57 mW, lies 0.15% above the recorded 231.231 mW, which that
record kept because its own run had no tile sign-off to count.

Verdicts
--------

::

   bpc_tile: SIGNOFF PASS bpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   bpc_cluster: SIGNOFF PASS bpc_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   checks: PASS, 8 checks

The cluster's sign-off started once the tile's had passed, and its power
check counted each tile with the 7.317 mW of the tile's own run. Excerpts:
``runs/signoff-c053685-bpc_tile.txt``, ``runs/signoff-c053685-bpc_cluster.txt`` and
``runs/checks-c053685.txt``.

Own checks
----------

All passed: the tile's scan shift (two chains of 1,236) and floorplan checks;
then off-state simulation (110,247 samples of the always-on outputs, 58,245
with VDD_EV off, none unknown), four-state reset on the RTL and the netlist,
flat timing with the tile netlists, SLVT share, clock report, scan shift
through the cluster's 16 chains, the tile step check and the mutant proofs.
The hold reading, which judges nothing, gave 7.9 ps as the worst hold end in
the ``func`` and ``ev_off`` modes and 2.2 ps in ``shift``, at the fast corner.

Hand-off
--------

``make handoff``, ``make check-handoff`` and ``make check-handoff-faults`` ran
on the same build after the run: the hand-off gathered both levels, the view
check passed the cluster's views at both corners in ``func`` and ``ev_off``,
the power-intent check passed, and all 11 faults failed as they must
(``runs/handoff.txt``).

Figures
-------

The earlier run at ``cef6e0a`` is the same command on the layout balanced to
the tile's views without wires. It also ended with exit code 0 (161 minutes,
``/var/cache/bpc/release4_build``); its hand-off checks passed too.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cef6e0a``
     - ``c053685`` (release 1.0)
   * - Tile setup / hold (sign-off)
     - +155.9 / +11.5 ps
     - +155.9 / +11.5 ps
   * - Cluster setup slack, slow corner (sign-off)
     - +23.4 ps
     - +112.6 ps
   * - Cluster hold slack (sign-off)
     - +10.0 ps
     - +4.0 ps
   * - Cluster standard cell area, wire length (sign-off)
     - 1,316.1 um2, 922,138 um
     - 1,366.0 um2, 889,745 um
   * - Cluster power with tiles (TT, sign-off)
     - 231.4 mW
     - 231.6 mW
   * - Static drop, cluster VDD_AON / VDD_EV / VSS (sign-off)
     - 0.71 / 0.84 / 1.32%
     - 0.71 / 0.84 / 1.32%
   * - Drop at 1.25 times the workload, both levels added (hand-off)
     - 0.88 / 1.22 / 1.82%
     - 0.89 / 1.22 / 1.82%
   * - Flat timing: slow setup, slow hold, fast hold
     - +96.1, +30.2, +10.0 ps
     - +149.8, +26.4, +8.1 ps
   * - Cluster clock at the slow corner: core skew, at port registers, ring
     - 80.6 / 43.5 / 5.0 ps
     - 72.4 / 20.5 / 4.3 ps
   * - SLVT share, cluster's own logic
     - 3.97% of 11,190 cells
     - 3.29% of 10,890 cells

Release 1.0 is stated at ``c053685``, whose tile views carry the tile's
extracted wires, so that the cluster's sign-off at the tile boundary reads the
tile as flat timing does.
