Release 1.0
===========

Release 1.0 of Tugela-FB is built from commit 94501f5 with ``CHANNELS`` = 32. It serves channels 0 to 31 of the
front-end, 8 on each of the four pulse links, and has 48,876 cells and eight SRAMs in an L of 2,599.68 by 2,041.20
um. ``make signoff`` from a clean checkout of that commit (run R08) gave SIGNOFF PASS with every project check
passing, and the sign-off command's release bars on the same build (run R09, the command of ``make release``) gave
SIGNOFF PASS. Nothing stands in ``signoff/pending``.

Views
-----

``make handoff`` builds every view from the last stage of the layout flow into ``build/pnr``, and
``make handoff_check`` reads each one back (Integration notes, Hand-off views).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, merged with the kit's cell and SRAM layouts
     - ``tugela_fb.gds``
   * - abstract
     - ``views/tugela_fb.lef``
   * - timing, slow and fast corners
     - ``views/tugela_fb_slow.lib``, ``views/tugela_fb_fast.lib``
   * - netlist
     - ``views/tugela_fb.v``
   * - parasitics, maximum RC for slow and minimum RC for fast
     - ``views/tugela_fb_slow.spef``, ``views/tugela_fb_fast.spef``
   * - constraints, functional and shift modes, every value resolved
     - ``views/tugela_fb_func.sdc``, ``views/tugela_fb_shift.sdc``
   * - front-end timing model of the pulse links, slow and fast corners
     - ``views/tugela_fb_frontend_slow.lib``, ``views/tugela_fb_frontend_fast.lib``, and the document Front-end
       timing model
   * - crossing report
     - the document Crossing report

Figures
-------

The figures of the release run R09 equal those of R08, on which they were measured.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R09
   * - setup slack of ``ref_clk``, functional mode, slow corner
     - >= 0 at 8.333 ns
     - +0.600 ns
   * - hold slack, functional mode, fast corner
     - >= 0
     - +0.138 ns
   * - setup and hold slack, shift mode at 25 MHz
     - >= 0
     - +15.28 ns and +0.090 ns
   * - worst crossing slack between ``ref_clk`` and the divided clocks, setup and hold
     - >= 0
     - +0.921 ns and +0.151 ns
   * - pulse links, smallest setup and hold margin against 7.5 ns
     - >= 0
     - 6.77 ns and 0.15 ns
   * - merged pulses per 1000 reference cycles
     - >= 1000
     - 1000
   * - beam-trigger latency without contention
     - <= 11 sample cycles
     - 7
   * - static IR drop, worse rail
     - <= 3 %
     - 0.042 %
   * - die area, bounding box of the L
     - <= 5,306,500 um2
     - 5,306,467 um2
   * - cells after synthesis
     - <= 62,000
     - 48,876
   * - DRC markers (main rules), LVS, router markers
     - 0, pass, 0
     - 0, pass, 0
   * - power on the workload
     -
     - 72.8 mW

Known limits
------------

The integration notes list the known limits (section Known limits). The kit's extra DRC rules and its density rules
were not run, one mutant of the readout reset release survives with a written argument that it is equivalent, and
the forwarded clocks have no arcs in the block's Liberty views.
