Tugela-FB specification
=======================

Tugela-FB is the flash builder and prompt-fraction discriminator of the photon-detection readout ASIC of a liquid-argon detector, whose channel front-end has 48 channels. It takes the pulse records of the front-end, builds optical flashes from them, and sends one record per flash on the readout link. Two prompt triggers leave on the side, a beam trigger for charge inside the beam gate and a singlet-rich trigger for flashes with a high prompt fraction. The block is one flat design in IHP SG13G2 with eight SRAMs and about 45,000 cells, timed at 120 MHz at the slow corner (1.08 V, 125 C) and for hold at the fast corner. From release 3.0 the same layout is also signed off at a 135 MHz speed grade (chapter Clocks, Speed grades). The RTL top and the sign-off level are both called ``tugela_fb``.

This build has ``CHANNELS`` = 48, 12 on each link, and serves every channel of the front-end. Releases 1.0 and 1.1 were built with 32 channels and stay buildable from their commits (94501f5 and f3ac32b). The interface note gives the channels of each link, what becomes of a record of any other channel, and the numbering that the front-end must use (Tugela-FB interface, Channel groups).

The unit chapters give each unit's rules in full, and the interface note gives what is seen at the ports and registers. Where a figure appears both here and in a unit chapter, the unit chapter governs.

Data flow
---------

Pulses arrive on four links at the sample rate of 60 MHz, one link per channel group. Each link writes a pulse queue, and the merge takes one pulse a cycle at 120 MHz from the four queue heads. The merged stream therefore carries half the links' combined peak rate, and the queues absorb bursts.

Each merged pulse updates the histogram, which keeps total charge, prompt charge and hit multiplicity per sample tick over an 8.5 us window, and updates the running window sums. The segmenter sees every pulse after the histogram and decides when a flash opens, splits and closes. The pulse then passes a delay line into the accumulator, which adds it to the flash whose interval holds its timestamp. A finished flash is written to the record FIFO, and the parameterizer computes its centroid, widths and prompt fraction at 30 MHz before the readout link sends it.

The merge never waits for an absent queue. It takes the oldest head that is present, so the merged stream is in timestamp order except where one queue lags behind the others. The disorder that this allows is bounded below (see Budgets), and the flash interval starts a few ticks before its opening pulse to absorb it.

Units and clocks
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
     - main state
   * - ingest (x4)
     - smp
     - link input register, ready, record checks
     - 66-bit register per link
   * - queue (x4)
     - ref
     - pulse queue with write and read slots, head buffer
     - 1P 512x64 SRAM, 2-entry head buffer
   * - merge
     - ref
     - oldest head present, one pulse a cycle, future pulses dropped
     - time base ``now``
   * - histogram
     - ref
     - bin update, expiry, clear, window sums, late pulses
     - two 2P 512x32 SRAMs
   * - segmenter
     - ref
     - flash open, split, close and dump, beam mark and beam sum
     - shape sum, peak, two flash slots
   * - accumulator
     - ref
     - delay line, gain, four multiply-accumulates, channel vectors, singlet decision
     - 1P 64x64 geometry SRAM, two slots of ``CHANNELS`` charges
   * - record FIFO
     - ref write, rdo read
     - 16 flash records
     - 2P 512x32 SRAM
   * - parameterizer
     - rdo
     - centroid, width, prompt fraction
     - one iterative divider and square root
   * - readout
     - rdo
     - 32-bit valid/ready link
     - two-entry output buffer
   * - trigger
     - ref and smp
     - beam and singlet-rich trigger pulses
     - pending-trigger counters
   * - ring
     - cfg, with a bridge on ref
     - configuration and status ring, geometry access
     - shift, shadow and status registers
   * - clocks and resets
     - ref
     - dividers, test muxes, forwarded clocks, reset synchronizers
     - divider flops

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers (``sram_1p_512x64``, ``sram_2p_512x32``, ``sram_1p_64x64``, ``clock_mux``, ``sync_cell``).

Time base and cycle names
^^^^^^^^^^^^^^^^^^^^^^^^^

The reference clock (ref) runs at 120 MHz. The sample clock (smp) and the readout clock (rdo) are ref divided by 2 and by 4, with rising edges on common ref edges. A ref edge that is also a rising smp edge is a *sample edge*, and the ref edge between two sample edges is an *odd edge*. The ref cycle that begins at a sample edge is an *even cycle* (``even_cycle`` is 1 during it), and the next one is an *odd cycle*.

``now`` is the block's 22-bit count of sample ticks (16.67 ns each). It advances by one at every sample edge. After every core reset it restarts at 0 on the first sample edge, and the block marks that sample cycle on ``pl_sync`` so that the front-end restarts its own timestamp counter with it. All timestamps are compared with ``now`` modulo 2^22.

Pulse record
------------

Each link carries one 64-bit pulse record per transfer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:42
     - timestamp, sample ticks, modulo 2^22
   * - 41:36
     - channel, global number
   * - 35:22
     - total charge, 1/4 photoelectron
   * - 21:8
     - prompt charge, 1/4 photoelectron
   * - 7:0
     - flags, bit 0 beam gate (set by the front-end at the pulse's sample), bit 1 ADC saturation, others reserved

Each link carries one group of ``GROUP_CHANNELS`` = ``CHANNELS``/4 channels (12), and ingest checks the channel of every record against its link's group (Tugela-FB interface, Channel groups). A record whose prompt charge exceeds its total charge is dropped at ingest and counted in the link's drop counter. A record whose timestamp lies in the future of ``now``, that is ``(ts - now) mod 2^22`` between 1 and 2^21 - 1, is dropped at the merge and counted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - kit macro
     - size (um)
     - use
   * - queue0 to queue3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - pulse queue of one link
   * - hist0, hist1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - histogram partial words, ping-pong by cycle parity
   * - geom
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - per-channel position, gain and enable
   * - recfifo
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 16 flash records of 32 words

Every SRAM read lands in a flop at the macro's pins with no logic in between, because the slow-corner access time is most of the cycle (see Budgets). The DLY pins are tied to 1, the BIST pins are held off, and every memory enable is forced off while ``scan_en`` is 1.

Queue schedule
^^^^^^^^^^^^^^

Each queue has one port and one access per ref edge. Writes take the odd edges and reads take the sample edges, so a link writes at most one record per sample cycle and the queue is read at most once per sample cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - access of each queue
   * - odd edge (ends an even cycle)
     - write of the record that ingest captured at the sample edge before
   * - sample edge (ends an odd cycle)
     - read of the oldest entry into the head buffer, when the buffer has room

A record written at an odd edge can be read at the next sample edge, and the read word lands at the following odd edge in the fetch register at the macro's pins. ``room`` is 1 while at most 510 records are stored, because ingest samples it one sample cycle ahead and two records can still arrive after ready falls. The head buffer holds two entries (the fetch register and a spare), so a queue whose head is taken in two consecutive cycles waits until its next read. The chapter Ingest, queues, merge, time base and triggers gives the read rule.

Histogram schedule
^^^^^^^^^^^^^^^^^^

A merged pulse updates hist0 when it leaves the merge register in an even cycle and hist1 when it leaves in an odd cycle. A bin's value is the sum of its two partial words, one in each SRAM. Each SRAM thus has update traffic at edges of its own parity and leaves the edges of the other parity free for expiry and clear.

.. list-table::
   :header-rows: 1

   * - SRAM, port
     - odd edges (end even cycles)
     - sample edges (end odd cycles)
   * - hist0, port A
     - update read
     - expiry read
   * - hist0, port B
     - update write
     - clear write
   * - hist1, port A
     - expiry read
     - update read
   * - hist1, port B
     - clear write
     - update write

The update of one SRAM is a read at edge ``e``, a registered read at ``e+1`` and an add whose result goes straight to the write port at ``e+2``. The next update of the same SRAM may read at ``e+2``, the very edge at which the previous result is written. The adder therefore forwards its last result when the two bins match, and the read data of that bin is not used.

Expiry of tick N reads the expiring bin from hist0 in odd(N) and from hist1 in even(N+1), and clears it in odd(N+1) and even(N+2), each in a slot of the other parity. The chapter Histogram gives the order cycle by cycle.

Geometry port
^^^^^^^^^^^^^

The geometry SRAM has one port. The accumulator reads it once for each pulse that leaves the delay line, at the pulse's channel. A ring access makes the merge emit one empty slot (the geometry bubble), which travels down the pipeline with the pulses, and the accumulator performs the ring's read or write in the cycle in which the bubble leaves the delay line. Pulses ahead of the bubble read the old word and pulses behind it read the new one. A ring access thus costs one merge cycle and never collides with a pulse read.

Record FIFO ports
^^^^^^^^^^^^^^^^^

Port A writes the record FIFO at ref, one word a cycle, 32 words per record, and commits the record with its last word. Port B reads it at rdo, and each read word arrives two rdo cycles after the request from a flop at the macro's pins. The SRAM is divided into 16 places of 32 words. The writer starts a record only when a whole place is free, and the reader reads only committed places, so port B never reads a word that port A is writing. The counts cross between ref and rdo as ordinary synchronous paths (see the chapter Flash record, record FIFO, parameterizer and readout).

Histogram and window sums
-------------------------

The histogram keeps 512 bins of one sample tick each (8.5 us), addressed by ``timestamp[8:0]``. Each partial word holds total charge (13 bits, whole photoelectrons), prompt charge (13 bits) and multiplicity (6 bits), each saturating. The window sums of total charge, prompt charge and multiplicity cover W bins behind an arrival allowance of D ticks. D is the worst age at which a pulse reaches the histogram in normal traffic, front-end latency included, and section Offered rate and backlog gives its least value. W and D are set in the configuration ring.

A bin expires when ``now`` has passed it by D + W ticks (the expiry depth E below). Both partial words are read in the free read slots, subtracted from the sums, and cleared in the free write slots. Expiry runs once a tick whether or not pulses arrive. The sums add exactly what the bins absorbed, saturation included, so they return to zero when the block is idle.

The expiry depth is E = min(D + W, 500) ticks. A pulse whose age ``(now - ts) mod 2^22`` at the merge register is E or more is late, since its bin may already have expired. It skips the histogram and the sums, goes on to the segmenter and the accumulator, and is counted.

After reset, and after a configuration load that changes W or D, the histogram is busy for 520 cycles (4.3 us). For 8 cycles the pulses already past the merge finish, then both SRAMs are cleared one bin a cycle on port B while the sums are held at zero. The merge takes nothing and the links are held not ready meanwhile. The histogram loads its E register only while it is busy, so a new W or D never applies to a running histogram.

Flashes
-------

The segmenter evaluates after every merged pulse and once every tick after expiry, so a falling sum is seen without traffic. It uses two sums. The window sum described above follows ``now``. The shape sum covers the newest S ticks of stream time (S at most 8, kept in flops and keyed to timestamps) and sees a valley between flashes that lie closer together than D + W. The segmenter has two flash slots, each free, open, closed or dumping.

- A flash opens on the rising edge of the combined condition, that the window sum of total charge is at least the open threshold and the window multiplicity is at least the minimum multiplicity. The condition is evaluated as a whole, so a bright first pulse that passes the threshold before the multiplicity does still opens a flash when the multiplicity arrives.
- The flash interval starts P ticks (the pre-window, at most 8) before the timestamp of the pulse that opens it, but never before the end of the previous flash, so intervals never overlap.
- While the flash is open the segmenter tracks the peak of the shape sum. Once the shape sum has fallen to the valley fraction of that peak, a new upward crossing of the split threshold by the shape sum splits the flash. The old flash closes at the crossing pulse's timestamp and a new one opens there, with no pre-window.
- A flash closes when the window sum falls below the close threshold, or at the 512th tick evaluation after it opened.
- A flash is inside the beam gate when its opening pulse has the beam-gate flag.
- A closed flash keeps its slot for the late window and still takes pulses whose timestamps lie in its interval. It is dumped to the record FIFO with the tick evaluation that ends the late window. This is why two flashes can hold slots at once. At most one slot is open, and the other is then closed or dumping.
- An opening or a split that finds no free slot is suppressed and counted.

A flash's interval is at most 512 + E + 11 ticks long, below 1,024, because its start can lie up to P ticks before a pulse whose age is below E. The chapter Segmenter gives the rules of one evaluation in their order.

The accumulator takes each pulse from the segmenter's stream through a delay line of ``DELAY_CYCLES`` = ``CHANNELS`` + 30 stages (78). The pulses merged just before an opening are still in the line when the slot's interval becomes known, so they join the flash. Each pulse goes to the slot whose interval holds its timestamp, or to none. The accumulator reads the geometry word of the pulse's channel (y, z, gain and channel enable), forms the gain-corrected charge, and adds it to the slot's channel vector and to the slot's sums of charge, prompt charge, charge*y, charge*z, charge*y^2 and charge*z^2. Pulses on one channel and slot in consecutive cycles are forwarded, so the accumulator never stalls the merge. The chapter Accumulator gives the sums, their widths and their pipeline.

A record is 32 words, 8 header words (flash number, open time, length, flags and the raw sums) and 24 words of channel charges. Each channel is packed in ``CHARGE_BITS`` = ``floor(768/CHANNELS)`` = 16 bits, two channels a record word, and saturates at 65,535, so the FIFO holds 16 records at any ``CHANNELS`` from 32 to 64. A dump that finds no room for a whole record drops the record and counts it, and records are never cut. The parameterizer reads the header, computes centroids, widths and the prompt fraction with one shared iterative divider and square root, and the readout sends 8 parameter words followed by the 24 channel words, with ``rd_last`` on the last word. The chapter Flash record, record FIFO, parameterizer and readout gives the record layout and the arithmetic.

Triggers
--------

Each slot keeps its own beam charge sum. At a normal opening the sum is seeded from the window sum of total charge, which already holds the pulses that came before the opening. At a split it is seeded from the charge of the crossing pulse and then adds the later pulses of the new interval, so that the second of two overlapping flashes reaches the beam threshold on its own charge. The beam trigger fires once per flash inside the gate, on the pulse that brings the slot's beam sum to the beam threshold, when ``beam_enable`` is 1.

The singlet-rich trigger fires once per flash when the flash closes, after the pulses in the delay line have been added, if ``P * 256 >= Q * singlet_fraction`` on the gain-corrected prompt and total sums (8-bit fraction, compared without division). The decision does not depend on room in the FIFO, and the record carries its result whatever the configuration.

Each trigger is a one-cycle pulse of the sample clock with at least one low cycle after it. Triggers that come closer together are queued in a 4-bit pending counter per kind and leave one every two sample cycles, so every flash gets its own pulse. Up to 15 triggers of a kind can be pending, which the two slots and the close and late windows keep far away.

Pipeline and beam-trigger latency
---------------------------------

A beam trigger must leave within 11 sample cycles of the link input register capturing the pulse that brings the beam sum to the threshold, without contention. We count reference edges from that capture, which is a sample edge (R0). Sample edge ``Sn`` is ``R(2n)``.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - R0 (S0)
     - link input register
   * - R1
     - queue write
   * - R2, R3
     - queue read, head register
   * - R4
     - merged pulse register
   * - R5, R6, R7
     - histogram read, registered read, add and write
   * - R8
     - running sums
   * - R9
     - segmenter first stage (stream time, shape sum, threshold compares)
   * - R10
     - segmenter decisions, slot update, beam compare (``beam_fire``)
   * - R12 (S6)
     - trigger unit register
   * - R14 (S7)
     - ``trig_beam`` output register

The limit is S11 (R22), so four sample cycles are spare. They are kept for a register stage across the die if placement needs one, and for the wait of a beam event for the next sample edge. The testbench's latency run (``+test=latency``) prints the worst no-contention latency as ``FIGURE beam_latency_idle_max N`` in sample cycles, and the locked limits hold it to 11. No other run prints that figure.

Behind the segmenter every item enters the accumulator's delay line at R10 and leaves it ``DELAY_CYCLES`` = 78 cycles later, at R88. Counted from the cycle in which an item leaves the line, the accumulator updates the channel vector, the charge sums, the pulse count and the flags four cycles later and the four moments six cycles later. A close marker fires ``singlet_fire`` nine cycles after it leaves the line (R97). With the writer idle, a dump marker puts word 0 of its record on the FIFO port 12 cycles after it leaves the line (R100) and word 31 after 43 cycles (R131). A geometry bubble's access completes two cycles after the bubble leaves the line (R90), 86 cycles after the bubble stood in the merge register.

The testbench measures the latency of every beam trigger and matches each trigger and each record to its own flash. An implication whose consequent one trigger could satisfy twice does not count as a check, so two back-to-back flashes must each show their own trigger and record (The implication operators in PSL and SVA, section Worked example, and questions about CBV).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - MHz (120 / 135 grade)
     - drives
   * - ref_clk
     - port ``ref_clk``
     - 120 / 135
     - queues, merge, histogram, segmenter, accumulator, FIFO write, dividers
   * - smp_clk
     - ref / 2, at the output of its test mux
     - 60 / 67.5
     - ingest, trigger output
   * - rdo_clk
     - ref / 4, at the output of its test mux
     - 30 / 33.75
     - FIFO read, parameterizer, readout
   * - cfg_clk
     - port ``cfg_clk``, asynchronous to the others
     - 20
     - ring, through its test mux (``ring_clk`` in the RTL)
   * - fe_smp_clk
     - output port ``fe_smp_clk``, forwarded smp_clk
     - 60 / 67.5
     - front-end, reference of the pulse-link budgets
   * - trig_clk
     - output port ``trig_clk``, forwarded smp_clk
     - 60 / 67.5
     - reference of the trigger budgets
   * - rdo_fwd_clk
     - output port ``rdo_fwd_clk``, forwarded rdo_clk
     - 30 / 33.75
     - readout serializer, phase of the readout link at the boundary

The divided clocks come from two divider flops on ref_clk and rise on the same reference edges as each other. Each generated or selected clock leaves a test mux behind the ``clock_mux`` wrapper, and the constraints create it on that mux's output. At reset the dividers stop low, synchronously, after completing any high phase at full width, so no runt pulse reaches the front-end. Each forwarded clock has its own port buffer, so that the three ports can be balanced separately. Each port on a divided clock has that clock, or its phase, at the block's boundary. The pulse links have ``fe_smp_clk``, the triggers have ``trig_clk``, and the readout link has ``rdo_fwd_clk``, so that the serializer across the die receives the readout clock's phase with the data.

ref, smp and rdo are one synchronous family. Their crossings are timed as normal paths with no synchronizer and no false path. A multicycle path, where one is needed, names the RTL enable that justifies it and has an assertion. A one-cycle ref pulse read by an smp flop could be missed between sample edges, so the ref side hands events to smp as counters or held levels.

cfg crossings use a toggle synchronizer with qualified data for configuration loads, status transfers and geometry accesses. The synchronizers have three stages in the core and two in the ring. Each side sends the other a ready indication, cleared by its own reset and set only at the end of a start-up count after release (32 ref cycles in the core, 8 ring cycles in the ring). While the receiver sees the sender not ready, it copies the incoming toggle into its last-seen register and does not act, so a reset of one side never fires a transfer. The synchronized toggle passes two more receiver flops than the ready indication, so that the indication always arrives first even when the two synchronizers resolve on different edges. This order holds when a sender's toggle and indication reach the receiver within one receiver period of each other, so every path of the crossing is bounded to 5 ns, with a written reason, instead of being left unconstrained. The chapter Configuration ring gives the crossing in full.

Speed grades
^^^^^^^^^^^^

One RTL and one layout serve two speed grades. The 120 MHz grade is the mission's. The 135 MHz grade serves a front-end that samples at 67.5 MHz, and a part that meets it serves a 120 MHz board unchanged. Function, cycle counts, the ring, the port budgets (in ns), the insertion and skew targets and the power goal are the same in both grades.

.. list-table::
   :header-rows: 1

   * - item
     - 120 MHz grade
     - 135 MHz grade
   * - ref_clk period, setup uncertainty
     - 8.333 ns, 0.25 ns
     - 7.407 ns, 0.222 ns
   * - smp_clk, fe_smp_clk, trig_clk
     - 16.667 ns, 0.5 ns
     - 14.815 ns, 0.444 ns
   * - rdo_clk, rdo_fwd_clk
     - 33.333 ns, 1.0 ns
     - 29.630 ns, 0.889 ns
   * - reset inputs' bound (one reference period)
     - 8.333 ns
     - 7.407 ns
   * - data-net transition limit
     - 0.8 ns
     - 0.7 ns
   * - sign-off limits
     - ``signoff/tugela_fb.limits.toml``
     - ``signoff/tugela_fb_135.limits.toml``

The constraints hold one file per mode and grade, and the grade's file sets only the values in this table. The layout is built and repaired against the 135 MHz constraints and signed off with both. cfg_clk (20 MHz), the shift clock (25 MHz), hold uncertainty and the derates do not change.

Crossing offset
^^^^^^^^^^^^^^^

The divided clocks leave their divider flops, so at the registers they arrive later than ref. With the insertion targets below the offset is 0.5 ns. On a path from ref to a divided clock the capture is late, which adds the offset to the hold requirement. On a path from a divided clock to ref the launch is late, which takes the offset from the setup budget. Hold buffers on ref to divided paths and setup margin on divided to ref paths are both reported in the crossing report, which lists every path group between ref and its divided clocks in both directions at both corners.

For a divided to ref path the setup budget at the slow corner is the ref period less the offset and the setup uncertainty, 8.33 - 0.6 - 0.25 = 7.48 ns at 120 MHz and 7.41 - 0.6 - 0.22 = 6.59 ns at 135 MHz, taking the offset at its limit of 0.6 ns. For a ref to divided path the hold requirement is the offset plus the hold uncertainty, 0.6 + 0.05 = 0.65 ns beyond the capturing flop's own hold time.

Insertion delay and skew
^^^^^^^^^^^^^^^^^^^^^^^^

The targets match the front-end's clock tree. The insertion delay from the block's clock pin is 2.7 ns for ref_clk and 3.2 ns for the divided and forwarded clocks, at the slow corner. The mean insertion of each domain must lie within 0.3 ns of its target, half the skew limit, so that a sink of the block and one of the front-end on trees centred on their targets stay within 0.6 ns of each other. Skew is held to 0.6 ns within each domain and to 0.6 ns between ref and each divided clock at registers that exchange data.

The 0.5 ns between the two targets leaves only 0.1 ns of the second limit, so the exchanging sinks are balanced as a group. Ref-side exchanging sinks, SRAM clock pins included, sit at the late end of ref's range and divided-side exchanging sinks at the early end of theirs. For example, with every domain held to 0.6 ns, ref sinks between 2.4 and 3.0 ns and divided sinks between 2.9 and 3.5 ns could sit 1.1 ns apart. Holding the ref-side exchanging sinks to 2.7 to 3.0 ns and the divided-side ones to 2.9 to 3.3 ns keeps every exchanging pair within 0.6 ns. The tree is built to these figures with short trees and the delay in buffer chains at the roots. It aims at 2.75 ns for ref and 3.10 ns for the divided clocks, so the two groups lie about 0.35 ns apart and each tree's own spread of about 0.15 ns keeps every exchanging pair under 0.6 ns. The reference chain lies ahead of the dividers and is common to both sides of every crossing. A project script measures each domain and every exchanging pair at both corners (chapters Back-end flow and Verification).

Setup uncertainty is 3% of each period (0.25 ns at ref, 0.5 ns at smp, 1.0 ns at rdo at 120 MHz, 0.222, 0.444 and 0.889 ns at 135 MHz, and 1.5 ns at cfg) and hold uncertainty is 50 ps.

Modes
-----

The block has two modes, ``func`` and ``shift``.

- In ``func`` the clocks are as above.
- In ``shift``, ``test_mode`` and ``scan_en`` are 1. Every flop, the ring's included, runs on ``ref_clk`` at 25 MHz through the test muxes, and the forwarded clocks carry ``ref_clk``. The dividers and the reset synchronizers are bypassed, so ``rst_n`` and ``cfg_rst_n`` reach every flop directly, and every SRAM enable is off. The crossings between ring and core become paths on one clock and are timed as such.
- ``test_mode`` is static in functional operation and must not change while either reset is released.
- Eight scan chains (``scan_in[7:0]`` to ``scan_out[7:0]``) are stitched by location after a first placement, one clock domain per chain where possible. A lockup latch sits at each change of domain along a chain.

Resets
------

``rst_n`` resets the core, which is the ref, smp and rdo domains. ``cfg_rst_n`` resets the ring alone. Each is asserted asynchronously and released through a two-stage synchronizer in every domain that it resets. The ref domain is released two ref edges after ``rst_n`` rises. The dividers stop low synchronously during reset and restart two ref edges after that release, and the smp and rdo domains are released at the second sample and the second readout edge after the restart. The chapter Clocks and resets gives the divider's states.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it clears
     - what it keeps
   * - ``rst_n``
     - ingest, queues, merge, ``now``, histogram control and sums, segmenter slots, accumulator, FIFO counts, parameterizer, readout, trigger queues, every status counter and the flag ``pulse_lost``, the core's copy of the configuration
     - the ring and its shadow registers, the contents of every SRAM (geometry included)
   * - ``cfg_rst_n``
     - the ring's frame, flags, captured status and last geometry read word, and the shadow, which then reads back as the reset configuration
     - all of the core, including its configuration, its geometry SRAM and its traffic

After ``rst_n`` the core's configuration returns to its reset values and is reloaded from the ring's shadow. The histogram clears, and ``now`` restarts at 0 with a ``pl_sync`` mark. A geometry access in progress is abandoned and the ring flags it. The ring keeps shifting and capturing throughout, but it refuses loads until the core is ready again and the reload has finished.

After ``cfg_rst_n`` nothing is loaded into the core, which keeps its configuration until the next load. A request that the core had taken before it saw the ring's reset is completed, and one that it had not taken is dropped, so a ring reset never starts a transfer. The ring refuses loads for 8 ring cycles after its release and until it sees the core ready.

No port accepts a transfer while the logic behind it is in reset.

- The links are not ready from the assertion of ``rst_n`` until the smp domain is released and the histogram's clear has finished.
- ``rd_valid``, ``trig_beam`` and ``trig_singlet`` are 0 while their domain is in reset.
- ``ring_load`` and ``ring_capture`` have no effect while the ring is in reset, and a load is refused while the core is in reset or reloading.

Minimum lengths
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must cover
   * - ``rst_n``
     - 16 ``ref_clk`` cycles (133 ns), with ``ref_clk`` running
     - the divider's stop synchronizer falls within 3 edges and the divided clocks are low and known by the seventh edge, and the rest is margin
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (200 ns), with ``cfg_clk`` running
     - every ring flop is cleared at assertion, and the release must be synchronized

The crossing between ring and core needs no longer reset, because each side holds its ready indication low after its own release, the core for 32 ref cycles and the ring for 8 ring cycles, which covers the other side's synchronizer. At power-up both resets are applied together for at least 200 ns with both clocks running.

Floorplan
---------

The outline is an L. The notch, at the lower-left corner, holds the channel front-end. It takes 40% of the width and half the height of the bounding box. The pulse links and the ring enter on the notch's two inner edges, and the readout and the triggers leave on the far right edge. The chapter Floorplan and power grid gives the positions, the pins and the grid as the scripts build them, and the layout picture shows them.

::

  y=2040 +----------------------------------------------------------+
         | ref_clk rst_n cfg_clk test         geom (pins down)      |
         |  queue1 (pins down)        hist1 (pins down)             |
         |  queue channel    merge,   hist channel    accumulator   |  rd_*
         |  queue0 (pins up)  segmenter hist0 (pins up)             |  trig_*
  y=1020 +---------------+                   parameterizer, readout |
         |   notch       | q2 | ch | q3                             |
         |  front-end    | (rotated)        record FIFO (pins up)   |
  y=0    +---------------+------------------------------------------+
         x=0           x=1040                                      x=2600


Sizes
^^^^^

We size the core from the macro area and the starting utilization. The macro areas follow from the kit's datasheet figures.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - 1P 512x64
     - 784.48 x 191.34
     - 150,102
     - 4
     - 600,410
   * - 2P 512x32
     - 685.49 x 219.77
     - 150,650
     - 3
     - 451,950
   * - 1P 64x64
     - 784.48 x 64.36
     - 50,489
     - 1
     - 50,489
   * - all
     -
     -
     - 8
     - 1,102,849

The macros take about 1.10 mm2. For the first cut we took 0.6 mm2 of standard cells from the first estimate of 31,000 cells at about 19 um2 each, so the core had to hold 1.70 mm2 / 0.52 = 3.27 mm2. A bounding box of 2,300 x 1,800 um with its notch of 920 x 900 um gives an L of 2,300 x 1,800 - 920 x 900 = 4,140,000 - 828,000 = 3,312,000 um2, or 3.31 mm2, and so 51% utilization.

Synthesis at the frozen 32 channels gives 48,876 cells (run R06), which take 1.03 mm2 after the scan swap, far above the first cut. Macros and cells then take 2.13 mm2, and the core has to hold 2.13 / 0.52 = 4.11 mm2. With a core margin m of 15 um on every edge, an L of width W and height H in the plan's proportions has a core of 0.8 W H - 2m (W + H) + 4m^2. The outline of 2,600 x 2,040 um with a notch of 1,040 x 1,020 um gives a core of 4.11 mm2 after snapping to the rows. The outline was first set from the 48-channel netlist, and the chapter Floorplan and power grid keeps that derivation, the current cell area and the starting utilization. Release 2.0 keeps this outline, its pins, macros and grid. At 48 channels the synthesis script counts 46,532 cells with the line of 78 stages (run R13), against 45,257 with the line of 66 stages, and the starting utilization is 53.8%. The review of release 2.0 judged that utilization (Tugela-FB design review, DR-30).

Macro placement
^^^^^^^^^^^^^^^

Every SRAM has its pins on the bottom edge of its master, so R0 faces them down and MX up, and the quarter turns R90 and R270 face them right and left.

- Each inner edge has one pair of queues that face a shared channel holding the pair's ingest registers, head buffers and queue control. Queue0 (MX) and queue1 (R0) lie above the top inner edge, one halo above the notch, across a 150 um channel. Queue2 (R90) and queue3 (R270) stand beside the right inner edge across a 161 um channel.
- The standing queues move to the nearest place where a TopMetal1 strap runs through their periphery supply band, which their Metal4 supply pins leave reachable only from above. That sets their channel to 161 um instead of 150 um.
- Hist0 (MX) and hist1 (R0) form a second pair 300 um right of the upper queues, with tops aligned to them, so that their channel lies in line with the upper queue channel. The merge sits in the 300 um gap at the inner corner, where the two queue channels point.
- The geometry SRAM (R0) lies in the upper right corner over the accumulator. The record FIFO (MX) lies in the lower right corner below the readout.
- Every macro keeps a 40 um halo. Rows are cut back by the halo and a placement blockage covers the same ring.

The placement fits the L as follows.

- A queue with its two side halos needs 784.48 + 2 x 40 = 864.5 um along its edge. The top inner edge is 1,040 um long and the right inner edge 1,020 um, so both fit, with 175 and 155 um spare.
- A channel of 150 um between the pin edges keeps 70 um of rows once both halos are taken out, 18 rows or 53,000 um2 along a queue. A queue pair needs about 490 flops there (two fetch and two spare registers of 64 bits, the queue pointers, and two link registers of 66 bits with their drop counters) and their logic, about 30,000 um2, so the channel is 56% full. The standing pair's 161 um channel keeps 81 um of rows, 21 rows or 62,000 um2, and is about half full.
- The links of queue0 and queue1 pass round the right end of queue0 into their channel, because the SRAMs block Metal1 to Metal4. The links of queue2 and queue3 cross queue2 on Metal5, which the SRAMs leave free.
- The histogram channel has 18 rows over 685 um, 47,000 um2. The histogram pipeline (the pulse carried from R5 to R8, the forwarding and increment registers and the sums) fits there, and the segmenter, whose shape entries and slots add about 600 flops, sits with the merge in the 300 um gap.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - notch, top inner edge
     - ``ring_in``, ``ring_load``, ``ring_capture``, ``ring_out``, links 0 and 1, ``pl_sync``
   * - notch, right inner edge
     - links 2 and 3, ``fe_smp_clk``
   * - far right edge
     - readout link, ``rdo_fwd_clk``, ``trig_beam``, ``trig_singlet``, ``trig_clk``
   * - top edge
     - ``ref_clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, test ports

Power grid and routing
^^^^^^^^^^^^^^^^^^^^^^

Signals route on Metal2 to Metal5, and Metal1 serves the cell pins and the rails. The grid uses Metal1 rails, Metal5 and TopMetal1, and nothing of the block is drawn on TopMetal2, which belongs to the chip.

- Metal1 follows every row with 0.44 um rails.
- TopMetal1 straps 2.2 um wide run upright over the whole L, one pair of VDD and VSS every 40 um. They are the block's supply pins.
- Over each upright SRAM, Metal5 straps 2.2 um wide, one pair every 25.2 um, cross the SRAM's Metal4 supply pins and meet the TopMetal1 straps above. Over the standing queues the TopMetal1 straps cross the Metal4 pins directly.

Static IR drop stays under 3% per rail, 32 mV at the slow corner's 1.08 V. This is the block's share of the chip's limit, since the drops of the chip grid and the block grid add. At about 100 mW with 10% input activity, the densest place (the segmenter's shape sum) draws 6.3e-7 A/um2. There the grid drops about 6 mV (0.6%) when each TopMetal1 strap is fed only at its ends, and about 2 mV when the chip feeds the straps along their length, most of it in the via stacks at the rail crossings. A first grid with 3.2 um straps every 80 um read near 4% in the router's own analysis, which is why the straps were set closer. The chapter Floorplan and power grid derives these figures, and sign-off measures the drop from the workload.

Scan chains
^^^^^^^^^^^

The eight chains are stitched by location after a first global placement. With four clock domains, every domain gets whole chains, five for ``ref_clk`` and one each for ``rdo_clk``, the ring clock and ``smp_clk``, so no chain changes domain and no lockup latch is needed. A lockup latch would stand at each change of domain if a chain had to be shared.

Budgets
-------

SRAM access
^^^^^^^^^^^

The kit's slow-corner tables give a clock-to-output of 6.42 to 6.73 ns for the 1P 512x64 queues, 6.56 to 6.86 ns for the 2P 512x32 macros and 5.15 to 5.46 ns for the 1P 64x64 geometry SRAM, across input slew and load. Against the 8.33 ns cycle, less 0.25 ns of setup uncertainty and about 0.1 ns of flop setup, a 2P read leaves about 1.1 ns for the wire to the flop and the skew. No logic can stand between a read and its flop, so every read lands in a flop at the macro's pins.

The address and data pins need no setup beyond the clock edge at the slow corner (the tables give -1.3 to 0.0 ns), but they need 0.85 to 1.4 ns of hold on address pins and 1.0 to 1.2 ns on data pins. About 550 SRAM inputs therefore need hold repair with margin at both corners.

Histogram update
^^^^^^^^^^^^^^^^

The update is a read, a registered read, and an add and write, at three consecutive edges of the same SRAM's pipeline (R5, R6, R7 in the latency table). The add takes the registered read word, or the forwarded previous result when the bins match, adds the pulse's three fields with saturation, and drives the write port's data pins directly. Its budget is one ref cycle, 8.33 ns less 0.25 ns of uncertainty, from the registered-read flop through two 14-bit adds side by side (one on the read word, one on the forwarded word), the forward select, a saturation select and the select between update and clear data to the SRAM data pins. The result goes to the SRAM without a register, and the bin compare that drives the forward select is registered a cycle ahead, so nothing longer may be added to this path.

Beam-trigger latency
^^^^^^^^^^^^^^^^^^^^

The pipeline of the latency table gives S7 against the S11 limit. The only waits are the queue's write and read slots (R1, R2), which the link register's phase fixes, and the hand-off from ref to smp at the next sample edge after the beam compare. Contention adds the wait of a pulse in its queue and in the merge, which the limit does not cover and the latency run does not count.

Merge disorder
^^^^^^^^^^^^^^

The merge takes one pulse a cycle, two a tick, while each queue is read once a tick. A queue whose head is the oldest is therefore drained at one pulse a tick, and while its head buffer waits for the next read the merge takes younger heads from the other queues. Two pulses leave the merge out of timestamp order only in this way.

- When a pulse is taken at age a, every pulse merged before it has a timestamp at most a - 1 ticks after its own.
- A queue that holds the oldest head in every cycle drains one record a tick, so a pulse in it with n records ahead of it on its own link is taken at most n + 1 ticks after it arrives.
- Every two cycles of ``hold`` or of geometry bubbles add one tick.

Twelve pulses with one timestamp on one link, as a prompt flash gives, cross the link one per tick, so the last is 11 ticks late at the link input register, and the merge then takes each of them one tick after its arrival. When several links are busy the merge shares its two takes a tick among them, and a pulse can wait longer than its own queue explains (section Offered rate and backlog). Every sustained interval in which at least three queues hold records in their SRAMs gives one merged pulse per cycle. The chapter Ingest, queues, merge, time base and triggers proves the disorder and throughput bounds.

Offered rate and backlog
^^^^^^^^^^^^^^^^^^^^^^^^

The merge takes at most two pulses a tick, and each link and each queue carries at most one. What the links offer is set by the front-end's hit spacing, at most one pulse per channel in any ``CHANNELS``/2 + 1 ticks, which is 25 ticks (417 ns) at 48 channels (Tugela-FB interface, Front-end obligations). The 48 channels then offer at most 48/25 = 1.92 pulses a tick. Full-rate traffic therefore leaves the merge at least 2 idle cycles in every 25 ticks, and a cycle taken by a geometry bubble is made up within one spacing period.

Two earlier rules do not hold at 48 channels.

- Releases 1.0 and 1.1 stated the spacing as 16 ticks, which at 48 channels offers three pulses a tick. A flash at that rate for T ticks leaves T pulses in the queues, which fill after about 2,000 ticks (34 us) and then hold the links not ready. The last pulse of such a flash waits about T/2 ticks, so even with D at its largest for W = 64 (436 ticks) and L = 4 a flash longer than about 840 ticks (14 us) has late pulses.
- The first rule of release 2.0, ``CHANNELS``/2 = 24 ticks, offers exactly two pulses a tick. The merge then has no idle cycle in sustained traffic, every geometry bubble adds a pulse of backlog that never drains, and repeated ring accesses during full-rate traffic make the ages grow without limit. At 32 channels the 16 ticks of releases 1.0 and 1.1 are this same exact rate, and those releases keep that weakness.

We count ages against the front-end's latency L, the least latency from a pulse's first sample to the sample edge at which the link input register takes it. The front-end sends on each link with no idle sample cycle while a record waits and ready is high, so a record's latency is at most L plus the number of records ahead of it on its link. A pulse is taken at the merge no earlier than at age L + 1, and we call B its lag, the ticks by which its take age exceeds L + 1. A pulse taken in an odd cycle stands in the merge register in the next even cycle, one tick later, and the histogram tests lateness there (chapter Histogram, section Late pulses). D is the worst age at which a pulse reaches the histogram, so it is counted at the merge register, at most one tick after the take.

- One-tick burst. All 48 channels fire in one tick. Each link carries its 12 pulses over 12 ticks, at latencies L to L + 11, and the merge takes them at two a tick from the tick after the first arrivals. The last pulse, channel 47, is taken at age L + 25 (B = 24), 48 cycles after the first, and stands in the merge register at age L + 26.
- Drain case, the worst found. Let L = 4 and P = 8. Link 2 sends channel 24 at c - 8, channels 27, 32 and 34 at c - 3, channels 29, 30 and 31 at c - 2, channel 25 at c - 1 and channels 26, 28, 33 and 35 at c, and the other 36 channels fire at c. The older records of queue 2 and the lowest-link rule for equal ages let queues 0 to 2 empty first. Queue 3 then drains its last 10 records alone at one a tick, and the merge is idle in 9 of the last 19 cycles. Channel 24 is taken at age L + 1, and channel 47, which crosses the open threshold, at age L + 28 (B = 27), 70 cycles after channel 24. It stands in the merge register at age L + 29.

The bound on B is argued by counting. Ahead of a crossing pulse x at most the 47 other pulses of its spacing window can be taken, one a channel, and at most 11 of them are on the link of x. The 36 pulses of the other links take at most 18 ticks at two a tick, and the queue of x drains its at most 11 records ahead of x, and x itself, at one a tick. So B is at most 18 + 11 + 1 = 30 ticks. This is argued and not proved for every pattern of traffic. A random and hill-climbing search on a cycle-level model of the queues and the merge as specified here, made for the review of this change (Tugela-FB design review, DR-31), found no lag above 27 ticks.

D must therefore be at least L + 32 ticks, from the least take age L + 1, a lag of 30 ticks and the tick to the merge register. A geometry bubble inside the flash can add one tick more, which every W of 2 or more covers, since a pulse is late only at an age of D + W or more. The reset value of D, 32 ticks, suits only L = 0. With the 25-tick rule the review's model keeps the age at the merge register at L + 26 under repeated bubbles in sustained full-rate traffic, where under the 24-tick rule it grew with every bubble.

A front-end that breaks its obligations is not refused, and the block does not check them. A flash at three pulses a tick leaves one pulse a tick in the queues, the block takes every pulse while the queues have room, and the ages at the merge grow by about half a tick a tick. A pulse whose age reaches D + W is late, skips the histogram and the sums, and is counted in ``late_count``. A flash that opens behind a backlog can lose its earliest pulses in the delay line. Release 2.1 counts those nowhere. From release 2.1.1 the accumulator keeps the timestamp of the newest pulse that left the line while no flash was open, and a flash that opens with its start at most 15 ticks before it sets the sticky flag ``pulse_lost``, frame bit 378 of the ring's capture image. The flag sees the loss whichever obligation was broken, and within the obligations it stays 0 (chapter Accumulator, section Lost pulses).

Configuration limits
^^^^^^^^^^^^^^^^^^^^

- D + W is at most 500 ticks. A bin is live from its tick until it expires D + W ticks later, and its address comes back 512 ticks after its tick, so at least 11 ticks remain to expire and clear it before a new pulse can use it.
- S is 1 to 8 ticks, since the shape sum lives in eight entries of flops. The segmenter takes 0 as 1 and a value above 8 as 8.
- P is 0 to 8 ticks, and a value above 8 is taken as 8.
- The late window is at most 255 ticks, so a flash holds its slot for at most about 1,300 ticks.

Accumulator delay line
^^^^^^^^^^^^^^^^^^^^^^

The line has ``DELAY_CYCLES`` = ``CHANNELS`` + 30 = 78 stages. The interval of a new flash must be known before the first pulse that belongs to it leaves the line. The segmenter shows a new flash in its descriptors from the cycle in which the crossing pulse x leaves it (R10). Every item is tested for slot membership in the cycle in which it stands in the line's output register, which it reaches at the ``DELAY_CYCLES``-th edge after it left the segmenter (R88). A pulse f that left the segmenter k cycles before x therefore meets the new interval if k is at most ``DELAY_CYCLES``, not ``DELAY_CYCLES`` - 1, because at k = ``DELAY_CYCLES`` f stands in the output register in the cycle in which x brings the new slot.

Let f be the earliest pulse of the flash's interval, with a timestamp of at least c - P, where c is the timestamp of x. The line moves every cycle, with an empty item where there is no pulse, so k is set by time and not by the number of pulses between f and x. The pipeline from the merge to the segmenter's output has a fixed length, so k is also the number of cycles between their takes at the merge.

- f is taken no earlier than at age L + 1, in the odd cycle of that tick, since a head lands at the odd edge.
- x is taken at age L + 1 + B, at the latest in the odd cycle of that tick.
- A geometry bubble between the two takes delays x by up to 2 cycles. At most one bubble falls there, because every geometry access needs a whole ring frame of 380 ring cycles (19 us), and the takes of f and x lie less than 1 us apart.
- So k is at most 2(P + B) + 2, and the line keeps f when 2(P + B) + 2 <= ``DELAY_CYCLES``.

With P = 8 and the bound B <= 30 of section Offered rate and backlog, k is at most 2(8 + 30) + 2 = 78, so a line of ``CHANNELS`` + 30 = 78 stages keeps f and meets the bound exactly. That is 8 cycles beyond the worst case found without a bubble (70 cycles) and 7 beyond it with one (71). A line of 80 stages was tried first and gave a starting utilization of 54.0%, over the 2 points allowed above 52% (run R13), so the line was set at the bound itself.

The cases above give these spans.

.. list-table::
   :header-rows: 1

   * - case
     - k without a bubble
     - k with one bubble
   * - one-tick burst of the other 47 channels, channel 35 of link 2 at c - 8
     - 64
     - 66
   * - drain case, channel 24 at c - 8
     - 70
     - 71
   * - counting bound, B = 30
     - 76
     - 78

The line of ``CHANNELS`` + 18 = 66 stages of the first plan of release 2.0 was sized from the one-tick burst, counting the crossing pulse, the 47 pulses that can be ahead of it and 16 cycles for the pre-window, with 2 cycles for a bubble. That count misses the cycles in which the merge stands idle while one queue drains alone, so by the merge rules the drain case loses its earliest pulse on that line, with k = 70. The extra bench's run ``drain`` drives the drain case on the RTL, and its bad case builds the line of 66 stages (verification notes, Extra bench).

Releases 1.0 and 1.1 keep ``CHANNELS`` + 16 = 48 stages at 32 channels, sized for their one-tick burst (B up to 16 ticks, k up to 48) with no allowance for a bubble. The same count gives them B up to 12 + 7 + 1 = 20 ticks and k up to 56, so a flash that drains through one queue, or a geometry access inside their worst flash, can cost them its earliest pulse.

The argument does not cover these cases:

- A hold of the merge inside a flash, which a histogram clear after a load that changes W or D brings.
- A front-end that breaks its obligations. A front-end that sends in order and keeps the spacing, but sends on link 3 only one record in 3 ticks while records wait, gives k = 82 in the review's model. Pulses lost in this way pass the accumulator without a slot. From release 2.1.1 they set the flag ``pulse_lost`` (section Offered rate and backlog), and release 2.1 counts them nowhere.
- The bound B <= 30 itself, which is argued by counting and not proved. The search that found 27 is the only check of it beyond the cases of the extra bench. The line has no cycle beyond the bound, so a lag of 31 ticks with a bubble in the flash would lose f.

With a line of 16 cycles alone, a 48-channel flash of 4 pe pulses in one tick and an open threshold of 100 pe crosses on its 25th pulse, by which time its earliest pulses have left the line.

Flash rate
^^^^^^^^^^

The parameterizer takes 251 readout cycles per flash (idle check and header read 11, five divisions of 34, two square roots of 18, output 34), which is 8.37 us at 30 MHz. It therefore carries at most 119,500 flashes a second. The FIFO holds 16 records, so a burst of 16 flashes above that rate is absorbed, and further records are dropped whole and counted.

Port budgets
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - budget
     - left inside the block at the slow corner
   * - pulse links and ``pl_sync``
     - ``fe_smp_clk`` at its pin
     - 7.5 ns in and out
     - 16.67 - 7.5 - 0.5 = 8.67 ns
   * - triggers
     - ``trig_clk`` at its pin
     - 8.3 ns out
     - 16.67 - 8.3 - 0.5 = 7.87 ns
   * - readout link
     - rdo_clk at its registers
     - 18.3 ns in and out
     - 33.33 - 18.3 - 1.0 = 14.03 ns
   * - ring
     - cfg_clk at its registers
     - 20 ns in and out
     - 50 - 20 - 1.5 = 28.5 ns

The pulse-link and trigger registers sit near their pins. The readout link crosses the die to its serializer, which takes ``rdo_fwd_clk`` with the data.

Sizing parameter
^^^^^^^^^^^^^^^^

``CHANNELS`` sets the size of the block and nothing else, since the throughput does not depend on it. It may take any value from 32 to 64 in steps of 4, and the package derives every size from it (``GROUP_CHANNELS``, ``CHARGE_BITS``, ``DELAY_CYCLES``). It sizes the record's packing, the channel multiplexers, the slot entries and the delay line. The runs table carries the cell count of every synthesis.

The first synthesis at every value from 32 to 64 gave between 48,917 and 50,579 cells (run R01), far above the first estimate of 31,000, because the record packing fixes the number of charge-vector flops. We then chose the value nearest that estimate, 32, at 48,917 cells, and releases 1.0 and 1.1 were built with it (8 channels a group, 24-bit packed charges, a delay line of 48 stages). Release 2.0 sets the planned value of 48, which the front-end has, and main builds only that block.

.. list-table::
   :header-rows: 1

   * - size
     - 48 channels (release 2.0)
     - 32 channels (releases 1.0, 1.1)
   * - channels a link (``GROUP_CHANNELS``)
     - 12
     - 8
   * - packed charge a channel (``CHARGE_BITS``), saturating at
     - 16 bits, 65,535
     - 24 bits, 16,777,215
   * - delay line (``DELAY_CYCLES``)
     - 78 stages, 77 gated rows and the output register
     - 48 stages, 47 gated rows and the output register
   * - slot channel entries
     - 2 x 48 of 16 bits
     - 2 x 32 of 24 bits
   * - geometry words used
     - 0 to 47
     - 0 to 31
   * - clock gates
     - 222
     - 160
   * - registers after synthesis
     - 12,174 (R14)
     - 10,567 (R11)
   * - cells after synthesis
     - 46,524 (R14)
     - 43,206 (R11), 48,876 without gates (R06)

The table gives the counts of sign-off's size check, which takes the standard cells of the synthesized netlist, and its flops as registers. The synthesis script's own count (its ``cell_count.txt``, which the run records of synthesis such as R01 and R13 quote) also takes in the eight SRAMs, as cells and as registers, so it reads 8 higher on the same netlist. The other documents quote sign-off's count. On the netlist of R19 it gives 46,532 cells and 12,182 registers, and sign-off 46,524 and 12,174, as in R14. On the netlist of release 3.0 (R26) it gives 46,197 cells and 12,194 registers, and sign-off 46,189 and 12,186. Of these 46,524 cells, 2,169 are buffers and 2 are tie cells, and sign-off counts the other 44,353 as logic cells, registers included. At 32 channels R01 counted 10,504 registers and 2,652 buffers among 48,917 cells by the script's count, and did not split the logic by unit. Most of the registers sit in a few stores, and only the delay line among them scales with the channel count.

.. list-table::
   :header-rows: 1

   * - store
     - registers at 48 channels
     - scales with ``CHANNELS``
   * - accumulator delay line, 53 bits a stage (chapter Accumulator) over 78 stages
     - 4,134
     - 53 a channel
   * - charge vectors of the two slots, packed into 768 bits each
     - 1,536
     - no
   * - ring frame of 380 bits and its two status copies (R01)
     - about 1,300
     - no
   * - four link channels, about 245 each (see Macro placement)
     - about 980
     - no
   * - all registers (R13)
     - 12,182
     -

The record packs the channel charges into 768 bits at every channel count, so the charge vectors hold the same number of flops at every size. The delay line is the one large store that scales. Its 53 flops a channel predict 1,696 more registers from 32 to 64 channels, and R01 counted 1,672 more registers and 1,662 more cells, under 4 % of the block. From 32 to 48 channels the gated design adds 1,607 registers by count: 1,590 in the line's 30 extra stages, one in its wider write pointer, 32 in the registered one-hot entry enables, and 16 fewer in the slots' entry read registers, which follow ``CHARGE_BITS``. That gives the 12,182 registers of R13 exactly. The cells grow by 3,318 with the line's wider read multiplexer and its 62 extra gates, counted by the synthesis script, which gives 43,214 cells for release 1.1 where the sign-off size check gives 43,206. The delay line, the charge vectors and the ring frame together hold over half of the registers at every channel count.

Power
-----

Release 1.0 draws 72.8 mW on the workload run at the typical corner, and 73.1 mW with the links idle (run R10). Of the 72.8 mW, 44.7 mW are the flops, almost all of it internal power at their clock pins, 16.3 mW the clock tree, of which 12.1 mW in the leaf buffers that drive the flops, 10.8 mW the SRAMs and 1.1 mW the other logic. Data switching is small beside the clock, so the power follows the number of flops clocked in a cycle. Release 1.1 gates the clocks of the groups that load in few cycles (chapter Clocks and resets, section Clock gates), and the power is expected to fall by what those flops and their leaf buffers draw.

.. list-table::
   :header-rows: 1

   * - group
     - flops and leaf buffers in R10 (mW)
     - clocked after gating
     - expected saving (mW)
   * - accumulator delay line
     - 12.48 + 3.27
     - one row and the output register, 2 of 48 stages
     - 15.1
   * - slot channel entries
     - 7.87 + 2.03
     - an entry at each add to it, 1.4 % of cycles
     - 9.7
   * - slot sums, flags and entry read
     - 2.60 + 0.69
     - at each add and clear
     - 3.1
   * - accumulator pipeline and record writer
     - 5.77 + 1.52
     - the 136 flops that stay ungated, and the rest in 3 % of cycles
     - 6.3
   * - ring bridge
     - 2.33 + 0.66
     - the 34 flops that stay ungated, and the snapshot in 2.8 % of cycles
     - 2.7
   * - ring chain
     - 0.75 + 0.20
     - the frame of 380 bits and the toggles, every ring cycle
     - 0.5
   * - parameterizer
     - 0.95 + 0.26
     - its groups while a flash is computed, 8.9 % of readout cycles
     - 1.0
   * - gross saving
     -
     -
     - 38.4

The gates themselves cost about 2 mW back: 160 gate latches clocked every cycle of their domain, 71 new flops clocked every cycle (the line's pointer, the 64 one-hot entry enables and the geometry access bit), and the line's read multiplexer, whose select changes every cycle. The net saving is then about 36 mW, which gives about 37 mW on the workload. That figure assumes that the leaf buffers stand behind the gates. Where the tree places a gate behind its leaf buffers, those buffers keep switching, and up to 8 mW of the saving is lost, which still leaves about 45 mW. The target of release 1.1 is at most 52 mW on sign-off's workload figure, 28 % below release 1.0. The power with the links idle is reported for both releases and has no target.

Each gate is open in the cycles in which its enable is 1, and its load condition bounds how often that can be on the workload. The table gives, for each group, the largest share of its clock's cycles in which one gate may be open. A bound that depends on how often the workload loads the group is taken from an ungated register or port of the same run that lies ahead of the gate, so an enable that is stuck at 1, or that opens in cycles where its group does not load, lies above its bound even where the ports show nothing.

.. list-table::
   :header-rows: 1

   * - group
     - load condition
     - largest open fraction of one gate on the workload
   * - delay line rows
     - the write pointer at that row
     - 1 / (``DELAY_CYCLES`` - 1), plus the share of the run in core reset, in which the pointer stays at row 0
   * - slot channel entries
     - an add to that entry, or the slot's clear
     - 1/32, since a channel gets at most one pulse in 16 ticks (32 reference cycles), which the spacing of releases 1.0 and 1.1 and the 25 ticks of release 2.0 both keep, and a pulse adds to one slot, plus the share of the slot's clear
   * - slot sums, flags and entry read
     - the slot's add, or its clear
     - the share of merged pulses, plus that of the slot's clear
   * - accumulator pipeline stages 1 to 6 and geometry word
     - a pulse or a geometry access in the stage
     - the share of merged pulses, plus one cycle for each geometry request of the ring
   * - singlet stages 6 to 8
     - a close marker, then the decision
     - one cycle for each close marker of the segmenter
   * - record writer
     - a record being written
     - one cycle for each record word (32) of each dump marker of the segmenter
   * - ring bridge
     - the synchronized load, geometry and status events
     - one cycle for each request of that kind from the ring (a geometry read word for each geometry request)
   * - ring chain, shadow and request words
     - an accepted load or geometry access
     - the share of ring cycles with ``ring_load`` high
   * - ring chain, status and read copies
     - a finished status transfer or geometry read
     - one ring cycle for each acknowledge of that kind from the bridge
   * - parameterizer
     - each group's load or step condition
     - the share of readout cycles in which the parameterizer is not idle, taken as the sum of the shares of its state bits

The two histogram SRAMs draw 9.8 mW, almost all of it for the expiry, which reads and clears a bin every tick whether the bin holds anything or not. Each port's enable is high only in cycles with an access (R10), so gating their clocks would save nothing.

Release 1.1 drew 35.4 mW on the workload and 34.4 mW with the links idle (run R11). At 48 channels, with 222 gates and the line of 78 stages, release 2.0 draws 36.0 mW and 35.2 mW (run R14): the 96 entries of 16 bits and the 30 extra rows of the line load only when a pulse reaches them, so the block's power hardly grows with the channel count. Release 2.0.1, whose layout differs from release 2.0 only in the clock tree, draws 35.9 mW and 35.2 mW (run R16).
