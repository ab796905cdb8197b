Integration notes
=================

Tugela-FB goes into the chip as one hard block with an L outline. The channel front-end sits in the
notch at the lower left and meets the block on the notch's two inner edges, the readout and trigger
pads are reached from the far right edge, and clocks, resets, the ring clock and scan enter on the
top edge. These notes give what chip integration needs beyond the interface and the specification.

Hand-off views
--------------

In release 3.1 the hand-off views are those of the layout's last stage (``9_eco`` in ``build/pnr``), since
``eco/`` holds no patch. ``make signoff`` builds them there and reads each one back with a tool, and ``make
handoff`` and ``make handoff_check`` do the same on their own. In release 2.1.1 they were those of the
metal-only ECO's layout (``10_metal_eco`` in ``build/eco/pnr``), built from commit b477f76.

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
   * - Liberty, slow and fast, each grade
     - ``views/tugela_fb_slow.lib``, ``views/tugela_fb_fast.lib`` (120 MHz), ``views/tugela_fb_slow_135.lib``, ``views/tugela_fb_fast_135.lib`` (135 MHz)
     - ``make views``
     - OpenSTA ``read_liberty``, arcs of every port, pulse links against the grade's front-end model, the grade's transition limit (``handoff_liberty``)
   * - Netlist
     - ``views/tugela_fb.v``
     - ``make views``
     - equivalence with the synthesized netlist, and through it with the RTL (``equiv-final``)
   * - SPEF, slow and fast
     - ``views/tugela_fb_slow.spef``, ``views/tugela_fb_fast.spef``
     - ``make views``
     - OpenROAD ``read_spef`` on the final layout, every loaded net annotated (``handoff_spef``)
   * - SDC, functional and shift, each grade
     - ``views/tugela_fb_func.sdc``, ``views/tugela_fb_shift.sdc`` (120 MHz), ``views/tugela_fb_func_135.sdc``, ``views/tugela_fb_shift_135.sdc`` (135 MHz)
     - ``make views``
     - OpenROAD ``read_sdc`` on the hand-off netlist in a fresh session, no error or warning and nothing sourced, the grade's periods, uncertainties and limits (``handoff_sdc``)
   * - Front-end model, each grade
     - ``views/tugela_fb_frontend_slow.lib``, ``views/tugela_fb_frontend_fast.lib`` (120 MHz), ``views/tugela_fb_frontend_slow_135.lib``, ``views/tugela_fb_frontend_fast_135.lib`` (135 MHz)
     - ``make frontend_model``
     - OpenSTA ``read_liberty`` as it is written, and compared with the block's Liberty views (``handoff_liberty``)

Each Liberty view is written in a session with only its own corner loaded, with that corner's SPEF
and the grade's functional constraints without the driving cells. The clock trees are inside the
block, so the views relate every port to ``ref_clk`` or ``cfg_clk``, and the forwarded clocks are
clock pins without arcs. Their insertion delays are given at both corners in the document Front-end
timing model. The slow SPEF carries maximum and the fast SPEF minimum capacitance, the nominal
extraction scaled by 1.12 and 0.88 as in sign-off, with the resistance kept. The repository's
constraints source the sign-off command's SDC helper for the mean clock arrivals, while the written
SDC files hold the resulting reference pins and values and source nothing.

Speed grades
------------

The one layout serves two speed grades, each with its own sign-off configuration and locked limits,
and a part that meets 135 MHz serves a 120 MHz board unchanged. The chip takes the Liberty views,
constraints and front-end model of the grade that it runs at, with the GDS, abstract, netlist and
SPEF, which serve both grades.

=========  ================================  =====================================  ==========================================
Grade      Sign-off configuration            Limits                                 Liberty, SDC and front-end model
=========  ================================  =====================================  ==========================================
120 MHz    ``signoff/tugela_fb.toml``        ``signoff/tugela_fb.limits.toml``      the views without ``_135`` in their names
135 MHz    ``signoff/tugela_fb_135.toml``    ``signoff/tugela_fb_135.limits.toml``  the views whose names end in ``_135``
=========  ================================  =====================================  ==========================================

The port budgets, the insertion targets and the skew limits are the same at both grades. The views of
the two grades differ in the clock periods, the setup uncertainties, the reset bound and the data-net
transition limit (0.8 ns at 120 MHz, 0.7 ns at 135 MHz).

Outline and abstract
--------------------

The die is an L with its corners at (0, 1,020.60), (0, 2,041.20), (2,599.68, 2,041.20),
(2,599.68, 0), (1,040.16, 0) and (1,040.16, 1,020.60) um. The bounding box is 2,599.68 by
2,041.20 um, the notch is 1,040.16 by 1,020.60 um at the origin, and the core keeps a margin of
14.88 um in x and 15.12 um in y. The LEF abstract is the bounding rectangle, and the notch is covered
by an obstruction on every layer from GatPoly to TopMetal2. As written, the abstract therefore keeps
the front-end out of the notch and the chip's TopMetal2 off it.

Integration must cut the notch out of a copy of the abstract before it places the front-end:

- take the notch rectangle out of the obstructions of every layer, TopMetal2 included
- describe the L by an ``OVERLAP`` layer in the obstructions, so that the placer lets the front-end
  sit inside the bounding box and still flags an overlap with the L
- check the cut abstract against the GDS, whose boundary (prBoundary) is already the L and which
  holds nothing in the notch

Over the L the abstract carries the block's own shapes on Metal1 to Metal5, merged into rectangles, as
obstructions, and its TopMetal1 straps as the supply pins. TopMetal2 is left free over the whole L.

Pins
----

Every signal pin is 1.0 um long and two minimum widths wide, on the routing tracks. Each group is
spread evenly over its stretch in the order given, and the ports of a bus in dictionary order of
their names (``pl0_data[0]`` to ``pl0_data[63]``, then ``pl0_ready`` and ``pl0_valid``). The
coordinates are pin centres. The notch pins sit one track (0.42 um) inside the die, because the
router takes the notch for an obstruction.

=========================  ===============  ==========================  =======  ====  ==============================================
Edge                       Line (um)        Stretch (um)                Layer    Pins  Ports, from the lower or left end
=========================  ===============  ==========================  =======  ====  ==============================================
Notch, top inner edge      y = 1,020.60     x = 312.00 to 1,019.52      Metal4   137   ``ring_in``, ``ring_load``, ``ring_capture``,
                                                                                       ``ring_out``, ``pl0_*``, ``pl1_*``, ``pl_sync``
Notch, right inner edge    x = 1,040.16     y = 306.18 to 1,000.02      Metal3   133   ``pl2_*``, ``pl3_*``, ``fe_smp_clk``
Far right edge             x = 2,599.68     y = 408.24 to 1,020.60      Metal3   39    ``rd_data[31:0]``, ``rd_last``, ``rd_ready``,
                                                                                       ``rd_valid``, ``rdo_fwd_clk``, ``trig_beam``,
                                                                                       ``trig_clk``, ``trig_singlet``
Top edge                   y = 2,041.20     x = 987.84 to 1,507.68      Metal4   22    ``ref_clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``,
                                                                                       ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
                                                                                       ``scan_out[7:0]``
=========================  ===============  ==========================  =======  ====  ==============================================

The pulse links, ``pl_sync``, ``fe_smp_clk`` and the ring meet the front-end in the notch. The
readout link and ``rdo_fwd_clk`` go across the die to the serializer, and the triggers and
``trig_clk`` to the trigger pads.

Supplies
--------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, which are its only supply pins. They are 2.2 um
wide and run upright, one VDD and one VSS strap in every 40 um, with VDD centred 20 um from the
core's left edge (x = 34.88 um) and VSS 20 um to its right. Over the upper arm of the L they start
at y = 1,022.24 um and right of the notch at y = 14.90 um, and they end near the core's top edge at
y = 2,026.3 um. The abstract holds 65 VDD and 64 VSS shapes, among them a short VDD strap at
x = 1,060.74 to 1,062.94 um that ends at y = 843.57 um beside the standing queues. The chip joins
the straps from its TopMetal2 grid through TopVia2 wherever its straps cross them.

Inside the block, signals route on Metal2 to Metal5 with Metal1 for the cell pins, and the grid uses
Metal1, Metal5 and TopMetal1.

IR drop
-------

The block's share of the chip's static IR-drop budget is 3% a rail, 32 mV at 1.08 V, counted from its
TopMetal1 straps. The drop of the chip's grid down to the straps adds to the block's own, so the
chip's grid must keep within what the chip's limit leaves after the block's share.

- Sign-off measured 0.041% on the workload (0.49 mV) on the worse rail, with the TopMetal1 pins as the
  supply, in run R16.
- The floorplan estimate is 0.6% when each strap is fed only at its ends and 0.2% when the straps are
  fed along their length, so we ask the chip to join every strap at each TopMetal2 crossing.

TopMetal2
---------

Nothing of the block lies on TopMetal2 or TopVia2, which the project's TopMetal2 check confirmed on
the GDS of run R16. TopMetal2 is free for the chip over the whole L, for its grid and its signals.

The chip's own TopMetal2 lines over the block must keep the kit's TM2.bR spacing: 5 um between two
TopMetal2 lines where one of them is wider than 5 um and they run side by side for more than 50 um,
in power straps and rings too. The block's checks skip that rule, because the block draws
nothing on TopMetal2, so the chip's DRC must check it over the block.

Fill and density
----------------

The block carries no metal or active fill, only filler cells in its rows, and it draws nothing on
TopMetal2. The kit's density rules count whole windows of the die, which the block alone cannot fill,
so density is left to the chip's fill and the chip's own density check. Release 2.0.1 was measured
once with the kit's density deck on its final GDS (run R16): Activ at 24.7%, Metal1 to Metal5 at 6.2 to
21.0% and TopMetal1 at 8.6%, against minimums of 35% (25% on TopMetal1), so the chip's fill must bring
every layer into its window over the block, and the local fill rules (``M1Fil.h`` to ``M5Fil.h``,
``AFil.g``) hold only once it is in.

The block's timing was signed off without fill. The chip must time the block again with the fill's
coupling, or keep fill off the clock and reset nets of the block.

Clocks
------

The chip brings ``ref_clk`` from its clock pad, and ``cfg_clk`` comes with the ring. The block
builds the sample and readout clocks and drives three forwarded clocks out. Insertion delays count
from the block's ``ref_clk`` pin at the slow corner, and each mean must lie within 0.3 ns of its
target. The measured means and ranges are those of the project's clock check on the routed layout of
run R28 (release 3.1), with extracted parasitics. The frequencies are those of the 120 MHz grade, and
the 135 MHz grade runs every clock but ``cfg_clk`` 12.5% faster on the same trees.

===============  ========  ===========  ==================  ======================  ===================
Clock            Port      MHz          Insertion target    Measured mean (R28)     Receiver
===============  ========  ===========  ==================  ======================  ===================
``ref_clk``      in        120 (135)    2.7 ns, registers   2.88 ns (2.66 to 2.99)  block
``smp_clk``      internal  60 (67.5)    3.2 ns, registers   2.96 ns (2.93 to 3.00)  ingest, triggers
``rdo_clk``      internal  30 (33.75)   3.2 ns, registers   3.03 ns (3.00 to 3.05)  readout side
``fe_smp_clk``   out       60 (67.5)    3.2 ns, pin         3.14 ns                 channel front-end
``trig_clk``     out       60 (67.5)    3.2 ns, pin         3.16 ns                 trigger pads
``rdo_fwd_clk``  out       30 (33.75)   3.2 ns, pin         3.23 ns                 readout serializer
``cfg_clk``      in        20           none, asynchronous  not judged              ring
===============  ========  ===========  ==================  ======================  ===================

The reference range starts at the read clock pins of the histogram banks and queues, which lead their
capture flops on purpose by 0.19 to 0.27 ns (Back-end flow, section Read offsets).

The reference tree lands late and the divided trees early on purpose, so that registers that
exchange data across the reference and a divided clock stay within the 0.6 ns skew limit, and the
readout registers that exchange data with the reference domain are moved early in their tree (Back-end
flow, section Exchanging registers). In R28 the skew within a domain was at most 0.34 ns at the slow
corner and 0.19 ns at the fast corner (``ref_clk``, the read clock pins included), and between exchanging
registers, gated registers included, at most 0.34 ns at the slow corner and 0.16 ns at the fast corner
(``smp_clk`` into ``ref_clk``, at a queue's clock pin); between ``ref_clk`` and ``rdo_clk`` at most 0.15 and
0.07 ns. The clock check after the tree, on parasitics estimated from placement, read 0.26 ns on the
widest pair. Sign-off's own mean arrivals at the port registers in R28 were 2.85, 2.93 and 2.99 ns for
``ref_clk``, ``smp_clk`` and ``rdo_clk``. The clock gates are inside the block's trees and change nothing
at its clock pins.

On the routed layout of R28 ``fe_smp_clk`` reaches its pin 2.780 to 3.115 ns after ``ref_clk`` at the
slow corner and 1.194 to 1.345 ns at the fast corner, with the 5% variation derates of the constraints.
``trig_clk`` reaches its pin 2.800 to 3.135 and 1.204 to 1.356 ns after ``ref_clk``, and ``rdo_fwd_clk``
2.854 to 3.216 and 1.234 to 1.405 ns. These figures serve both grades. The front-end builds its own tree
from the block's ``fe_smp_clk`` pin to match them. Every pulse-link budget counts from that pin, so the
front-end's own insertion and the wire between the two pins are part of its 7.5 ns on each side.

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
- On the layout of R28 the worst setup at the slow corner is 1.21 ns (``pl0``) and the latest clock
  to output 1.06 ns (``pl2_ready``), which leaves the front-end about 15.5 ns of the 16.67 ns period on
  each side at 120 MHz and 13.6 ns of the 14.81 ns period at 135 MHz, against its 7.5 ns budget.

Resets
------

Both resets are active low and asynchronous. Assertion acts at once and each domain releases through
its own synchronizer, so the chip may release them at any time and in either order. The raw inputs
are bounded to one reference period inside the block.

==============  ==========================  ==============================  =============================================
Reset           Resets                      Minimum low time                Release inside the block
==============  ==========================  ==============================  =============================================
``rst_n``       core (ref, smp, rdo)        16 ``ref_clk`` cycles (133 ns)  ref 2 edges after the rise, smp and rdo at
                                                                            their second edge after the dividers restart
``cfg_rst_n``   ring                        4 ``cfg_clk`` cycles (200 ns)   2 or 3 ``cfg_clk`` edges after the rise
both            whole block, at power-up    200 ns together                 as above
==============  ==========================  ==============================  =============================================

Each clock must run while its reset is low, because the release is synchronized and the dividers
stop only on reference edges. What each reset does alone is in the specification (Resets).

At power-up:

1. Hold ``test_mode`` and ``scan_en`` at 0 and both resets low.
2. Start ``ref_clk`` and ``cfg_clk`` and keep both resets low together for at least 200 ns.
3. Release the resets. The forwarded clocks start with aligned rising edges, ``pl_sync`` marks the
   restart of the time base for the front-end, and the links stay not ready until the histogram has
   cleared, 520 reference cycles after release.
4. The ring takes its first shift at the third or fourth ``cfg_clk`` edge after ``cfg_rst_n`` rises,
   and refuses loads until it shows ``core_ready`` and the core's reload has finished.
5. Load the configuration and write the geometry words 0 to 47, with the enable set for every
   channel in use. Neither reset clears the geometry SRAM, so its content is unknown after power-up.

Configuration ring
------------------

The ring passes through the front-end and the block, and the block's ring ports face the front-end
on the notch's top inner edge. The block's element is one 380-bit shift register, the frame, clocked
by ``cfg_clk`` at 20 MHz and sampled on its rising edge. ``ring_in`` enters frame bit 379 and
``ring_out`` is frame bit 0 from a flop, so the element adds 380 ``cfg_clk`` cycles to the ring and
frames travel least significant bit first.

===============  ============================================  =====================
Frame bits       Contents                                      On ``ring_load``
===============  ============================================  =====================
0 to 123         configuration, ``config_t`` packed            applied
124 to 195       geometry command, address and data            starts the access
196 to 371       eleven status counters of 16 bits             ignored
372 to 379       flags                                         ignored
===============  ============================================  =====================

``ring_capture`` fills the frame with the status image, which ``ring_out`` shows from bit 0 at the
next edges. The fields and their reset values are in the interface note (Configuration ring). The
ring ports have 20 ns input and output budgets against the mean arrival of ``cfg_clk`` at the ring's
registers.

Scan
----

Scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location with one
clock domain a chain, so no chain holds a lockup latch. The lengths below are those of the flow's
chain record of the current layout (``scan_chains.txt`` in the layout folder), which also gives the
order of the flops and counts the 144 spare flops on the reference chains. They are those of run R28, in
which the scan shift simulation passed on all eight chains at their recorded lengths. Every clock gate is open in shift, since its test enable is
``scan_en``, so a gated flop shifts
like any other.

======  ====================  ======
Chain   Domain                Flops
======  ====================  ======
0       ``ref_clk``           2,048
1       ``ref_clk``           2,048
2       ``ref_clk``           2,048
3       ``ref_clk``           2,048
4       ``ref_clk``           2,049
5       ``rdo_clk``           896
6       ring clock            851
7       ``smp_clk``           348
all                           12,336
======  ====================  ======

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. To shift:

1. With both resets low, set ``test_mode`` to 1. Every clock mux then selects ``ref_clk``, the dividers
   and the reset synchronizers are bypassed, and the forwarded clocks carry ``ref_clk``.
2. Release ``rst_n`` and ``cfg_rst_n`` and hold them high throughout, because in test mode each reset
   reaches its flops directly.
3. Set ``scan_en`` to 1. Every scan flop takes its scan input, and every SRAM is disabled.
4. Clock ``ref_clk`` at 25 MHz. The tester and its pads may take 16 ns of each 40 ns cycle on each
   side of the block, and change the inputs no sooner than 1 ns after the mean arrival of ``ref_clk``
   at the registers, both counted from that mean arrival. On the routed layout (run R28, ``make
   tester_window``) it comes 2.81 ns after the edge at the block's pin at the slow corner and 1.21 ns
   at the fast corner, so the inputs may change from 3.81 ns and 2.21 ns after the pin edge. A full
   load of the longest chain takes 2,049 cycles, or 82.0 us.
5. To leave test mode, assert both resets, set ``scan_en`` and ``test_mode`` to 0, and follow the
   power-up order under Resets.

While shifting, the front-end, the trigger pads and the serializer see 25 MHz on the forwarded
clocks, and the link, trigger, readout and ring ports have no function. The constraints time the
shift alone, with ``scan_en`` held at 1, where R28 left 16.50 ns of setup slack at the slow corner
and 0.064 ns of hold slack at the fast corner. A capture cycle (``scan_en`` at 0 in test mode) is not timed, and no capture
patterns have been generated or simulated.

Needs from the front-end
------------------------

=============================================================  ===================================================
Need                                                           Given in
=============================================================  ===================================================
Link signals launched and sampled on ``fe_smp_clk`` within     Tugela-FB interface, Ports and Pulse links; Front-end
7.5 ns of its pin on each side                                 timing model
A clock tree from the ``fe_smp_clk`` pin that matches its      Clocks above
insertion
Timestamps restarted on ``pl_sync``, and no sample sent that   Tugela-FB interface, Time base
was captured before it
The channel map of this build, 48 channels, 12 a link: link    Tugela-FB interface, Channel groups
g carries channels 12g to 12g+11, and a record of any other
channel is dropped and counted
At most one pulse per channel in any ``CHANNELS``/2 + 1 = 25   Tugela-FB interface, Front-end obligations;
ticks (417 ns), and each link in timestamp order, which        specification, Offered rate and backlog,
bound the queue backlog, the ages at the merge and the         Accumulator delay line
accumulator's delay line (78 stages). The block does not
check them, and a breach shows only as late pulses in
``late_count`` and as flashes that lose their earliest
pulses. The rules are to be agreed with the front-end at
chip integration
Each link sending with no idle sample cycle while a record     Tugela-FB interface, Front-end obligations;
waits and ready is high, so that a record's latency is at      specification, Offered rate and backlog
most the least latency L plus the records ahead of it on
its link, and an arrival allowance D of at least L + 32
ticks, loaded by the host since the reset value suits only
L = 0
Geometry accesses of the ring during traffic, each of which    Tugela-FB interface, Front-end obligations;
costs one merge cycle (a geometry bubble), with one allowed    specification, Accumulator delay line
for inside the merge of a flash, since each access needs a
whole ring frame
Prompt charge never above total, beam-gate flag set at the     specification, Pulse record
pulse's sample
Geometry words 0 to 47 written through the ring, with the      Tugela-FB interface, Geometry word
enable set for every channel in use
=============================================================  ===================================================

Known limits
------------

- The accumulator's delay line of 78 stages keeps the earliest pulse of a flash when the crossing
  pulse lags by at most 30 ticks at the merge, with one geometry bubble inside the flash, and a
  second bubble cannot fall there (specification, Accumulator delay line). The line meets that bound
  exactly, with no cycle to spare. The bound is argued by counting and not proved for every pattern,
  and the worst case found lags by 27 ticks, with its earliest pulse 70 cycles ahead of the crossing
  pulse. The sizing does not cover a histogram clear inside a flash.
- The block does not check the front-end's hit spacing, order or latency. From release 2.1.1 a flash
  that loses its earliest pulses because one of them was broken sets ``pulse_lost`` (frame bit 378),
  within the limits that the accumulator chapter gives (section Lost pulses): only the newest pulse
  that left the line with no flash open is kept, and it ages out after 33 to 64 cycles. Late pulses
  still show only in ``late_count``.
- The base layers carry 1,152 spare cells in 72 clusters for later metal-only fixes, all free in release
  3.1 (release 2.1.1 took 92 of those of its own base; floorplan notes, section Spare cells, and the flow
  notes, section Metal-only ECO).
  Free spare gates have their inputs tied and their outputs on no net. The free spare flops sit on the
  reference scan chains with their data tied low, so a scan pattern shifts through them.
- The block has 46,358 cells after synthesis in release 3.1 (run R28), against 46,189 for release 3.0 (R26),
  46,524 for releases 2.0 to 2.1 at 48 channels with the line of 78 stages (runs R14 to R19), 43,206 for release 1.1 at 32 channels (R11) and 48,876 for release 1.0 (R08), which has no
  clock gates. These are sign-off's counts, without the eight SRAMs (specification, section Sizing parameter). The
  size stays within the locked ceiling of 62,000.
- The forwarded clocks are clock pins without arcs in the block's Liberty views, and their insertion
  delays stand in the document Front-end timing model. A Liberty arc of a pulse link counts from
  ``ref_clk``, so it holds the clock path that the link shares with ``fe_smp_clk``, and the front-end
  model, which counts from the ``fe_smp_clk`` pin, is the view to time the links with.
- The written SDC files hold no comments, so the written reason of each timing exception stands only
  in the repository's constraints.
- After a core reset with a loaded W or D other than the reset values, the links can be ready for one
  sample cycle between the reset's clear of the histogram and the reload's (Tugela-FB interface,
  Resets).
- A chip testbench that starts from random states must give the sample and readout reset
  synchronizers a falling edge of the reference reset in the first reset, as this block's testbench
  does (chapter Clocks and resets, section Before the first reset). It must also hold ``cfg_rst_n``
  high for at least three ``cfg_clk`` edges before its first assertion, so that the ring's internal
  reset falls. Otherwise the ring's capture registers, which sit behind clock gates, can keep random
  geometry read data and status. Silicon needs nothing of the kind.
- One mutant of the readout reset release survives the testbench, argued equivalent in the
  verification notes.
- The kit's extra DRC rules were not run, density is left to the chip's fill (see Fill and density),
  and the TopMetal2 spacing rule has nothing to measure in the block (see TopMetal2).
