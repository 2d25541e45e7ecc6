Cluster DRC at the SRAM pins
============================

The first whole sign-off run of the cluster failed its DRC on two M4 rules that
stock blocks do not break, with 3,060 markers of ``M4.S.2`` (40 nm horizontal
spacing) and 732 of ``M4.W.5`` (44 nm horizontal width) in the windows that the
deck sampled. Every marker lay inside an SRAM outline. A typical pair, in the
macro at (251.0, 7.6) placed with orientation S::

   M4.S.2  edge (284.194, 7.824; 284.194, 7.848)   end of the macro's VDD strap
   M4.S.2  edge (284.218, 7.824; 284.218, 7.848)   inner end of the clk pin

The kit ships ``fakeram7_256x256`` as LEF and Liberty only. The flow drew its
cell in the GDS from the LEF's pins and obstructions, and that drawing breaks
both rules by itself. Each signal pin is a 24 x 24 nm square at the macro's
edge, so a pin that no wire extends is 24 nm wide (``M4.W.5``), and the M4
supply straps start 48 nm from the same edge, so that every pin whose track
lies on a strap ends 24 nm from it (``M4.S.2``). With a pin every 144 nm and a
strap every 384 nm, a quarter of the 523 pins of each macro lie on a strap.
No routing choice at the top can remove either marker.

The SRAM cell is now left empty in the merged GDS, as the stock flow leaves
it. Sign-off then takes the macro as a black box and draws it as its LEF pins,
and the pins' own markers are not counted. The sampled run on the new GDS
(400 of the die's 2,000 windows) passed both decks:

.. list-table::
   :header-rows: 1

   * - Check
     - SRAM drawn from its LEF
     - SRAM as a black box
   * - drc
     - FAIL, ``M4.S.2`` and ``M4.W.5``
     - PASS, 3 of 3 items
   * - lvs
     - PASS
     - PASS, 7 of 7 items

The markers that the deck still writes outside the SRAMs (``GCUT.AUX.1``,
``M2.A.1``, ``V1.M2.EN.2`` and short M4 to M6 widths, about 130 in all) lie on
the cut lines of the sampled windows, 0.6 um outside a window, where a cell or
wire is cut in two. Sign-off counts only markers that touch their own window,
and none of those did. The DRC inside the SRAM stays unchecked until a real
layout of the macro is used.
