Boolean processor cluster integration notes
===========================================

The Boolean processor cluster (``bpc_cluster``) is a hardened ASAP7 block of
500 x 400 um that evaluates 64 lookup-table gates of an emulated design per
core cycle. The emulation chip carries twelve copies. Each copy holds eight
tiles on the switchable supply VDD_EV and, on the always-on supply VDD_AON,
24 instruction SRAMs, the sequencer, the link interface and a register-ring
node. You connect each copy to the chip's bump map, clocks, resets, link block,
register ring and scan controller. Its ports and registers are specified in
*Boolean processor cluster interface*, and its pipeline, clocking and
floorplan in *Boolean processor cluster plan*.

Placement
---------

The cluster's bump map is fixed in its own coordinates and repeats every
100 um in both directions. Place the twelve copies at offsets that are
multiples of 100 um in x and y, in phase with the chip's map, so that the
cluster's bump at (25, 25) um lands on a chip bump of the same kind. Copies
can abut at a pitch of 500 um in x and 400 um in y.

Place every copy R0. A mirror about either axis moves each bump column or row
by an odd number of pitches, which puts VDD where the map has VSS. A mirrored
copy is possible only if the chip's bump map is mirrored with it, including
the positions of the VDD_EV bumps.

The cluster uses M1 to M7 for signals and M8 and M9 for its power meshes.
Route no chip wiring over it. The link ports, ``clk_core``, ``rst_core_n``,
``clk_scan`` and the scan ports are on the west edge. The ring ports,
``clk_ring`` and ``rst_ring_n`` are on the east edge. The LEF view gives the
pin positions.

Supplies and bumps
------------------

Both supplies are 0.7 V. Each copy has 80 bumps, 40 VDD and 40 VSS, and its
supply pins are on M9 at the bump sites.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps in each copy
     - Switched
     - Supplies
   * - VDD_EV
     - the VDD bumps whose pads lie over a tile, at least one for each tile
     - yes, by the board regulator
     - the tiles
   * - VDD_AON
     - the other VDD bumps
     - no
     - SRAMs, sequencer, exchange, link interface, ring node, clamps
   * - VSS
     - all VSS bumps
     - no
     - everything

The cluster's drop budget covers the path from the bump pads to the cells, and
assumes the nominal voltage at the bumps. The drop in the package and the
chip's bumps is yours. VDD_AON must stay on while the chip runs, because it
holds the programs, the ring and the link port.

Power sequence
--------------

The chip's controller switches VDD_EV with the ring writes and the order given
in *Boolean processor cluster interface* (section *Power-down and
power-up*). The regulator must not drop VDD_EV before the read-back of
``TILE_CTRL`` has returned, and VDD_EV must have settled before the first
``TILE_CTRL`` write of the power-up. The ring and link ports of a copy stay in
service while its VDD_EV is off.

At chip power-on, raise both supplies, start the clocks and hold both resets
for at least their minimum length with the clocks running. All flip-flops are
reset synchronously, so a reset with a stopped clock has no effect. After the
resets, write ``TILE_CTRL`` as in the power-up sequence before the first
start.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
   * - ``clk_core``
     - the clock of the link block, at the word rate of the inter-chip lanes
   * - ``clk_ring``
     - the register ring's clock, common to every node on the ring
   * - ``clk_scan``
     - the tester's shift clock

The frequencies are given in *Boolean processor cluster interface* and the
periods and uncertainties in *Boolean processor cluster plan*. The three clocks
are asynchronous to each other, and the cluster makes its own crossings. The
link port has no crossing, so ``clk_core`` must be the clock of the link
block's registers. The ring ports likewise need the clock of the neighbouring
ring nodes.

``rst_core_n`` and ``rst_ring_n`` can be asserted and released at any time,
because they are synchronized inside. Their minimum lengths are in the
interface (section *Resets*).

Link and ring
-------------

Connect ``link_out_data``, ``link_out_valid`` and ``link_out_ready`` to the
chip's link block. The cluster never waits for ready before it raises valid,
so the link block may wait for valid before it raises ready.

Connect ``ring_out_data`` and ``ring_out_valid`` of each node to
``ring_in_data`` and ``ring_in_valid`` of the next. Requests address a node by
hop count, so the copies need no identity strap, and the host addresses a copy
by its position on the ring. Each node forwards a flit one ring cycle after it
arrives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``link_*``
     - 450 ps
     - 450 ps
     - ``clk_core``
   * - ``ring_*``
     - 3.2 ns
     - 3.2 ns
     - ``clk_ring``

An input delay is the time after the clock edge by which the input must be
stable. An output delay is the time before the next edge that the outside
needs. Both count from the mean arrival of the clock at the cluster's port
registers, so clock skew between the cluster and the link block or the next
ring node comes out of your share. The views assume that each input is driven
by a ``BUFx4_ASAP7_75t_L`` and that each output drives 5 fF. Buffer any
longer connection to stay within these.

Scan
----

With ``scan_mode`` at 1, ``clk_scan`` clocks every flip-flop in the cluster
and its tiles, and ``clk_core`` and ``clk_ring`` are not used. ``scan_mode``
is static. Tie it to 0 in function, or drive it from the test controller.
``scan_en`` shifts all chains at once.

The sixteen chains run straight from ``scan_in[c]`` to ``scan_out[c]``, each
through a cluster segment and one chain of tile c/2. A chain may invert,
because ASAP7 scan flip-flops have only an inverting output. The inversion of
each chain follows from the netlist and is read from the flush pattern.

In scan mode the clamps are released, so VDD_EV must be on during a scan
test. The SRAMs are not on a chain. Your pattern generator must treat their
outputs as unknown unless the test loads and reads them with known contents.

Hand-off views
--------------

``make views`` builds the views of one level into its folder. Run
``make LEVEL=bpc_tile views`` first, because the cluster's layout uses the
tile's views, and then ``make LEVEL=bpc_cluster views``. The views land in
``build/bpc_tile/views/`` and ``build/bpc_cluster/views/``. You need the
tile's views only for flat timing or to check the tile on its own.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout, the cluster with the tile layouts merged in
   * - LEF
     - abstract with pins, blockages and supply pins
   * - Liberty
     - timing model at each corner
   * - netlist
     - routed Verilog netlist, the cluster with the tiles as instances
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for each mode (``func``, ``ev_off``, ``shift``)
   * - UPF
     - the VDD_EV and VDD_AON domains with the clamps as isolation

Estimates and open figures
--------------------------

The figures below are estimates or not yet measured. Each is replaced by the
value from the first layout that meets sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Status
   * - SRAM timing
     - estimate, because the SRAM's Liberty is typical only and is derated by
       10%
   * - SRAM power, 4 mW per macro
     - estimate
   * - cell counts and ``BANK_DEPTH``
     - estimate, set by the first synthesis
   * - clock insertion delay and slack at the ports
     - not yet measured
   * - power of each supply and current per bump
     - not yet measured
   * - static IR drop
     - not yet measured
   * - scan chain lengths and inversions
     - not yet measured
