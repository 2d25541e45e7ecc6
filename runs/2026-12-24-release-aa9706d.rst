Release run of make signoff at aa9706d
======================================

``make signoff`` ran as one command in a clean clone of commit ``aa9706d``,
beside the project so that ``signoff lock`` compares the locked limits, with
``build`` linked to an empty folder (``/var/cache/bpc/release3_build``). It
ran for 172 minutes and ended with exit code 2: both levels signed off, and one
own check, flat timing, failed.

The layouts it built are byte for byte those of the project's own build at
the same commit (``5_final.def`` of both levels compared with ``cmp``). The
cluster's figures had been recorded from that build before the run
(``runs/2026-12-24-bpc_cluster-isolation-and-views.rst``), and the run's
``record`` check passed against them.

Verdicts
--------

::

   bpc_tile: SIGNOFF PASS bpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   bpc_cluster: SIGNOFF PASS bpc_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   checks: FAIL: flat-timing

The cluster's sign-off started once the tile's had passed, as ``make
signoff`` now does, and its power check counted each tile with the
7.317 mW of the tile's own run. Excerpts: ``runs/signoff-bpc_tile.txt``,
``runs/signoff-bpc_cluster.txt`` and ``runs/checks.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``0ca4d0d``
     - ``aa9706d``
   * - Cluster setup slack, slow corner (sign-off)
     - +100.7 ps
     - +23.5 ps
   * - Cluster hold slack (sign-off)
     - +4.9 ps
     - +10.0 ps
   * - Tile setup / hold (sign-off)
     - +155.9 / +11.5 ps
     - +155.9 / +11.5 ps
   * - Cluster power with tiles (TT)
     - 231.2 mW
     - 231.3 mW
   * - Static drop, cluster VDD_AON / VDD_EV / VSS
     - 0.71 / 0.84 / 1.32%
     - 0.71 / 0.84 / 1.32%
   * - Cluster clock skew at the slow corner, core / at port registers / ring
     - 116.2 / 10.7 / 7.8 ps
     - 80.6 / 43.1 / 5.0 ps
   * - Flat timing: slow setup, slow hold, fast hold
     - +147.1, +26.2, +4.7 ps
     - +96.1, -1.8, -8.0 ps

Flat timing
-----------

Flat timing with the tile netlists failed hold at 23 tile inputs at the fast
corner (worst -8.0 ps, ``u_exchange.xchg_q[42]`` to ``ex_in_q[42]`` of
``u_tile1``) and at one at the slow corner (-1.8 ps). All are ``ex_in`` bits
of tiles 0, 1 and 4. The routing stage had given each tile input whose hold
slack in the tile's view was under 55 ps one buffer, 63 in all. On the worst
ends one buffer (about 16 ps) was not enough: the path from the exchange
register reaches the tile through one inverter that drives five tile inputs
and then the buffer, while the capturing clock reaches the tile's clock gate
through a 36 ps wire with a 130 ps slew, and the tile's view reads that end's
hold about 50 ps more optimistically than its netlist.

The other own checks passed: off-state simulation (58,245 samples with VDD_EV
off, none unknown), four-state reset on the RTL and the netlist, SLVT share,
clock report, scan shift through the tile's two chains and the cluster's 16,
the tile's floorplan checks, the tile step check and the mutant proofs. The
hold reading gave 10.0 ps as the worst hold end in each cluster mode at the
fast corner.

Not passed
----------

* Flat timing failed, so this run does not state release 1.0. The fix and its
  result on a build of the next commit are in
  ``runs/2026-12-24-bpc_cluster-tile-input-rounds.rst``. A whole ``make
  signoff`` with the fix was not run.
