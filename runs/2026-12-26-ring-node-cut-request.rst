Ring node: a response never leaves a cut request well framed
=============================================================

Fault
-----

The ring node's lead cycle, the idle ``ring_out`` cycle ahead of a response
header, dropped whatever part of a passing request for another node had not
yet been forwarded. The interface's *Ring protocol* wants such a request to
reach its destination badly framed, so that the destination answers
``FRAMING`` and changes nothing. Where the cut fell right after a well framed
part, the destination received a request that it carries out:

* a register write whose header and first data flit had been forwarded
  reached its destination as a write with one data flit, and was written;
* a register read that carried data flits, cut right after its header,
  reached its destination as a clean read;
* a program write cut after a whole number of eight-flit words would reach its
  destination as a shorter program write.

The handler left its wait state for the lead cycle as soon as the core access
was complete, whatever had been forwarded. Before the previous repair of the
response gap the response's own flits followed the cut and broke the framing;
since that repair the cut leaves a prefix, and a prefix can be well framed.

Repair
------

``bpc_ring_node`` tracks the opcode of a passing packet and the data flits
forwarded of it (``086bad4``). In the lead state, when the flit on
``ring_in`` belongs to a passing request whose forwarded part is so far well
framed, that flit is forwarded and the node stays in the lead state one more
cycle, so the forwarded part is badly framed and the response leaves one ring
cycle later, within the 40-cycle bound. The extra flit breaks the framing, so
this happens at most once a response. The interface's *Ring protocol* says
when the response leaves one cycle later, and that the destination of a
request cut by a response sees a badly framed packet and answers
``FRAMING``. The design review's row I3 names the repair and the bench run
``ring``.

The interface's *Resets* section also gives the bound of the refused program
write more exactly (``05fc309``): such a write is answered ``BUSY`` if
``rst_core_n`` falls one ``clk_ring`` cycle or more after the last flit of
the refused word, and ``BUSY`` or ``CORE_RESET`` within that cycle. The
design did not change for it.

Test
----

The last part of the bench run ``ring`` (alone: ``+test=cut_request``,
``bfcb495``) sends register writes with 1 to 4 data flits and register reads
with 0 to 3 for a node one hop on across the response to a ``LAST_STEP``
read, one start for each flit from before the node is ready to after its
trailing idle cycle, and program writes of 8, 9, 12, 16 and 17 data flits at
five points. ``ring_out`` is judged cycle by cycle against the ring model,
which holds the response back one cycle where the cut would leave a well
framed request; each part forwarded short must be badly framed, and each
register request that leaves with hops 0 is sent back to the node, which must
answer a cut one with ``FRAMING`` and change nothing.

The case alone in the project's simulator (seed 1) with the
ring node of ``05fc309``, before the repair:

.. code-block:: text

   BENCH FAIL at 3023.300 ns in cut_request: write of LAST_STEP for a node 1 hop on
     with 2 data flits, 2 flits before the node is ready: ring_out in cycle 369
     (response header in 370): expected 55010009, actual idle
   ...
   BENCH FAIL at 3239.300 ns in cut_request: write of LAST_STEP for a node 1 hop on
     with 2 data flits, 2 flits before the node is ready, sent back: status:
     expected 3 (3), actual 0 (0)
   ...
   BENCH FAIL cut_request: 111 of 2903 checks failed

and with the ring node of ``086bad4``: ``cut_request: 2899 checks, 0 failed``,
``BENCH PASS``.

The bench never reaches the node's rule for a program write cut after whole
words. A probe of the node at ``086bad4``, in scratch cases that are not in
the repository, timed every kind of request alone on a quiet ring, refused
ones and ones under a core reset included, at 1.0 and 0.833 ns:

.. list-table::
   :header-rows: 1

   * - Request for the node
     - Ring cycles from its last flit to the response header
   * - ring register, unknown index or opcode, or any request under a core
       reset
     - 4 or 5
   * - badly framed register request, or program write of 7 or 15 data flits
     - 4
   * - program write of 9 data flits
     - 7
   * - program write of whole words, or of one word refused during a run
     - 8
   * - program write of two or more words refused during a run
     - 4
   * - core register read or write, also refused during a run
     - 10

A passing program write that follows the request after one idle cycle then
has at most 6 data flits forwarded before the cut, and the rule needs 8 and a
latency of 12. With ``clk_core`` at 4.0 ns, outside the specification, the
probe reached the rule: 9 data flits were forwarded and the response left one
cycle later, and on a copy of the node without the rule 8 were forwarded and
the check failed. At the specified periods the rule has no effect that a run
can see, and no test covers it.

A weakness found by reasoning stays open too: a ring reset (``rst_ring_n``)
at a node cuts a passing request wherever it lands, and the part already
forwarded can be well framed. The repair covers only a cut by a response.

Port skew
---------

The first whole sign-off of the new 1.0 GHz layout failed ``clocks`` on port
skew: ``u_prog_write.staging_q[28]``, the first flop behind ``scan_in[8]``,
was clocked 55.4 ps after the mean latency of ``clk_core``'s registers, over
the bound of 50 ps (5% of the period). The register sits alone at the die's
lower edge, and the tree builder gave it a branch of its own, seven buffers
deep; placement's estimates did not show it.

After extraction the routing stage now measures each clock's latencies as the
constraints' mean-arrival helper does (midway between early and late, in
``func`` at the slow corner, against the mean of all the clock's registers).
A port register further than four fifths of the bound from the mean moves
onto a leaf net nearby, or else up its own branch below the same clock gate
or mux; buffers left without load are removed, the touched clock nets are
routed again, and hold is repaired after the move (``8f0f1d9``). The grade's
link registers, clocked late on purpose, are left alone. At 1.0 GHz
``staging_q[28]`` moved from +57.8 to -4.8 ps off the mean. The grade's
layout had no port register beyond its bound and its final DEF did not
change.

Layouts and sign-off
--------------------

Both clusters were laid out again from synthesis with eight threads, and the
tiles rebuilt by the same scripts from an empty build folder repeated their
stage figures. At the grade, the layout of ``8f0f1d9`` equals that of
``086bad4``.

.. list-table::
   :header-rows: 1

   * - Level, stage (flow's reading)
     - Setup
     - Hold
     - Cells
   * - ``bpc_cluster``, layout of ``9ef34b5``, final
     - +40.3 ps
     - +2.6 ps
     - 12,264
   * - ``bpc_cluster``, layout of ``8f0f1d9``, final
     - +79.9 ps
     - +2.8 ps
     - 11,747
   * - ``bpc_cluster_1200``, layout of ``bafee36``, final
     - +29.3 ps
     - +6.5 ps
     - 13,536
   * - ``bpc_cluster_1200``, layout of ``8f0f1d9``, final
     - +6.0 ps
     - +6.6 ps
     - 11,290

Cell counts include the 24 SRAMs and 8 tiles.

Whole sign-off runs with ``--record`` on the project's build of ``8f0f1d9``
(excerpts in ``runs/signoff-*.txt``), against those of ``272a7a1``:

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
     - 7.32 mW
   * - ``bpc_cluster``
     - SIGNOFF PASS, 30 checks
     - +94.2 ps (+57.6)
     - +5.4 ps (+2.1)
     - 159.8 mW (159.5)
   * - ``bpc_tile_1200``
     - SIGNOFF PASS, 27 checks
     - +48.1 ps (+48.1)
     - +14.1 ps (+14.1)
     - 9.06 mW
   * - ``bpc_cluster_1200``
     - SIGNOFF OPEN, 26 passed
     - +4.0 ps (+23.3)
     - +6.4 ps (+3.8)
     - 193.0 mW (192.8)

The grade cluster is open on the bench, gate-level simulation, coverage and
mutants, all from the ``link_held`` fault of the bench at 0.833 ns that
``signoff/pending`` lists. Its worst setup path runs from ``link_out_ready``
to ``u_exchange.link_data0_q[63]`` through four hold buffers (about 95 ps).
Release 1.2's port skew at the slow corner is 24.4 ps in sign-off's reading,
against 55.4 ps on the layout of ``086bad4``. The own checks passed 9 of 9
(``make checks``) and 10 of 10 (``GRADE=1200``), and ``make handoff``,
``check-handoff`` (5 of 5) and ``check-handoff-faults`` (13 of 13) passed at
both grades, all on the same build.

Release 1.2 was then run from a clean clone of ``750202d``, whose design
files are those of ``8f0f1d9``, with an empty build folder: ``make
signoff-grade GRADE=`` with 12 sign-off threads a level. Both levels ended
SIGNOFF PASS with the release bars (27 and 30 checks), every own check and
the hold reading passed, and the final DEFs of both levels equal the
project's build byte for byte. The grade had no release run. The first whole
sign-off of release 1.2's cluster in the project's build was stopped by the
machine running out of memory while an earlier release run started beside
it; that release run was stopped, and the sign-off was run again alone.
