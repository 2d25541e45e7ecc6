Boolean processor cluster plan
==============================

The Boolean processor cluster (``bpc_cluster``) runs an emulated design as a
program of four-input lookup-table gates. Each core cycle it issues one step of
a program of up to 256 steps. In that step each of its eight tiles evaluates
eight gates from operands held in its net banks. The cluster thus delivers 64
gate evaluations per cycle. The 64 results of a step form the exchange word,
which each tile can import into its banks and which leaves the cluster on the
link port. The tiles sit on the switchable rail VDD_EV. The instruction SRAMs,
sequencer, exchange, link interface and register-ring node sit on the always-on
rail VDD_AON, so the programs and the ring survive while the tiles are off. The
ports, registers, ring protocol, run control, resets and power sequence are
specified in *Boolean processor cluster interface*. This plan explains how the
cluster is built to meet them, and fixes its pipeline, clocking, floorplan and
power grid.

Overview and block diagram
--------------------------

The tile (``bpc_tile``) is hardened once and placed eight times, as
``u_tile0`` to ``u_tile7``. Each tile has three 256 x 256 instruction SRAMs
(``fakeram7_256x256``) in the cluster, one for each 256-bit slice of its
768-bit instruction word. A tile holds eight banks of ``BANK_DEPTH`` one-bit
flip-flop entries and eight slots. Slot ``s`` reads four operands from any
banks, looks up its 16-bit truth table and writes the result into bank ``s``.
It can also import one bit of the exchange word into bank ``s``.

The data flow through the cluster is shown below.

.. code-block:: text

   ring_in --> ring node --------------------------------------> ring_out
                 |  register accesses and program words
                 |  (four-phase crossings into the core domain)
                 v
   core registers, sequencer (step_q, step_en)    program staging register
                 |  SRAM address and controls                |  wd_in
                 v                                           v
            24 instruction SRAMs, three per tile, read in each cycle
                 |  rd_out, 8 x SLOT_BITS per tile
                 v
            8 tiles: IR, banks, slots  --ex_out--> clamps --> xchg_q
                 ^                                              |
                 +------------------- ex_in -------------------+
                                                                |
                                              link skid buffer --> link_out

The logic is divided into the units below. Clock gates,
clock muxes, synchronizers, clamps and the SRAMs are instantiated through
wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Contents
   * - ``bpc_bank`` (x8)
     - tile
     - ``BANK_DEPTH`` flip-flops, four read ports, result and import write ports
   * - ``bpc_operand_xbar``
     - tile
     - entry address for each bank and operand position, from the slot that
       names that bank
   * - ``bpc_slot`` (x8)
     - tile
     - operand bank select, lookup table, result register
   * - ``bpc_import``
     - tile
     - ``ex_in`` register, 64-to-1 select for each bank
   * - ``bpc_tile``
     - tile
     - instruction register (IR), reset and ``step_en`` handling, pipeline clock
       gates
   * - ``bpc_sequencer``
     - cluster
     - ``step_q``, pass counting, run, stop and drain, SRAM address and controls
   * - ``bpc_imem`` (x24)
     - cluster
     - SRAM wrapper with a simulation model for the testbench
   * - ``bpc_prog_write``
     - cluster
     - 256-bit staging register, write enables, write data to the 24 SRAMs
   * - ``bpc_exchange``
     - cluster
     - clamps, ``xchg_q``, link skid buffer, ``step_en`` register
   * - ``bpc_ring_node``
     - cluster
     - flit handling, ring registers, crossings to the core domain
   * - ``bpc_cluster_ctrl``
     - cluster
     - core registers, run control, tile clock enables, tile reset, clamp enable

Pipeline and fixed latencies
----------------------------

A step passes six stages. Each stage does its work in one cycle, and its
register loads at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Work
   * - S0
     - cluster (sequencer)
     - computes the next step. ``step_q`` and the SRAM address latches load it
       together, so the SRAMs always output the word of ``step_q``
   * - S1
     - SRAMs, tile
     - the SRAMs drive the word to the tile, and the IR loads it
   * - S2 (E1)
     - tile
     - operand crossbar, 32 reads of one entry out of ``BANK_DEPTH``, 32
       operand registers
   * - S3 (E2)
     - tile
     - bank select, lookup, result written into the slot's bank and into
       ``ex_out``. The import selects its bit from ``ex_in`` and writes it
   * - X1
     - cluster (spine)
     - clamps, then the 64-bit exchange register ``xchg_q``
   * - X2
     - tile, cluster
     - the ``ex_in`` registers of all tiles and the link skid buffer load
       ``xchg_q``

The table below follows step ``n`` from its issue in cycle 0. Each entry is the
step whose work that stage does in that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - S0
     - S1
     - S2
     - S3
     - X1
     - X2
     - Step n's result
   * - 0
     - n
     - n-1
     - n-2
     - n-3
     - n-4
     - n-5
     - step ``n`` is issued
   * - 1
     - n+1
     - n
     - n-1
     - n-2
     - n-3
     - n-4
     - the IR loads word ``n``
   * - 2
     - n+2
     - n+1
     - n
     - n-1
     - n-2
     - n-3
     - the operands of ``n`` are read
   * - 3
     - n+3
     - n+2
     - n+1
     - n
     - n-1
     - n-2
     - computed, and written into the bank and ``ex_out`` at the end of the
       cycle. Step ``n+1`` reads the banks before that write
   * - 4
     - n+4
     - n+3
     - n+2
     - n+1
     - n
     - n-1
     - step ``n+2`` reads it locally. ``xchg_q`` loads it
   * - 5
     - n+5
     - n+4
     - n+3
     - n+2
     - n+1
     - n
     - all ``ex_in`` registers and the link buffer load it
   * - 6
     - n+6
     - n+5
     - n+4
     - n+3
     - n+2
     - n+1
     - step ``n+3`` imports it into a bank. Step ``n+4`` reads before that write
   * - 7
     - n+7
     - n+6
     - n+5
     - n+4
     - n+3
     - n+2
     - step ``n+5`` reads the imported value in any tile

A result of step ``n`` is therefore an operand of step ``n+2`` in its own tile,
and of step ``n+5`` in all tiles through an import that step ``n+3`` selects.
There is no bypass, and the compiler schedules to these two latencies.

Instruction word for each BANK_DEPTH
------------------------------------

The entry address width is A = ceil(log2(``BANK_DEPTH``)). A slot uses
36 + 6A of its 96 bits, and only those bits are wired from the SRAMs into the
tile. The field layout is given in *Boolean processor cluster interface*
(section *Instruction word*).

.. list-table::
   :header-rows: 1

   * - ``BANK_DEPTH``
     - A
     - ``SLOT_BITS``
     - Tile ``instr`` pins
     - Reserved bits in each slot
   * - 96 to 128
     - 7
     - 78
     - 624
     - 18
   * - 129 to 160
     - 8
     - 84
     - 672
     - 12

The least significant bit of each field then falls as follows.

.. list-table::
   :header-rows: 1

   * - A
     - ``op_entry[0..3]``
     - ``truth_table``
     - ``result_we``
     - ``result_entry``
     - ``import_we``
     - ``import_src``
     - ``import_entry``
   * - 7
     - 12, 19, 26, 33
     - 40
     - 56
     - 57
     - 64
     - 65
     - 71
   * - 8
     - 12, 20, 28, 36
     - 44
     - 60
     - 61
     - 69
     - 70
     - 76

Slots 2 and 5 straddle two SRAM slices. The tile's instruction pins are ordered
along its edge to match the SRAM outputs, so the wiring does not cross over.
If you set ``BANK_DEPTH`` above 128, the tile gains 48 instruction pins and
each bank read selects one entry out of up to 160, which lengthens S2.

Run, stop and drain
-------------------

While the cluster is idle, the sequencer holds the SRAM address at step 0 with
chip enable high, so the SRAMs keep reading word 0. A run starts at step 0 and
issues one step in each cycle in which ``step_en`` is high. After
``LAST_STEP`` it continues at step 0 of the next pass, and reads ``LAST_STEP``
and ``PASS_COUNT`` again. Steps count on across the pass boundary, so the
imports and the exchange word behave as within a pass.

A run ends after ``PASS_COUNT`` passes, or after the pass in which you write
``RUN_CTRL.stop``. The sequencer then drains the pipeline for five cycles. It
issues no further step, and the tile input ``instr_valid`` is held low so that
each IR loads an all-zero word, which is a no-op. Five cycles is the distance
from S0 to X2 in the cycle table, so at the end of the drain the last issued
step has written its banks and its word is in the link buffer. The five
no-ops then fill IR, S2 and S3, and ``ex_out`` and ``xchg_q`` hold zeros. The
drain counts cycles in which ``step_en`` is high, so backpressure lengthens it
but cannot cut it short.

Because the pipeline holds only no-ops after a drain, the next run imports 0
in its steps 0 to 2 and no word of an earlier program can execute. Program
writes are refused while a run or drain is in progress for the same reason.
The bank contents stay, so the next run continues the emulation from them.

An SRAM that has just been written does not output word 0 in the next cycle. A
start therefore waits at least one cycle after the last program write, so
that the SRAMs read step 0 again before the first IR load of the run.

Backpressure
------------

The SRAM is the one stage that cannot hold. With chip enable low its output is
undefined. The SRAMs are therefore read in each cycle, and the whole pipeline
from S0 to X2, including the bank write enables, stops together on one signal.
``step_en`` comes from a single flip-flop in the spine and drives all
pipeline clock gates in the cluster and the tiles directly, with no register in
between. All stages therefore stop on the same edge. While it is low, ``step_q``
holds and the SRAMs read the held step again, and the pipeline resumes
where it stopped.

``link_out_ready`` arrives late in the cycle (its budget is in *Boolean
processor cluster integration notes*). It therefore goes only into the skid
buffer's pointer and occupancy flip-flops, and reaches ``step_en`` through
them. The ``step_en`` register is set for the next cycle only if the buffer's
occupancy, plus one word for the current cycle if it steps and one for the
next cycle, is at most three. The buffer holds three words for that reason.

Suppose the buffer holds one word and the link block holds ready low from cycle
k on. The ``step_en`` decision made in cycle k cannot see the missing transfer
yet and allows cycle k+1. The decision made in cycle k+1 sees two words and
clears ``step_en`` for cycle k+2. Words arrive at the ends of cycles k and k+1,
so the buffer then holds the output word and two more, and stepping stops in the
third cycle. With ready held high the buffer holds one word, and the cluster
steps every cycle. ``link_out_valid`` is the registered "not empty" flag of the
buffer and never waits for ready, so a link block that raises ready only after
it sees valid cannot deadlock the cluster.

Program load
------------

You load a program with program write packets, which carry eight flits for each
256-bit word, least significant first. The ring node collects a word in one
register and holds the previous word stable for the crossing in another. A
crossing takes fewer than the eight ring cycles that the next word needs to
arrive, so the node keeps up with the flit stream. The tile mask in the header
writes one word into the same slice of several tiles at once, which shortens
program loads in the testbench.

In the core domain one staging register drives ``wd_in`` of all 24 SRAMs.
When the staging register loads at edge e, the write enables of the selected
SRAMs are high for the cycle from edge e+1 to edge e+2, so the SRAMs capture
the word at edge e+2. The staging register is not loaded again before edge
e+3. ``wd_in`` therefore has two cycles of setup, and its hold check is moved
one cycle earlier by a multicycle exception. The RTL carries an assertion of
this rule, and the testbench fails if it is broken. Without the exception,
the write data pins would need hold buffering that does not fit in the
cluster (see *Timing budgets at the tile boundary*).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Drives
   * - ``clk_core``
     - 1.000 ns
     - ``func``, ``ev_off``
     - sequencer, exchange, link, core registers, SRAMs, tiles
   * - ``clk_ring``
     - 8.000 ns
     - ``func``, ``ev_off``
     - ring node and ring registers
   * - ``clk_scan``
     - 10.000 ns
     - ``shift``
     - every flip-flop, through the clock muxes

The three clocks are asynchronous to each other and are constrained as
separate clock groups. Setup is checked with 30 ps of uncertainty at the slow
corner (SS, 0.63 V, 100 C) and hold with 8 ps at the slow and fast corners,
both with on-chip variation. Mode ``func`` has both rails on, ``ev_off`` has
VDD_EV off and applies to the cluster only, and ``shift`` is scan shift.

``clk_core`` and ``clk_ring`` each pass a clock mux at the port. With
``scan_mode`` at 1 both muxes select ``clk_scan``, which puts all scan
flip-flops on one clock. In ``func`` and ``ev_off`` the muxes are fixed by case
analysis on ``scan_mode``. At the tile, the clock port ``clk`` carries
``clk_core`` or ``clk_scan``, and the tile's constraints name the clock after
what it carries.

After the core mux the clock tree has these branches:

* one clock gate for each tile in the spine, next to the tile's control
  corner, enabled by ``TILE_CTRL.tile_clk_en``,
* the pipeline clock gates inside the tiles and in the cluster, enabled by
  ``step_en``,
* one clock net for each SRAM, from a buffer in the driver band.

The SRAM clock pin lies at the far end of the macro from the tile. Each SRAM
clock crosses the macro on M7 at double width. Over the 84 um this is estimated
at 17 ps of delay and 38 ps of slew, against a clock pin slew limit of 60 ps.
The SRAM clocks are balanced slightly early against the cluster's registers,
which gives hold margin at the address and control pins.

The clock gates have a test enable on ``scan_en``.

Resets and crossings
--------------------

``rst_core_n`` and ``rst_ring_n`` are asynchronous inputs, each synchronized
by a two-flop synchronizer in its domain. All flip-flops are reset
synchronously, because ASAP7 scan flip-flops have no asynchronous reset.
Each reset can be asserted alone or together with the other.

Register accesses and program words cross between the ring and core domains
through four-phase request and acknowledge handshakes. The request and
acknowledge levels pass two-flop synchronizers, and the data is held stable
from before the request rises until the acknowledge is seen. The core's
reset reaches the ring node through a two-flop synchronizer in the ring
domain and shows as ``RING_STATUS[0]``.

Each reset pin must stay low for 40 ns, which is five ring cycles. A core
reset must last until the ring node has seen it and withdrawn a request in
flight, or the core would carry out that request a second time after its
reset. The ring node's synchronizer shows the core reset within three ring
cycles (up to one cycle to the first edge, then two flip-flops), and the node
lowers its request at the next edge. The fifth cycle leaves time for the
lowered request to pass the core's two-flop synchronizer before the core
leaves reset. A ring reset of the same length gives the core time to see
the request fall and lower its acknowledge before the ring node leaves reset,
so the node never takes an old acknowledge for a new one. The outcome of
each reset during a transfer, and of an access in the first cycle after a
reset, is given in *Boolean processor cluster interface* (section *Resets*).

A tile is reset synchronously by its ``rst`` input, which a cluster
flip-flop drives high while the core is in reset or ``TILE_CTRL.tile_rst`` is
set. The reset reaches the tile's flip-flops only through a running clock, so
a tile reset needs at least one cycle with the tile clock on. Every clock gate
that ``step_en`` drives also opens while its domain's reset is asserted
(``rst`` in the tile, the synchronized core reset in the cluster). Without
this, a reset with the pipeline stopped would leave the pipeline and banks at
their power-up values, and the first run would write random data into the
banks.

The tile clock gates also open while the core is in reset, so a core reset
clears the tiles even though ``TILE_CTRL`` resets to 0x3, with the tile clocks
off and ``tile_rst`` set. A start needs ``TILE_CTRL`` at 0x4, so after any core
reset you write 0x7, 0x5 and 0x4 as in the power-up sequence.

Power domains
-------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Contents
   * - VDD_EV
     - the eight tiles, each with a grid of its own
   * - VDD_AON
     - the cluster logic, the 24 SRAMs, the ring node and the link
       interface
   * - VSS
     - common ground

Both rails are 0.7 V, and no level shifters are needed. Each tile output
(``ex_out`` and ``scan_out``) passes a clamp in the cluster, a plain AND gate
whose other input is low while ``clamp_en`` is set. In scan mode the clamps
are released, because the clamp enable register is itself on a chain and would
otherwise cut the chain it belongs to. The UPF names the clamp instances as the
isolation of the VDD_EV domain.

The power-down and power-up order is given in *Boolean processor cluster
interface* (section *Power-down and power-up*). The clamps switch in the core
domain, in step with ``xchg_q``, and reset to clamped, so a core reset never
releases a tile that may be unpowered.

The off-state simulation runs the cluster netlist with all tile outputs forced
to X. No always-on output may become X. After the tiles are powered, reset and
released, the cluster must match the reference model.

Scan
----

All flip-flops are scan flip-flops. Each tile has two
chains, and the cluster has sixteen. Chain c runs from ``scan_in[c]`` through a
cluster segment, then through chain c mod 2 of tile c/2, and out through a
clamp to ``scan_out[c]``. The SRAMs are not on a chain. ASAP7 scan
flip-flops have only an inverting output, so a chain inverts when it holds an
odd number of them. The scan shift test reads each chain's inversion from the
flush pattern. The chains are stitched in placement order after the first
global placement.

Floorplan
---------

The die is 500 x 400 um. Its outline is a whole number of bump pitches and of
the 100 um period of the bump checkerboard in both directions (see *Power grid
and IR drop*). The macro rows lie along the two long edges, the tile rows on
either side of the spine at the centre, and a driver band between each macro
row and its tile row. The stack from the south edge is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
     - From y (um)
   * - core margin
     - 2.16
     - 0
   * - lower macro row
     - 84
     - 2.16
   * - driver band
     - 49.84
     - 86.16
   * - lower tile row (MX)
     - 58
     - 136
   * - spine
     - 12
     - 194
   * - upper tile row (R0)
     - 58
     - 206
   * - driver band
     - 49.84
     - 264
   * - upper macro row
     - 84
     - 313.84
   * - core margin
     - 2.16
     - 397.84

The macro rows, tile rows and spine need 2 x 84 + 2 x 58 + 12 = 296 um. Against
400 um less the two core margins this leaves 99.68 um, which forms the two
driver bands. The next outline height that keeps the checkerboard period is
300 um, which is too short once the bands hold their drivers. If the first
synthesis changes the tile height, the bands absorb the difference.

Each macro row holds twelve SRAMs in six pairs. The macros of a pair face each
other with their pin edges across a 5 um channel, and neighbouring pairs are
2 um apart back to back. A row is therefore 12 x 33.25 + 6 x 5 + 5 x 2 = 439 um
wide. The tile rows need 4 x 88 + 3 x 12 = 388 um. Both are centred in the 500
um width, which leaves 30.5 um beyond each end of the macro rows and 56 um
beyond each end of the tile rows and spine. Rows are kept 2 um clear of every
macro, and rows narrower than 14 um, as in the pin channels and between the
tiles, are removed because they would get no tap cells.

Tiles are placed on a 100 um pitch with 12 um channels. The upper row
(``u_tile0`` to ``u_tile3``, west to east) is placed R0 with its instruction
edge north, and the lower row (``u_tile4`` to ``u_tile7``) MX with its
instruction edge south. The lower-left corner of tile t is at about x = 56 +
100 (t mod 4) um. Each tile's three SRAMs (slices 0, 1 and 2, west to east)
sit beyond its instruction edge. ``rd_out`` lies in the first 37 um of the pin
edge, so the upper row uses R0 and MY macros and the lower row MX and R180
macros. This puts ``rd_out`` at the end nearest the tile and the clock,
address and control pins at the far end. ``rd_out`` leaves the macro on M5 to
M7 and runs across the band to the tile's instruction pins. The write data bus
runs along each macro row on M6 and M7.

Each driver band holds the SRAM address, control and write data drivers and
the SRAM clock buffers, and the rest of it holds cluster logic. The spine
holds ``xchg_q``, the clamps, the ``step_en`` register, the tile clock gates
and tile reset registers, and the sequencer near the centre. The link
interface sits at the west end of the spine, with the link ports,
``clk_core`` and ``rst_core_n`` on the west edge and the scan ports just north
of them. The ring node and its crossings sit at the east end, with the ring
ports, ``clk_ring`` and ``rst_ring_n`` on the east edge.

The tile is 88 um wide, which with a 12 um channel gives the 100 um pitch. Its
height follows from the cell area at a starting utilization of 52%. The planned
height of 58 um (5,104 um2) holds 2,654 um2 of cells, about what the
21,000-cell estimate comes to, and gives a ratio of 1.52:1. The first
synthesis fixes the cell area, and the height is then set to that area divided
by 0.52 x 88 um, rounded up to whole rows. The instruction pins and
``instr_valid`` run along the long edge facing the macros, on M3 and M5, with
each slice's pins under its SRAM. The exchange, control and scan pins sit on
the west short edge, at the corner next to the spine.

The tile routes on M1 to M6 and leaves one M6 track in three free for the
cluster's exchange and link wiring above it. The cluster routes signals on M1
to M7. M8 and M9 carry the power meshes.

Power grid and IR drop
----------------------

Bumps lie on a 50 um pitch, starting at (25, 25) um, with VDD and VSS
alternating in both directions. This checkerboard repeats every 100 um, so the
copies of the cluster on the chip must be placed at offsets from each other that
are multiples of 100 um to see the same map. The 80 bumps over the die are 40
VSS and 40 VDD. A VDD bump whose 25 um pad lies over a tile is VDD_EV, and the
other VDD bumps are VDD_AON. With the tiles on the 100 um pitch, each tile lies
under two bump columns and at least one bump row, which gives it at least one
VDD_EV bump and one VSS bump. Each macro row lies under two bump rows.

The cluster has M8 and M9 meshes for VDD_AON, VDD_EV and VSS, and M7 straps.
It connects to the tiles' M6 straps (VDD_EV and VSS) and, through M5 straps,
to the SRAMs' M4 supply pins.

The static drop limit is 3% at 1.25 times the heaviest draw, which is 2.4% at
the workload's power. It is shared between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Net
     - Tile
     - Cluster
     - At the workload
   * - VDD_EV, VSS
     - 0.3% (2.1 mV)
     - 2.1% (14.7 mV)
     - 2.4%
   * - VDD_AON
     - none
     - 2.1% (14.7 mV)
     - 2.1%

VDD_AON has no lower level, so it keeps the cluster's share. The heaviest draw
is the workload with all slots and SRAMs busy. Each SRAM counts 4 mW, which is
96 mW for the 24 on VDD_AON. The cluster's analysis is fed at points on the M9
straps under each bump pad, not at one point for each bump.

Timing budgets at the tile boundary
-----------------------------------

The figures below are first estimates at the slow corner. Each path has 0.97 ns,
the 1 ns cycle less the setup uncertainty. The SRAM's Liberty view is typical
only. Sign-off derates it by 10%, and a figure that rests on it is an
estimate until the layout is timed.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - SRAM clock to output (218 ps + 10% = 240 ps), wire, tile IR setup
     - 0.55 ns
   * - ``step_q`` to the address pins of 24 SRAMs
     - 0.60 ns
   * - ``step_en`` register to the clock gate enables in the tiles
     - 0.50 ns
   * - tile ``ex_out`` register, clamp, ``xchg_q``
     - 0.45 ns
   * - ``xchg_q`` to the tiles' ``ex_in`` and the link buffer
     - 0.50 ns
   * - S2 inside the tile (IR, crossbar, read of one entry out of 128)
     - 0.70 ns with on-chip variation

The SRAM needs 50 ps of setup and 50 ps of hold on each input. With the 10%
derate and 8 ps of hold uncertainty, hold at its pins is 50 + 5 + 8 = 63 ps at
all corners. Buffering all 6,384 SRAM inputs for that would take about 30,000
cells, more than the cluster's ceiling. The 6,144 write data pins are covered
by the multicycle rule in *Program load*. The 240 address, write enable and
chip enable pins are met by the early SRAM clocks and by hold cells, budgeted
at 1,500 within the cluster's count.

Speed grade 1200
----------------

The faster part of the chip runs the cluster at 1.2 GHz. Its inter-chip lanes
run at 19.2 Gb/s, so the link still takes one word a cycle and the cluster
keeps 64 evaluations a cycle. The grade is the same RTL and function, with the
fixed latencies in cycles unchanged, implemented anew in the released outlines
at a ``clk_core`` period of 0.833 ns. Releases 1.0 and 1.1 at 1.0 GHz are built
beside it and do not change. ``make ... GRADE=1200`` builds the grade, and
``signoff/bpc_tile_1200.toml`` and ``signoff/bpc_cluster_1200.toml`` sign it
off. Every mode file of both grades takes its period and its budgets from one
table, ``constraints/common_grade.sdc``, so the grades cannot drift apart.

A path at the grade has 803 ps after the setup uncertainty, 166.7 ps less than
at 1.0 GHz. The ring and scan clocks, hold, the SRAM hold budget and the link
budget do not depend on the core period and stay as they are. The link block's
clock-to-output and wire delays do not shrink with the period, so the link
ports keep 450 ps in and out. The cluster therefore has 353 ps of each link
path, and the ready input to the link buffer's enables is its first closure
item.

Tile port budgets
~~~~~~~~~~~~~~~~~

The cluster's share of a boundary path is the tile's input or output budget,
and the tile's own share is what its sign-off leaves inside the rest. The two
must add up to at most 803 ps. The tile's shares at 1.0 GHz below come from the
tile's sign-off of release 1.1 (970 ps less the budget less the slack), and the
cluster's shares from the cluster's sign-off of release 1.1, timed through the
tile's view.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget at 1.0 GHz
     - Tile's share
     - Cluster's share
     - Budget at 1.2 GHz
     - Room for the tile
   * - ``instr``, ``instr_valid``
     - 350 ps
     - 298 ps
     - SRAM clock to output (240 ps) and wire
     - 350 ps
     - 453 ps
   * - ``step_en``
     - 450 ps
     - 342 ps
     - 384 ps
     - 420 ps
     - 383 ps
   * - ``rst``
     - 450 ps
     - 364 ps
     - 193 ps
     - 400 ps
     - 403 ps
   * - ``ex_in``
     - 500 ps
     - 132 ps
     - 456 ps
     - 500 ps
     - 303 ps
   * - ``ex_out``
     - 500 ps
     - 140 ps
     - 183 ps
     - 500 ps
     - 303 ps
   * - scan ports in ``func``
     - 500 ps
     - 129 ps in, 213 ps out
     - chain wiring
     - 500 ps
     - 303 ps

At 1.0 GHz ``rst`` and ``step_en`` into the bank clock gate enables took
364 ps of the tile, so the cluster's 450 ps would have left the sum 10.6 ps
over 803 ps. Both budgets come down. ``step_en`` keeps about 36 ps above the
cluster's measured share and ``rst`` over 200 ps, and the tile keeps 20 to
40 ps inside each. The other budgets stay, because both shares fit with room.

The cluster's ``scan_out`` ports in ``func`` carry the last flop of each chain
and had a 300 ps output budget with 133.5 ps of slack at 1.0 GHz, so the path
inside the cluster (the tile's clock to ``scan_out``, the clamp and the wire)
took 536.5 ps. At 803 ps that leaves 266.5 ps, and the grade gives these outputs
200 ps, which keeps about 66 ps of margin for the new layout.

Clock mux cell
~~~~~~~~~~~~~~

At 1.0 GHz ``bpc_clock_mux`` was a plain assignment, and synthesis put an SLVT
OA222x2 at the root of the core and ring trees. At the grade the wrapper
names its cells: an AO22x2 in LVT, the flavour of the clock tree's buffers,
with the select and its inverse (INVx1) on the two AND inputs. The select is
static, so no glitch protection is needed. The AO22 is an AND-OR of two stages,
and its rising and falling delays stay within a few ps of each other when it
drives the tree's root buffer alone, which is what the tree builder gives it.
Its drive of x2 keeps its own output edge near 15 ps. The flow keeps both
cells as instantiated and does not copy them for the tree.

``make clock-mux GRADE=1200`` reports the duty-cycle distortion of each mux
(rising less falling delay through the cell, on the extracted layout) at the
slow and fast corners, in ``func`` through the functional clock input and in
``shift`` through the scan clock input. It fails above 5 ps, under 1% of the
period, and on any other master than the named cell.

Link ready path
~~~~~~~~~~~~~~~

``link_out_ready`` reaches the load enables and shift selects of the three
64-bit link buffer entries. Its budget counts from the mean clock arrival at
the cluster's registers. The link buffer sits beside the link and clock ports
on the west edge, on the shortest branches of the core tree, about 35 ps before
that mean, and with on-chip variation its early capture clock lands about
100 ps before the late mean. At the grade one buffer in front of the clock pins
of the link buffer and of the exchange register that loads it moves both about
30 ps later. The exchange register moves with them, so no hold buffer has to go
on the link buffer's data pins, which the ready path shares. The link outputs,
which two of these registers drive, had 57 ps to spare. The tree's limit of
5% of the period from the mean arrival for registers on port paths still holds.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells as placed (estimate)
     - Sign-off ceiling
   * - ``bpc_tile``
     - 21,000
     - 42,000
   * - ``bpc_cluster`` own logic
     - 19,000
     - 38,000

The cluster then has 8 x 21,000 + 19,000 = 187,000 cells and 24 SRAMs. The
cluster logic needs roughly 2,400 um2 of cells at the tile's average cell size,
in about 60,000 um2 of rows in the spine, bands and row ends.

The first synthesis set ``BANK_DEPTH`` to 160, the top of its range, which
brings the tile to 21,198 cells as placed. Throughput does not depend on it.
The cluster's own logic came out at about 10,600 cells after the clock tree,
far below its estimate of 19,000. No logic is added to reach the estimate, so
the cluster has about 180,000 cells in all. The record of the bank depth choice is kept
with the runs.

Verification plan
-----------------

A step-level SystemVerilog reference model is written from *Boolean processor
cluster interface* before the RTL. The self-checking testbench compares each
link word with the model. Test inputs that the project writes are kept in
``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - workload
     - programs with all slots and SRAMs busy and the link always ready.
       It prints ``FIGURE evals_per_cycle`` over its steady-state window, with
       a goal of 64, and gives the activity for power analysis
   * - backpressure
     - random ready, and a link block that raises ready only after valid
   * - run control
     - passes, ``LAST_STEP``, stop, drain, start after a program write,
       reload after a stop
   * - program load
     - broadcast masks, every framing error, words kept before a cut
   * - collisions
     - each case that the interface defines
   * - resets
     - each reset alone and both together at minimum length from a random start,
       in mid-traffic, in every cycle of a ring-to-core transfer, and an access
       in the first cycle after each reset
   * - power
     - power-down and power-up with the interface's sequence
   * - gate level
     - the netlists from random and all-ones start states
   * - scan shift
     - a flush through every chain, with its inversion
   * - four-state reset
     - no control output is X after reset
   * - off state
     - the netlist with all tile outputs X, then release, reset and a run
       against the model
   * - flat timing
     - the cluster with each tile's netlist and parasitics, across the
       hierarchy

The write data assertion of *Program load* runs in all simulations.

RTL freeze
----------

The RTL is frozen at the commit that last changed ``rtl/`` (``git log -1
rtl``). After freeze, an RTL change needs a reason from a sign-off
report, a review or a failing test, and that reason is given in its commit and
in the run record that asks for it.
