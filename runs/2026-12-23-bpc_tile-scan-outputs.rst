Tile scan outputs and sign-off of timing, logic and layout
==========================================================

Synthesis ties ``scan_out`` low through a tie cell and a port buffer, since
the chains are stitched later. Stitching connected the ports to the last flop
of each chain but left the old buffer driving a net named after the port.
The sign-off structure check read it as a second driver::

   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

``drive_port`` now removes a net that drives nothing together with the tie
cells, buffers and inverters behind it. The placed netlist then holds no tie
cell, and the equivalence proof, the floorplan checks and the scan shift
simulation passed again.

A sign-off run of the logic, timing and layout groups on the new layout gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, equiv, crossings, rtl
     - pass (16,122 synthesized cells of 42,000)
   * - placement, grid, routing, parasitics
     - pass
   * - slack, corners, clocks, constrained, exceptions, sdc, electrical
     - pass
   * - setup slack, slow corner
     - 0.143 ns
   * - hold slack, fast corner
     - 0.012 ns
   * - power, ir
     - not run: the workload bench did not build

An earlier run of the decks group passed DRC (36 of 54 windows) and LVS, on
the layout before this change. Function checks (bench, coverage, mutants,
gate simulation) were not run here.
