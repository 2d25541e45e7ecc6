Boolean processor cluster interface
===================================

The cluster (``bpc_cluster``) evaluates 64 four-input lookup-table gates of an
emulated design every core cycle. You load a program of up to 256 steps over the
register ring, start a run, and read one 64-bit exchange word per step on the link
port. This page gives what is seen at the ports and registers, in enough detail to
verify the design from. The plan (``doc/plan.rst``) explains why it is built this
way.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``BANK_DEPTH``
     - 160 (96 to 160 allowed)
     - entries in each net bank
   * - ``A``
     - ceil(log2(``BANK_DEPTH``)), 8 at 160
     - width of an entry address
   * - ``SLOT_BITS``
     - 36 + 6A, 84 at 160
     - used bits of one slot
   * - tiles, slots, banks
     - 8, 8 per tile, 8 per tile
     - slot ``s`` of a tile owns bank ``s`` of that tile

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 125 MHz, asynchronous to ``clk_core``
   * - ``clk_scan``
     - in
     - 1
     -
     - scan shift clock, 100 MHz, used only while ``scan_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low, synchronized inside
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring domain reset, active low, synchronized inside
   * - ``link_out_data``
     - out
     - 64
     - core
     - exchange word, bit 8t + s is the result of slot s of tile t
   * - ``link_out_valid``
     - out
     - 1
     - core
     - ``link_out_data`` holds a word
   * - ``link_out_ready``
     - in
     - 1
     - core
     - the link block takes the word in this cycle
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - flit from the previous ring node
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ``ring_in_data`` holds a flit
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - flit to the next ring node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ``ring_out_data`` holds a flit
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``clk_scan`` for every flip-flop and releases the clamps
   * - ``scan_en``
     - in
     - 1
     - scan
     - 1 shifts every chain by one bit per ``clk_scan`` edge
   * - ``scan_in``
     - in
     - 16
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - chain outputs

Every output is driven from a flip-flop through at most a clamp gate or buffer.
``link_out_valid`` never depends on ``link_out_ready`` in the same cycle.

Tile ports
----------

The tile (``bpc_tile``) is hardened once and placed eight times. Its ports are
driven and read only by the cluster.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - gated core clock (``clk_scan`` in scan mode)
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from a cluster flip-flop
   * - ``step_en``
     - in
     - 1
     - every pipeline stage advances in a cycle with ``step_en`` high, and holds otherwise
   * - ``instr_valid``
     - in
     - 1
     - with ``step_en``, 1 loads ``instr`` into the instruction register, 0 loads an all-zero word
   * - ``instr``
     - in
     - 8 x SLOT_BITS
     - slot s in bits ``[s*SLOT_BITS +: SLOT_BITS]``, straight from the SRAM outputs
   * - ``ex_in``
     - in
     - 64
     - exchange word from the cluster
   * - ``ex_out``
     - out
     - 8
     - the tile's slot results, bit s from slot s, from a flip-flop
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs

Instruction word
----------------

A step is one 768-bit word, held for each tile in three 256-bit SRAMs. SRAM slice
``i`` of a tile holds word bits ``[256i +: 256]``. Slot ``s`` occupies word bits
``[96s +: 96]``. Its low ``SLOT_BITS`` bits are the fields below, least
significant first. The remaining bits of each slot are reserved and must be
written as zero. They do not reach the tile.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Width
     - Meaning
   * - ``op_bank[k]``, k = 0..3
     - ``[3k +: 3]``
     - 3 each
     - bank that operand k is read from
   * - ``op_entry[k]``, k = 0..3
     - ``[12 + kA +: A]``
     - A each
     - entry of that bank
   * - ``truth_table``
     - ``[12 + 4A +: 16]``
     - 16
     - result is ``truth_table[{v3, v2, v1, v0}]`` for operand values vk
   * - ``result_we``
     - ``[28 + 4A]``
     - 1
     - write the result into the slot's own bank
   * - ``result_entry``
     - ``[29 + 4A +: A]``
     - A
     - entry written by the result
   * - ``import_we``
     - ``[29 + 5A]``
     - 1
     - write an exchange bit into the slot's own bank
   * - ``import_src``
     - ``[30 + 5A +: 6]``
     - 6
     - exchange bit that is imported, 8t + s for slot s of tile t
   * - ``import_entry``
     - ``[36 + 5A +: A]``
     - A
     - entry written by the import

An all-zero slot reads entry 0 of bank 0 four times, produces 0 and writes
nothing. An all-zero word is therefore a no-op.

Step semantics
--------------

Let step n be the n-th step issued in a run (steps count across passes). Its four
operands are read from the banks as they stand after every write of steps up to
n-2. Step n-1 has not written yet when step n reads, so step n reads the value
from before step n-1's write. Step n then writes:

* its result into ``result_entry`` of the slot's own bank, if ``result_we`` is 1,
* exchange bit ``import_src`` of step n-3 into ``import_entry`` of the slot's own
  bank, if ``import_we`` is 1.

A result of step n is therefore an operand of step n+2 in its own tile. Every tile
can import it in step n+3, and it is an operand of step n+5 in every tile.

The exchange word of step n is the 64 results of step n, whether or not they are
written. In the first three steps of a run (n = 0, 1, 2) an import reads 0,
because no step n-3 exists. Across a pass boundary within one run, steps count
on, so step 0 of pass p+1 imports from step ``LAST_STEP``-2 of pass p.

Collisions
----------

The compiler avoids these cases. The hardware still behaves as follows, and the
testbench checks each one.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more slots of a tile name the same bank at the same operand position k
     - the bank's read port k uses the bitwise OR of those slots' ``op_entry[k]``,
       and every one of those slots reads that entry
   * - ``result_we`` and ``import_we`` both 1 with equal entries
     - the result is written, the import is lost
   * - An entry at or above ``BANK_DEPTH`` (160 to 255 at the chosen depth)
     - a read returns 0 and a write changes nothing. Where two slots' entries
       are ORed on one read port, the rule applies to the ORed entry
   * - A step reads an entry written by the step before it
     - it reads the value from before that write

Link port
---------

Each step of a run produces one word on ``link_out_data`` (bit 8t + s is slot s of
tile t), in step order, with no word lost, repeated or added. A word is
transferred in a cycle where ``link_out_valid`` and ``link_out_ready`` are both 1.
Once ``link_out_valid`` is 1 it stays 1, with ``link_out_data`` unchanged, until
the word is transferred. ``link_out_ready`` may stay low for any number of
cycles. The cluster then stops stepping within three cycles and resumes when the
words drain. With ``link_out_ready`` held high the cluster steps every cycle and
delivers 64 gate evaluations per cycle. ``link_out_valid`` is 0 while the core
is in reset.

The words wait in a link buffer of three words. The word of a step enters the
buffer at the end of the fourth step after it (drain steps count), and leaves
it at the end of a cycle in which ``link_out_valid`` and ``link_out_ready`` are
both 1. In every cycle of a run or its drain in which the sequencer has a step
to issue (the start cycle included), it issues that step in the next cycle,
unless the buffer holds three words, or holds two words and a step is issued in
the current cycle. In that case the step is held: no step is issued in the next
cycle, and the sequencer tries again in that cycle.

In a steady stream the buffer holds one word, and a word enters it in every
cycle. It therefore absorbs no gap in ``link_out_ready`` while words arrive:
one cycle with ``link_out_valid`` at 1 and ``link_out_ready`` at 0 holds the
step two cycles later, and a gap of n such cycles holds n steps. A gap holds no
step while the buffer is empty (before the first word of a run, with
``link_out_valid`` at 0), and no gap of any length does that begins in or after
the cycle in which the last word of a run enters the buffer, which is the
fourth drain step, since the fifth drain step is then already decided. A gap
that begins one cycle earlier holds the fifth drain step.

Ring protocol
-------------

The ring carries 32-bit flits, one per ``clk_ring`` cycle. A packet is a header
flit followed by its data flits in consecutive cycles, and ends with at least one
idle cycle (``ring_in_valid`` low). A node forwards every flit that is not for it
to ``ring_out`` one cycle later, unchanged except for the hop count of a request
header.

Header flit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[31:28]``
     - ``opcode``
     - 1 register write, 2 register read, 3 program write, 8 response
   * - ``[27:22]``
     - ``hops``
     - on a request, nodes still to pass; a node takes a request that arrives
       with 0 and decrements it otherwise. Responses pass every node unchanged
   * - ``[21:0]``
     - by opcode
     - see below

.. list-table::
   :header-rows: 1

   * - Opcode
     - Header bits ``[21:0]``
     - Data flits
   * - register write
     - ``[7:0]`` register index
     - exactly 1: the value
   * - register read
     - ``[7:0]`` register index
     - none
   * - program write
     - ``[17:10]`` tile mask, ``[9:8]`` SRAM slice (0 to 2), ``[7:0]`` first step
     - 8 per word, least significant flit first, at least one word. Word j goes
       to step (first step + j) mod 256 of slice ``slice`` of every tile whose
       mask bit is set. Slice 3 is answered ``BAD_REQUEST`` and writes nothing
   * - response
     - ``[11:8]`` status, ``[7:0]`` bits ``[7:0]`` of the request's header. The
       other bits of a response header, ``hops`` included, are 0
     - exactly 1: the read value, or 0

Response status:

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ``OK``
     - the request was carried out
   * - 1
     - ``CORE_RESET``
     - a core register access or program write while the core is in reset, or cut
       by a core reset. *Resets* gives what the access changed
   * - 2
     - ``BUSY``
     - a program write, a ``TILE_CTRL`` write or a start that the state does not
       allow; nothing changed
   * - 3
     - ``FRAMING``
     - the packet had the wrong number of data flits; nothing changed, except that
       complete words of a program write before the cut stay written
   * - 4
     - ``BAD_REQUEST``
     - unknown opcode, register index or SRAM slice; nothing changed

A badly framed request is answered ``FRAMING`` whatever else is wrong with it.
An unknown opcode has no framing rule and is answered ``BAD_REQUEST``.

The addressed node answers every request that it takes with one response packet
(header and one data flit). It sends the response once the request has ended
(the idle cycle after its last flit) and the access is complete, including any
crossing into the core domain. A response to a program write follows within 40
``clk_ring`` cycles of the end of its last word, and a response to any other
request within 40 cycles of its end.

The host keeps one request outstanding on the ring at a time: it sends the next
request only after the response, or after 64 ``clk_ring`` cycles without one. A
node sends its response as soon as it is ready, with an idle cycle on
``ring_out`` before its header and after its data flit. It sends it one cycle
later when that idle cycle would otherwise cut a request for another node right
after a well framed part of it (a register write with one data flit, a register
read with its header alone, or a program write with a whole number of words).
The flit that would have been cut is then forwarded, and the idle cycle follows
it. A ring reset at the node follows the same rule: where its first edge would
cut a request for another node right after a well framed part of it, the node
forwards that flit too, and ``ring_out_valid`` falls one edge later. Edges here are rising edges of ``clk_ring``. A flit at edge n on ``ring_in``
is the one sampled at edge n, and on ``ring_out`` the one driven after edge n,
so a forwarded flit keeps its number. If the response header goes out at edge h,
``ring_out`` is idle at edges h-1 and h+2. Flits that arrive at edges h-1 to h+2
are dropped together with the rest of the packets they belong to. A packet whose
header arrives at edge h+3 or later, after an idle cycle on ``ring_in``, is
taken or forwarded as usual. The destination of a request cut by a response or
by a ring reset sees a badly framed packet and answers ``FRAMING``, unless its
opcode is unknown, which is answered ``BAD_REQUEST``. A request that reaches the node
while it still handles an earlier one is dropped whole and gets no response.
Every dropped flit is counted in ``RING_STATUS``, except flits discarded after a
reset.

Framing and reset:

* A node in reset drives ``ring_out_valid`` low.
* After its reset ends, a node discards flits (and forwards none) until it has
  seen an idle cycle. The end of the reset is the release of ``rst_ring_n`` plus
  three ``clk_ring`` cycles.
* A register write with no data flit or more than one, a register read with data
  flits, and a program write whose data flits are not a non-zero multiple of 8
  are answered with ``FRAMING``. A program write keeps the words completed
  before the cut.

Registers
---------

Registers are 32 bits. Bits not listed read 0 and ignore writes. Ring registers
are in the ring domain and answer while the core is in reset. Core registers are
in the core domain and are reached through a request and acknowledge crossing.
A core register read returns the value that the register holds in the core
cycle in which the core takes the request, after the request has passed the
core's two-stage synchronizer.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``NODE_INFO``
     - ring
     - read
     - constant
     - ``[7:0]`` ``BANK_DEPTH`` mod 256, ``[15:8]`` 8 tiles, ``[23:16]`` 8 slots,
       ``[31:24]`` 1 (interface version)
   * - 0x01
     - ``RING_STATUS``
     - ring
     - read, write clears the counts
     - 0
     - ``[0]`` core out of reset, ``[15:8]`` packets answered with ``FRAMING``,
       ``[23:16]`` flits dropped (both saturate at 255)
   * - 0x10
     - ``RUN_CTRL``
     - core
     - write
     - 0
     - ``[0]`` start, ``[1]`` stop. Reads 0
   * - 0x11
     - ``LAST_STEP``
     - core
     - read, write
     - 255
     - ``[7:0]`` last step of a pass
   * - 0x12
     - ``PASS_COUNT``
     - core
     - read, write
     - 0
     - ``[15:0]`` passes in a run, 0 runs until stopped
   * - 0x13
     - ``RUN_STATUS``
     - core
     - read
     - 0
     - * ``[0]`` running
       * ``[1]`` draining, 1 from the cycle after the last step is issued to
         the fifth drain step, held cycles included
       * ``[2]`` ``link_held``
       * ``[15:8]`` the step issued in the current cycle, or the next step to
         issue in a cycle that issues none, and 0 during the drain and while
         idle
       * ``[31:16]`` passes completed in the current or last run (saturates).
         A pass counts from the cycle after the one that issues its last step
   * - 0x14
     - ``TILE_CTRL``
     - core
     - read, write
     - 0x3
     - ``[0]`` ``clamp_en``, ``[1]`` ``tile_rst``, ``[2]`` ``tile_clk_en``

A write to a read-only register (``NODE_INFO``, ``RUN_STATUS``) is answered
``OK`` and changes nothing. The ring node answers a read or write of an index
that names no register (anything but 0x00, 0x01 and 0x10 to 0x14) with
``BAD_REQUEST``, whether or not the core is in reset, and never passes it to the
core.

Run control
-----------

A run starts at step 0 of the program and runs passes of steps 0 to
``LAST_STEP``. Writing ``RUN_CTRL.start`` while the cluster is idle starts a run,
provided ``TILE_CTRL`` is 0x4 (clamps released, tiles out of reset, tile clocks
on). Otherwise the write is answered with ``BUSY`` and nothing starts. A start
while running is ignored and answered ``OK``.

The run ends after ``PASS_COUNT`` passes, or after the pass in which
``RUN_CTRL.stop`` is written. A stop while idle is ignored, also when it is
written together with a start. The cluster then drains: it steps the pipeline
five more cycles with no-op words, so that every issued step has written its
banks and its exchange word is in the link buffer, and the exchange path holds
zeros. ``RUN_STATUS.running`` falls when the drain ends. The bank contents stay,
so the next run continues the emulation from them.

The tiles see a run on their ``step_en`` and ``instr_valid`` ports. Every step
of a run is a cycle with both at 1, and each of the five drain steps is a cycle
with ``step_en`` at 1 and ``instr_valid`` at 0. Outside a run and its drain,
from a reset until the first start and from the end of a drain until the next
start, ``step_en`` stays 0, so the tile pipelines hold while the cluster is
idle.

``RUN_STATUS.link_held`` tells whether the link held the cluster. It is set at
the end of every cycle in which a step is held for the link (see *Link port*),
during the run's steps or its drain, so it reads 1 from the first cycle in
which a held step is missing. It then stays 1 through the drain and after the
run ends, until the start of the next run clears it at the end of the start
cycle, in the same edge at which ``RUN_STATUS.running`` rises. A stop and the
end of a drain leave it. A start never meets a held step in one cycle: a drain
ends with at most two words in the buffer, so the start cycle always issues
step 0. With two words of the last run left and ``link_out_ready`` low, the
cycle that issues step 0 holds step 1, and the bit reads 1 from the cycle
after it. The core reset clears the bit, and the ring reset leaves it.

``PASS_COUNT`` and ``LAST_STEP`` are read at the start of a run and at every pass
boundary. The values read at the start of a pass apply to that pass.
``LAST_STEP`` is its last step, and the run ends after it if ``PASS_COUNT`` is
not 0 and the passes completed then reach it or more.

A program write is answered ``BUSY`` while a run or drain is in progress. The
state as the core takes the first word decides, and a refused write writes no
word. A ``TILE_CTRL`` write is answered ``BUSY`` while running.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - ``rst_core_n``
     - 40 ns (5 ``clk_ring`` cycles; it must cover a ring-to-core transfer)
     - sequencer (``RUN_STATUS`` to 0, ``link_held`` too), exchange, link
       buffer, core registers (``TILE_CTRL`` to 0x3),
       tiles (``rst`` is held while the core is in reset), program-write staging
     - SRAM contents, ring domain
   * - ``rst_ring_n``
     - 40 ns
     - ring node, its counters and any packet in progress
     - core domain, SRAMs, a run in progress
   * - ``TILE_CTRL.tile_rst``
     - one core cycle with ``tile_clk_en`` set. Clearing ``tile_rst`` in the
       write that sets ``tile_clk_en`` still clears the tiles
     - tile pipelines and banks
     - everything in the cluster

Each reset acts from the third edge of its own clock after its pin falls, so
``link_out_valid`` is 0 from the third ``clk_core`` edge and ``ring_out_valid``
from the third ``clk_ring`` edge, or from the fourth where the node forwards one
more flit of a passing request (see *Ring protocol*).

``RING_STATUS[0]`` shows the core reset as the ring node sees it. It falls
within 3 ``clk_ring`` cycles of ``rst_core_n`` falling and rises within 4
``clk_ring`` cycles of its release. While it is 0, a core register access or
program write is answered ``CORE_RESET`` and changes nothing. Once it is 1, every
access is carried out. An access in the first ``clk_ring`` cycle after the core
reset ends therefore gets either outcome, and the testbench accepts either, but
never a partial one.

A core register access or program write is answered ``CORE_RESET`` when
``rst_core_n`` is low from 3 ``clk_ring`` cycles before the end of the request.
The exception is a program write whose first word the core refused, which is
answered ``BUSY`` if ``rst_core_n`` falls 1 or more ``clk_ring`` cycles after
that word's last flit, and ``BUSY`` or ``CORE_RESET`` if it falls within that
cycle. A core reset that begins later may leave the core's own
answer, and the access then happened completely or not at all. A ring reset
during a ring-to-core transfer sends no response, and the core completes or
drops the access as a whole. A program write cut by a core or ring reset keeps
the words written before it.

Power-down and power-up
-----------------------

Every tile output (``ex_out`` and ``scan_out``) reaches the cluster logic through
a clamp that forces it to 0 while ``clamp_en`` is 1. In scan mode the clamps are
released.

To switch VDD_EV off: stop the run and wait for ``RUN_STATUS.running`` to fall,
write ``TILE_CTRL`` = 0x1 (clamps on, tiles out of reset, clocks off) and read it
back, then have the regulator drop VDD_EV. The ring, the link and the programs
stay up. To switch it on: raise VDD_EV, write ``TILE_CTRL`` = 0x7 (clocks on,
tiles in reset), then 0x5 (reset released), then 0x4 (clamps released). The
banks are then zero and the next run starts from step 0.

Scan
----

With ``scan_mode`` at 1, ``clk_scan`` clocks every flip-flop of both domains and
the tiles. Chain c (0 to 15) runs from ``scan_in[c]`` through a cluster segment,
then through chain c mod 2 of tile c / 2, and out through a clamp to
``scan_out[c]``. The SRAMs are not on a chain. ASAP7 scan flip-flops have an
inverting output, so a chain may invert. The scan test reads the chain's
inversion from the flush pattern.
