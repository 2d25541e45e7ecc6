Cluster hold in shift mode
==========================

The flow timed only the functional mode, with the scan enable left free. The
first sign-off timing run on the routed cluster (tiles at ``BANK_DEPTH`` = 160)
passed setup, clocks and every functional hold check, and failed hold in shift
mode::

   fail hold/shift/SS: -0.036304 ns, u_ring_node.hold_q[235]$_DFFE_PP_/QN to u_ctrl.pass_count_q[11]$_SDFFE_PP0P_/D; 267 of 14938 endpoints miss
   fail slew/func/SS: 11 pins over; worst rebuffer8048/Y 0.3731 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan

In the functional modes the paths between the ring and core domains are
crossings without a hold check. In shift mode ``clk_scan`` clocks both trees,
so those paths have a same-clock hold check against the skew between the
trees, which nothing had balanced. Taking the crossing's hold exception back
in the functional flow repaired the wrong skew and took 4,561 hold buffers.

The fix has four parts:

* The clock tree and routing stages time both modes, ``func`` and ``shift``,
  each at the slow and fast corners, and repair hold in all four scenes.
* Each clock mux takes the scan clock on two pins of its OA222 gate, whose
  delays differed by 100 ps under the slow edge of the unbuffered scan clock
  net, which the functional mode holds constant. Placement now gives each mux
  a buffer of its own with repeaters every 80 um from the port.
* After the tree is built, buffers go on the scan clock input of the ring
  tree's mux until both trees arrive within 15 ps in shift mode at the slow
  corner (five BUFx2, which took the ring tree from 508 to 603 ps against the
  core tree's 600 ps).
* The hold margin went from 5 to -0.5 ps, because the repair padded ends that
  already met hold (843 buffers to go from 1.1 to 8.6 ps after global
  routing). Routing now also repairs slew on the global routes, and the scan
  clock port has a buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional flow
     - Both modes
   * - sign-off hold, worst (ps)
     - -36.3 (shift, SS)
     - 7.4
   * - sign-off setup, worst (ps)
     - 95.6
     - 103.4
   * - sign-off slack, clocks, electrical
     - 51/54, 21/21, 15/19
     - 54/54, 21/21, 19/19
   * - hold buffers
     - 659
     - 943
   * - standard cells / area (um2)
     - 9,850 / 1,234
     - 10,598 / 1,312

None of the 943 hold buffers is on an SRAM input now. The drop from the
flow's own analysis is 0.72%, 0.89% and 0.92% on VDD_AON, VDD_EV and VSS. The
sign-off runs were ``--only slack,clocks,electrical``, so drop, routing, DRC,
LVS and the bench were not judged here.
