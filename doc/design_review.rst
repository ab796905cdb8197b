Tugela-FB design review
=======================

The plan of Tugela-FB was reviewed before any design work, by working concrete cases through it and recomputing its budgets. Each finding below comes with the case that fails. The plan was changed wherever a fix is listed, and the specification holds the result. The architecture changes that followed were reviewed in the same way, and their findings stand in the later tables.

The last column names the testbench run that checks the case, by its plusargs, the flow step or script that measures it, or says that nothing covers it yet.

Plan review
-----------

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - Idle block, 48 pulses of 4 pe in one tick, open threshold 20 pe. The flash opens on the 5th pulse after the first four have passed with no slot open, so four channels read zero and a small gated flash never reaches the beam threshold.
     - serious
     - Accumulator delay line, and a pre-window of P ticks before the crossing pulse. The beam trigger starts from the window sum, which holds the early pulses.
     - ``+test=early +seed=4``
   * - DR-02
     - W = 64, flash A at T and flash B at T + 20. The window sum never dips between them, so one record and one trigger stand for two flashes.
     - serious
     - Shape sum over the newest S ticks (S at most 8) drives peak, valley and split, and the window sum drives open and close.
     - ``+test=pairs +seed=3``
   * - DR-03
     - Queue 0 holds 12 pulses at T and the others younger ones. A strictly ordered merge falls to 571 pulses per 1,000 cycles, since a single-port queue is read every other cycle.
     - serious
     - The merge takes the oldest head present and never waits. The specification bounds the disorder.
     - ``+test=workload +seed=1``, whose phase B puts the backlog in one queue
   * - DR-04
     - Flash A, then silence. The sum falls only through expiry, which was never evaluated, so A closes at the 512-tick limit and a later flash B joins it.
     - serious
     - The segmenter also evaluates once a tick after expiry.
     - ``+test=close +seed=5``
   * - DR-05
     - At 52 channels a record is 34 words and only 15 fit in the FIFO, at 64 only 12.
     - serious
     - Channel charges packed in floor(768/CHANNELS) bits, so a record is 32 words and 16 fit at any CHANNELS from 32 to 64.
     - ``+test=close +seed=5`` for the 17th record, run record R01 for synthesis at every ``CHANNELS``
   * - DR-06
     - After an odd number of loads, ``cfg_rst_n`` alone resets the request toggle and the core takes it as a load of reset values. ``rst_n`` gives the mirror case.
     - serious
     - Each side sees the other's reset through a synchronizer and does not act while the sender is in reset.
     - ``+test=ring_resets +seed=7``, ``+test=core_resets +seed=8``
   * - DR-07
     - Sums that expire at ``now`` - W lose every pulse older than W on arrival. W = 1 to 3 never opens a flash, and at W = 20 a third of a 48-pulse prompt flash is late.
     - serious
     - Expiry at ``now`` - D - W with an arrival allowance D, and D + W at most 500.
     - ``+test=early +seed=4``
   * - DR-08
     - W loaded from 400 to 100 in traffic. 300 bins fall due at once, expiry takes one a tick, and the sums never return to zero.
     - serious
     - A load that changes W or D holds the links not ready and clears both SRAMs and the sums.
     - ``+test=config +seed=6``
   * - DR-09
     - ``rst_n`` alone restarts ``now`` at 0 while the front-end's counter runs on, so every later pulse looks future and is dropped.
     - serious
     - Output ``pl_sync`` marks the sample edge where ``now`` restarts, and the front-end restarts its counter on it.
     - ``+test=core_resets +seed=8``
   * - DR-10
     - Queue pairs in a line need 1,609 um on inner edges of 920 and 900 um, and the drawn top row was 4,410 um on a 2,300 um die.
     - serious
     - One mirrored queue pair per inner edge with a shared channel, the histogram pair beside them, the FIFO in the right block.
     - floorplan stage, floorplan check (``make check_floorplan``) and the layout picture
   * - DR-11
     - With ref at 2.7 ns and the divided clocks at 3.2 ns, a ref SRAM clock pin at 2.45 ns and its smp ingest flop at 3.45 ns each meet their own domain's limit but sit 1.0 ns apart, against 0.6 ns.
     - serious
     - Exchanging sinks are balanced as a group, ref side late and divided side early within each domain's range.
     - ``make clock_report`` on the tree and routed layouts at both corners
   * - DR-12
     - At one pulse a cycle the single-port geometry SRAM is read in every cycle, so a ring access waits forever.
     - serious
     - A ring access holds the merge for one cycle and takes that slot.
     - ``+test=config +seed=6``
   * - DR-13
     - Two beam triggers in adjacent sample cycles make one pulse two cycles long.
     - lesser
     - At least one low cycle after each trigger pulse, and queued triggers.
     - ``+test=pairs +seed=3``, and every run checks the low cycle after each trigger
   * - DR-14
     - The singlet compare was tied to the finished record, after the late window, and was lost when the FIFO was full.
     - lesser
     - The decision is made at close after the delay line drains, independent of FIFO room.
     - ``+test=close +seed=5``
   * - DR-15
     - An asynchronous reset of the dividers can cut an exported clock to a runt pulse.
     - lesser
     - The dividers stop low synchronously after a full high phase.
     - every run checks the widths of the forwarded clocks, ``+test=core_resets +seed=8`` asserts the reset in each reference cycle of the readout period
   * - DR-16
     - SRAM data-input hold is 1.0 to 1.2 ns at the slow corner, not 0.85 ns, so about 550 inputs need repair.
     - lesser
     - Hold repair sized from the data pins, and fast-corner hold at the SRAM pins read from every routed run.
     - routed layout in the Back-end flow's results, sign-off hold at both corners
   * - DR-17
     - The 11-cycle beam latency was only a testbench assertion.
     - lesser
     - Goal ``bench_beam_latency_idle_max`` at most 11 in the locked limits.
     - ``+test=latency +seed=2``
   * - DR-18
     - The locked ceiling of 62,000 cells lets the size check pass up to 93,000 cells, three times the requirement.
     - none
     - Not changed. The ceiling is twice the planned size because synthesis settings alone move the count by half. The size is held by ``CHANNELS``, set once to come nearest the first estimate of 31,000 cells, and by the cell count in the runs table at every synthesis. No channel count came near that estimate, so the plan now gives about 49,000 cells at ``CHANNELS`` = 32 (specification, section Sizing parameter).
     - run record R01 and the cell count of every synthesis in the runs table

Review of the changes
---------------------

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-19
     - The 16-cycle delay line was too short. A 48-channel flash of 4 pe with an open threshold of 100 pe lost its first 8 pulses.
     - serious
     - A delay line of ``CHANNELS`` + 16 cycles, sized by pulse count, with the front-end's hit spacing that bounds it stated in the specification.
     - ``+test=early +seed=4``
   * - DR-20
     - Two overlapping gated flashes. The second got no beam trigger, because the window sum crossed the beam threshold only once.
     - serious
     - A beam charge sum per slot, seeded from the window sum at a normal opening and from the new flash's pulses at a split.
     - ``+test=pairs +seed=3``, ``+test=traffic`` (seeds 9 and 10) with overlapping pairs in noise
   * - DR-21
     - A bright first pulse stopped a flash from opening, because the sum crossed the threshold before the multiplicity reached its minimum.
     - serious
     - The flash opens on the rising edge of the combined condition.
     - ``+test=early +seed=4``
   * - DR-22
     - The readout link had neither its clock nor its phase at the boundary.
     - serious
     - Forwarded readout clock ``rdo_fwd_clk``.
     - every run takes the readout link on ``rdo_fwd_clk`` and checks its widths, and the port budgets are part of sign-off
   * - DR-23
     - A ring reset could fire a false configuration load through synchronizer skew between the toggle and the reset indication.
     - serious
     - The synchronized toggle passes two receiver flops more than the reset indication.
     - ``+test=ring_resets +seed=7``

Review of release 1.1
---------------------

Release 1.1 adds clock gates to lower the power. The plan of that change was reviewed in the same way.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-24
     - A delay line of ``CHANNELS`` + 16 gated rows, with the row about to be overwritten read into an output register, delays by one cycle more than the shift register of release 1.0. Pulse A written at edge 1 reaches the output register at edge ``CHANNELS`` + 17. A last pulse can then be added after the singlet decision (total 400, prompt 110, fraction 72, last pulse 20/20), so release 1.0 fires and the longer line does not. The testbench times only the beam trigger exactly.
     - serious
     - ``CHANNELS`` + 15 gated rows and an ungated output register as the last stage, read through a one-hot AND-OR multiplexer from the write pointer's row decode. The delay is exactly ``CHANNELS`` + 16 stages and the flop count is unchanged.
     - ``make delay_line_check`` (the line against a shift register of ``CHANNELS`` + 16 stages, random valid bits and data, a reset in mid-stream), and every testbench run on the RTL and on both netlists
   * - DR-25
     - The expected saving was summed as 26 mW where its table adds up to 28 mW, and the cells that the gating adds and that switch every cycle were left out: about 140 gate latches, the registered one-hot entry enables and the delay line's read multiplexer.
     - lesser
     - Gross saving 28 mW, about 2 mW of overhead, net about 26 mW. The target of at most 52 mW stands (specification, section Power).
     - sign-off's power on the workload, with the per-instance table by kind before and after (run records R10 and R11)
   * - DR-26
     - A channel disabled in its geometry word. An entry gate opened on channel and slot match alone lets the adder's output into the entry, where release 1.0 skips the add.
     - lesser
     - The entry enable is derived from the slot's add, which already carries the channel enable.
     - ``+test=traffic +seed=9`` and ``+test=traffic +seed=10``, which disable channels, and the mutants of the entry enables

Review of release 2.0
---------------------

Release 2.0 sets ``CHANNELS`` to 48 and keeps the ports, outline, macros, grid, clocks and constraints of release 1.1. The plan of that change, with the implemented design's specification, package, testbench, sign-off configuration and run records, was reviewed in the same way.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-27
     - Main keeps both the 32-channel and the 48-channel block and signs off each at every release. A sign-off takes about an hour a block (59 min in R11) and the machine runs one at a time, so a release needs about two hours, and one of the two blocks takes only 12 of the 48 channels of a front-end numbered 12 a link. The further claim that CI then runs over its time limit does not hold, because CI's limit lies far above its run time.
     - serious
     - Main builds only the 48-channel block. Releases 1.0 and 1.1 stay buildable from their commits, 94501f5 and f3ac32b.
     - ``make signoff`` and ``make release`` from a clean checkout at release 2.0 (runs R14 and R15), and the rebuild instructions for 1.0 and 1.1 in the README
   * - DR-28
     - The channel count set by a define for each block. Synthesis takes ``CHANNELS`` from the package's own literal, so a define leaves it failing or building 32 channels, and the reset, random-start and delay-line checks compile the package without the define, so a run meant for 48 channels checks 32 without a word. The delay line's bad case had a fixed depth of 47, 17 stages short at 48 channels, so it no longer showed a line that is one stage off.
     - serious
     - One block in main, with ``CHANNELS`` set in the package only. Every check of the project takes the count from the package, and the bad case is the line at ``DELAY_CYCLES`` - 1 stages (``-GSHORTEN=1``).
     - ``make delay_line_check DELAY_LINE_CASE=tests/cases/delay_line_short.args`` fails at 48 channels on a line of ``DELAY_CYCLES`` - 1 stages (seen at 65 stages when the line had 66), and the run record gives the cell count and ``DELAY_CYCLES`` of the 48-channel netlist
   * - DR-29
     - With the 16-tick hit spacing, 48 channels offer 3 pulses a tick against the merge's 2. A long bright flash leaves one pulse a tick in the queues, ages at the merge grow with it, and the guidance on D and the delay line's length rest on a stream that never lags. A crossing pulse behind an old backlog in one queue can lag far more than the 24 ticks that the delay line allows.
     - lesser
     - The front-end's hit spacing becomes one pulse per channel in any ``CHANNELS``/2 + 1 ticks, 25 ticks at 48 channels, so the links offer at most 1.92 pulses a tick and the merge keeps spare cycles. D is advised from the largest age at the merge register. The delay line becomes ``CHANNELS`` + 30 = 78 stages, sized by a counting bound of 30 ticks on the crossing pulse's lag at the merge, with one geometry bubble, the most that can fall in a flash's merge (specification, sections Offered rate and backlog and Accumulator delay line). The first fix, a rule of ``CHANNELS``/2 ticks and a line of ``CHANNELS`` + 18 = 66 stages, did not survive its own review (DR-31 to DR-35).
     - the runs ``burst`` (seeds 1 and 2), ``bubble +seed=6`` and ``drain +seed=7`` of the extra bench ``tests/flash_rate_tb.sv``
   * - DR-30
     - The first estimate of 44,500 cells added R01's 861 cells of an ungated line to the 43,206 of release 1.1, and scaled the utilization with the growth of the whole area, macros included.
     - lesser
     - About 45,500 to 46,000 cells and about 52.5 % starting utilization, within two points of the 52 % of the requirements.
     - run R13, synthesis and placement at 48 channels: 46,532 cells (44,361 logic cells, 2,169 buffers and 2 tie cells), 12,182 registers, 222 clock gates and 53.8% starting utilization with the line of 78 stages, the release's line. The other lines gave 44,846 cells and 52.5% with 64 stages, 45,257 cells and 52.7% with 66, and 46,569 cells and 54.0% with 80, over the limit.

The review also worked through the ingest groups of 12, the 16-bit packing and its saturation, the line of 63 rows with its 6-bit pointer as it then stood (77 rows and 7 bits since the fixes of DR-29 and DR-31), the entry and row gates, channels 48 to 63, timing, hold, power and the locked limits at 48 channels, and found no fault there.

Review of the release 2.0 traffic change
----------------------------------------

The first fix of DR-29 set the hit spacing to ``CHANNELS``/2 ticks and the delay line to ``CHANNELS`` + 18 = 66 stages. That change was reviewed in the same way, with a cycle-level model of the queues and the merge as the specification gives them, and the fixes below replace it.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-31
     - A pattern within the 24-tick rule loses the earliest pulse of its flash with no bubble at all. With L = 4 and P = 8, link 2 sends channel 24 at c - 8, channels 27, 32 and 34 at c - 3, channels 29 to 31 at c - 2, channel 25 at c - 1 and channels 26, 28, 33 and 35 at c, and the other 36 channels fire at c. The older records of queue 2 and the lowest-link rule let queues 0 to 2 empty first, and queue 3 then drains its last 10 records alone at one a tick while the merge is idle in 9 of the last 19 cycles. Channel 24 is taken at age L + 1 and the crossing pulse, channel 47, at age L + 28, a lag of 27 ticks and 70 cycles after channel 24 (71 with a bubble), beyond the 66 stages.
     - serious
     - The line is sized by counting. At most the 47 other pulses of the crossing pulse's spacing window can be taken ahead of it, one a channel, and at most 11 of them on its own link. The 36 of the other links take at most 18 ticks at two a tick, and its own queue drains the 11 and the crossing pulse at one a tick, so the lag is at most 18 + 11 + 1 = 30 ticks. That is argued and not proved for every pattern, and a random and hill-climbing search of the model found at most 27. With P = 8 and one bubble the span is at most 2(8 + 30) + 2 = 78 cycles, and ``DELAY_CYCLES`` = ``CHANNELS`` + 30 = 78 meets that bound exactly, 8 cycles beyond the worst case found (70 cycles without a bubble).
     - ``drain +seed=7`` of the extra bench ``tests/flash_rate_tb.sv``, and its bad case, which builds the line of 66 stages
   * - DR-32
     - The guidance on D counted ages at the merge's take, but lateness is tested at the merge register one cycle later, and D is the worst age at which a pulse reaches the histogram. The one-tick burst stands in the register at age L + 26 and the drain case of DR-31 at L + 29, above the advised L + 25 and its margin to L + 28.
     - lesser
     - Ages are counted at the merge register. With the lag bound of DR-31, D must be at least L + 1 + 30 + 1 = L + 32 ticks, so the reset value of 32 suits only L = 0.
     - specification, section Offered rate and backlog, and interface, section Front-end obligations
   * - DR-33
     - With all 48 channels firing every 24 ticks the links offer exactly two pulses a tick and the merge never idles. Every geometry bubble then leaves one pulse of backlog that never drains, so repeated geometry accesses during sustained full-rate traffic make the ages grow without limit.
     - lesser
     - The rule leaves spare rate. At most one pulse per channel in any ``CHANNELS``/2 + 1 ticks, 25 ticks (417 ns) at 48 channels, offers at most 1.92 pulses a tick, and in the model the age at the merge register then stays at L + 26 under the same bubbles.
     - the rule change, and the extra bench's sustained stretch of bursts at the full rate of the rule (runs ``burst``)
   * - DR-34
     - The rule that every link has the same latency L cannot be met, since a one-tick burst already gives one link latencies of L to L + 11, and it leaves a gap. A front-end that sends in order and keeps the spacing, but sends on link 3 only one record in 3 ticks, gives a span of 82 cycles.
     - lesser
     - L is the least latency from a pulse's sample to the link input register, and each link must send with no idle sample cycle while a record waits and ready is high. A record's latency is then at most L plus the records ahead of it on its link.
     - specification, section Offered rate and backlog, and interface, section Front-end obligations
   * - DR-35
     - The spacing rule is an obligation of the front-end that the block neither enforces nor counts, and the plan gave its 16-tick figure as the behaviour of the hit finder, not as a requirement on it.
     - serious
     - The rule stands as an obligation of the front-end in the interface note and the integration notes, to be agreed with the front-end at chip integration. The block does not check it, because an ingest check with 48 tick counters was not added in this release, which changes only the channel count and the line. A breach shows only as late pulses in ``late_count`` and as flashes that lose their earliest pulses.
     - from release 2.1.1 the loss itself sets ``pulse_lost`` (DR-37), whichever obligation was broken; the obligations themselves are still not checked, and the flag's limits stand in the accumulator chapter

Review of release 2.1
---------------------

Release 2.1 adds spare cells to the base layers and transition limits to the constraints, and release 2.1.1 is
the first metal-only ECO on that base, which turns frame bit 378 into a flag for lost pulses. The plan of both,
with the implemented design's specification, merge and ring chapters, interface note, flow, constraints,
sign-off configuration, locked testbench and the record of R16, was reviewed in the same way, with sign-off's
notes on ECOs and its frozen comparison.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-36
     - About 140 spare flops set ``dont_touch`` after global placement, with their clock pins on the reference net, stop the tree builder at the first of them (ODB-0370), since it must connect every sink to a leaf, and the stitch cannot splice them into the chains.
     - serious
     - ``dont_touch`` goes on the spare gates, diodes and ties only. The spare flops are fixed in place but free, clocked from ``ref_clk``, so that the tree builder hangs each on a leaf of its region, and the stitch puts them on the reference chains with their data tied low.
     - the base's clock-tree stage and scan-shift check in runs R18 and R19 (12,318 scan flops on eight chains, the 144 spare flops among them)
   * - DR-37
     - A flag set by a queue count over about 12 misses two of DR-35's three breaches. With L = 4 and a pre-window of 8, channel 24 fires at c - 8 and the other 47 at c, and link 3 sends one record in three ticks while records wait. Channel 47 reaches the merge at age L + 33, the flash spans 82 cycles against the 78-stage line, and channel 24 leaves the line 4 cycles before the slot opens. Queue 3 never holds more than one record, so such a flag stays 0, and an order breach adds no record to any queue either.
     - serious
     - The flag sees the loss itself. The accumulator keeps the 7 low bits of the newest timestamp that left the line while no flash was open, with a valid bit that ages out after 33 to 64 cycles, and a flash that opens with its start at most 15 ticks before it sets ``pulse_lost`` (frame bit 378, release 2.1.1).
     - the extra bench's runs ``lost_spacing``, ``lost_order`` and ``lost_idle``, which each see the flag set, and ``full_rate``, which sees it stay 0, each seen to fail on a broken copy of the RTL; the locked bench unchanged on the patched RTL; run R19
   * - DR-38
     - An ECO that renames each taken spare flop to its register's name fails the frozen check, which keys placement by the start's instance names: each renamed flop counts as removed and its new name as added, so ``cells_added`` reads 3 against a goal of none.
     - serious
     - A taken spare flop keeps its instance name and its chain, and its output net takes the register's name, by which equivalence pairs it.
     - the ECO's sign-off with its frozen table and the goals on ``cells_added`` and ``cells_moved``, run R19
   * - DR-39
     - The queue and accumulator logic lie 0.5 to 0.8 mm apart. A size-1 spare gate on a net of 60 to 120 fF gives a transition near 1.65 ns, which the new limits forbid, and a long net into a small spare input breaks the antenna rules. The flow repairs antennas with diode cells, which the ECO may not add.
     - serious
     - Each cluster holds two buffers for repeaters and two antenna diodes. The ECO puts a spare buffer behind every new load over 300 um from its driver, lets a buffer drive at most 800 um, and takes a spare diode for a net that breaks the antenna rules after routing.
     - the ECO's sign-off (electrical, antenna, frozen and the goal of no added cell), run R19

The review also worked the starting utilization, measured before the spares exist, the power of the spare flops, the new bit's crossing as qualified data within the 5 ns bound, core and ring resets across the status transfer, scan shift with a spare moved to another tree, the locked testbench, which compares all 380 bits of the image in one run whose traffic loses no pulse, the transition limits in sign-off's electrical check, dropping the density target, the clock check's estimate and the time of CI, and found no fault there.

Review of release 3.0
---------------------

Release 3.0 closes the same block at a 135 MHz reference clock beside the 120 MHz grade on one layout. The plan
of that change, with the draft limits of the new grade, the specification's budgets and latency, the histogram
and segmenter chapters, the floorplan and flow notes, the constraints and the record of R19 with its endpoint
slacks at 120 MHz, was reviewed in the same way.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-40
     - The plan's bound on the SRAM reads took the fastest access. The worst 2P access is 6.86 x 1.05 = 7.20 ns, which with 0.10 ns of flop setup and 0.222 ns of uncertainty needs 7.53 ns against 7.407 ns. Every reference endpoint of the routed 2.1 base loses 0.898 ns at 135 MHz, so the histogram reads read -0.03 ns and the queue reads -0.005 ns.
     - serious
     - The bound is taken from the worst access and the measured read slacks (specification, SRAM access). The grade rests on a planned clock offset at the read pins, built by the tree stage against the earliest capture flop with the 5% derates of both branches allowed for: 0.2 ns on port A of each histogram bank and 0.15 ns on each queue. Port B of the banks keeps its leaf, since the read and the forwarded add form a loop through the bank.
     - sign-off's timing at 135 MHz of the 2.1 base (R21: -0.055 ns on the bank reads), of the trial layouts (R22, R24) and of the release layout, with the offsets listed by the clock check at both corners (R26) and the release bars of both grades (R27)
   * - DR-41
     - Sign-off takes the bench's period from the design file's first clock and the power check's clock within 1% of the constraints, so one design file fails one grade's power or constraint checks.
     - serious
     - The 135 MHz configuration names ``design_135.json``, written from ``design.json`` by ``scripts/grade_design.py`` with ref_clk at 7.407 ns, and repeats the unlocked entries of the 120 MHz configuration (power goal, scan ports, extra bench, port entries, crossings and decks).
     - both grades' sign-off on the one layout, power included (R26, R27); CI checks the design file against its generator
   * - DR-42
     - The reset ports' ``set_max_delay 8.333``, one reference period, sat in a shared file, so the 135 MHz constraints would keep 8.333 ns.
     - lesser
     - Every value derived from a period is set in the grade's file (``grade_120.sdc``, ``grade_135.sdc``): periods, setup uncertainties, the reset bound and the data-net transition limit (0.7 ns at 135 MHz).
     - the 135 MHz constraints as read by sign-off's constraint checks (R26, R27), and the hand-off read-back, which compares each grade's written constraints with its grade file (R26)
   * - DR-43
     - The plan quoted the shape stage at +0.72 ns from the flow's own timing, where sign-off gives +0.662 ns, -0.24 ns at 135 MHz.
     - lesser
     - Deficits are taken from sign-off's timing of the current layout under the 135 MHz constraints before any change (R21), and the shape-stage fix is sized from that report.
     - R21 and the placed reports before and after the RTL change (R22)
   * - DR-44
     - "Each macro's clock pin" took in the geometry SRAM and the record FIFO, which need no offset, and named the FIFO as the exchanging risk. The queues are the exchanging SRAMs, written at R1 from the sample clock's link register.
     - lesser
     - The offset goes on the queues and the banks' port A only. A queue pin may lead its latest sample-clock writer by the tree stage's exchange budget at most, and the widest exchanging pair is measured after the offsets.
     - the crossing report of each grade and the clock check's exchanging pairs at both corners on the 3.0 layout (R26)
