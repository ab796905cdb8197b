Releases
========

Release 3.1
-----------

Release 3.1 of Tugela-FB is release 3.0 with three defects mended at their cause and laid out again at both
grades, built from commit 8af1d2f. The speed grades, limits and views are those of release 3.0.

- Each link's ready becomes room and not busy, both as they stand in the odd cycle before the sample edge. The
  ingest units read the histogram's busy flag, which changes at whatever edge ends a clear's first cycle, and a
  simulator ran the sample flops after the reference flops of that edge. After a clear that started in an odd
  cycle, ready fell one sample edge early in simulation, where silicon with hold met follows the rule. The
  histogram now gives the links a copy of busy's next value, loaded only at odd edges.
- The record FIFO's readout side reads a copy of the commit count loaded only at odd edges, so a commit at a
  readout edge shows at the next readout edge in simulation as in silicon, one to four reference cycles after the
  last word, as the interface note states.
- The geometry SRAM's enable, write enable and address came from flops on the asynchronous core reset, so a reset
  inside the macro's window could write the held word to another channel's address. Those flops now take the
  reference reset resampled twice on ``ref_clk``, and a core reset changes the pins only at a clock edge.
- Two checks of the project's own find these causes on a netlist (``make reset_paths`` and ``make
  crossing_sources``, in CI and ``make signoff``), and the extra bench's run ``clear_odd`` checks ready at both
  ends of a clear.
- The ECO stage repairs data slew against the flow's margined limit on every layout, since sign-off read one pin
  2 ps over the 135 MHz limit on the first layout of this change.

``make signoff`` from a clean checkout of that commit with an empty build folder (run R28) gave SIGNOFF PASS with
both configurations and every project check passing, and the sign-off command's release bars of both on the same
build (run R29, ``make release``) gave SIGNOFF PASS, with nothing in ``signoff/pending`` or ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 at 135 MHz (R26)
     - 3.1 at 120 MHz (R28)
     - 3.1 at 135 MHz (R28)
   * - power on the workload, links idle
     - 39.59, 38.79 mW
     - 35.63, 34.85 mW
     - 39.90, 39.10 mW
   * - setup slack, functional mode, slow corner
     - +0.116 ns
     - +0.553 ns
     - +0.082 ns
   * - hold slack, functional mode, slow and fast corners
     - +0.290 and +0.092 ns
     - +0.275 and +0.064 ns
     - +0.275 and +0.064 ns
   * - worst gating check, setup and hold
     - +2.777 and +0.271 ns
     - +3.687 and +0.288 ns
     - +2.789 and +0.288 ns
   * - worst crossing slack, setup and hold
     - +0.752 and +0.092 ns
     - +1.325 and +0.112 ns
     - +0.427 and +0.112 ns
   * - worst data transition and clock-pin slew, slow corner
     - 0.57 and 0.246 ns
     - 0.57 and 0.261 ns
     - 0.57 and 0.261 ns
   * - skew within a domain, between exchanging registers, routed, slow
     - 0.48 and 0.49 ns
     - 0.34 and 0.34 ns
     - the same
   * - static IR drop, worse rail
     - 0.048 %
     - 0.062 %
     - 0.070 %
   * - cells after synthesis, starting utilization
     - 46,189, 53.8 %
     - 46,358, 53.8 %
     - the same

The worst setup at 135 MHz is the registered read of histogram bank 1, 34 ps closer than release 3.0's bank 0.
Coverage, mutants, bench time and the clock figures are in the README and the record of R28. The open items are
listed in the README.

Release 3.0 stays buildable from commit 3130de6.

Release 3.0
-----------

Release 3.0 of Tugela-FB is the same block closed at a 135 MHz speed grade beside the 120 MHz grade on one
layout, built from commit 3130de6. The 135 MHz grade runs the reference clock at 7.407 ns, the sample, trigger
and front-end clocks at 14.815 ns and the readout clocks at 29.63 ns, with a setup uncertainty of 3% of each
period. Its port budgets, ring, scan shift, hold uncertainty, insertion targets and skew limits are those of the
120 MHz grade. A part that meets 135 MHz serves a 120 MHz board unchanged. The function at the ports is that of
release 2.1.1: frame bit 378 is the sticky flag ``pulse_lost``, now in the RTL.

- The constraints are split by grade and mode. Each grade's file sets the periods, the setup uncertainties, the
  reset ports' bound of one reference period and the data transition limit (0.8 ns at 120 MHz, 0.7 ns at
  135 MHz), and every interface, derate and transition file is shared. The flow builds and repairs against
  135 MHz.
- The segmenter's shape stage is restructured without a register: the carry of each entry comes from a compare
  and the candidates' entries and masks are formed ahead of the choice of stream time. It keeps the registers
  and next-state functions of release 2.1, so the beam latency stays at 7 sample cycles, and ``make
  equiv-shape`` proves it equal to the 2.1 form.
- The registered reads of the four queues and of port A of both histogram banks gain their margin in the clock
  tree. Their clock pins lead the capture flops by a planned offset, 0.15 ns for the queues and 0.2 ns for the
  banks derated at the earliest flop, on chains of up to three buffers from the leaf's chain. The project's
  clock check lists the offsets at both corners.
- The ECO stage resizes the clock drivers whose load pins come near the 0.3 ns clock-path limit, which sign-off's
  electrical check does not hold. The project's clock-path slew check measures every pin of the clock network in
  both modes of both grades at both corners.
- Hand-off views come for both grades: Liberty at both corners, SDC of both modes and the front-end timing model.
  The GDS, abstract, netlist and SPEF serve both (integration notes, Speed grades).

``make signoff`` from a clean checkout of that commit with an empty build folder (run R26) gave SIGNOFF PASS with
both configurations and every project check passing, and the sign-off command's release bars of both on the same
build (run R27, ``make release``) gave SIGNOFF PASS, with nothing in ``signoff/pending`` or ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (R19)
     - 3.0 at 120 MHz (R26)
     - 3.0 at 135 MHz (R26)
   * - power on the workload, links idle
     - 35.6, 34.9 mW
     - 35.36, 34.57 mW
     - 39.59, 38.79 mW
   * - setup slack, functional mode, slow corner
     - +0.662 ns
     - +0.608 ns
     - +0.116 ns
   * - hold slack, functional mode, slow and fast corners
     - +0.231 and +0.071 ns
     - +0.290 and +0.092 ns
     - +0.290 and +0.092 ns
   * - worst gating check, setup and hold
     - +3.197 and +0.307 ns
     - +3.675 and +0.271 ns
     - +2.777 and +0.271 ns
   * - worst crossing slack, setup and hold
     - +1.428 and +0.120 ns
     - +1.650 and +0.092 ns
     - +0.752 and +0.092 ns
   * - worst data transition and clock-pin slew, slow corner
     - 0.75 and 0.289 ns
     - 0.57 and 0.246 ns
     - 0.57 and 0.246 ns
   * - skew within a domain, between exchanging registers, routed, slow
     - 0.21 and 0.35 ns
     - 0.48 and 0.49 ns
     - the same
   * - static IR drop, worse rail
     - 0.052 %
     - 0.043 %
     - 0.048 %
   * - cells after synthesis, starting utilization
     - 46,524, 53.8 %
     - 46,189, 53.8 %
     - the same

The worst setup at 135 MHz is the registered read of histogram bank 0. The skew within the reference domain
includes the planned read offsets. Coverage, mutants, bench time and the clock figures are in the README and the
record of R26. The open items of release 3.0 are listed in the README: the thin setup margin at 135 MHz, the
``trig_clk`` estimate at the tree stage, and the extra bench's run for mutant 103, which came after the release
commit.

Releases 2.1.1 and 2.1 stay buildable from commit b477f76, release 2.0.1 from 5000a8d, release 2.0 from 46e36ee
and releases 1.1 and 1.0 from f3ac32b and 94501f5.

Release 2.1.1
-------------

Release 2.1.1 of Tugela-FB is the first metal-only ECO on the base of release 2.1, built from commit b477f76 with
``eco/pulse_lost.patch``. Frame bit 378 of the ring's capture image, reserved and read as 0 until now, is the
sticky flag ``pulse_lost``. The accumulator keeps the 7 low bits of the newest timestamp that left the delay line
while no flash was open, with a valid bit that ages out after 33 to 64 cycles, and a flash that opens with its
start at most 15 ticks before that timestamp sets the flag. Only a core reset clears it. It crosses to the ring
with the status transfer and shows in the capture image as a counter does, and bit 379 stays reserved. A
front-end that breaks its obligations (spacing, timestamp order, no idle sample cycle) and so makes a flash lose
its earliest pulses now shows it (accumulator chapter, section Lost pulses, and interface note).

The change took 92 of the base's 1,152 spare cells: 12 flops, 45 gates and 35 buffers as repeaters, and no
diode. Nine taken flops moved their clock pins to the trees of the clock gates that their registers sit behind,
and the frozen comparison lists them as its only exceptions. No cell was added, removed, resized or moved, and
187 nets were routed again. ``make signoff`` builds the base and the ECO from one checkout and signs off both
(run R19), and the release bars of both configurations pass on that build (run R20). The hand-off views, the crossing report and the front-end timing model are those of the ECO's layout.

Release 2.1
-----------

Release 2.1 is release 2.0.1 with spare cells in its base layers and transition limits in its constraints, built
from commit b477f76, whose RTL is that of release 2.0.1. Its function at the ports is that of release 2.0.1.

- 72 clusters of 16 spare cells (two scan flops with reset, two inverters, two NAND2, a NOR2, an AOI21, two XOR2,
  two MUX2, two repeater buffers and two antenna diodes) and two ties stand on a staggered grid over the rows.
  Every cell in rows that can hold a cluster lies within 175 um of one (169 um at worst, 141 um for 99%). They
  take 1.5% of the cell area and are counted apart from the design's own utilization (floorplan notes, section
  Spare cells).
- The constraints hold clock nets to 0.3 ns and data nets to 0.8 ns in both modes, and the flow repairs to them.
  The worst transition fell from 1.65 ns to 0.75 ns, and setup rose from +0.605 to +0.662 ns.
- The release took sign-off's electrical check for the clock limit and dropped the project's own clock-path slew
  check. The electrical check holds no clock pin to that limit, so the layouts of 2.1 and 2.1.1 were not measured
  against it. Measured afterwards on the layouts of R19, every clock pin is within it, worst 0.289 ns at the slow
  corner and 0.136 ns at the fast corner, at the input of the readout tree's root buffer (verification notes,
  section Clock-path slew).
- The scan enable tree is built after the timing-driven placement and now takes the clock gates' test enables.
- The project's clock check on the clock-tree layout estimates the tree with the flow's routing layers, and now
  reads within 0.1 ns of the routed layout on every exchanging pair.
- The density target goes: density is left to the chip's fill and its density check.

Release 2.0.1
-------------

Release 2.0.1 of Tugela-FB is release 2.0 with one change in the clock-tree stage of the flow. It is built from
commit 5000a8d. RTL, testbenches, constraints, outline, pins, macros and power grid are those of release 2.0, so
the block's function at its ports is unchanged, and its timing views differ only by the new layout.

Release 2.0 missed the project's clock check on the clock-tree layout, at 0.603 ns of skew between ``ref_clk``
and ``rdo_clk`` registers that exchange data. The readout side of those pairs, the readout reset synchronizer and
the record FIFO's read flag and head pointer, came last in its domain. The tree stage now moves each group of
divided-clock registers that exchange data with the reference domain to a buffer of its own, fed from the tree
net above its leaf that brings it nearest the middle of its partners and its domain (Back-end flow, section
Exchanging registers). The check now reads 0.512 ns at the tree stage, and the routed layout 0.287 ns on those
pairs where release 2.0 had 0.474 ns.

``make signoff`` from a clean checkout of that commit with an empty build folder (run R16) gave SIGNOFF PASS with
every project check passing, and the sign-off command's release bars on the same build (run R17, ``make
release``) gave SIGNOFF PASS, with nothing in ``signoff/pending`` or ``tb/pending``. A later commit lists the
density target, which those runs did not include, in ``signoff/pending`` (the block carries no fill). The hand-off views and the
front-end timing model are those of this build, and ``make handoff`` builds them as for release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - 2.0 (R14)
     - 2.0.1 (R16)
   * - power on the workload, typical corner
     - at most 52 mW
     - 36.0 mW
     - 35.9 mW
   * - power with the links idle
     -
     - 35.2 mW
     - 35.2 mW
   * - setup slack, functional mode, slow corner
     - >= 0 at 8.333 ns
     - +0.700 ns
     - +0.605 ns
   * - hold slack, functional mode, slow and fast corners
     - >= 0
     - +0.305 and +0.099 ns
     - +0.305 and +0.071 ns
   * - setup and hold slack, shift mode at 25 MHz
     - >= 0
     - +10.82 and +0.099 ns
     - +11.11 and +0.071 ns
   * - worst gating check, setup and hold
     - >= 0
     - +2.959 and +0.231 ns
     - +2.681 and +0.212 ns
   * - worst crossing slack, setup and hold
     - >= 0
     - +1.377 and +0.122 ns
     - +1.244 and +0.116 ns
   * - insertion at the slow corner, ``ref_clk``, ``smp_clk``, ``rdo_clk`` mean
     - 2.7, 3.2, 3.2 ns
     - 2.75, 3.02, 3.05 ns
     - 2.77, 3.02, 3.06 ns
   * - skew within a domain, between exchanging registers on the routed layout
     - <= 0.6 ns
     - 0.19 and 0.47 ns
     - 0.24 and 0.39 ns
   * - widest exchanging pair at the clock-tree stage
     - <= 0.6 ns
     - 0.603 ns
     - 0.512 ns
   * - static IR drop, worse rail
     - <= 3 %
     - 0.040 %
     - 0.041 %
   * - DRC markers (main rules), LVS, router markers
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0

Cells, registers, gates, utilization, die area, throughput, beam latency, coverage and mutants are those of
release 2.0. Known limits of release 2.0.1 are those of release 2.0 below but the tree-stage miss, and the clock
check's estimate at the tree stage, which reads the tree's long wires heavier than the flow and leaves 0.088 ns
there.

Release 2.0 stays buildable from commit 46e36ee, as do releases 1.1 and 1.0 from f3ac32b and 94501f5: a checkout,
a build folder of its own and ``make signoff``. Release 2.0's ``make signoff`` ends on its tree-stage clock check,
as in R14.

Release 2.0
-----------

Release 2.0 of Tugela-FB is the 48-channel block. It is built from commit 46e36ee with ``CHANNELS`` = 48, the
planned value, so that each pulse link carries the 12 channels that the front-end numbers on it, and it takes
every channel of the front-end. The ports, outline, pin placement, macro placement, power grid, clocks and
constraints are those of release 1.1, and so are the clock gates, whose number grows with the channel entries and
the delay line's rows. Main builds only this configuration. Releases 1.1 and 1.0 stay buildable from their commits.

Three things changed beside the channel count, each derived in the specification.

- The front-end's hit spacing is at most one pulse per channel in any ``CHANNELS``/2 + 1 ticks, 25 ticks at 48
  channels, so that the links offer at most 1.92 pulses a tick against the merge's 2. With the 16 ticks of
  releases 1.0 and 1.1, 48 channels offer 3 a tick, and the backlog in the queues then has no bound but their
  depth (Tugela-FB interface, Front-end obligations).
- The accumulator's delay line has ``CHANNELS`` + 30 = 78 stages, sized from a counting bound of 30 ticks on the
  lag of a crossing pulse at the merge and one geometry bubble. The 64 stages of ``CHANNELS`` + 16 lost the
  earliest pulse of a flash with a ring access during it, and 66 stages lost it in a flash that drains through
  one queue (design review, DR-29 and DR-31; extra bench, runs ``bubble`` and ``drain``).
- The parameterizer's time per flash is given as the design has it, 251 readout cycles (46 for a record with no
  charge), where the record chapter's table said 252.

``make signoff`` from a clean checkout of that commit with an empty build folder (run R14) gave SIGNOFF PASS, and
every project check passed except the clock check on the clock-tree layout at the slow corner, where placement
estimates put the skew of the ``ref_clk`` to ``rdo_clk`` exchanging pairs at 0.603 ns against 0.6 ns. The routed
layout reads 0.474 ns, and the miss stands in ``signoff/pending``. The sign-off command's release bars on the
same build (run R15, ``make release``) gave SIGNOFF PASS. The hand-off views and the front-end timing model are
those of the 48-channel build, and ``make handoff`` builds them as for release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - 1.1 (R11)
     - 2.0 (R14)
   * - channels served
     - 48 planned
     - 32
     - 48
   * - power on the workload, typical corner
     - at most 52 mW
     - 35.4 mW
     - 36.0 mW
   * - power with the links idle
     -
     - 34.4 mW
     - 35.2 mW
   * - setup slack, functional mode, slow corner
     - >= 0 at 8.333 ns
     - +0.594 ns
     - +0.700 ns
   * - hold slack, functional mode, slow and fast corners
     - >= 0
     - +0.254 and +0.084 ns
     - +0.305 and +0.099 ns
   * - setup and hold slack, shift mode at 25 MHz
     - >= 0
     - +13.81 and +0.109 ns
     - +10.82 and +0.099 ns
   * - worst gating check, setup and hold
     - >= 0
     - +2.993 and +0.275 ns
     - +2.959 and +0.231 ns
   * - worst crossing slack, setup and hold
     - >= 0
     - +0.615 and +0.073 ns
     - +1.377 and +0.122 ns
   * - insertion at the slow corner, ``ref_clk``, ``smp_clk``, ``rdo_clk`` mean
     - 2.7, 3.2, 3.2 ns
     - 2.84, 3.01, 3.04 ns
     - 2.75, 3.02, 3.05 ns
   * - skew within a domain, between exchanging registers on the routed layout
     - <= 0.6 ns
     - 0.21 and 0.25 ns
     - 0.19 and 0.47 ns
   * - merged pulses per 1000 reference cycles, beam latency
     - >= 1000, <= 11
     - 1000, 7
     - 1000, 7
   * - static IR drop, worse rail
     - <= 3 %
     - 0.060 %
     - 0.040 %
   * - die area
     - <= 5,306,500 um2
     - 5,306,467 um2
     - 5,306,467 um2
   * - cells after synthesis, starting utilization
     - <= 62,000, 52 % within 2 points
     - 43,206, 50.9 %
     - 46,524, 53.8 %
   * - DRC markers (main rules), LVS, router markers
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
   * - coverage, lines and branches, locked bench
     - >= 90 %
     - 99.1 and 96.7 %
     - 99.1 and 96.7 %
   * - mutants caught, all and control
     - >= 85 and 70 %
     - 96.7 and 100 %
     - 96.7 and 100 %

Known limits of release 2.0 are those of release 1.1 that the README still lists, and these:

- The tree-stage skew miss above.
- The lag bound behind the line's length is argued by counting and not proved, and the line meets it exactly.
- The block does not check the front-end's obligations, which are to be agreed with the front-end's owner.
- The bench takes 111 s in Verilator.

Releases 1.1 and 1.0 stay buildable: a checkout of commit f3ac32b or 94501f5, a build folder of its own and
``make signoff`` rebuild either.

Release 1.1
-----------

Release 1.1 of Tugela-FB lowers the power with clock gating and changes nothing at the ports. It is built from
commit f3ac32b with ``CHANNELS`` = 32, in the outline, pin placement, macro placement and power grid of release
1.0. It puts 160 latch-based clock gates, each behind the ``clock_gate`` wrapper, in front of 7,160 of the 10,567
flops, and builds the accumulator's delay line from gated rows (specification, section Power, and chapter Clocks
and resets, section Clock gates). The testbench and model are those of release 1.0, unchanged.

``make signoff`` from a clean checkout of that commit (run R11) gave SIGNOFF PASS with every project check
passing, and the sign-off command's release bars on the same build (run R12, ``make release``) gave SIGNOFF PASS.
Nothing stands in ``signoff/pending`` or ``tb/pending``. ``make handoff`` builds the same views as for release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - 1.0 (R08)
     - 1.1 (R11)
   * - power on the workload, typical corner
     - at most 52 mW in 1.1
     - 72.8 mW
     - 35.4 mW
   * - power with the links idle
     -
     - 73.1 mW (R10)
     - 34.4 mW
   * - setup slack of ``ref_clk``, functional mode, slow corner
     - >= 0 at 8.333 ns
     - +0.600 ns
     - +0.594 ns
   * - hold slack, functional mode, slow and fast corners
     - >= 0
     - +0.343 and +0.138 ns
     - +0.254 and +0.084 ns
   * - setup and hold slack, shift mode at 25 MHz
     - >= 0
     - +15.28 and +0.090 ns
     - +13.81 and +0.109 ns
   * - worst gating check, setup and hold
     - >= 0
     - no gates
     - +2.861 and +0.253 ns
   * - worst crossing slack, setup and hold
     - >= 0
     - +0.921 and +0.151 ns
     - +0.615 and +0.073 ns
   * - insertion at the slow corner, ``ref_clk``, ``smp_clk``, ``rdo_clk`` mean
     - 2.7, 3.2, 3.2 ns
     - 2.85, 3.11, 3.11 ns
     - 2.84, 3.01, 3.04 ns
   * - skew within a domain, between exchanging registers
     - <= 0.6 ns
     - 0.16 and 0.39 ns
     - 0.21 and 0.25 ns
   * - merged pulses per 1000 reference cycles, beam latency
     - >= 1000, <= 11
     - 1000, 7
     - 1000, 7
   * - static IR drop, worse rail
     - <= 3 %
     - 0.042 %
     - 0.060 %
   * - die area
     - <= 5,306,500 um2
     - 5,306,467 um2
     - 5,306,467 um2
   * - cells after synthesis
     - <= 62,000
     - 48,876
     - 43,206
   * - DRC markers (main rules), LVS, router markers
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
   * - coverage, lines and branches
     - >= 90 %
     - 99.3 and 97.0 %
     - 99.1 and 96.7 %
   * - mutants caught, all and control
     - >= 85 and 70 %
     - 96.7 and 100 %
     - 96.7 and 100 %

Known limits of release 1.1 are those of release 1.0, and these:

- The bench takes 76.5 s in Verilator against 32.1 s for 1.0, since every gated clock is a clock of its own to
  the simulator.
- Six enables of the ring and parameterizer stuck at 1 change nothing at the ports, and the 129 enables of the
  accumulator were not forced one by one. The slot's forwarding of back-to-back adds on one channel is not taken
  by the bench (verification notes, Release 1.1).
- Hold at the fast corner is 54 ps smaller than in 1.0, at SRAM inputs held to the repair margin.

Release 1.0 stays buildable: a checkout of commit 94501f5 and ``make signoff`` rebuild it.

Release 1.0
-----------

Release 1.0 of Tugela-FB is built from commit 94501f5 with ``CHANNELS`` = 32. It serves channels 0 to 31 of the
front-end, 8 on each of the four pulse links, and has 48,876 cells and eight SRAMs in an L of 2,599.68 by 2,041.20
um. ``make signoff`` from a clean checkout of that commit (run R08) gave SIGNOFF PASS with every project check
passing, and the sign-off command's release bars on the same build (run R09, the command of ``make release``) gave
SIGNOFF PASS. Nothing stands in ``signoff/pending``.

Views of release 1.0
^^^^^^^^^^^^^^^^^^^^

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

Figures of release 1.0
^^^^^^^^^^^^^^^^^^^^^^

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

Known limits of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The integration notes list the known limits (section Known limits). The kit's extra DRC rules and its density rules
were not run, one mutant of the readout reset release survives with a written argument that it is equivalent, and
the forwarded clocks have no arcs in the block's Liberty views.
