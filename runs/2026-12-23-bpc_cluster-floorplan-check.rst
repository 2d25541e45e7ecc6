Cluster floorplan check
=======================

``scripts/check_cluster_floorplan.tcl`` reads a placed cluster DEF and holds it
to the floorplan rules: the die on the 100 um bump period, two rows of four
tiles with channels of at most 12 um and a 12 um spine, a VDD_EV and a VSS bump
over every tile, instruction edges facing the macro rows, every SRAM beyond its
tile with ``rd_out`` toward it and its pin edge facing a partner across a
narrow channel, two bump rows over each macro row, link and scan ports on the
west edge and ring ports on the east edge, port layers, and only the supplies on
M8 and M9.

Its first run on the placed cluster failed on the channels::

   FAIL channels: widest channel between tiles 12.080 um, at most 12
   check: 51 passed, 1 failed

The floorplan snapped each tile's x to the 0.144 um period of the M3 and M5
tracks separately, which rounded one 88 um tile away from its neighbour. The
tiles now step by 99.936 um (694 track periods) from one snapped start, so
every channel is 11.936 um and the tiles still span two bump columns each::

   PASS channels: widest channel between tiles 11.936 um, at most 12
   check: 52 passed, 0 failed

To see it fail on a bad input, the placed DEF was edited by hand: ``u_tile1``
moved 3 um east and ``u_imem_t2_s1.u_ram`` turned MX. The check then exited 1::

   FAIL channels: widest channel between tiles 14.936 um, at most 12
   FAIL sram/u_imem_t2_s1.u_ram: MX, beyond its tile 0, rd_out toward the tile 0, pin edge west facing a partner none um away 0
   FAIL sram/u_imem_t2_s0.u_ram: MY, beyond its tile 1, rd_out toward the tile 1, pin edge east facing a partner 40.19 um away 0
   check: 49 passed, 3 failed

.. list-table::
   :header-rows: 1

   * - Input
     - Passed
     - Failed
   * - first placed cluster
     - 51
     - 1 (channels)
   * - placed cluster after the tile step fix
     - 52
     - 0
   * - edited DEF (tile moved, SRAM turned)
     - 49
     - 3

The check does not judge routing layers on routed wires beyond M8 and M9, nor
the scan chains, which the cluster's stitching script reports as it runs.
