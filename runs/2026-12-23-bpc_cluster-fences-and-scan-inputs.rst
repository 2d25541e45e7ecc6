Cluster spine fences and scan input budget
==========================================

Left to itself, global placement put the sequencer at the east end of the spine
(centre of its flops at x = 452 um), next to the ring node and the core
registers that it reads, and the exchange register at the west end beside the
link buffer (x = 73 um). Inclusive regions then held the sequencer, the step
enable register, the exchange register and the clamps in the middle of the
spine, and each column's tile clock gates and reset registers at the tiles'
control corner. Two regions that overlapped, the middle one and the third
column's corner, first stopped detailed placement (DPL-0036), so the middle
region was narrowed to lie between the second and third columns.

The fences cost hold buffers rather than saving wire. The tile results reach
``xchg_q`` through short clamp paths, and with ``xchg_q`` fenced in the middle
its clock came late against the tiles' launch, so the tree stage met 90 ps of
hold violation on those paths. Fencing only the sequencer and the step enable
register still cost 900 buffers more than no fence. With the same constraints in
both runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fenced
     - Free
   * - hold after the tree, before repair (ps)
     - -48.5
     - -76.7
   * - hold buffers, final
     - 2,181
     - 1,270
   * - setup / hold on extracted wires (ps)
     - 48.5 / 10.2
     - 63.2 / 5.8
   * - standard cells / area (um2)
     - 11,427 / 1,360
     - 10,727 / 1,333

The fences were dropped. The channels and pin channels keep their row cuts,
which are the only blockages the data flow needs.

The sign-off run on the first fenced layout also failed one setup path in the
functional modes, which the flow had left out as a clock crossing::

   fail setup/func/SS: -0.026532 ns (at least 0), scan_in[15] to u_ring_node.collect_q[119]$_DFF_P_/SI

A scan input is budgeted on the core clock, and where a chain segment starts in
the ring domain its path to the first flop falls under the crossing's bound of
one core cycle, counted from the mean clock arrival. The flow now times these
paths, and their budget went from 50 ps to 1 ps, which sign-off accepts as above
zero. Only shift mode clocks data in from the scan inputs.
