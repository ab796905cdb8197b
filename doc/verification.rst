Verification
============

Testbench
---------

The self-checking testbench ``tb/tugela_fb_tb.sv`` and the reference model ``tb/tugela_model.sv`` were written from the specification and the unit chapters, not from the RTL. The model steps cycle by cycle through the queues, merge, histogram, segmenter, accumulator, record writer, trigger unit and parameterizer arithmetic, and predicts every record, trigger and status counter. Each expected trigger and record is consumed once, so one trigger cannot answer two flashes (The implication operators in PSL and SVA; questions about CBV). While the bench was written, parts of four RTL files (the trigger and time base, a search of the clocks unit and a few lines of the readout) were read to chase a failure. The model's trigger unit was then rewritten from the revised trigger chapter. For the three mutant survivors below, the reset synchronizer and the record FIFO (``rtl/reset_sync.sv``, ``rtl/record_fifo.sv``) and the mutated netlist of the sign-off run were read to see what each mutant changes. The checks follow the chapter Clocks and resets and the interface note.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=workload +seed=1``
     - sustained flashes and noise on all links, a phase with the backlog in one queue, ``FIGURE pulses_per_kcycle``, the power workload
   * - ``+test=latency +seed=2``
     - gated flashes without contention, crossing pulse on each link and parity, ``FIGURE beam_latency_idle_max`` (only this run prints it)
   * - ``+test=pairs +seed=3``
     - back-to-back and overlapping flashes, each with its own beam trigger, singlet decision and record; triggers one tick apart
   * - ``+test=early +seed=4``
     - early pulses joining the record, ``CHANNELS`` pulses of 4 pe at open threshold 100 pe, a bright first pulse, short W with no late pulse, beam sum past 2^17 pe, ``SY``, ``SZ``, ``SYY`` and ``SZZ`` saturated
   * - ``+test=close +seed=5``
     - lone flash closing in time, A, a gap and B, the 512-tick close, a suppressed opening, 16 waiting records with the 17th dropped and counted, singlet with the FIFO full, the FIFO kept full while the readout runs with dumps swept across the freeing of a place
   * - ``+test=config +seed=6``
     - record checks, future pulses, W changed in traffic, each queue filled alone, geometry access during sustained traffic
   * - ``+test=ring_resets +seed=7``
     - ring shift, ``cfg_rst_n`` alone after odd and even loads, a ring reset racing a load, rejected W + D, lost loads, load with capture
   * - ``+test=core_resets +seed=8``
     - ``rst_n`` alone at every reference phase of the readout period, during loads, first access after reset, both resets together, forwarded clock widths around reset, release in test mode with two records waiting, a flash in test mode, the return to functional mode
   * - ``+test=traffic`` (seeds 9 and 10)
     - random configuration, flashes and overlapping pairs, throttled links and readout, disabled and saturated channels
   * - ``+test=counters +seed=11``
     - 4,150 short flashes that carry the status counters past 4,096
   * - ``+test=transfer_resets +seed=12``
     - ``cfg_rst_n`` alone, ``rst_n`` alone and both together, each at its minimum length, in every reference cycle of the first two ring cycles after the accepting edge and in later ring cycles, during a load, a geometry write, a geometry read and the status transfer; a load and a capture from the first ring cycle after each reset, and the next transfer of the same kind

The twelve runs take 32.1 s together in Verilator (sum of the run times in the sign-off bench check of run R08), of which ``transfer_resets`` takes about 11 s. All twelve runs of the bench of commit 94501f5 also pass in the four-state simulator, with the kit's cell and SRAM models. In R08 the sign-off coverage check gives 99.3% of lines and 97.0% of branches, with no uncovered line or branch in the ring units, and the mutants check catches 29 of 30 drawn mutants and 20 of 20 in control logic, 96.7% and 100%, on the draw of R06. The one survivor is mutant 24 below.

Release 1.1
^^^^^^^^^^^

Release 1.1 changes how the clocks reach the registers and nothing at the ports, so it is checked by the testbench and model of release 1.0 (commit 94501f5), unchanged. The sign-off command compares both files with their locked copies. A run that the gated design failed would stay in and be listed as a miss. A mutant that survived in the gating logic would get its test in an extra bench of the same top, declared under ``[[extra_bench]]`` in the sign-off configuration, and such a bench counts for coverage and mutants while we work but not at a release. No mutant of the gating logic needed one. Release 2.0 adds an extra bench for the 48-channel cases that the locked bench cannot take (Extra bench below).

Beside the bench, the gates are covered by these checks:

- ``delay_line_check`` compares the gated delay line with a shift register of ``DELAY_CYCLES`` stages (below).
- ``reset_check`` and ``random_start`` run with the kit's model of the gate cell, whose latch starts unknown.
- ``scan_shift`` passes each chain through the gates, which shift opens, and fails on a gate that stays shut.
- The equivalence proofs of sign-off and of ``make handoff_check`` see every gate, since synthesis adds none and keeps all 160.
- ``gating_check`` holds the open fraction of every gate on the workload to the bound of its group (below).
- Synthesis stops unless its netlist holds exactly the clock gates of the RTL (below).

The gates slow the simulation, since every gated clock is a clock of its own. In the sign-off run of R11 the twelve runs took 76.5 s together in Verilator, on a machine that ran other jobs, against 32.1 s for release 1.0 in R08. Sign-off notes that this is over its 40 s aim, which makes its gate-level and mutant runs slower, and passes the bench, gate-level and mutant checks. In R11 coverage was 99.1% of lines and 96.7% of branches, and the mutants check caught 29 of 30 drawn mutants and 20 of 20 in control logic, with mutant 25, the readout reset synchronizer's test select stuck at 1 (mutant 24 of the draw of R06), as the one survivor.

Weaknesses of the gated design that we know of:

- An enable stuck at 1 cannot be seen at the ports where the extra loads come only while nothing reads the group. We forced each of the 31 enables of the ring bridge, ring chain and parameterizer to 0 and to 1 in the simulator. Every one stuck at 0 failed the bench. Stuck at 1, six passed: the bridge's geometry request gate, the divider's step, divisor and quotient gates, the square root's step gate and the gate of header word 7. Each changes nothing at the ports, so no test can catch it. The gate open-fraction check of sign-off (below) sees such an enable on the workload's activity instead, and was seen to fail on the first of them. The 129 enables of the accumulator were not forced one by one.
- The entry read of a slot forwards the result of an add to the same channel in the cycle before. No run of the locked bench adds two pulses of one channel into one slot on consecutive cycles, so it does not take the forwarding branch. In release 1.0 the branch was counted as covered only in idle cycles, where the compare matched by chance, so forwarding was untested there too. The run ``forward`` of the extra bench takes it (below).

Release 2.0
^^^^^^^^^^^

Release 2.0 sets ``CHANNELS`` to 48 and lengthens the delay line, and the locked testbench and model of release
1.1 run on it unchanged. They take the channel count from the package, so at 48 channels they drive links of 12
channels, channels 32 to 47, the 16-bit packing of the channel charges with its saturation and the line of 78
stages. All twelve runs pass. The cases that the locked bench cannot take are in the extra bench (below): the worst
flashes of the traffic argument, a flash that drains through one queue, a geometry access inside the worst flash,
back-to-back adds on one slot entry, the record period and the FIFO's release lead. Every own check that depends
on the channel count takes it from the package (the delay line check and its case one stage short, the reset
check, the random-start run, the scan shift and the power and gate tables), and none names a count.

In the sign-off run of R14 the twelve runs of the locked bench took 111 s together in Verilator and the seven of
the extra bench 23.1 s with coverage counters. Coverage was 99.1% of lines and 96.7% of branches with the locked
bench alone, which binds at a release, and 99.3% and 96.9% with both. The mutants check caught 29 of 30 drawn
mutants and 20 of 20 in control logic, with mutant 25 of R11 as the one survivor.

Gate count in synthesis
^^^^^^^^^^^^^^^^^^^^^^^

Synthesis stops when its netlist holds a different number of clock gates than the RTL instantiates, so a gate
that it adds or drops ends the run. Its own clock gating is off in the flow. ``SYNTH_GATING=1`` turns it on for
sets of 8 bits or more, and exists only for the bad input of this check. On the sources of the design it still
adds no gate, because synthesis keeps the enable multiplexer of every register whose enable reads a register
cleared through the test bypass of a reset synchronizer, and every domain reset of the design comes through one. A
divisor register of the parameterizer written as a plain enable register got no gate for this reason.

The bad input ``tests/cases/reset_sync_no_bypass.sv`` is the reset synchronizer without its test bypass. It is
read in place of ``rtl/reset_sync.sv`` through ``SYNTH_CASE_RTL`` and built in its own folder. Synthesis then
gates 1,085 bits of enable registers with 153 gates of its own, and the run fails with "the RTL has 222 clock
gates and the netlist 375".

.. code-block:: sh

   make synth SYNTH_DIR=build/syn_case SYNTH_CASE_RTL=tests/cases/reset_sync_no_bypass.sv SYNTH_GATING=1 THREADS=4

The same case without ``SYNTH_GATING`` passes with the 222 gates of the RTL, and ``make synth THREADS=4`` on the
sources of the design passes with 222 gates and 46,532 cells (R13). On the lines of 64 and 66 stages the same runs
gave 208 against 355 and 210 against 355. The trials behind the cause are
listed in the Tools notes (section Synthesis).

A lost gate is not covered by a bad input of the design. Synthesis holds every gate of the RTL, and in a small
trial design, not kept in the repository, a gate whose output drives nothing, a gate with a constant enable, a
gate with its clock tied low, a gate with an undriven enable and two equal gates in two instances of one module
all stayed. Only without the hold were the two unloaded gates removed.

Survivors of the reset release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three mutants of the draw of R06 survived, all in the readout domain's reset release. Two are now caught by the test-mode phase of ``+test=core_resets``, and we argue that the third is equivalent.

- ``rd_ready`` of the record FIFO never reset (mutant 17). In functional mode the readout clock stops during the reset, and the flop reloads 0 at the first readout edge after the restart, while the readout domain is still held in reset, so the change cannot be seen there. The phase enters test mode with two records waiting. Both resets fall just after a readout edge, so the divider stops before the next one, and ``test_mode`` rises in a low phase of ``ref_clk`` with both resets released within that phase. The flop then still holds 1 when the parameterizer leaves reset, and the parameterizer sends a record from a FIFO that the reset has emptied. The phase fails on any readout word in the 600 cycles after the release.
- The test bypass of the readout synchronizer with its reset input stuck at 0 (mutant 104) holds the readout domain in reset whenever ``test_mode`` is 1. The phase sends a flash after the histogram's clear and fails unless a record of 32 words, with ``rd_last`` on the last, reaches the link.
- The test select of the readout synchronizer stuck at 1 (mutant 24) takes the bypass in functional mode as well, so the readout domain is released with the reference domain, two reference edges after ``rst_n`` rises, instead of at the second readout edge after the divider restarts. The readout clock is stopped at that release, so the change is two readout edges at which the readout domain runs instead of being held in reset. Every release of the readout domain follows a core reset, which has cleared the write side's counts, and a record is committed no earlier than ``DELAY_CYCLES`` + 43 reference cycles after a dump marker enters the delay line, long after those two edges. With no committed record ``rd_ready`` stays 0, the parameterizer stays idle and the link sends nothing, so the domain keeps its reset state through those two edges. In test mode the mutant selects what the design selects anyway. The equivalence proof of sign-off did not finish within its time, so this is an argument and not a proof. The traces of ``rd_valid``, ``rd_last`` and ``rd_data`` in ``+test=core_resets`` are the same with and without the mutant.

Each kill was seen on a rerun of the sign-off run's mutated netlist with this bench (``+test=core_resets +seed=8``, ``+signoff_mutant=17`` and ``104``): mutant 17 fails with "a readout word came after the reset without a record" and mutant 104 with "0 readout words of a flash sent after the reset, 32 expected", while mutant 24 and the unmutated design pass. The mutants check itself lists both as caught by that run. The changed runs (``early``, ``close`` and ``core_resets``) also pass on the synthesized and the routed netlist of R06, from all ones and from three random starts, in the gate-level benches that sign-off builds.

Weaknesses that we know of:

- The divided clocks stop while ``rst_n`` is low, and the simulator clears a flop only at a falling edge of its reset or at a clock edge while the reset is low. From a random start state in which the reference reset is already low, the first assertion of ``rst_n`` gives the sample and readout synchronizers neither, so they keep their start values, and a divided domain can be released an edge early or not reset at all when the clocks restart. Silicon clears them on the level (chapter Clocks and resets, section Before the first reset). Random start 7 showed it between the bench's first two resets, where the readout's stall assertion failed on the start value of ``rd_valid`` (run record R07). The bench's power-up therefore holds both resets low for 24 reference edges and then releases ``rst_n`` for 2 edges, which lets the reference reset rise and fall again before the dividers restart and so clears every divided synchronizer with an edge. After 24 more edges both resets are released for 48 edges, in which the divided domains are reset at their first clock edges as in silicon, and the reset that the checks follow then meets every reset net high. Outputs are judged from its eighth reference edge. ``make random_start`` repeats the case from eight random starts.
- The model does not see geometry bubbles or the exact start of a clear that a load starts in traffic. Those phases compare records and counters exactly and triggers within 64 sample edges.
- Not covered: shift mode in the bench (the scan shift simulation below covers the chains). Test mode with ``scan_en`` at 0 is covered for its reset release and for one flash reaching the link, whose content is not compared.
- A 16th pending trigger of one kind cannot be reached at the ports, so its rule is not tested. It needs 16 accepted fires of one kind within about 30 sample cycles. Each flash fires each kind at most once, and a new flash needs a free slot. A closed slot is free again only after its dump marker has passed the delay line and the writer, more than ``DELAY_CYCLES`` + 10 reference cycles (88 at 48 channels, 58 at 32). With two slots a new flash can therefore come at most once in about 44 sample cycles after the first two (29 at 32 channels), while the pads send one trigger every two. The queue never holds more than two of a kind, which ``+test=pairs`` reaches.
- ``Q`` and ``P`` cannot saturate, because a pulse adds at most 65,531 and 2^32 takes 65,540 pulses, far more than a flash can hold. Only ``SY``, ``SZ``, ``SYY`` and ``SZZ`` are saturated in the bench (``+test=early``, where the model's record holds 0x7FFFFFFF, 0x80000000 and 0xFFFFFFFF twice, with the sum saturation flag).
- The lead of the releasing readout edge over the 32nd word at the port, given in the interface note (Record FIFO and records), was measured on the RTL, since the specification places that edge only at the read of word 31. The FIFO room case of ``+test=close`` therefore checks that room follows the release at the same point of every record and that the written and dropped records match the model, not the lead itself. The run ``release`` of the extra bench measures the lead at the ports (below).
- The same case shows the readout sending one record every 251 readout cycles (1,004 reference cycles) with the link ready. The record chapter's table gave 252, with 35 cycles for the output step of 8 parameter words, 24 channel reads and 2 cycles of latency, which are 34. The table now gives 251, and 46 for a record with ``Q`` = 0, and the run ``period`` of the extra bench checks both.
- The merge-disorder bound of the ingest chapter (a pulse with n records ahead of it on its link is taken within n + 1 ticks) does not hold when all four links are full. It was seen at 64 channels, where the short-W case then needed a larger D.
- The transfer-reset cases below run with the core idle between flashes, so that every capture reads exact counters. Resets in traffic are the cases of ``ring_resets`` and ``core_resets``.
- A geometry write that a ring reset drops in its first 2 ring cycles, and that the core then performs late when it sees the ring ready again, looks at the ports like one that completed. Only the rule that the new word is there from 2 ring cycles on is checked, so such a false write is not seen.
- Six reference periods are 2 ps shorter than a ring period, so ``cfg_clk`` and ``ref_clk`` keep nearly one phase through a run and each seed sees one sub-cycle phase between them. The transfer resets run with seed 12 only.

Resets during ring transfers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The run ``transfer_resets`` asserts each reset at its minimum length a quarter reference cycle after a reference edge: ``cfg_rst_n`` for 200 ns, ``rst_n`` for 16 reference cycles, and both together for 200 ns. For a load, a geometry write and a geometry read the reset falls in each of the first 12 reference cycles after the ring edge that accepted the transfer, and then 2 to 10 ring cycles after it for a load, and 2 to 14, 18, 22 and 26 ring cycles after it for a geometry access. That spans the request, the core's access, the acknowledge and the fall of ``busy``. Status transfers run all the time, so a ring reset first restarts them from the ring's start-up, and the offsets count from the tenth ring edge after its release, about where the first transfer begins, up to 12 ring cycles. Both resets together take every second reference cycle and every third ring cycle. The run has 249 cases.

Each case is checked against the outcome rules of the interface note (Requests that meet, Geometry SRAM and Ring), which the model's ring element (``tugela_ring_model``) holds.

.. list-table::
   :header-rows: 1

   * - transfer
     - how the outcome is seen
     - allowed
   * - load
     - Three configurations with different W, D, thresholds, pre-window, late window and beam decision take turns, so every load changes W and its clear shows whether the core took it. A gated flash after the reset then gives a record and triggers that the model predicts exactly for the configuration that the core should run, so a load applied in part changes the record.
     - ring reset: the new configuration, or the old one when the reset came less than 2 ring cycles after the accepting edge. Core reset: the shadow. Both: the reset configuration. A clear without a load fails.
   * - geometry write
     - The next transfer reads the channel back (it lies outside the flash).
     - the old or the new word, the new one when a ring reset came 2 ring cycles or more after the accepting edge or when a core reset left ``geometry_aborted`` clear
   * - geometry read
     - The first capture after the reset shows the geometry data.
     - 0 after a ring reset. After a core reset the read word when ``geometry_aborted`` is clear, else the data of the previous read.
   * - status transfer
     - The first capture after the reset shows the status register.
     - 0 after a ring reset. After a core reset the counters of the quiet core before the reset, or 0 while the first transfer after the restarting ring reset may still be on its way (20 ring cycles from its release).

After every reset the bench asks for a load at the first three ring edges after the release and captures at the fourth, while the ring still sees the core not ready. That capture must show the image of the interface note: after a ring reset the reset configuration, status and geometry data 0 and ``busy`` alone set, and after a core reset the shadow, ``busy`` and ``load_lost`` set and ``core_ready`` clear. The capture also shifts in the next transfer of the same kind (another load, a read of the written channel, a write of the read channel, or a plain load), which then runs undisturbed. The capture after it must show the result, exact counters, ``busy`` 0, ``core_ready`` 1 and no ``load_lost`` or ``geometry_aborted``. The read channel lies in the flash, so each write of it is checked in a record.

The run of commit ab2876b took 9.1 s in Verilator alone (11.0 s inside the sign-off bench run, beside the other runs) and passed. It also passed in the four-state simulator (35 s) and from random starts of the block with N = 1, 2 and 3. Its outcomes show that both sides of each rule were met:

.. list-table::
   :header-rows: 1

   * - reset and transfer
     - outcomes
   * - ring reset during a load
     - applied 19, dropped 2 (reference cycles 0 and 1)
   * - ring reset during a geometry write
     - done 26, dropped 2
   * - core reset during a geometry access
     - aborted 46, complete 10 (write done 8, dropped 20)
   * - both resets during a geometry write
     - done 6, dropped 9
   * - core reset during the status transfer
     - snapshot kept 9, still 0 14

We checked that the checks bite by breaking the model's rules one at a time: a ring reset that never lets a load through, a core reset that clears the kept snapshot, a ring reset that always drops a write, and a core-reset read that completes even with ``geometry_aborted`` set. Each made the run fail.

Extra bench
^^^^^^^^^^^

``tests/flash_rate_tb.sv`` (top ``flash_rate_tb``) is a second bench of the same top, written from the specification, the unit chapters and the interface note, and sharing nothing with the locked bench. It is declared under ``[[extra_bench]]`` in ``signoff/tugela_fb.toml``. Sign-off runs it beside the locked bench in the coverage and mutants checks, but an extra bench does not count at a release. It takes every count from the package (``CHANNELS``, ``GROUP_CHANNELS``, ``CHARGE_BITS``, ``DELAY_CYCLES``).

The bench drives the links as a front-end with a latency of 4 ticks, one record a sample edge on each link, with timestamps restarted by ``pl_sync``. It loads the configuration and the geometry word of every channel that a run uses through the ring, checks each load in the next capture, reads the readout link and the singlet pad, and reads the status counters in a capture at the end. It has no model. Each case is fixed, and the bench predicts every word of its record from the accumulator and record chapters: the gain-corrected charges, the 16-bit saturating channel entries, the sums, the parameter arithmetic, the open time and the length W + 3 + P of a flash whose pulses lie in one tick. Every run also checks that ``late_count``, ``future_count``, ``suppressed_count`` and the ingest drops are 0 and that ``flash_count`` and ``fifo_drop_count`` match.

The runs use W = 8, D = 32 (E = 40), P = 8, S = 4 and a late window of 4 ticks. A close threshold of 1 pe, a split threshold of 65,535 pe and a valley fraction of 0 leave each flash whole, and the beam trigger is off. In the burst cases the open threshold is the whole charge of the flash, so the pulse merged last crosses it. By the merge rules of the ingest chapter the largest age at the merge in these cases is L + 25 = 29 ticks, below E. The run ``drain`` sets D = 40 (E = 48), because its crossing pulse is taken at age L + 28 = 32 ticks, and one tick later when a geometry bubble falls on its take.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=burst`` (seeds 1 and 2)
     - The worst flashes of the first hit-spacing rule of release 2.0, one pulse a channel in ``CHANNELS``/2 ticks, at 48 channels. Its stretch offers the merge's full rate of 2 pulses a tick, a little beyond the rule of ``CHANNELS``/2 + 1 ticks that replaced it. Five flashes 160 ticks apart: all 48 channels in one tick, 12 a link, crossing on the last pulse of link 3; the last channel of link 3 moved to 8 ticks before the others, so that it enters the delay line 63 cycles ahead of the crossing pulse; the last channel of every link moved so; the last two of link 3 moved so; the last channel of link 2 moved so, which enters the line 64 cycles ahead. Then a stretch of 12 such bursts 24 ticks apart, every channel every 24 ticks, 2 pulses a tick, the merge's rate. It forms one flash, whose first burst has the last channel of link 3 (seed 1) or link 2 (seed 2) in the pre-window, and whose channel 5 saturates at 65,535 with the channel saturation flag. A lone burst of all channels follows. Each record is checked word for word.
   * - ``+test=bubble +seed=6``
     - Two of the worst flashes above, each with a ring access that rewrites the geometry word of channel 0 while the merge works through the burst, so that its bubble lies between the pre-window pulse and the crossing pulse. With the last channel of link 3 ahead, that pulse then enters the line 64 cycles ahead of the crossing pulse, and with the last channel of link 2 ahead 66 cycles ahead, the whole reach of the line of 66 stages that the run was written for. Both must join their flashes.
   * - ``+test=drain +seed=7``
     - A flash whose crossing pulse drains through one queue. Link 2 sends channel 24 at c - 8, channels 27, 32 and 34 at c - 3, channels 29, 30 and 31 at c - 2, channel 25 at c - 1 and channels 26, 28, 33 and 35 at c, and the other 36 channels fire at c. Every pulse has 5 pe, and the open and beam thresholds are the whole charge of 240 pe, so channel 47, the last of link 3, crosses. Queue 2's older records and the lowest-link rule empty queues 0 to 2 first, and queue 3 then drains its last 10 records alone, one a tick, so the merge idles in 9 of the last 19 cycles. By the merge rules channel 24 is taken at age L + 1 and channel 47 at age L + 28, 70 cycles later. The flash comes twice, 1,400 ticks apart, the second time with a ring access that rewrites the geometry word of channel 0 during its merge, as in ``bubble``. A lone pulse of 240 pe on channel 0 comes first. All three records are checked word for word, and no pulse may be late. Every pulse carries the beam-gate flag, so each flash sends a beam pulse. The distance from a drain flash's tick c to its beam pulse, less that of the lone pulse, is the crossing pulse's lag at the merge (``FIGURE drain_lag_ticks`` and ``drain_lag_ticks_bubble``).
   * - ``+test=forward +seed=3``
     - Back-to-back adds. Links 0 and 1 hold the merge while links 2 and 3 fill their head buffers, so the first two records of each of those links, both of one channel (24 and 36), leave the merge and reach the slot on consecutive cycles. This breaks the hit spacing on purpose. Three flashes take the pairs 12,000 and 12,000 (channel 36 at a gain of 60,000 saturates), 400 and 900, and 16,383 and 4.
   * - ``+test=period +seed=4``
     - The parameterizer's time per flash at the readout port, with the link always ready. Seven small flashes come faster than the readout, one of them with only a disabled channel (``Q`` = 0). The 32nd words of two records that follow each other lie the later record's time per flash apart, which must be 251 readout cycles, and 46 for the record with ``Q`` = 0 (``FIGURE record_period_rdo`` and ``FIGURE record_period_empty_rdo``).
   * - ``+test=release +seed=5``
     - The FIFO's release lead at the ports. The link is always ready and the FIFO is kept full. Near the end of each of ten records a test flash is dumped, one tick later in the record each time, and a filler flash 150 ticks after it, so that exactly one of the two takes the freed place. The writer's take cycle is found from the flash's singlet pulse, which rises 5 reference edges after its fire, and the take comes 2 (late window + 1) cycles after the fire. A dump taken 7 or fewer reference cycles before the record's 32nd word crosses must be written and one taken 9 or more before must be dropped, as the interface note gives (``FIGURE fifo_room_lead_written_max`` and ``FIGURE fifo_room_lead_dropped_min``).

Sign-off's bench check runs only the bench that ``design.json`` names. The results below come from the coverage check of commit 8c317db (``signoff run signoff/tugela_fb.toml --only design,coverage -v --out build/signoff/coverage``), whose runs are built with coverage counters. It has the line of 80 stages, and every run of both benches gives BENCH PASS there, the twelve of the locked bench and the seven of the extra bench. The seven took 23.5 s together, on a machine that ran other jobs. The check gave 99.30% of lines and 96.89% of branches with both benches, against 99.1% and 96.7% with the locked bench alone, the same figures as the check of commit dcfed6b on the line of 64 stages, in which the first five runs took 10.3 s together.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
     - figures
   * - ``+test=burst +seed=1``
     - BENCH PASS, 7 records
     - 4.9 s
     -
   * - ``+test=burst +seed=2``
     - BENCH PASS, 7 records
     - 4.0 s
     -
   * - ``+test=bubble +seed=6``
     - BENCH PASS, 2 records
     - 3.6 s
     -
   * - ``+test=drain +seed=7``
     - BENCH PASS, 3 records
     - 4.0 s
     - ``drain_lag_ticks`` 27, ``drain_lag_ticks_bubble`` 27
   * - ``+test=forward +seed=3``
     - BENCH PASS, 3 records
     - 1.9 s
     -
   * - ``+test=period +seed=4``
     - BENCH PASS, 7 records
     - 3.4 s
     - ``record_period_rdo`` 251, ``record_period_empty_rdo`` 46
   * - ``+test=release +seed=5``
     - BENCH PASS, 28 records of 40 flashes, 12 dropped
     - 1.6 s
     - ``fifo_room_lead_written_max`` 7, ``fifo_room_lead_dropped_min`` 9

What the runs show:

- The parameterizer takes 251 readout cycles a flash, 46 with ``Q`` = 0. The record chapter and the specification gave 252 and 47, because the output step of the record chapter's table was counted as 35 cycles for 8 parameter words, 24 channel reads and 2 cycles of latency. Both now give 251 (8.37 us, at most 119,500 flashes a second) and 46.
- Dumps taken 5 and 7 reference cycles before the 32nd word were written and those taken 9 to 15 cycles before were dropped, so the lead of the interface note holds. The take cycles have one parity, so 8 does not occur.
- At 48 channels the last channel of link 2 in the pre-window enters the delay line 64 cycles ahead of the crossing pulse, and it still joins its flash. We searched the merge rules for every placement of one or two channels 1 to 8 ticks ahead of a burst of the others, with equal link latencies, and none enters the line earlier than this. On the line of 64 stages the run showed that the line reaches ``DELAY_CYCLES`` cycles ahead, one cycle further than the accumulator chapter of releases 1.0 and 1.1 stated, because the pulse is in the line's output register in the cycle in which the crossing pulse leaves the segmenter with the new slot. The chapter and the specification give that exit condition.
- The run ``bubble`` found that a ring access inside such a flash, whose bubble costs the crossing pulse up to two cycles, put the pre-window pulse of link 2 66 cycles ahead, so the line of 64 stages lost it (channel 35 missing, 47 pulses counted instead of 48). The line then grew to ``CHANNELS`` + 18 = 66 stages (commit 9f27b04), and the run passes and is in the sign-off configuration's list.
- The run ``drain`` measured a lag of 27 ticks at the beam pad in both flashes, so channel 47 was taken at age L + 28 = 32 ticks and, with both takes in odd cycles, 70 cycles after channel 24, as the merge rules give. A line of 70 stages passes the run and one of 69 stages fails it, losing channel 24 of both flashes (47 pulses counted), so the RTL's reach is exactly 70 cycles in both flashes. These two lines were built only for this trial and are not kept. The line of 66 stages lost channel 24 (bad input below), and the line of 78 stages keeps it with 8 stages to spare.
- The geometry access of the second drain flash did not lengthen its lag. By the merge rules a bubble in this flash adds a cycle only when it falls in the take cycle of channel 47, because the merge idles in 9 of the last 19 cycles and absorbs an earlier bubble there. The bench aims the access at the burst's merge and cannot place it to the cycle, so the 71 cycles of that case were not reached on the RTL.
- No run puts a pulse exactly ``DELAY_CYCLES`` = 78 cycles ahead of its crossing pulse. The farthest is the drain run's 70 cycles, so a line of 70 to 77 stages passes every run of the extra bench, a line one stage short included. The exact length is covered by ``delay_line_check``, which compares the line with a shift register of ``DELAY_CYCLES`` stages.
- The forwarding branch of the slot's entry read is taken by ``forward``, which a probe of the simulator outside the bench showed on six adds (channels 24 and 36 in each flash). The probe is not kept.

Known limits of the extra bench:

- Its cases are fixed, and the seeds change only the charges of the burst runs. It does not take links of different latency. By the same merge rules, a pre-window pulse on a link whose latency is 4 ticks below the others enters the line up to 72 cycles ahead of the crossing pulse.
- The release lead is measured with the link always ready, as the interface note states it, and the take cycle rests on the pipeline figures of the trigger and accumulator chapters.

The bad input of the extra bench is ``tests/cases/flash_rate_bad_rtl.sh``, which writes a copy of the design with the delay line at ``CHANNELS`` + 18 = 66 stages and the slot's entry forwarding removed, and a sign-off configuration whose bench is the runs ``drain +seed=7`` and ``forward +seed=3`` of the extra bench. The line of 66 stages is the previous length, which the drain pattern defeats. A line one stage short, as the case built before, would pass at 78 stages (above). Both runs fail on the case, as seen on the sources of commit 4dd6ad8:

- ``drain`` loses channel 24 of both drain flashes, which enters the line 70 cycles ahead of its crossing pulse. Record 1 word 1 is 0bc0f734 against 0c00f734 (47 pulses instead of 48), and word 20, which holds the entry of channel 24, is 00100000 against 0010001a. The lone flash's record is right.
- ``forward`` gets the charge of its first flash wrong (record 0 word 0 is 00000813 against 00002813).

The two runs took 62 s on it with their build.

.. code-block:: sh

   tests/cases/flash_rate_bad_rtl.sh build/cases/flash_rate_bad
   signoff run build/cases/flash_rate_bad/flash_rate_bad.toml --only design,bench --out build/signoff/flash_rate_bad

Link ready at clears
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=clear_odd +seed=14``
     - Loads that change W, placed a quarter and three quarters of a sample period after a sample edge, until one clear has started with ``hist_clear`` in an odd cycle and one in an even cycle. Every link offers a record at every sample edge (zero-charge fillers of a disabled channel, late by their age), so ready is room and not busy at each sample edge, both as in the odd cycle before it, with busy modelled from ``hist_clear`` as cycles c + 1 to c + 520. The clear cycle c comes from the ring chapter's transfer rules: the request toggle flips at the ring edge that accepts the load, the core passes it through three synchronizer stages and two more flops, and ``hist_clear`` is 1 in the cycle that the sixth reference edge after that ring edge starts. A flash of three pulses a link rides through each clear. The records are checked word for word, and ``late_count`` must equal the number of fillers.

Its bad input is ``tests/cases/link_hold_bad_rtl.sh``, which wires the ingest units' ``hold`` to the histogram's ``busy`` again and writes a configuration whose bench is ``clear_odd`` alone, at the grade that its third argument names. With ``busy`` the run fails at both grades on the odd clear only, with ready at 0 after the edge that ends c and at 1 after the edge that ends c + 520 on all four links. With ``none`` it passes at both grades.

.. code-block:: sh

   tests/cases/link_hold_bad_rtl.sh busy "" 120
   signoff run build/cases/link_hold_busy_120/link_hold_busy.toml --only design,bench --out build/signoff/link_hold_busy_120

Lost-pulse runs of release 2.1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.1.1 is a metal-only change on release 2.1, so main keeps the RTL and the extra bench of 2.1, and ``eco/pulse_lost.patch`` holds the change of both. The patch adds the flag ``pulse_lost`` (chapter Accumulator, section Lost pulses) and four runs of the extra bench, which need the patched RTL. The locked bench compares all 380 bits of the capture image with bit 378 at 0, and its traffic loses no pulse, so it runs unchanged on the patched RTL. Every run of the extra bench now also checks frame bit 378 against the flag that the case expects and bit 379 against 0 at its final capture. In the three breach runs the bench leaves channel 24 at c - 8 out of its prediction of the record and expects the flag at 1.

The breach runs set D = 80 and W = 32 (E = 112), so that no pulse is late and the pre-window pulse is still in the sums when the crossing pulse arrives.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=lost_spacing +seed=8``
     - A spacing breach. Channels 36 to 46 fire every 2 ticks over the pre-window without charge, so link 3 holds 44 records ahead of the crossing pulse, channel 47 at c. Their geometry words are disabled, so the record holds none of them. Channel 24 at c - 8 on link 2 and 24 channels of links 0 and 1 at c complete the flash.
   * - ``+test=lost_order +seed=9``
     - An order breach. Link 3 sends channels 36 to 46 at c, then two pulses without charge on each of its channels, 25 and 50 ticks older than the flash, then channel 47 at c. The link never idles and every channel keeps the spacing.
   * - ``+test=lost_idle +seed=10``
     - An idle link. Link 3 sends one record in three ticks while records wait, and the other 47 channels fire at c, channel 24 at c - 8. Channel 47 reaches the merge at age L + 33, and channel 24 leaves the line 4 cycles before the slot opens. After the record, the flag must survive a second capture and a ring reset and clear at a core reset.
   * - ``+test=lost_odd_start +seed=12``
     - The spacing breach of ``lost_spacing`` with the flash's start moved to an odd tick (release 3.0). The kept timestamp then equals the start with its lowest bit set, so a stamp read one below the start falls outside the window and the flag stays 0. The start c - 8 of the other breach runs depends on the reference period: in ``lost_spacing`` c is tick 61791 at 120 MHz and tick 69512 at 135 MHz, so the start is even at 135 MHz, where a stamp with its lowest bit inverted reads one above the start and still lies in the window. ``lost_odd_start`` moves c to 69513 there.
   * - ``+test=full_rate +seed=11``
     - Traffic within every obligation, with the flag at 0. Channel 11, disabled, fires without charge 16 to 24 ticks ahead of each flash, so a valid kept timestamp 8 to 16 ticks older than the start meets every opening. Three isolated flashes take the drain pattern. A stretch of 12 one-tick bursts 25 ticks apart then runs at 1.92 pulses a tick, the rate that the spacing allows, and forms one flash. All four records are checked word for word.
   * - ``+test=shape_tick +seed=13``
     - A split after a quiet gap (release 3.0), with W = 64 (E = 96), S = 8, a split threshold of 15 pe and a valley fraction of 128. Flash A, four pulses of 20 pe on channels 0 to 3 in tick a, opens on its first pulse. Its pulses hold the window sum through a gap without pulses, in which T follows the ticks and the shape sum falls to 0, which sets the valley flag. Four such pulses in tick a + 60 then make the split crossing, so A ends at a + 60 and B starts there. Through the gap the evaluation port still carries A's last pulse, whose charge must stay out of the shape sum at the tick evaluations. The pair comes again with a gap of 61 ticks, and all four records are checked word for word.

All eleven runs of the extra bench pass on the patched RTL in the simulator, and under sign-off's bench check with a configuration whose bench is the extra bench (the four new runs took 2.2 to 3.1 s each there). In each breach run the kept timestamp at the opening equals the start's low bits, and in ``full_rate`` the four openings meet kept timestamps 12, 16, 8 and 12 ticks older than their starts.

One pattern was dropped from ``full_rate`` while it was written. With the drain pattern in every burst of the stretch and the open threshold at the whole charge of a burst, the crossing pulse of the first burst still waits in queue 3 when the early pulses of the second burst reach the sums. The sum then crosses on a pulse of the second burst, whose start lies after the whole first burst, and the first burst joins no flash. Those pulses are older than the start, so the flag does not see them, and nor should it under its rule. The stretch therefore uses one-tick bursts.

The bad input is ``tests/cases/pulse_lost_bad_rtl.sh``, which writes a copy of the design with a broken flag and a sign-off configuration whose bench is the five runs, at the grade that its third argument names (120 by default). With ``stuck`` the flag never sets, and the three breach runs fail with ``pulse_lost 0, expected 1`` (``lost_idle`` also with ``a capture cleared pulse_lost``). With ``any`` the flag sets on any valid kept timestamp when a slot is open, and ``full_rate`` fails with ``pulse_lost 1, expected 0``. With ``stamp`` the kept timestamp's lowest bit is inverted, as in the mutant ``u_accumulator.lost_stamp[0] inverted`` that survived the 135 MHz configuration's mutant check in run R23. At 120 MHz all four breach runs fail on it; at 135 MHz only ``lost_odd_start`` does (``pulse_lost 0, expected 1``), and it passes on the design at both grades.

.. code-block:: sh

   tests/cases/pulse_lost_bad_rtl.sh stuck build/cases/pulse_lost_stuck
   signoff run build/cases/pulse_lost_stuck/pulse_lost_stuck.toml --only design,bench --out build/signoff/pulse_lost_stuck
   tests/cases/pulse_lost_bad_rtl.sh any build/cases/pulse_lost_any
   signoff run build/cases/pulse_lost_any/pulse_lost_any.toml --only design,bench --out build/signoff/pulse_lost_any
   tests/cases/pulse_lost_bad_rtl.sh stamp "" 135
   signoff run build/cases/pulse_lost_stamp_135/pulse_lost_stamp.toml --only design,bench --out build/signoff/pulse_lost_stamp_135

The run ``shape_tick`` was written for mutant 103 of the mutant check at both grades, ``u_segmenter.u_shape.g_candidate[2].g_entry[1].hit inverted``, which no run of either bench caught. The shape stage takes its charge input from ``eval_data.total[13:2]`` without the gate of ``counts``, and the merge holds its last pulse, so between pulses that input carries the charge of the last one. With the hit of entry 1 inverted for the tick candidate, every evaluation that takes the tick time loads this charge into entry 1 when T passes it and adds it otherwise. In the gap the shape sum then stays at 20 pe or more, except at the tick at which T passes entry 1. The valley flag is still set there, but B's first pulse makes a split crossing only if it directly follows that tick, and otherwise A and B stay one flash. The two gaps put that tick before B in at most one of the pairs.

The bad input is ``tests/cases/shape_hit_bad_rtl.sh``, which writes a copy of the shape stage with this mutant and a sign-off configuration whose bench is ``shape_tick +seed=13``, ``burst +seed=1``, ``period +seed=4`` and ``full_rate +seed=11``, at the grade that its third argument names. With ``none`` it keeps the design's shape stage. On the sources of commit c54b22c ``shape_tick`` fails on the mutant at both grades, and the other three runs pass:

- At 120 MHz the first pair splits and the second does not (``3 records read, 4 expected`` and ``flash_count 3, expected 4``). Record 2 holds both flashes of the second pair, and its word 0 is 00020888 against 00020845 (a length of 136 ticks instead of 69).
- At 135 MHz neither pair splits (``2 records read, 4 expected`` and ``flash_count 2, expected 4``).

With ``none`` all four runs pass at both grades. ``shape_tick`` took 0.59 s of simulation at 120 MHz and 0.49 s at 135 MHz. In the coverage check of the 120 MHz configuration on the same sources (``signoff run signoff/tugela_fb.toml --only design,coverage -v --out build/signoff/coverage_120``) all thirteen runs of the extra bench pass, ``shape_tick`` in 1.6 s, and the benches reach 99.17% of lines and 96.79% of branches. Sign-off's mutant check of the 135 MHz configuration on commit 8752dab (``signoff run signoff/tugela_fb_135.toml --only design,mutants``) then caught mutant 103 with ``shape_tick``, and catches 29 of 30 in the full draw and 20 of 20 in the control set with both benches, mutant 25 surviving as before. The 120 MHz configuration's mutant check on the same commit gives the same result.

.. code-block:: sh

   tests/cases/shape_hit_bad_rtl.sh hit "" 120
   signoff run build/cases/shape_hit_120/shape_hit.toml --only design,bench --out build/signoff/shape_hit_120
   tests/cases/shape_hit_bad_rtl.sh none "" 120
   signoff run build/cases/shape_none_120/shape_none.toml --only design,bench --out build/signoff/shape_none_120
   tests/cases/shape_hit_bad_rtl.sh hit "" 135
   signoff run build/cases/shape_hit_135/shape_hit.toml --only design,bench --out build/signoff/shape_hit_135
   tests/cases/shape_hit_bad_rtl.sh none "" 135
   signoff run build/cases/shape_none_135/shape_none.toml --only design,bench --out build/signoff/shape_none_135

Shape stage of release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 rebuilds the segmenter's shape stage for the 135 MHz grade with the registers and next-state functions
of release 2.1, so the locked testbench and model and the extra bench check it unchanged. On the sources of commit
711eed3 both configurations passed their lock, design and bench checks (``signoff run signoff/tugela_fb.toml --only
lock,design,bench`` and the same with ``signoff/tugela_fb_135.toml``), with ``beam_latency_idle_max`` at 7, and
``reset_check`` and ``random_start`` passed.

``make equiv-shape`` proves the new form against the form of revision 449910a by equivalence checking, through
the middle form ``tests/seg_shape_entry_sum.sv``, which sums the new entries and is otherwise line for line the
new source. The jobs are listed in the tools README. A shape entry saturates only after 64 pulses of 4095 pe on
one tick, which no run of either bench reaches, so the proof is the only check of the saturating branch of the
sum's ninth term. The bad input ``tests/cases/seg_shape_unsaturated.sv`` adds the whole charge there.
The proof fails on it in the step from the middle form, on a trace of 594 cycles that saturates an entry.

.. code-block:: sh

   make equiv-shape EQUIV_SHAPE_RTL=tests/cases/seg_shape_unsaturated.sv THREADS=4

Own sign-off checks
-------------------

Sign-off is the installed ``signoff`` command with its configuration in ``signoff/``. It does not trace scan
chains or simulate in four states, and it does not judge the insertion and skew targets, the crossing report, the
TopMetal2 rule or the starting utilization of the specification, so we check those with short scripts of our own. ``make signoff``
runs the command first and then every check below, even after a failure, and fails if any of them failed.
Each check can also be run alone by its make target.

Every check ends with a line that holds PASS or FAIL. A missing layout, netlist, parasitics file, chain
record, simulator or Python, an unparsed line or a crash ends in FAIL, never in a pass or a skip. Each check was
seen to fail once on the bad input given in its section, and the command there repeats that failure.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input
     - passes when
   * - ``scan_shift``
     - ``scripts/scan_shift.sh``, ``tests/scan_shift_tb.sv``
     - netlist of the final layout, chain record of the flow
     - each of the eight chains carries a random pattern with its recorded length, and every scan flop is in one
       chain
   * - ``reset_check``
     - ``tests/reset_check_tb.sv``
     - RTL, kit cell and SRAM models
     - no control output is unknown after both resets of minimum length
   * - ``random_start``
     - ``tb/tugela_fb_tb.sv``, ``tb/tugela_model.sv``
     - RTL, kit cell and SRAM models, random start states 1 to 8
     - the core resets run passes from every start, with no failed assertion
   * - ``delay_line_check``
     - ``tests/delay_line_tb.sv``
     - the accumulator's delay line alone, kit cell models, seeds 1 to 3
     - the line equals a shift register of ``DELAY_CYCLES`` stages in every cycle, through resets in mid-stream
   * - ``clock_report``
     - ``scripts/clock_report.tcl``
     - clock tree layout and final layout, slow and fast corners
     - insertion and skew meet the targets in every domain and between exchanging registers
   * - ``clock_slew``
     - ``scripts/clock_slew.tcl``
     - final layout with extracted parasitics, both corners, every mode of both grades
     - every pin of the clock network is at or under the constraints' clock-path limit
   * - ``crossing_report``
     - ``scripts/crossing_slack.tcl``, ``scripts/crossing_report.tcl``
     - final layout with extracted parasitics, both corners
     - every required group exists and no slack is negative, and it writes ``doc/crossing_report.rst``
   * - ``spare_report``
     - ``scripts/spare_report.tcl``
     - final layout
     - the layout holds spare cells, and every cell in rows that can hold a cluster lies within 175 um of one;
       it writes the spares' count by kind, taken and free, their area and their inventory
   * - ``topmetal2_check``
     - ``scripts/topmetal2_check.py``
     - final GDS
     - no shape lies on TopMetal2 or TopVia2
   * - ``utilization_report``
     - ``scripts/utilization_report.tcl``
     - layout after the scan swap and final layout
     - the starting utilization lies within 2 points of 52%
   * - ``path_report``
     - ``scripts/path_report.tcl``
     - final layout with extracted parasitics, both corners, both modes
     - it finds the worst setup paths of ``ref_clk`` at the slow corner, the worst hold paths at the fast corner
       and the worst gating checks of each mode at both corners
   * - ``gating_check``
     - ``scripts/gating_table.py``
     - workload activity of the sign-off run, final DEF, ``rtl/tugela_pkg.sv``
     - every clock gate has an activity entry and a group, and no gate is open in more cycles than the bound of
       its group
   * - ``reset_paths``
     - ``scripts/reset_paths.tcl``
     - netlist of the final layout, functional mode
     - no path from ``rst_n`` or ``cfg_rst_n``, through clear and set arcs, reaches the geometry SRAM's enable, write
       enable or address without a register between
   * - ``crossing_sources``
     - ``scripts/crossing_sources.tcl``
     - netlist of the final layout, functional mode
     - every ``ref_clk`` register that a ``smp_clk`` or ``rdo_clk`` flop reads is one of those loaded only at odd
       edges
   * - ``handoff_check``
     - ``topmetal2_check`` and ``scripts/handoff_*.tcl``, ``equiv-final`` of ``tools/``
     - every hand-off view in ``build/pnr/views``, the GDS and the final DEF
     - each view reads back into its tool and has the properties listed under Hand-off read-back

The checks share these make variables. Paths are relative to the repository.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``LAYOUT_DIR``
     - ``build/pnr``
     - folder of the flow's stages
   * - ``START_DEF``
     - ``$(LAYOUT_DIR)/2_scan_swap.def``
     - starting utilization
   * - ``CTS_DEF``
     - ``$(LAYOUT_DIR)/6_cts.def``
     - clock measurement after the tree
   * - ``FINAL_DEF``, ``FINAL_GDS``
     - ``def`` and ``gds`` of ``[files]`` in ``signoff/tugela_fb.toml``
     - the layout that sign-off reads
   * - ``SPEF_SLOW``, ``SPEF_FAST``
     - ``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef`` in ``build/signoff/tugela_fb/parasitics``
     - parasitics extracted by the sign-off run
   * - ``SCAN_NETLIST``, ``SCAN_CHAINS``
     - netlist written from ``FINAL_DEF``, ``$(LAYOUT_DIR)/scan_chains.txt``
     - scan shift
   * - ``CHECK_DIR``
     - ``build/checks``
     - logs and intermediate files

The timing scripts read each corner in an OpenROAD session of its own, because a generated clock's latency mixes
corners when several are loaded. They read the layout as DEF with the kit's LEF and Liberty files, the clocks
propagated and ``clock_tree_built`` set, so that the port budgets follow the tree as in sign-off.

Scan shift
^^^^^^^^^^

The netlist of the final layout is written from its DEF and simulated in Verilator with cell models that Yosys
builds from the kit's Liberty file. The SRAMs are empty boxes, which shifting never reads. The Liberty reader
leaves out the clock gate ``sg13g2_slgcp_1``, whose function is a state table, so ``scripts/models/sg13g2_slgcp_1.v``
models it: the
enable or the test enable passes a latch while the clock is low, and the gated clock is the clock AND that latch. The testbench holds
``test_mode``, ``scan_en``, ``rst_n`` and ``cfg_rst_n`` high, starts every flop from a random value, and clocks
``ref_clk`` at 25 MHz while it drives an independent random bit into each ``scan_in`` every cycle.

For each chain it then tries every delay up to twice the longest chain and keeps those at which the last 256 bits
of ``scan_out`` equal the bits sent that many cycles before. A chain passes when exactly one delay matches and it
equals the length in the flow's chain record. The record must hold eight chains and nothing unparsed, and the
lengths must add up to the scan flops in the netlist, so every flop sits in exactly one chain. A lockup latch adds
half a cycle and no stage, so it does not count in the length.

A broken link matches no delay, and a link to another chain carries that chain's pattern, so both fail. The order
of flops inside a chain is not seen at the ports. A gated flop shifts only if its gate is open for every shift
edge, so a gate that ``scan_en`` does not open breaks its chain the same way. The check prints the number of
gates in the netlist.

The bad inputs are small netlists with the block's ports. In ``tests/cases/scan_small_swapped.v`` chains 2 and 3
exchange their last links, and in ``tests/cases/scan_small_gate_shut.v`` the gate in chain 5 has its test enable
tied low. ``tests/cases/scan_small.v`` is the same netlist correctly stitched, with a lockup latch in chain 7 and
two flops of chain 5 behind a gate whose enable is low and whose test enable is ``scan_en``, and
``tests/cases/scan_small_chains.txt`` is its record. The first fails chains 2 and 3, the second chain 5.

.. code-block:: sh

   make scan_shift SCAN_NETLIST=tests/cases/scan_small_swapped.v SCAN_CHAINS=tests/cases/scan_small_chains.txt
   make scan_shift SCAN_NETLIST=tests/cases/scan_small_gate_shut.v SCAN_CHAINS=tests/cases/scan_small_chains.txt

Four-state reset check
^^^^^^^^^^^^^^^^^^^^^^

``tests/reset_check_tb.sv`` runs the RTL top in the simulator in four states, with the kit's models of the cells
that the RTL instantiates and of the SRAMs. Both resets are low from time zero with both clocks running, and are
released at their minimum lengths from the specification, 16 ``ref_clk`` cycles and 4 ``cfg_clk`` cycles. Every
input is held at a known value and no traffic is sent.

From the release of the later reset, the testbench samples the outputs at every falling edge of ``ref_clk`` for
600 cycles (100 ``cfg_clk`` cycles) and counts the samples in which an output is X or Z. It watches ``pl0_ready``
to ``pl3_ready``, ``pl_sync``, ``trig_beam``, ``trig_singlet``, ``rd_valid``, ``rd_last``, ``ring_out``,
``scan_out`` and the forwarded clocks ``fe_smp_clk``, ``trig_clk`` and ``rdo_fwd_clk``. ``rd_data`` counts only
while ``rd_valid`` is not low. Any unknown sample fails the run through ``$error``.

The simulator's command line is the make variable ``FOUR_STATE_SIM``, which ``tools/`` sets. The check fails
when the variable is empty or the simulator is missing.

The fault switch is a reset length of zero, which leaves that reset high from the start. The plusargs are kept in
``tests/cases``. Without the core reset, the ready, trigger and readout outputs stay unknown, and without the ring
reset ``ring_out`` does.

.. code-block:: sh

   make reset_check RESET_CHECK_CASE=tests/cases/reset_without_core_reset.args
   make reset_check RESET_CHECK_CASE=tests/cases/reset_without_ring_reset.args

Random-start run
^^^^^^^^^^^^^^^^

``random_start`` runs the testbench's core resets run (``+test=core_resets +seed=8``) in the simulator with the
block started from a random state, once for each start in ``RANDOM_START_STARTS`` (1 to 8), with the models of
the reset check. The bench is four-state and the block two-state, so every flop of the block starts at 0 or 1.
A start fails when the simulator exits non-zero, which a failed assertion of the RTL or the bench causes, or when
the log lacks ``BENCH PASS``. The simulator's command line is the make variable ``RANDOM_START_SIM``, which
``tools/`` sets and which takes the start number. The eight starts take about 70 s.

The bad input is ``tests/cases/random_start_judge_first_reset.args``, which judges the outputs from the eighth to the
24th edge of the bench's first reset, before the simulator has seen that reset act in the divided domains. Starts 6, 7
and 8 then fail with a trigger high in reset.

.. code-block:: sh

   make random_start RANDOM_START_CASE=tests/cases/random_start_judge_first_reset.args

Delay line check
^^^^^^^^^^^^^^^^

The accumulator's delay line is built from ``DELAY_CYCLES`` - 1 gated rows, written in turn by a pointer, and an
ungated output register that takes the row being overwritten. Everything timed to the line's length depends on
its delay being exactly the ``DELAY_CYCLES`` stages of a shift register, and a line one stage longer or shorter
passes most bench runs. ``tests/delay_line_tb.sv`` therefore runs the line alone, at ``DELAY_CYCLES`` (78 at 48 channels) and the
accumulator's widths of 6 control and 47 data bits, beside a shift register of ``DELAY_CYCLES`` stages written in
the testbench, in the four-state simulator with the kit's model of the clock gate cell.

Data changes every cycle. The share of words with a control bit set is drawn every 500 cycles from 0, 10, 50, 90
and 100%. The reset falls between edges every 30 to 400 cycles, and is held either for a fraction of a cycle
without an edge or for 1 to 4 edges, and released in mid-cycle. At every falling clock edge the control bits must
equal those of the shift register, unknown values included. The data bits must be equal whenever a control bit
is set, and in every cycle once ``DELAY_CYCLES`` edges have passed since the last reset. Before that a word with no
control bit may still hold data from before the reset, which neither line resets. A run of 40,000 cycles passes only
with no mismatch, more than 20,000 data words compared and more than 10 resets. ``delay_line_check`` runs seeds 1
to 3 (``DELAY_LINE_SEEDS``) in about 2 s, and its command line is ``DELAY_LINE_SIM`` from ``tools/``.

The bad input is ``tests/cases/delay_line_short.args``, which builds the line one stage short, 77 stages at 48
channels. Every seed then fails on its first words.

.. code-block:: sh

   make delay_line_check DELAY_LINE_CASE=tests/cases/delay_line_short.args

Clock measurement
^^^^^^^^^^^^^^^^^

``clock_report`` runs four times: on the clock tree layout with parasitics estimated from placement, and on the
final layout with the parasitics of the sign-off run, each at the slow and the fast corner. The global on-chip
variation derates are set to one, since sign-off's slack already holds them.

For each domain the sinks are every register and SRAM clock pin of that clock, and for each forwarded clock its
own output port. The divider flops drive the divided clocks, so they count as their sources and not as sinks of
``ref_clk``. A sink's insertion delay is its clock arrival less the arrival at the block's clock pin
(``ref_clk`` for the reference family, ``cfg_clk`` for the ring). The table gives the minimum, maximum and mean
insertion and the skew, which is the maximum less the minimum.

Exchanging registers are found from the timing paths between ``ref_clk`` and ``smp_clk`` or ``rdo_clk``, in both
directions. Each capturing clock pin is paired with every launching register clock pin in its fan-in, and the
difference of their insertion delays is the skew of that pair. The forwarded clocks clock no register, so they
have no exchanging pairs.

The clock pins behind each clock gate are found from the gate's output through the tree. The domain table gives
how many sinks of each domain are gated, and every exchanging pair in which either register is gated is listed
apart, with both registers, the gate of each, both insertion delays and their difference. These pairs are judged
with all the others against the 0.6 ns limit.

On the clock tree layout the check reads the DEF without the routing layers that the flow sets, so the placement
estimate takes the platform's single clock wire value, about a third more capacitance a micron than the flow's own
layer estimate. It reads each tree 0.3 to 0.5 ns later than the flow and than the routed layout (R16: 3.20 against
2.81 and 2.77 ns mean for ``ref_clk``), and long tree wires later still. Insertion is therefore judged only on the
final layout, while skew is held to its limit on both. In R14 this estimate failed release 2.0 at 0.603 ns on the
pairs between ``ref_clk`` and ``rdo_clk``, and in R16 it reads 0.512 ns there.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - corners
   * - mean insertion, ``ref_clk``
     - 2.7 ns, within 0.3 ns
     - slow
   * - mean insertion, ``smp_clk``, ``rdo_clk``, ``fe_smp_clk``, ``trig_clk``, ``rdo_fwd_clk``
     - 3.2 ns, within 0.3 ns
     - slow
   * - skew in each domain
     - 0.6 ns
     - slow and fast
   * - skew of each exchanging pair, ``ref_clk`` with ``smp_clk`` and with ``rdo_clk``
     - 0.6 ns
     - slow and fast
   * - mean derated read offset of each queue clock pin
     - 0.08 to 0.25 ns
     - slow
   * - mean derated read offset of each histogram port A clock pin
     - 0.08 to 0.35 ns
     - slow
   * - read offset of the same pins
     - 0.03 to 0.25 ns
     - fast

The insertion targets match the front-end's tree, so a difference of the mean from the target is skew between the
block and the front-end. We allow half of the 0.6 ns skew limit on the mean, so that a sink of the block and one
of the front-end on trees centred on their targets stay within the limit of each other. ``cfg_clk`` is reported
with no insertion target.

Insertion is judged only with extracted parasitics. On one development layout the mean of ``ref_clk`` read
3.33 ns after the tree with estimated parasitics and 2.85 ns after routing with extracted ones, so the estimate
would fail a tree that meets its target. After the tree the table gives the target in parentheses, and skew is
judged there as everywhere. The final layout's run fails without its parasitics file.

The clock pins of the four queues and of port A of both histogram banks lead the flops that capture their reads
by a planned offset (back-end flow notes, section Read offsets). For each pin the check finds the capture flops in
the fan-out of the macro's read data pins and gives the pin's insertion, the flops' mean insertion and the offset,
which is that mean less the pin's insertion. The derated offset is what sign-off's setup keeps of it. For each
flop it takes off 5% of the flop's branch and 5% of the pin's branch, both counted from the output of the last
buffer that the two share, because the constraints' derates apply there and the common part is credited back.
The mean over the flops is judged, and the least, that of the flop that arrives first, is listed beside it.

The slow corner judges the derated offset. Its floor of 0.08 ns covers the 0.055 ns by which the histogram reads
missed on the routed layout of release 2.1 under the 135 MHz constraints, and the ceiling of 0.25 ns keeps the
queue pins' exchanging pairs (0.353 ns widest on that layout) within the 0.6 ns limit. The banks exchange with no
divided clock, and the tree stage aims their earliest capture flop at 0.2 ns, so their mean may lie up to 0.1 ns
later and their ceiling is 0.35 ns. The fast corner's tree is a
little under half as slow, so there the plain offset is judged, from 0.03 ns. The widest exchanging pair at each
pin is listed beside it.

The bad input is ``tests/cases/clock_late_sample.sdc``, the functional constraints with a derate of 30 on the
sample clock's mux, which delays ``smp_clk`` by about 14 ns. Its exchanging pairs with ``ref_clk`` then miss the
skew limit after the tree, and its insertion misses the target as well on the final layout. The make variable
``CLOCK_SDC`` gives the constraints that the measurement reads.

.. code-block:: sh

   make clock_cts_slow CLOCK_SDC=tests/cases/clock_late_sample.sdc

The bad input of the read offsets is ``tests/cases/clock_offset_late.sdc``, the 135 MHz functional constraints with
a derate of 4 on the buffers that lead the six pins. Every pin then comes 0.15 to 0.35 ns after its capture flops
and fails, at the tree stage as on the final layout.

.. code-block:: sh

   make clock_cts_slow CLOCK_SDC=tests/cases/clock_offset_late.sdc

Crossing report
^^^^^^^^^^^^^^^

``crossing_report`` times the final layout with the parasitics of the sign-off run in functional mode, one
session a corner, and writes the worst setup and hold slack of every path group between ``ref_clk`` and
``smp_clk``, ``rdo_clk``, ``fe_smp_clk``, ``trig_clk`` and ``rdo_fwd_clk``, in both directions, to
``doc/crossing_report.rst``. That file is generated and says so in its first line. The four groups between
``ref_clk`` and ``smp_clk`` or ``rdo_clk`` are required at both corners. The forwarded clocks time only the
ports, so their groups with ``ref_clk`` are listed and may be empty. The check fails on a missing parasitics file,
a missing required group or a negative slack.

The report also lists every ``set_multicycle_path`` of the constraints with the comment right above it. That
comment must name the RTL enable as ``enable u_unit.name``, where ``name`` is declared as a signal in the RTL, or
the check fails.

The bad inputs are two constraint files. ``tests/cases/crossing_false_path.sdc`` cuts the readout crossings, so
the groups between ``ref_clk`` and ``rdo_clk`` go missing. ``tests/cases/crossing_multicycle.sdc`` holds a
multicycle path whose comment names no enable.

.. code-block:: sh

   make crossing_report CROSSING_SDC=tests/cases/crossing_false_path.sdc CROSSING_REPORT=build/checks/crossing.rst
   make crossing_report CROSSING_SDC_FILES=tests/cases/crossing_multicycle.sdc CROSSING_REPORT=build/checks/crossing.rst

Reset paths and crossing sources
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both checks read a netlist with the kit's slow Liberty files and the functional constraints in the static timer,
without parasitics. CI runs them on the placed netlist, and ``make signoff`` on the final one
(``STRUCTURE_NETLIST``).

``reset_paths`` lets the timer follow the flops' clear and set arcs and gives both reset ports an input delay on
``ref_clk``, so that any path from a reset into an SRAM's control pins is a timed path. It fails if one reaches the
enable, write enable, read enable or address of the geometry SRAM, whose contents a reset must keep. It also lists
the other seven SRAMs, whose contents a reset discards, and fails if no reset path reaches any of them, since the
search would then not follow the clear arcs. On the final netlist the queues' and the banks' control pins are
reached and the geometry SRAM's are not.

``crossing_sources`` lists the start register of every path from ``ref_clk`` into ``smp_clk`` and ``rdo_clk``,
leaving out and counting the paths into scan data and scan enable pins, which only shift mode reads.
It passes when each is ``room`` of a queue, the histogram's ``link_hold``, a trigger's ``events_seen`` or the
record FIFO's ``committed_seen``, which are loaded only at the edges that end even cycles and which assertions
in the RTL hold still across every sample edge, or the reference reset's synchronizer where it feeds the sample
and readout reset synchronizers, which is released while the dividers are stopped. The assertions sample at
falling edges of ``ref_clk``, because the simulator of the bench sampled some registers after their update at a
rising edge and flagged a register that had not changed.

The bad inputs are netlists. ``tests/cases/reset_paths_bad.sh`` moves the bridge's geometry access words back
onto the reference reset, and ``reset_paths`` then finds 8 of the 9 control pins reached.
``tests/cases/crossing_sources_bad.sh`` makes every reader of ``link_hold`` read ``busy``, and
``crossing_sources`` then flags ``u_histogram.busy``. Both checks also fail on the netlist of the previous
release's RTL, which had both defects.

.. code-block:: sh

   tests/cases/reset_paths_bad.sh build/syn/tugela_fb.v build/cases/reset_paths_bad.v
   make reset_paths STRUCTURE_NETLIST=build/cases/reset_paths_bad.v
   tests/cases/crossing_sources_bad.sh build/syn/tugela_fb.v build/cases/crossing_sources_bad.v
   make crossing_sources STRUCTURE_NETLIST=build/cases/crossing_sources_bad.v

Clock-path slew
^^^^^^^^^^^^^^^

From release 2.1 the constraints of both modes and grades limit the transition on clock paths to 0.3 ns
(``set_max_transition -clock_path``) and on data nets to the grade's data limit. Sign-off's electrical check holds
the data limit but lists no clock pin against the clock-path limit. With that limit set to 0.1 ns it still lists
only data pins, while ``u_accumulator.u_s1_gate.u_cell/GCLK`` reads 0.13 ns. ``clock_slew`` therefore measures the
clock pins itself on the final layout, with the parasitics of the sign-off run, under each of the four constraint
files of both modes and grades at the slow and the fast corner.

The limit of each clock is the one that the constraints set as they are read, and the check fails if they set
none. The pins are those of the timer's clock network: the tree's buffers, the clock gates' CLK and GCLK, the test
muxes, every register and SRAM clock pin and the forwarded clock ports. The network stops at the divider flops, so
the path from each divider's output to the mux where its generated clock is defined is added from the fan-in of
that pin. A pin's slew is the worse of rise and fall, and it must be at or under the lowest limit of its clocks.
The check also fails on a clock with a limit and no pins, on a register clock pin off the network, on a loaded
clock net without parasitics and on an input that cannot be read. It prints the pins by kind, the worst pin of each
clock and the ten worst pins. The eight runs take about nine minutes on one layout.

The bad inputs are ``tests/cases/clock_slew_tight.sdc``, the functional constraints with the clock-path limit at
0.1 ns, and ``tests/cases/clock_slew_no_limit.sdc``, which defines the clocks and sets no limit. On the base of
R19 the first fails with 3,453 pins over at the slow corner and 14 at the fast corner, and the second fails at
both corners for want of a limit. The make variable ``CLOCK_SLEW_SDCS`` lists the constraint files that the
check reads.

.. code-block:: sh

   make clock_slew CLOCK_SLEW_SDCS=tests/cases/clock_slew_tight.sdc CHECK_DIR=build/checks/bad
   make clock_slew CLOCK_SLEW_SDCS=tests/cases/clock_slew_no_limit.sdc CHECK_DIR=build/checks/bad

Release 2.1 went out without this check. Measured afterwards on the layouts of R19, every clock pin is within the
limit in both modes of both grades, on the base and on the ECO of release 2.1.1 alike. The worst pin is the input
of the readout tree's root buffer (``clkbuf_0_rdo_clk_free22881/A``), which leaves 0.011 ns to the limit at the
slow corner, and the input of the reference tree's root buffer follows at 0.282 ns. Slew does not depend on the
period, so both grades read the same. In shift mode the readout tree carries ``ref_clk``.

On a real layout the check first failed in run R25 (commit e910515), at 0.303 ns on the input of the reference
tree's root buffer at the slow corner, with the readout and ring roots at 0.295 and 0.289 ns. Each was driven by a
trunk delay buffer over a long wire, which the flow's own extraction reads 1.25 times lower. The ECO stage now
resizes such drivers (flow notes, section ECO), and on the release layout of R26 the worst pin reads 0.246 ns at
the slow corner and 0.168 ns at the fast corner, at the same root input.

.. list-table::
   :header-rows: 1

   * - mode
     - clock pins
     - worst, slow corner
     - worst, fast corner
   * - func, 120 and 135 MHz
     - 17,787
     - 0.289 ns (``rdo_clk``)
     - 0.136 ns (``rdo_clk``)
   * - shift, 120 and 135 MHz
     - 17,781
     - 0.289 ns (``ref_clk``)
     - 0.136 ns (``ref_clk``)

Spare cells
^^^^^^^^^^^

``spare_report`` reads the final layout, takes every cell named ``spare_ROW_COLUMN_*`` as a spare of that
cluster, and counts the spares by kind as taken, free or tie. A gate is taken once its output drives a net, a
flop once its data input leaves its cluster's tie. It measures from every other cell to the nearest cluster
centre and fails if a cell lies further than 175 um away, apart from the cells in rows narrower than a cluster,
which it reports. It writes the inventory (instance, cell, place and state) to ``build/checks/spare_inventory.txt``.
It fails on a layout without spares, which the layout after the scan swap is:

.. code-block:: sh

   make spare_report FINAL_DEF=build/pnr/2_scan_swap.def CHECK_DIR=build/checks/bad

ECO checks
^^^^^^^^^^

``make signoff`` runs the checks of the table again on the layout of the metal-only ECO, after the ECO's own
sign-off configuration, in the patched copy of the sources (``build/eco/src``), so that ``reset_check``,
``random_start`` and ``delay_line_check`` take the patched RTL. Every layout and result path there is given from
the project's root. The ECO's scan shift uses the base's chain record, since a taken spare flop keeps its place
in its chain. ``eco_check`` runs before the ECO's sign-off: it compares the final netlist with the patched
synthesis on random words, register by register, and the stage's clock moves with the ``except`` list of
``signoff/tugela_fb_eco.toml``. It was seen to fail with one name dropped from that list and on a layout whose
cone had matched a gate that repair had changed (flow notes, section Metal-only ECO).

TopMetal2 and utilization
^^^^^^^^^^^^^^^^^^^^^^^^^

TopMetal2 belongs to the chip. ``make signoff`` runs ``topmetal2_check`` through the hand-off read-back below.
It reads the final GDS with KLayout and counts the shapes of the
whole hierarchy on layer 134 in every datatype (TopMetal2) and on layer 133 (TopVia2). Any such shape fails. The
layout must also hold TopMetal1 shapes (layer 126), which shows that the layer numbers match the stream.

``tests/cases/topmetal2_fault.py`` writes a copy of a GDS with one 10 um square of TopMetal2 in its top cell:

.. code-block:: sh

   CHECK_GDS=build/pnr/tugela_fb.gds FAULT_GDS=build/checks/fault.gds $PYTHON_EXE tests/cases/topmetal2_fault.py
   make topmetal2_check FINAL_GDS=build/checks/fault.gds

``utilization_report`` divides the area of the cells and macros by the area of the L core, fill and decap cells
aside. The rows give the core's bounding box, and the notch is the die's bounding box less the die polygon,
because the core keeps the same margin all round. The starting layout is the one after the scan swap, whose
cells are those that the placer sees, as in the floorplan's own sizing. It must lie within 2 points of the 52% for
which the outline was sized, the change that a few percent of logic makes.
The final layout's figure is reported against it. A layout that has been placed and repaired is already outside
that band, so giving it as the starting layout shows the check failing:

.. code-block:: sh

   make utilization_report START_DEF=build/pnr/5_place.def

Worst paths
^^^^^^^^^^^

``path_report`` lists the five worst setup paths of the ``ref_clk`` group at the slow corner and the five worst
hold paths over every clock's group at the fast corner, from the final layout with the parasitics of the sign-off
run. Each line gives the start and end pins, the clocks, the slack, the arrival at the start pin (clock insertion
and clock to output), the data delay, the required time, the number of cell stages and of buffers among them, and
the largest stage. Recovery and removal lie in the asynchronous group, which sign-off's own timing reports cover.
The report times the standard cells with the flow platform's Liberty, as sign-off does, and names that file in
each heading (Back-end flow, section Worst-path report). The other timing checks of these notes keep the kit's
Liberty.

The worst path of each clock's group follows, in both modes, setup at the slow corner and hold at the fast one,
so that each can be set beside sign-off's figure for that group. A forwarded clock that captures nothing is
listed as having no path. Run on the layout and parasitics of R11, the report read the slack of every end that it
lists within 1 ps of sign-off's timing of that run, in both modes.

It then lists the worst clock-gating checks, the setup and the hold of each gate's enable against the gate's
rising clock edge, with the worst five of each clock's group, in the functional and the shift mode at both
corners. A design with clock gates and no gating path in a mode fails. The run records quote these lines. A
missing parasitics file or a corner with no path fails, and so do the functional constraints with a false path
to every gate's enable (``tests/cases/gating_checks_cut.sdc``, which ``PATH_SDC`` names in place of each mode's
constraints):

.. code-block:: sh

   make path_report SPEF_FAST=build/none.spef
   make path_report PATH_MODES=func PATH_SDC=tests/cases/gating_checks_cut.sdc

Gate open fractions
^^^^^^^^^^^^^^^^^^^

``gating_check`` reads the static probability of the GATE pin of every clock gate of the final layout from the
activity of sign-off's workload run (``activity/activity.tcl`` in the sign-off output, the file that ``make
power_table`` reads), which is the share of the run in which the gate's enable is 1. It compares each gate with
the bound of its group from the specification (section Power), computed from the package and from ungated
registers and ports of the same run. A gate passes within 0.1 % of its bound, which covers the six digits of the
activity file, since several enables equal their load condition exactly. The check fails when a gate lies over
its bound, when a gate has no activity entry or matches no group, when a register or port that a bound needs is
missing, or when the number of row or entry gates differs from ``DELAY_CYCLES`` - 1 and the slots times
``CHANNELS`` of the package. It writes its table to ``build/checks/gating_table.rst``, and ``make power_table``
adds the same table to the power tables. ``POWER_PACKAGE`` names the package and ``GATING_RUN`` the sign-off
output, by default ``rtl/tugela_pkg.sv`` and that of ``make signoff``.

On the layout and workload of run R11 (release 1.1, 32 channels, read with the package of commit f3ac32b) all 160
gates pass. The largest fraction of each group and its bound:

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - largest open fraction
     - its bound
   * - delay line rows
     - 47
     - 0.022083 (row 0)
     - 0.022094
   * - slot channel entries
     - 64
     - 0.001048
     - 0.031389
   * - slot sums and entry read
     - 6
     - 0.027827
     - 0.029904
   * - pipeline stages 1 to 6 and geometry word
     - 7
     - 0.030043
     - 0.030043
   * - singlet stages
     - 3
     - 0.000139
     - 0.000139
   * - record writer
     - 2
     - 0.004433
     - 0.004433
   * - ring bridge (configuration, geometry, read word, snapshot)
     - 4
     - 0.000294, 0.000277, 0.000277, 0.027731
     - 0.000294, 0.000277, 0.000277, 0.027731
   * - ring chain (shadow, request, status copy, read copy)
     - 4
     - 0.000883, 0.000831, 0.166323, 0
     - 0.001766, 0.001766, 0.166377, 0.001662
   * - parameterizer
     - 23
     - 0.091428 (divider step)
     - 0.271443

Slot 1 was never used on that workload, so its gates show 0. The delay line, the pipeline, the writer and the
ring bridge lie on their bounds, because their enables are exactly the events that the bounds count. The entry
and parameterizer bounds are loose, so an entry or parameterizer gate that opens a few cycles too often passes,
while one stuck at 1 fails.

The bad inputs are copies of the sign-off output written by scripts in ``tests/cases``:
``activity_gate_open.sh`` holds the enable of the ring bridge's geometry request gate at 1, one of the enables
that a stuck-at-1 fault leaves unseen at the ports, and ``activity_gate_missing.sh`` leaves out the activity of
the divider's divisor gate. Both failed on the R11 data, the first with ``over its bound:
u_ring.u_bridge.u_geometry_gate.u_cell: open 1.000000 of the cycles, bound 0.000277`` and ``GATING CHECK FAIL:
gates over their bound: 1``, the second with ``GATING CHECK FAIL: no activity for
u_parameterizer.u_divider.u_divisor_gate.u_cell.GATE``. The same layout read with the 48-channel package of the
64-stage line failed on 47 row gates against 63, and the current package asks for 65.

.. code-block:: sh

   tests/cases/activity_gate_open.sh build/signoff/tugela_fb build/checks/gate_open
   make gating_check GATING_RUN=build/checks/gate_open
   tests/cases/activity_gate_missing.sh build/signoff/tugela_fb build/checks/gate_missing
   make gating_check GATING_RUN=build/checks/gate_missing

The check has not yet run on a 48-channel sign-off build.

Hand-off read-back
^^^^^^^^^^^^^^^^^^

``handoff_check`` reads every view that ``make handoff`` wrote back into a tool, runs each read-back even after
one has failed, and fails if any did. Each read-back is a make target of its own, and its log is kept in
``build/checks/handoff``. The Liberty views and constraints are read for both speed grades, and the two lists
that those read-backs take must name every grade, corner and mode that ``make views`` writes, or they fail. Each
view has a make variable of its own, by default the file in ``build/pnr/views``: ``HANDOFF_LEF``,
``HANDOFF_LIB_SLOW`` and ``HANDOFF_LIB_FAST`` with ``HANDOFF_LIB_SLOW_135`` and ``HANDOFF_LIB_FAST_135``,
``HANDOFF_SPEF_SLOW``, ``HANDOFF_SPEF_FAST``, ``HANDOFF_SDC_FUNC`` and ``HANDOFF_SDC_SHIFT`` with
``HANDOFF_SDC_FUNC_135`` and ``HANDOFF_SDC_SHIFT_135``, and ``HANDOFF_NETLIST``.

.. list-table::
   :header-rows: 1

   * - target
     - read by
     - passes when
   * - ``topmetal2_check``
     - KLayout, the merged GDS
     - no shape lies on TopMetal2 or TopVia2
   * - ``handoff_lef``
     - OpenROAD ``read_lef`` after the technology LEF
     - the macro has the outline of the final DEF and a pin for each of its ports, every signal pin lies on the
       layer and the stretch of edge of the pin plan in ``flow/config.tcl``, the supply pins lie on TopMetal1 only,
       Metal1 to TopMetal1 all carry obstructions and TopMetal2 is obstructed only over the notch
   * - ``handoff_liberty``
     - OpenSTA ``read_liberty``, each corner of each grade
     - every port of the final DEF is a pin with its direction, the clock inputs and forwarded clocks are clock
       pins, every other input has setup and hold against a clock pin and every output a clock-to-output arc,
       the pulse-link figures agree with the grade's front-end model (below), and the largest ``max_transition``
       is the grade's data-net transition limit
   * - ``handoff_spef``
     - OpenROAD ``read_spef`` on the final DEF, each corner
     - every driver of a loaded net is annotated in full
   * - ``handoff_sdc``
     - OpenROAD ``read_sdc`` on the hand-off netlist, each mode of each grade
     - no command of the file reads another file, nothing is sourced while it is read, it loads without a warning
       or an error, it defines a clock, and it holds the values of the grade's file (``constraints/grade_120.sdc``
       or ``grade_135.sdc``): the data-net transition limit, and in functional mode also the periods of the
       reference clock and of the divided and forwarded clocks, every setup uncertainty and the reset bound
   * - ``equiv-final``
     - the equivalence tool (``tools/``)
     - the hand-off netlist is proved equal to the synthesized netlist, which is proved equal to the RTL

The Liberty read-back takes the classes of ports from the written functional constraints of the same grade. The
ports that case analysis holds (``test_mode``, ``scan_en``) must have no arc. The resets, whose hold check the
constraints cut with ``set_false_path -hold``, carry only their setup bound. The forwarded clocks are clock pins
without arcs, because write_timing_model gives no arc to a generated clock on an output, so their insertion
delays come from the front-end model.

The block's view relates the pulse links to the ``ref_clk`` pin, and the front-end model relates them to the
``fe_smp_clk`` pin, which the clock reaches between its earliest and latest insertion. A Liberty arc cannot hold
the credit for the common part of the two clock paths, so the two agree only up to that credit. The check moves
each figure of the view (setup and hold at no input slew, the early and late clock-to-output at the 10 fF load)
by the earliest and by the latest insertion of the model and requires the model's figure to lie between the two,
within 1 ps of rounding. On the build of commit c8307a0 the model stood 0.014 to 0.274 ns above the lower bound
at the slow corner and 0.006 to 0.124 ns at the fast corner, within insertion spreads of 0.339 and 0.156 ns, at
both grades alike.

Note that the arcs and the front-end figures do not depend on the period, so the views of the two grades differ
in their transition limits and the slew index of their tables, and the pulse-link comparison alone would pass a
view of the other grade. The transition limit is what tells them apart (0.8 ns at 120 MHz, 0.7 ns at 135 MHz).

The bad inputs are written from the views by scripts in ``tests/cases``: an abstract with ``pl0_valid`` moved
from the notch to the top edge, a slow Liberty view without the hold arc of ``rd_ready``, a slow SPEF without
its first net (``cfg_clk``), and a netlist with one AND gate made an OR gate. ``tests/cases/sdc_sources.sdc``
sources the sign-off helper. ``tests/cases/handoff_grade_swapped.args`` points the 135 MHz slow Liberty view and
both 135 MHz constraint files at the views of the 120 MHz grade. Each command below failed on its case, the
missing view with ``cannot read`` and the extra grade in ``VIEW_GRADES`` on the lists of views.

.. code-block:: sh

   tests/cases/lef_pin_moved.sh build/pnr/views/tugela_fb.lef build/checks/pin_moved.lef
   make handoff_lef HANDOFF_LEF=build/checks/pin_moved.lef
   tests/cases/lib_arc_removed.sh build/pnr/views/tugela_fb_slow_135.lib build/checks/arc_removed_135.lib
   make handoff_liberty HANDOFF_LIB_SLOW_135=build/checks/arc_removed_135.lib
   make handoff_liberty handoff_sdc -k $(cat tests/cases/handoff_grade_swapped.args)
   make handoff_liberty HANDOFF_LIB_FAST_135=build/checks/missing_fast_135.lib
   make handoff_sdc VIEW_GRADES="120 135 150"
   tests/cases/spef_net_removed.sh build/pnr/views/tugela_fb_slow.spef build/checks/net_removed.spef
   make handoff_spef HANDOFF_SPEF_SLOW=build/checks/net_removed.spef
   make handoff_sdc HANDOFF_SDC_FUNC=tests/cases/sdc_sources.sdc
   tests/cases/netlist_gate_swapped.sh build/pnr/views/tugela_fb.v build/checks/gate_swapped.v
   make equiv-final EQUIV_FINAL_NETLIST=build/checks/gate_swapped.v EQUIV_FINAL_DIR=build/checks/equiv_fault

On the routed layout of commit c8307a0, with the views of both grades, ``handoff_lef``, ``handoff_liberty``,
``handoff_spef`` and ``handoff_sdc`` passed in 77 s together. ``topmetal2_check`` and ``equiv-final`` were not run
on that layout. Before the second grade was added, ``handoff_check`` passed in 54 s with the equivalence stamp
current, and the final netlist's proof took 39 s with the check against the RTL run again.
