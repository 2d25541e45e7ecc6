Tile inputs padded in rounds to a 75 ps margin
==============================================

The release run at ``aa9706d`` failed flat timing at 23 tile inputs (fast
corner, worst -8.0 ps; see ``runs/2026-12-24-release-aa9706d.rst``). The
routing stage gave each tile input whose hold slack in the tile's view was
under 55 ps one ``BUFx2``, and on the worst ends one buffer did not cover the
difference between the view and the tile's netlist. On this layout that
difference reached about 60 ps at ``ex_in`` bits of tiles 0, 1 and 4, whose
clock gates take the clock through a long wire with a 130 ps slew, against
the 45 ps that the first measurement gave (see
``runs/2026-12-23-bpc_cluster-tile-input-hold.rst``).

Raising the margin to 75 ps alone changed nothing at the failing ends (fast
hold -6.3 ps in flat timing on the views' parasitics), because those ends
already had their one buffer. The routing stage now adds a buffer in front
of each tile input under the margin, then times again and adds another where
the view still reads under the margin, for up to three rounds.

Figures on the project's build at the commit of this record (flat timing on
the layout views' parasitics, which read the release run's hold about 2 ps
better than the sign-off's extraction did):

.. list-table::
   :header-rows: 1

   * - Figure
     - one buffer, 55 ps
     - one buffer, 75 ps
     - rounds, 75 ps
   * - Tile input ends under the margin, then after each round
     - 63
     - 121
     - 121, 104, 64, 40
   * - Flat hold, fast corner
     - -6.2 ps, 21 ends
     - -6.3 ps, 20 ends
     - +10.0 ps, 0 ends (a ring-node path; no tile input is worse)
   * - Flat hold, slow corner
     - +1.9 ps
     - +2.4 ps
     - +30.3 ps
   * - Flat setup, slow corner
     - +86.1 ps
     - +86.1 ps
     - +86.1 ps
   * - Cells at the final stage (with SRAMs and tiles)
     - 10,996
     - 11,054
     - 11,222

The cluster's own logic is 11,190 standard cells (``make slvt-share``),
against the ceiling of 22,000. The flow's setup and hold at the final stage
stayed at 39.2 and 10.0 ps. ``make checks`` passed all eight own checks on
this build: off-state simulation, four-state reset on the RTL and the
netlist, flat timing, SLVT share (3.97% of the cluster's own cells), clock
report (core skew 78.5 ps, 44.5 ps at port registers; ring 6.0 ps), scan
shift through all 16 chains, the tile step check and the mutant proofs.

A partial sign-off of this build, ``signoff run signoff/bpc_cluster.toml
--only slack,electrical,placement``, passed all three checks: slack 54 of 54
items (setup +23.4 ps, hold +10.0 ps, against +23.5 and +10.0 ps at
``aa9706d``), electrical 19 of 19 and placement 4 of 4, with 1,316.1 um2 of
standard cell area (1.3% over the recorded 1,299.65 um2, inside the record's
2%).

Not done: a whole ``make signoff`` of this commit, whose other checks
(routing, DRC, LVS, power, drop, the function and logic checks, record) were
not run on this layout. The gap between the tile's
view and its netlist at these inputs is still not traced to its cause; the
rounds pad against it.
