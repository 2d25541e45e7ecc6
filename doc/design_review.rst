Design review
=============

The plan was read by reviewers who had no part in it, with only the requirements
and the plan in hand. Each worked concrete cases through it and reported the
faults it could show. The table keeps each fault, how serious it is, the fix now
in the design, and the test or run that covers it. Bench runs are those of
``tb/bpc_cluster_tb.sv`` (``+test=NAME``).

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Power-up with the sequencer stopped. Every pipeline and bank flip-flop sits
       behind a clock gate that only ``step_en`` opens, so no synchronous reset
       reaches them, and the first run writes junk from an all-ones start.
     - serious
     - Every clock gate that ``step_en`` drives also opens for its domain's reset.
       A tile reset needs one cycle with the tile clock on.
     - bench ``power``; gate-level runs from random and all-ones starts; the
       four-state reset check (``make reset-check``); the off-state simulation
       (``make off-state``)
   * - R2
     - The SRAM needs 50 ps of hold on every input. With the 10% derate and 8 ps
       of uncertainty, buffering all 6,384 inputs would take about 30,000 cells.
     - serious
     - ``wd_in`` comes only from the program-write staging register, which never
       loads at a write's capture edge or the edge before. Its path has a
       two-cycle setup and a relaxed hold check, backed by an assertion in
       ``bpc_prog_write``. Address and controls are met by early SRAM clocks and
       hold cells.
     - the assertion in every bench run; fast-corner hold in sign-off; the
       cluster's cell count
   * - R3
     - VDD_AON feeds two macro rows of 48 mW each. Fed at one point per bump, the
       drop is 3.6% to 7.2% against a share of 2.1%.
     - serious
     - The drop limit is shared 0.3% in the tile and 2.1% in the cluster. The
       cluster grid is analysed from points on the M9 straps under each bump
       pad, with two bump rows over each macro row.
     - sign-off ``ir`` at both levels
   * - R4
     - In a 430 x 310 um outline the bump columns fall in channels and only VSS
       bumps lie over the lower tiles.
     - serious
     - The bump map is fixed in the cluster's coordinates, the outline is whole
       bump pitches, and the tiles sit on a 100 um pitch in phase with the map,
       each under a VDD_EV and a VSS bump.
     - ``scripts/check_cluster_floorplan.tcl``; sign-off ``ir`` at the cluster
   * - R5
     - ``rst_ring_n`` asserted mid-packet. After release the next data flit is
       parsed as a header and may execute as a command.
     - serious
     - Packets are separated by an idle cycle. A node in reset drives
       ``ring_out_valid`` low and, after its reset, discards flits until it has
       seen an idle cycle. A cut packet is answered ``FRAMING``.
     - bench ``reset_ring``, ``ring``
   * - R6
     - The SRAM clock pin lies 84 um from any row, so an M5 leaf has about 115 ps
       of slew against the 60 ps limit.
     - moderate
     - A band of rows between each macro row and its tile row holds the SRAM
       drivers and clock buffers. The SRAM clock crosses the macro on wide M7.
     - sign-off ``clocks`` at the cluster
   * - R7
     - Stop at step 100, load a new program and run. The frozen old words write
       into the new job's banks and reach the link as valid.
     - moderate
     - A run always ends with a drain of no-op words, so no old word is left in
       the pipeline when a program is written.
     - bench ``reload``
   * - R8
     - With ``step_en`` following the registered ready, a link block that raises
       ready only after it sees valid never gets a word.
     - moderate
     - ``step_en`` follows the skid buffer's registered occupancy (three words),
       and valid never waits for ready.
     - bench ``backpressure``; the workload's throughput figure

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A run ends after its last step. When ``step_en`` falls the last four steps
       are still in the pipeline, so a new program's first run reads stale
       values and the link misses four words. The plan's clear also had no input
       to act through, since the tile's only clear input was its reset.
     - serious
     - The tile has an ``instr_valid`` input that loads an all-zero word into the
       instruction register. Every run ends with five drain cycles of no-op
       words, so every issued step writes its banks and delivers its word. A
       program write is refused while the run or drain is in progress.
     - bench ``reload``, ``run_control``
   * - S2
     - The ring has no backpressure. A read response of one cluster can collide
       with a program stream to the next, and two core writes in quick
       succession can overrun a four-phase crossing.
     - serious
     - Every request gets exactly one response from the addressed node once its
       access is complete, and the host keeps one request outstanding, with a
       64-cycle timeout.
     - bench ``ring``, ``reset_transfer``
   * - S3
     - After a VDD_EV power cycle, or a tile reset alone while stopped, the next
       run resumed from a half-cleared pipeline and sent old words to the link.
     - serious
     - A run always starts at step 0 from a drained pipeline, and the drain
       leaves zeros in the exchange path. A tile reset clears the tile's
       pipeline and banks.
     - bench ``power``
   * - S4
     - The bump checkerboard repeats every 100 um, so a copy of the cluster
       abutted at an odd multiple of 50 um sees VDD and VSS swapped.
     - serious
     - Copies are placed at offsets that are multiples of 100 um, and the outline
       is 500 x 400 um.
     - ``scripts/check_cluster_floorplan.tcl``; ``doc/integration.rst``

Found while implementing
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A two-phase (toggle) handshake across a ring reset: the ring side's
       request toggle returns to 0 while the core side still holds the old
       acknowledge, so the core sees a new request and writes a stale word.
     - serious
     - Both crossings use four-phase handshakes. After its reset the core side
       accepts a request only once it has seen the request low.
     - bench ``reset_ring``, ``reset_transfer``
   * - I2
     - Program words arrive every 8 ring cycles with no backpressure, while one
       four-phase transfer takes about six.
     - moderate
     - The ring node collects seven flits in a register of its own and loads a
       separate hold register on the eighth, so a transfer has eight ring cycles.
     - bench ``workload`` (programs loaded back to back)
   * - I3
     - A node's response goes out while a packet for another node passes. If the
       rest of that packet were forwarded, its destination would assemble
       program words from the wrong flits and write them.
     - serious
     - The rest of a packet that a response cuts is dropped whole and counted.
       The response goes out a cycle later where the cut would leave a well
       framed part of a request, so the destination sees a badly framed packet
       and answers ``FRAMING``. A ring reset that would cut a passing request
       in the same place forwards one more flit for the same reason.
     - bench ``ring``, whose last cases time a response among other packets
       and send badly framed requests for other nodes across each cycle of a
       response, and bench ``reset_ring``, whose last case drops
       ``rst_ring_n`` across each flit of a passing request
   * - I4
     - A core reset clears ``TILE_CTRL`` to clocks off, so the tile reset that it
       holds reaches no tile flip-flop, and old bank contents survive a core
       reset followed by ``TILE_CTRL`` = 0x1 and 0x4.
     - moderate
     - The tile clock gates also open while the core is in reset.
     - bench ``reset_core``

Speed grade 1200
----------------

The plan's section for the 1.2 GHz grade was read against the measured figures
of release 1.1, looking for budget faults at 0.833 ns, where a path has 803 ps
after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Tile ``rst`` and ``step_en`` to the bank clock gate enables (for
       example ``g_slot[4].u_bank.g_group[2].u_gate.u_icg/ENA``) had +156.4 ps
       at 1.0 GHz with a 450 ps budget, so the tile's own share was 363.6 ps.
       The cluster's 450 ps plus that share is 813.6 ps, 10.6 ps over 803 ps.
     - serious
     - The tile's port budgets are set for the grade before the tile is
       hardened, so that the cluster's and the tile's shares of each boundary
       path add up to at most 803 ps: 420 ps on ``step_en`` and 400 ps on
       ``rst`` (the plan, section *Speed grade 1200*).
     - the tile's sign-off at the grade; the cluster's sign-off at the grade,
       timed through the grade tile's views; flat timing with the grade's tile
       netlists (``make flat-timing GRADE=1200``)
   * - G2
     - The grade's table left out ends that fail on the released layouts: the
       cluster's ``scan_out`` in ``func`` (+133.5 ps with a 300 ps budget
       becomes -33.2 ps), the sequencer path ``passes_done_q`` to
       ``drain_left_q`` in flat timing (+150.1 ps becomes -16.6 ps) and the
       tile's worst register path in the hand-off reading (+148.1 ps becomes
       -18.6 ps).
     - moderate
     - Every end with under 167 ps of slack at 1.0 GHz is listed at the
       grade's first placement, and the grade's ``scan_out`` budget in
       ``func`` is derived in the plan (200 ps).
     - the cluster's and the tile's sign-off at the grade; flat timing with
       the grade's tile netlists
   * - G3
     - The link budget was scaled to 45% of the period (375 ps), which asks the
       link block to give up 75 ps of delays that do not shrink with the
       period. With 16 Gb/s lanes the link takes five words in six cycles, so
       the cluster would evaluate 53.3 gates a cycle, not 64.
     - moderate
     - The link budget stays 450 ps at the grade, so the cluster's ready path
       is its first closure item, and the grade is stated for 19.2 Gb/s lanes.
     - the cluster's sign-off at the grade (slack at the link ports); the
       workload's throughput goal of 64 evaluations a cycle
