Integration notes
=================

Tugela-FB goes into the chip as one hard block with an L outline. The channel front-end sits in the
notch at the lower left and meets the block on the notch's two inner edges, the readout and trigger
pads are reached from the far right edge, and clocks, resets, the ring clock and scan enter on the
top edge. These notes give what chip integration needs beyond the interface and the specification.

Hand-off views
--------------

Every view is built by ``make handoff`` from the last stage of the layout flow (``9_eco``), in
``build/pnr`` unless ``LAYOUT_DIR`` names another folder, and ``make handoff_check`` reads each one
back with a tool. ``make signoff`` runs that read-back too.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - Read back by
   * - GDS
     - ``tugela_fb.gds``
     - ``make gds``
     - KLayout, no shape of the block on TopMetal2 or TopVia2 (``topmetal2_check``)
   * - LEF abstract
     - ``views/tugela_fb.lef``
     - ``make views``
     - OpenROAD ``read_lef`` after the technology LEF, pins on their planned edges and layers, supply pins on TopMetal1, obstructions up to TopMetal1 (``handoff_lef``)
   * - Liberty, slow and fast
     - ``views/tugela_fb_slow.lib``, ``views/tugela_fb_fast.lib``
     - ``make views``
     - OpenSTA ``read_liberty``, arcs of every port, pulse links against the front-end model (``handoff_liberty``)
   * - Netlist
     - ``views/tugela_fb.v``
     - ``make views``
     - equivalence with the synthesized netlist, and through it with the RTL (``equiv-final``)
   * - SPEF, slow and fast
     - ``views/tugela_fb_slow.spef``, ``views/tugela_fb_fast.spef``
     - ``make views``
     - OpenROAD ``read_spef`` on the final layout, every loaded net annotated (``handoff_spef``)
   * - SDC, functional and shift
     - ``views/tugela_fb_func.sdc``, ``views/tugela_fb_shift.sdc``
     - ``make views``
     - OpenROAD ``read_sdc`` on the hand-off netlist in a fresh session, no error or warning and nothing sourced (``handoff_sdc``)
   * - Front-end model
     - ``views/tugela_fb_frontend_slow.lib``, ``views/tugela_fb_frontend_fast.lib``
     - ``make frontend_model``
     - OpenSTA ``read_liberty`` as it is written, and compared with the block's Liberty views (``handoff_liberty``)

Each Liberty view is written in a session with only its own corner loaded, with
that corner's SPEF and the constraints without the driving cells. The clock trees are inside the
block, so the views relate every port to ``ref_clk`` or ``cfg_clk``, and the forwarded clocks are
clock pins without arcs. Their insertion delays are given at both corners in the document Front-end
timing model. The slow SPEF carries maximum and the fast SPEF minimum capacitance, the nominal
extraction scaled by 1.12 and 0.88 as in sign-off, with the resistance kept. The repository's
constraints source the sign-off command's SDC helper for the mean clock arrivals, while the written
SDC files hold the resulting reference pins and values and source nothing.

Outline and abstract
--------------------

The bounding box is 2,599.68 by 2,041.20 um and the notch is 1,040.16 by 1,020.60 um at the origin.
The LEF abstract is the bounding rectangle, and the notch is covered by an obstruction on every layer
from GatPoly to TopMetal2. As written, the abstract therefore keeps the front-end out of the notch and
the chip's TopMetal2 off it.

Integration must cut the notch out of a copy of the abstract before it places the front-end:

- take the notch rectangle out of the obstructions of every layer, TopMetal2 included
- describe the L by an ``OVERLAP`` layer in the obstructions, so that the placer lets the front-end
  sit inside the bounding box and still flags an overlap with the L
- check the cut abstract against the GDS, whose boundary (prBoundary) is already the L and which
  holds nothing in the notch

Over the L the abstract obstructs Metal1 to TopMetal1 outside the pins. TopMetal2 is left free over
the whole L.

Pins
----

Each group is spread evenly along its stretch of edge, measured from the lower or left end.

=========================  ============  ========  ===============================================================
Edge                       Stretch       Layer     Ports
=========================  ============  ========  ===============================================================
Notch, top inner edge      0.30 to 0.98  Metal4    ``ring_in``, ``ring_load``, ``ring_capture``, ``ring_out``,
                                                   ``pl0_*``, ``pl1_*``, ``pl_sync``
Notch, right inner edge    0.30 to 0.98  Metal3    ``pl2_*``, ``pl3_*``, ``fe_smp_clk``
Far right edge             0.20 to 0.50  Metal3    ``rd_*``, ``rdo_fwd_clk``, ``trig_*``
Top edge                   0.38 to 0.58  Metal4    ``ref_clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``test_mode``,
                                                   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
=========================  ============  ========  ===============================================================

Supplies and routing layers
---------------------------

``VDD`` and ``VSS`` are the block's TopMetal1 straps. They are 2.2 um wide and run upright over the
whole L, one VDD and one VSS strap in every 40 um, with VDD first at 20 um from the core's left
edge and VSS 20 um to its right. The chip joins them from its TopMetal2 grid through TopVia2 wherever
its straps cross them.

Inside the block, signals route on Metal1 to Metal5, and the grid uses Metal1, Metal5 and TopMetal1.
Nothing of the block lies on TopMetal2, which belongs to the chip. The chip may route over the L on
TopMetal2 only, and keeps there the kit's spacing of 5 um between TopMetal2 lines wider than 5 um
that run side by side for more than 50 um.

IR drop
-------

The block is held to a static drop of 3% per rail, 32 mV at 1.08 V, counted from its TopMetal1
straps. In the chip the drop of the chip's grid down to the straps adds to the block's own, so the
chip's grid must keep its share within what its own limit leaves after the block's 3%. The floorplan
estimate gives about 0.6% in the block when each strap is fed only at its ends and about 0.2% when the
straps are fed along their length, so we ask the chip to join every strap at each TopMetal2 crossing.
Sign-off measures the block's drop from the workload.

Clocks
------

The chip brings ``ref_clk`` from its clock pad, and ``cfg_clk`` comes with the ring. The block
builds the sample and readout clocks and drives three forwarded clocks out. The insertion delays are
counted from the block's ``ref_clk`` pin at the slow corner.

===============  =====  =====  ==================================================  =====================
Port             Dir    MHz    Insertion target                                    Receiver
===============  =====  =====  ==================================================  =====================
``ref_clk``      in     120    2.7 ns to the registers                             block
``fe_smp_clk``   out    60     3.2 ns to the pin                                   channel front-end
``trig_clk``     out    60     3.2 ns to the pin                                   trigger pads
``rdo_fwd_clk``  out    30     3.2 ns to the pin                                   readout serializer
``cfg_clk``      in     20     none, asynchronous to ``ref_clk``                   block
===============  =====  =====  ==================================================  =====================

On the routed layout ``fe_smp_clk`` reaches its pin 3.00 to 3.35 ns after ``ref_clk`` at the slow
corner and 1.27 to 1.42 ns at the fast corner. The front-end builds its own tree from the block's
``fe_smp_clk`` pin to match these figures. Every pulse-link budget counts from that pin, so the
front-end's own insertion and the wire between the two pins are part of its 7.5 ns on each side.
The back-end flow notes give the measured insertion of the other clocks.

Front-end timing model
----------------------

The front-end model gives the block's pulse-link ports as a cell with the clock input ``fe_smp_clk``.
Inputs carry setup and hold checks and outputs carry clock-to-output arcs, all against the rising
edge at the pin. ``flow/frontend_model.tcl`` measures them on the routed layout with its parasitics,
one corner a session, from the timing checks with the link ports at a delay of 0 against
``fe_smp_clk`` and the uncertainty taken out. Its figures and margins are in the document Front-end
timing model.

- Input capacitance is that of the net from the pin to the first buffer, wire included.
- Outputs are timed into the 10 fF load of the constraints.
- A Liberty arc carries one value, so each output's arc holds the latest clock to output, and the
  earliest stands in the pin attributes ``min_rise`` and ``min_fall``. Hold checks in the front-end
  must take the earliest.
- At the slow corner the worst setup is 1.68 ns and the latest clock to output 1.13 ns, which leaves
  the front-end about 15 ns of the 16.67 ns period on each side, against its 7.5 ns budget.

Resets
------

Both resets are active low and asynchronous. Assertion acts at once and each domain releases through
its own synchronizer, so the chip may release them at any time. The raw inputs are bounded to one
reference period inside the block.

================================  ==================================================
Reset                             Minimum low time
================================  ==================================================
``rst_n`` alone                   16 ``ref_clk`` cycles, with ``ref_clk`` running
``cfg_rst_n`` alone               4 ``cfg_clk`` cycles (200 ns), with ``cfg_clk`` running
Both together, as at power-up     200 ns, with both clocks running
================================  ==================================================

The clocks must run during reset, because the release is synchronized and the dividers stop only on
reference edges. After ``rst_n`` the links stay not ready until the histogram has cleared, 520
reference cycles after release, and ``pl_sync`` marks the restart of the time base for the front-end.

Configuration ring
------------------

The ring passes through the front-end and the block. The block's element is a 380-bit frame between
``ring_in`` and ``ring_out``, clocked by ``cfg_clk`` at 20 MHz and sampled on its rising edge. The
ring ports have 20 ns input and output budgets against the mean arrival of ``cfg_clk`` at the ring's
registers. After ``cfg_rst_n`` rises the first shift is taken at the third or fourth ``cfg_clk``
edge, and loads are refused until the core is ready.

Scan
----

Scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. With ``test_mode`` and ``scan_en``
at 1 every flop runs on ``ref_clk`` at 25 MHz, the dividers and reset synchronizers are bypassed, the
forwarded clocks carry ``ref_clk`` and every SRAM is disabled. ``test_mode`` is static in functional
operation and must not change while either reset is released.

======  =============  ======
Chain   Domain         Flops
======  =============  ======
0 to 4  ``ref_clk``    1,680 or 1,681
5       ``rdo_clk``    896
6       ring clock     850
7       ``smp_clk``    348
======  =============  ======

The tester and its pads may take 16 ns of each 40 ns shift cycle on each side of the block, against
the mean arrival of ``ref_clk`` at the registers, and change the inputs no sooner than 1 ns after the
reference edge at the block's pin. A full load of the longest chain takes 1,681 cycles, or 67.2 us.
The chain order is written to ``scan_chains.txt`` in the layout folder.
