Tile grid pitch and hold margin
===============================

The sign-off drop analysis needs the workload bench, which did not build, so
the grid was judged with OpenROAD's own analysis on the final DEF: typical
corner, a quarter of the nets toggling each cycle and every input half the
time, which gave 10.5 mW, fed over the M6 pin straps. With M5 straps every
5.376 um the drop exceeded the tile's 0.3%::

   Net              : VDD_EV
   Worstcase IR drop: 2.46e-03 V
   Percentage drop  : 0.35 %
   Net              : VSS
   Percentage drop  : 0.38 %

Most of it lies in the M1 and M2 rails between the M5 straps. Halving the
M5 pitch to 2.688 um costs about one M5 track in nine.

On extracted wires the same run missed hold by 1.6 ps at the fast corner, on
short scan paths between neighbouring flops. The hold margin of the repairs
went from 10 to 20 ps, since hold inside a block reads a few ps worse in flat
timing at the cluster.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - static drop VDD_EV / VSS at 10.5 mW
     - 0.35% / 0.38%
     - 0.14% / 0.14%
   * - hold WNS, fast corner, final (ps)
     - -1.6
     - 6.0
   * - setup WNS, slow corner, final (ps)
     - 183.6
     - 182.9
   * - cells, final
     - 17,683
     - 18,496
   * - cell area, final (um2)
     - 2,350.7
     - 2,415.7

The drop figures are estimates: the activity is assumed, not simulated.
Of the 1,199 hold buffers in the final tile, 1,038 drive scan inputs of the
flop next on the chain.
