Release run at 8e1a755 (both grades)
====================================

``make signoff`` ran as one command in a clean clone of ``8e1a755``, beside the
project so that the lock compares, with ``build`` linked to an empty folder.
It built both releases, the two grades side by side, and ended after
11,742 s with exit code 2. It does not state either release: the cluster of
release 1.1 was not judged, and the grade cluster fails.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``bpc_tile`` (release 1.1)
     - SIGNOFF PASS, 28 checks, the lock and the record compared
     - setup +155.9 ps, hold +11.5 ps, 7.32 mW, as at ``8938cb5``
   * - ``bpc_tile_1200``
     - SIGNOFF PASS, 28 checks, the lock and the record compared
     - setup +48.1 ps, hold +14.1 ps at 0.833 ns, 9.06 mW
   * - ``bpc_cluster`` (release 1.1)
     - not judged: the run was killed for lack of memory after ``frozen``
       (7 of 7), ``bench``, ``coverage`` and ``gatesim`` had passed
     -
   * - ``bpc_cluster_1200``
     - SIGNOFF FAIL, 25 passed; failed ``bench``, ``coverage``, ``mutants``
       and ``gatesim`` (the locked testbench's fault, listed, which the
       release bars do not accept), ``slack`` and ``record``
     - setup +23.8 ps, hold -2.9 ps, 192.8 mW

The cluster of release 1.1 lost its sign-off to the kernel's out-of-memory
killer at 09:11 (a 15.8 GB sign-off process). Besides the two cluster
sign-offs of the run, a third whole sign-off of the grade cluster was running
on the project's build at the same time, which the run does not start; two
cluster sign-offs side by side had not been tried before. The grade cluster's
``slack`` miss is the scan-input hold end that ``a0fc5a7`` fixes, and its
``record`` had no row, since the grade cluster's first record was being
written by that third run.

Release 1.1's layouts in this run equal those of ``8938cb5``: the final DEFs
of the tile, of the rebuilt release 1.0 and of the cluster after the
``change`` stage byte for byte, and their GDS files record by record with
their dates aside (``scripts/same_layout.py`` against the release build of
``8938cb5``). The grade's layouts equal the project's builds of the same
commit.

Own checks in the same run:

* Release 1.1: ``make checks`` 9 of 9 passed (off-state, four-state reset on
  RTL and netlist, flat timing, SLVT share, clock report, scan shift through
  all 16 chains, tile step check, mutant proofs with the new ``link_held``
  proof, change-paths), the tile's scan and floorplan checks passed, and the
  hold reading's worst end is +2.1 ps in ``shift`` at the fast corner.
* The grade: ``make checks GRADE=1200`` 10 of 10 passed, flat timing slow
  setup +38.1 ps and fast hold +2.5 ps, the clock mux cells within 5 ps, the
  cluster's floorplan rules; the tile's scan and floorplan checks passed. The
  hold reading shows the same ``shift`` end at -2.6 ps.

Still needed: a release run of a commit at or after ``a0fc5a7``, with the
grade cluster's record in ``runs/signoff.csv`` and no other sign-off beside
it.
