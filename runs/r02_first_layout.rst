R02 first layout to GDS at 48 channels
======================================

The RTL of commit 449910a went through the whole flow (synthesis, floorplan, scan swap, grid, scan stitch, placement, clock tree, routing, finishing, ECO, GDS and views) in under three minutes of wall time on 8 threads. The outline was 2,600 x 2,040 um with a 1,040 x 1,020 um notch.

.. list-table::
   :header-rows: 1

   * - stage
     - ref_clk setup (ns)
     - smp_clk setup (ns)
     - rdo_clk setup (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - 5_place
     - +0.733
     - +5.774
     - +6.137
     - +0.100
     -
   * - 6_cts
     - +0.610
     - +5.943
     - +5.702
     - +0.207
     - +0.101
   * - 7_route
     - +0.708
     - +6.057
     - +5.730
     - +0.199
     - +0.100
   * - 8_finish
     - +0.727
     - +5.948
     - +5.798
     - +0.157
     - +0.063
   * - 9_eco
     - +0.727
     - +5.702
     - +5.698
     - +0.319
     - +0.126

Global routing ended without overflow, and detailed routing left no marker and no antenna violation.

The first attempt at sign-off on this layout stopped before any layout check, because sign-off reads the DEF with the flow platform's technology LEF, whose TopVia generate rules are named ``viagen56`` and ``viagen67``, while the layout had been made with the kit's own LEF (``viaTop1Array``). The DEF parser then rejected the grid's vias (ODB-0421). We moved the flow to the platform's abstracts (technology, cells, and the two SRAMs that the platform carries) so that the layout and sign-off read the same views, and ran the flow again with the same results as above.
