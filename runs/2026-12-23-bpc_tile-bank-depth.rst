Bank depth
==========

``BANK_DEPTH`` sets the tile's size, and may lie between 96 and 160 entries
without changing throughput. It was fixed after the first synthesis so that the
placed tile comes nearest its estimate of 21,000 cells.

At the planned 128 entries the first routed tile had 17,674 cells after repair
(run ``98254cb``), and the 2,205 um2 of scan-ready cells gave a core of 186 rows
at 52%, an outline of 88 x 52.4 um (1.68:1, against the requirement's 1.5:1).

A trial at 160 entries in a scratch checkout of the same flow stopped first in
the floorplan, because the instruction pin order assumed 78 bits a slot::

   [ERROR GPL-0326] instr[624] toplevel port is not placed.

The floorplan and its check now take the slot width from the netlist's
instruction ports. With that, the trial placed the tile as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 entries
     - 160 entries
   * - cells after synthesis and scan swap
     - 16,122
     - 18,575
   * - cell area after scan swap
     - 2,205 um2
     - 2,572 um2
   * - cells after placement and repair
     - 17,129
     - 19,724
   * - setup slack after placement (slow corner)
     - 159.5 ps
     - 159.6 ps
   * - core rows at 52%
     - 186
     - 214
   * - outline
     - 88 x 52.4 um (1.68:1)
     - 88 x 59.9 um (1.47:1)

Routing, the clock tree and repair added about 3% to the cells at 128 entries,
so 160 entries should end near 20,300 cells, the nearest of the allowed depths
to 21,000, with the outline back near 1.5:1. ``BANK_DEPTH`` is now 160, and the
entry address is 8 bits wide (84 used bits a slot, 672 instruction pins). The
cluster's own logic came to 3,968 cells in a first synthesis with the tile as a
black box, far below the plan's estimate of 19,000; nothing was added to it.
