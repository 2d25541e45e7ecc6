Release 1.1: make signoff
=========================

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
