First routed tile
=================

The tile went from synthesis to GDS in about a minute of layout time. Synthesis
gave 16,122 cells (2,048 um2, 2,152 registers), 2,205 um2 once the flops were
swapped to scan flops, which sets the outline at 88 x 52.38 um for 52% of the
core. Placement, clock tree and routing met the slow corner with room to spare,
and the router finished with no violations.

Power grid
----------

The M6 pin straps must sit on single tracks so that one track in three stays
free for the cluster. pdngen refused to join a 0.032 um M6 strap to the M5
straps and then removed the M6 straps as floating::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (1.2960, 1.4080) - (1.4160, 1.4400) on VSS
   [DEBUG PDN-Via] Violates minimum enclosure rules: M5 (0.0190 0.0000) width 0.1200 - M6 (0.0110 0.0000) width 0.0320
   [WARNING PDN-0200] Removing floating shape: VSS (1.0800, 1.4080) - (86.8860, 1.4400) on M6

The router uses the same VIA56 on such wires, so the flow now builds the M1,
M2 and M5 grid with pdngen and adds the M6 straps, their pins and the M5 to M6
cuts by database edits (``add_pin_straps`` and ``add_strap_vias``). The
sign-off grid check passed on the result.

Port buffers
------------

A sign-off run of the timing and layout groups passed placement, grid,
routing, parasitics, slack, corners, constrained, clocks and exceptions, and
failed the electrical check::

   fail port_buffers: 691 ports meet logic with no buffer or pad between

``buffer_ports`` now runs right after the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS, slow corner, final (ps)
     - 208.9
     - 198.9
   * - hold WNS, fast corner, final (ps)
     - 1.5
     - 2.4
   * - cells, final
     - 17,062
     - 17,674
   * - cell area, final (um2)
     - 2,306.8
     - 2,353.5
   * - ports without a buffer
     - 691
     - 0 (703 buffers added)

The same run failed the sdc check because the tile's sign-off configuration
gives no ``[[timing.port]]`` budgets, and power and ir did not run because
the workload bench did not compile. Neither was checked further here.
