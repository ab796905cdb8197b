Tugela-FB documents
===================

Tugela-FB is the flash builder and prompt-fraction discriminator of the photon-detection readout ASIC. The specification comes first and the other documents fill it in.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - Tugela-FB specification
     - data flow, units and clocks, memories and their port schedules, pipeline and latency, clocks, modes, resets, floorplan, budgets
   * - Tugela-FB interface
     - every port and ring register, the front-end's obligations, and the outcome wherever requests meet
   * - Tugela-FB design review
     - the review findings, their fixes and the runs that cover them
   * - Floorplan and power grid
     - outline, macro and pin placement, grid, static drop estimate, scan chains, placement results
   * - Back-end flow
     - clock tree with its root delays, timing repair, routing, finishing, hand-off views and ECO
   * - Verification
     - the project's own sign-off checks and how each is seen to fail
   * - Ingest, queues, merge, time base and triggers
     - link protocol, queue schedule, merge order, disorder and backlog, trigger pulses
   * - Histogram
     - bins, late pulses, update pipeline, expiry, window sums, clear
   * - Segmenter
     - stream time, shape sum, flash slots and the rules of one evaluation
   * - Accumulator
     - delay line, slot membership, gain, sums, singlet decision, record writing
   * - Flash record, record FIFO, parameterizer and readout
     - record layout, FIFO ports, parameter arithmetic, time per flash
   * - Clocks and resets
     - dividers, forwarded clocks, reset synchronizers, minimum reset lengths
   * - Configuration ring
     - frame, flags, load, capture, geometry access, crossings
   * - Integration notes
     - hand-off views, outline and pins, supplies and IR-drop share, TopMetal2, clocks, resets, ring, scan, the front-end's needs and the known limits
   * - Front-end timing model
     - setup, hold and clock-to-output of the pulse links against the exported sample clock (generated)
   * - Crossing report
     - worst setup and hold between the reference clock and its divided clocks at both corners (generated)
   * - Releases
     - version, commit, views and the figures of the release runs of 1.1 and 1.0
