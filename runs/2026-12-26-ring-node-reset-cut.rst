Ring node: a ring reset never leaves a cut request well framed
==============================================================

Fault
-----

The repair of ``086bad4`` keeps a response's lead cycle from cutting a
request for another node into a well framed one. The node's other cut, a ring
reset, still cut a passing request wherever its first edge fell. The
synchronized ring reset cleared ``ring_out_valid`` at that edge and sent the
packet state to drop the rest, without looking at what had been forwarded, so
the part already sent could be a request that its destination carries out:

* a two-word program write cut after its first word reached its destination
  as a one-word write, which was written and answered ``OK``;
* a register write with four data flits cut after the first one reached its
  destination as a clean write;
* a register read carrying data flits cut right after its header reached its
  destination as a clean read.

The host was then told ``OK`` for a request that was never carried out as it
was sent, where the interface's ``FRAMING`` status and its *Resets* section
("any packet in progress" is cleared) want a refusal.

Repair
------

At the reset's first edge the node now asks the passing packet's framing
tracker, which the lead cycle already uses (``8b6417f``). Where the part
forwarded so far is well framed and a flit of the packet is on ``ring_in``,
that flit is forwarded too and ``ring_out_valid`` falls one edge later. The
reset then drops the rest of the packet as before, so the extension happens
at most once a reset and the destination sees a badly framed packet. The
interface's *Resets* section gives the fourth edge for that case, its *Ring
protocol* says that a request cut by a response or by a ring reset is
answered ``FRAMING`` (an unknown opcode stays ``BAD_REQUEST``), and the
design review's row I3 names the bench run ``reset_ring``. The tiles did not
change.

Test
----

The last part of the bench run ``reset_ring`` (alone: ``+test=reset_cut``,
``e3ea933``) drops ``rst_ring_n`` for 40 ns so that its first acting edge
falls on each flit in turn of a request for the next node, from the cycle
before the header to the one after its idle cycle: a two-word program write,
a register write with 4 data flits and a read with 2, 34 attempts in all.
``ring_out`` is judged in every cycle against the ring model, every part cut
short must be badly framed, and each part that leaves with hops 0 is sent back
to the node, which must answer a cut one with ``FRAMING``. A run over the
program writes' steps then shows only the complete words kept. The ring
monitor accepts ``ring_out_valid`` one edge into a ring reset only for the
flit sampled at the reset's first edge, after a well framed part.

The case alone, seed 1, at 1.0 GHz:

.. list-table::
   :header-rows: 1

   * - Ring node
     - Checks
     - First failure
   * - ``4284f28``, before the repair
     - 9 of 1396 failed
     - program write for a node 1 hop on with 16 data flits, reset from 9
       cycles after the header: ``ring_out`` in cycle 1860: expected
       ``00000fe1``, actual idle
   * - ``8b6417f``
     - 1396 passed (1441 at 0.833 ns)
     -

The nine failures are three a request, at the one attempt of each sweep where
the repair forwards one more flit: the ``ring_out`` cycle, the framing of the
part and its ``FRAMING`` answer (``OK`` before the repair). A scratch node that
forwards the extra flit whatever the framing fails the ring monitor. The
existing passing-packet case of ``reset_ring`` failed that monitor on the
repaired node until the monitor took the new rule. ``reset_ring`` grows from
16,000 to 27,000 ns of simulated time.

Not tested: hop counts other than 1, a ring reset while the node sends its own
response, a response or a request for the node cut by the reset, a cut request
with an unknown opcode, and resets at other points of the ring cycle or longer
than 40 ns. The monitor allows the extra flit but only this case demands it.

Layouts and sign-off
--------------------

Both clusters were laid out anew from synthesis with eight threads. The
tiles' layouts did not change. Every sign-off below is a whole run with
``--record`` on the project's build of ``c0c8224`` (excerpts in
``runs/signoff-*.txt``). Both tiles were signed off again, because their
bench is the cluster's testbench and the cluster's first runs failed
``levels`` on the tiles' earlier reports, which named the old ring node
among their inputs.

.. list-table::
   :header-rows: 1

   * - Level, stage (flow's reading)
     - Setup
     - Hold
     - Cells
   * - ``bpc_cluster``, layout of ``8f0f1d9``, final
     - +79.9 ps
     - +2.8 ps
     - 11,747
   * - ``bpc_cluster``, layout of ``8b6417f``, final
     - +41.0 ps
     - +9.9 ps
     - 12,685
   * - ``bpc_cluster_1200``, layout of ``8f0f1d9``, final
     - +6.0 ps
     - +6.6 ps
     - 11,290
   * - ``bpc_cluster_1200``, layout of ``8b6417f``, final
     - +38.1 ps
     - +7.2 ps
     - 13,087

Cell counts include the 24 SRAMs and 8 tiles. Routing ended with no
violation in either cluster.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - Power
   * - ``bpc_tile``
     - SIGNOFF PASS, 27 checks
     - +155.9 ps (+155.9)
     - +11.5 ps (+11.5)
     - 7.32 mW (7.32)
   * - ``bpc_cluster``
     - SIGNOFF PASS, 30 checks
     - +52.4 ps (+94.2)
     - +7.1 ps (+5.4)
     - 159.6 mW (159.8)
   * - ``bpc_tile_1200``
     - SIGNOFF PASS, 27 checks
     - +48.1 ps (+48.1)
     - +14.1 ps (+14.1)
     - 9.06 mW (9.06)
   * - ``bpc_cluster_1200``
     - SIGNOFF OPEN, 26 passed
     - +22.6 ps (+4.0)
     - +6.9 ps (+6.4)
     - 192.8 mW (193.0)

Figures in brackets are those of ``8f0f1d9``. The grade cluster is open on
the bench, gate-level simulation, coverage and mutants, all from the
``link_held`` fault of the bench at 0.833 ns that ``signoff/pending`` lists.
The worst setup path of each cluster still starts at ``link_out_ready``, now
through two hold buffers. Port skew at the slow corner reads 16.1 ps at
1.0 GHz and 9.2 ps at the grade. The mutant check at 1.0 GHz caught 28 of 30
and 20 of 20, with the same two survivors as before.

The own checks passed 9 of 9 (``make checks``) and 10 of 10 (``GRADE=1200``),
and ``make hold-paths`` passed (``runs/checks-8b6417f.txt``). ``make
handoff``, ``check-handoff`` (5 of 5) and ``check-handoff-faults`` (13 of 13)
passed at both grades. The hand-off timing now reads the ring inputs' hold at
the fast corner at +45.0 ps at 1.0 GHz, where the layout of ``8f0f1d9`` read
+2.3 ps.

``make checks`` with three threads in place of eight ran synthesis,
floorplan and placement again, since the thread count is among each stage's
inputs. The netlist and the placed DEF came out byte-identical, and placement
again with eight threads left the later stages' inputs unchanged, so the
layouts that sign-off read are the flow's eight-thread layouts.

Two sign-off runs were lost on the way and run again: the first cluster runs
failed ``levels`` as above, and the grade tile's and grade cluster's second
runs were stopped by a mistaken kill of the shell that ran them. No release
run was made of this change.
