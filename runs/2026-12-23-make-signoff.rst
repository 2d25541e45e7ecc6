Release sign-off from a clean checkout
======================================

``make signoff`` ran twice, each time in a fresh clone with an empty build
folder: first at commit ``1e899ac``, then at ``310f5fd``, which differs from it
only in ``tb/README.rst``. Each run built both levels from the RTL to GDS and
their views with eight layout threads, then ran the sign-off command with the release bars
on the tile beside the cluster's layout, and on the cluster once its layout
was done (five and nine cores).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile, synthesis to views
     - 5_final: setup +190.5 ps, hold +7.5 ps (flow figures), 21,198 cells,
       2,817.0 um2
   * - Cluster, synthesis to views
     - 5_final: setup +104.0 ps, hold +0.5 ps (flow figures), 10,991 cells,
       110,574.8 um2 with the macros
   * - Both levels, from the empty folder to the start of the cluster's sign-off
     - about 10 minutes
   * - ``signoff run signoff/bpc_tile.toml --release``
     - SIGNOFF PASS, 26 checks passed, 63 and 66 minutes
   * - ``signoff run signoff/bpc_cluster.toml --release``
     - SIGNOFF PASS, 30 checks passed (the new ``faults`` check among them),
       98 and 89 minutes
   * - Tile scan shift and floorplan checks, ``make checks``
     - every check passed (``runs/checks.txt``)

The layouts and every figure equal those of the earlier whole runs at
``fcf90c6`` and ``f707f9b`` (setup +155.9 and +106.5 ps, hold +11.5 and
+0.5 ps, power 7.32 and 231.2 mW, the same drops on every rail), and the
``record`` check passed at both levels. The tile's views, written again from
the rebuilt database, let flat timing and the clock report run; they had
stopped on views older than the database in the earlier build.

Own checks on this build:

* flat timing, slow corner: setup +145.8 ps, hold +25.2 ps; fast corner:
  setup +318.8 ps, hold +5.3 ps (SRAM write enable of ``u_imem_t7_s0``), no
  failing endpoint;
* clock report, slow corner: tile skew 13.9 ps over 2,472 registers
  (insertion 178.4 to 192.2 ps); cluster core clock skew 81.3 ps over 724
  registers and 37.2 ps over its 204 port registers, ring clock 6.3 ps;
* off-state simulation: 58,245 samples with VDD_EV off, none unknown;
* four-state reset check: RTL and netlist pass;
* SLVT share: tile 0.43%, cluster own logic 4.10%, with the tiles 0.66%;
* scan shift: 2 tile chains of 1,236 and 16 cluster chains of 1,318 flops.

In the first run the make process stopped after both sign-off runs had ended,
when the session that started it was interrupted, so its last step (the tile's
scan shift and floorplan checks and ``make checks``) was run by hand in the
same clone with the same targets and thread count. The second run went through
as one command: it exited with 0 after 115 minutes (both levels SIGNOFF PASS
with the release bars, every own check passed), with the same layouts, figures
and check output as the first. The excerpts in ``runs/`` come from the second
run.

The clone lay outside the project's folder, so the sign-off ``lock`` check had
no locked files to compare and was not applicable there; ``signoff lock``
passes in the project's folder and in CI.
