Cluster hold at the tile inputs in flat timing
==============================================

The first ``make signoff`` with the SRAM check derate (commit ``38f35cc``, in
a clean clone) stopped before sign-off, because the sign-off command refuses
``--record`` together with ``--release``. Its own checks ran on the built
layouts, and flat timing with the tile netlists failed hold at the fast
corner::

   flat: fast worst hold slack -2.2 ps, 2 failing endpoints, worst from u_exchange.xchg_q[4]$_SDFF_PP0_/QN to u_tile0/u_import.ex_in_q[4]$_SDFF_PP0_/D
   flat: FAIL, negative slack at the fast corner

The second failing end is the same bit in ``u_tile4``. The cluster's own
timing, which reads the tile's fast Liberty view, gave these two pins +42.6 and
+43.0 ps. Along the flat path the exchange register drives the tile pin through
one ``INVx2`` (fanout 5), and inside the tile an input buffer and an ``AND2``
reach ``ex_in_q``. The capturing clock passes the cluster's tile clock gate,
whose clock pin sees a 100 ps slew at the end of a 32 ps wire, then the
tile's own tree and its import clock gate, 101 ps from the tile's clock pin to
the register.

The view is 45 ps more optimistic than the netlist at these pins. The view's
clock pin load is smaller than the tile's first clock buffer and its wire, so
the cluster's clock gate drives it 12 ps faster, and the view's hold time
(about 46 ps at these slews) leaves out part of the tile's clock insertion
against its input path (about 74 ps in the netlist). The tile's views are
written one corner a session and from constraints without driving cells, so
neither known cause of such a gap applies. The error is the same at every tile
input that was compared: the next end in the view, at +49.9 ps, passes flat
timing by about 5 ps.

The routing stage therefore gives each tile input whose hold slack in the view
is under 55 ps (the 45 ps gap and 10 ps more) a buffer of its own after
extraction. On this layout that took 16 buffers, all on ``ex_in`` bits of
tiles 0 and 4 (bits 0, 1, 4, 5, 7 and 36 to 39 of tile 0, and the same less
bits 1 and 5 of tile 4).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``38f35cc``
     - ``6ca05ef``
   * - Flat hold, fast corner
     - -2.2 ps, 2 ends
     - +6.4 ps, 0 ends
   * - Flat hold, slow corner
     - +23.5 ps
     - +26.2 ps
   * - Flat setup, slow corner
     - +137.4 ps
     - +137.4 ps
   * - Cluster cells (flow report, with SRAMs and tiles)
     - 10,816
     - 10,832

Not done: the gap between the tile's view and its netlist was not traced to
the model writer itself. A view whose hold at the inputs came within a few ps
of the netlist would let the cluster drop the 55 ps rule.
