Tile at BANK_DEPTH 160
======================

BANK_DEPTH went from 128 to 160 to bring the tile nearer its plan of 21,000
cells as placed. Entries take 8 address bits, a slot 84 bits and the
instruction bus 672 pins. The outline grows to 214 rows (88 x 59.94 um,
1.47:1) for 52% of the core, and the flow ran unchanged otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - BANK_DEPTH 128
     - BANK_DEPTH 160
   * - synthesized cells / area (um2)
     - 16,122 / 2,048
     - 18,575 / 2,392
   * - registers
     - 2,152
     - 2,472
   * - placed cells, 2_place
     - 17,124
     - 19,721
   * - setup WNS at placement, ideal clocks (ps)
     - 161.5
     - 159.6
   * - final cells / cell area (um2)
     - 18,418 / 2,410
     - 21,198 / 2,817
   * - hold buffers
     - 1,199
     - 1,341
   * - setup / hold slack at sign-off (ns)
     - 0.143 / 0.012
     - 0.156 / 0.012
   * - router violations
     - 0
     - 0

The sign-off run of the logic, timing, layout and decks groups passed every
check it ran. The workload bench built this time, and gave 0.165 mW for the
tile and a static drop of 0.006%. That power is far below the 12.3 mW that
OpenROAD's analysis gives with a quarter of the nets toggling each cycle,
where the drop is 0.15% on VDD_EV and 0.16% on VSS, so the figure of the
workload bench is doubtful until its activity in the tile is checked. The
function group (bench, coverage, mutants, gate simulation) was not run.
