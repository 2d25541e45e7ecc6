Cluster SRAM clocks and hold buffers
====================================

The first routed cluster took each SRAM clock pin off the tree before clock
tree synthesis and hung it afterwards on a single BUFx12f in the driver band,
fed from the net two buffers above the nearest register. The net from that
buffer crosses the 84 um macro to the clock pin at its far end. It was given a
double-width rule on M4 to M7, and the router put the crossing on M7 but kept
the default width on every segment, so the 25 fF clock pin hung at the end of
about 90 um of thin wire. On global-route wires the pin saw::

   clkbuf_5_1_0__07549_/Y   fanout 9  74.5 fF  slew 117.9  (eight SRAM buffers on one net)
   u_imem_t3_s0.u_ram_clk_buf/Y       43.5 fF  delay 80.3
   u_imem_t3_s0.u_ram/clk             slew 210.5  wire 92.9   (fast corner)

That is far over the 60 ps clock pin limit, and it put the SRAMs about 100 ps
after the registers instead of ahead of them. Hold at the SRAM inputs then
took most of the 4,000 hold buffers of that run (about 1,400 on ``wd_in``, 315
on the address and write enable).

The fix moves each macro row 5.4 um in from the die edge, which leaves a strip
of rows beyond the clock pins. Each SRAM now has two buffers of its own, one in
the band at its pin edge and one in the strip next to its clock pin, so the
wire across the macro drives a buffer input. A group buffer for each tile's
three SRAMs takes its clock from the tree net whose arrival, plus about 150 ps
for the SRAM branch, comes nearest to the register mean less 30 ps, with each
um of distance counted as 0.5 ps. A trial with 200 ps for the branch reached up
to the tree's first levels, spread the SRAM arrivals over 180 ps and added
1,000 hold buffers elsewhere, so it was dropped.

Two further changes came from the same runs. The hold margin of the repairs
went from 10 to 5 ps, because the repair padded scan paths with 10 to 20 ps of
slack by whole chains of buffers (886 to 1,428 buffers for under 25 failing
ends). Setup repair now swaps no threshold voltages, since its own margin had
turned up to 22% of the cells into SLVT while there was nothing to repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Final
   * - SRAM clock pin slew, worst (ps)
     - 210 (fast, global route)
     - 24 fast, 31 typical, 45 slow (extracted)
   * - SRAM clock against register mean, slow (ps)
     - about 100 later
     - 0 to 61 earlier
   * - hold buffers: SRAM address and controls / ``wd_in`` / scan / other
     - 315 / 1,387 / 1,105 / rest, about 4,000
     - 12 / 0 / 440 / 207, 659 in all
   * - setup WNS, slow corner (ps)
     - 59.3 (global route)
     - 80.3 (extracted)
   * - hold WNS, fast corner (ps)
     - 12.2 (global route)
     - 8.7 (extracted)
   * - standard cells / area (um2)
     - 13,516 / 1,539
     - 9,444 / 1,274
   * - SLVT share of cells
     - 5.4%
     - 3.1%

All timing figures are the flow's own, on its extraction, with the SRAM's
typical-only view derated by 10%, so they are estimates. The detailed router
left no violation in either run. The static drop of the final grid, from the
flow's analysis fed at the 25 um bump pads with 4 mW per SRAM, 10.5 mW per tile
(the tile's own estimate) and a quarter of the cluster's nets toggling, is
0.69% on VDD_AON, 0.87% on VDD_EV and 0.86% on VSS, against 2.1%. Sign-off's
timing, drop, DRC and LVS were not run on this layout, and the workload
activity was not simulated. The tile views used here were those of
``BANK_DEPTH`` = 128.

The same flow on the tile views of ``BANK_DEPTH`` = 160 (88 x 59.94 um)
ended at 146.6 ps of setup slack and 10.2 ps of hold slack, with 9,850
standard cells (1,234 um2), 659 hold buffers (37 on the SRAM address and
controls), SRAM clock pin slew of at most 31 ps at typical, the SRAMs 4 to 61 ps
ahead of the register mean at the slow corner, no router violation, and a drop
of 0.66%, 0.89% and 0.81% on VDD_AON, VDD_EV and VSS.
