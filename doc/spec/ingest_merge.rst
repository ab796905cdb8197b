Ingest, queues, merge, time base and triggers
=============================================

The front of the block takes pulse records from the four links of the channel front-end, checks them, stores them in four pulse queues and merges them into one stream of at most one pulse per reference cycle, oldest first. The time base keeps the block's sample-tick counter ``now`` and tells the front-end when it restarts. The trigger unit turns the segmenter's and the accumulator's trigger events into pulses on the trigger pads.

Ingest and the time base's ``pl_sync`` run on the sample clock, the queues, the merge and ``now`` on the reference clock. The trigger unit has a side in each.

Edges and cycles
----------------

We name edges as the latency table of the plan does. A sample edge is a reference edge on which the sample clock rises. The reference cycle that begins at a sample edge is an even cycle (``even_cycle`` = 1), and the edge that ends it is an odd edge. The sample cycle that begins at sample edge E spans the even cycle at E and the odd cycle after it. A signal of the reference domain that a sample-clock flop reads is seen only as it stands in the odd cycle before each sample edge.

Time base
---------

``now`` is a 22-bit count of sample ticks in the reference domain. It holds 0 from reset until the front-end has been told to restart, then advances by one at every sample edge, modulo 2^22.

``pl_sync`` is a register of the sample domain and drives the port directly. It is 1 for exactly one sample cycle after each reset, the one that begins at E0, the first sample edge at which the sample domain is out of reset. It is 0 at every other time, in reset included.

- ``now`` is 0 in the sample cycle that begins at E0 and before it.
- ``now`` is k (modulo 2^22) in the sample cycle that begins at Ek, the k-th sample edge after E0. It changes on the sample edge itself, so both reference cycles of that sample cycle see k.

The front-end reads ``pl_sync`` on each rising edge of ``fe_smp_clk``, which is the sample clock at the port. It sees ``pl_sync`` high on E1. The timestamp rule for the front-end is:

- A sample captured on the ``fe_smp_clk`` edge on which ``pl_sync`` is seen high gets timestamp 1.
- Each later edge adds one, modulo 2^22.

A sample captured on edge Ek therefore has timestamp k, which is the value of ``now`` in the sample cycle that begins at Ek. The age of a pulse, ``(now - ts) mod 2^22``, is the number of sample edges since its first sample was captured. Samples captured before E1 belong to the time base before the reset and must not be sent. The links are held not ready after every reset while the histogram clears, which takes far longer than one sample tick, so the front-end has restarted its counter before the first record is accepted.

A record's front-end latency is its age at the sample edge at which the link input register takes it, counted from the capture of its first sample. L is the least latency of the front-end. Because each link sends with no idle sample cycle while a record waits and ready is high, a record's latency is at most L plus the number of records ahead of it on its link (Tugela-FB interface, Front-end obligations).

Ingest
------

Each link has its own ingest unit on the sample clock, with the parameter ``GROUP`` (0 to 3). A record crosses the link on a sample edge at which ``plN_valid`` and ``plN_ready`` are both 1. ``plN_data`` and ``plN_valid`` go straight into the link input register (R0) with no logic before it, and ``plN_ready`` comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``link_valid``, ``link_data[63:0]``
     - in
     - pulse link from the front-end, launched on ``fe_smp_clk``
   * - ``link_ready``
     - out
     - register, drives ``plN_ready``
   * - ``room``
     - in
     - the queue can take two more records (queue section)
   * - ``hold``
     - in
     - the histogram is clearing, its ``busy`` as it stands in each odd cycle, held over the sample edge
   * - ``rec_valid``, ``rec_data``
     - out
     - the accepted record, for exactly one sample cycle
   * - ``drops``
     - out
     - records dropped by the checks, 16 bits, saturating

The link input register is 66 bits. It holds ``link_valid``, the 64 data bits, and the value of ``link_ready`` that the front-end saw in the cycle before the edge, so that a transfer is known after the edge even though ``link_ready`` changes on it.

``link_ready`` is loaded on every sample edge.

- It is 0 while the sample domain is in reset.
- Otherwise it becomes ``room and not hold``, with both as they stand in the odd cycle before the edge.

A record that crosses the link is checked in the sample cycle after R0, from the input register. It passes when both hold:

- ``channel`` lies in ``GROUP * GROUP_CHANNELS`` to ``GROUP * GROUP_CHANNELS + GROUP_CHANNELS - 1`` (12g to 12g+11 on link g at 48 channels),
- ``prompt <= total``.

A record that passes is presented on ``rec_valid`` and ``rec_data`` for that sample cycle. A record that fails is dropped and ``drops`` is incremented at the next sample edge, saturating at 65,535. Flags are not checked. A transfer in flight when ``hold`` rises is still accepted and queued.

Pulse queues
------------

Each link has a pulse queue on the reference clock, built on one single-port 512x64 SRAM. The SRAM is written at odd edges and read at sample edges, so a write and a read never meet.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``wr_valid``, ``wr_data``
     - in
     - the ingest unit's ``rec_valid`` and ``rec_data``
   * - ``room``
     - out
     - register loaded at odd edges, SRAM occupancy at most 510
   * - ``head_valid``, ``head_data``
     - out
     - oldest record of the head buffer
   * - ``head_take``
     - in
     - the merge takes the head in this cycle

Write
  A record on ``wr_valid`` is written at the odd edge that ends the even cycle of its sample cycle (R1). ``wr_valid`` in an odd cycle is ignored, so each record is written once. The write cannot be refused.

Occupancy and room
  The occupancy is the number of records written to the SRAM and not yet read. ``room`` is loaded at every odd edge and is 1 when the occupancy after that edge is 510 or less. The ingest unit samples it in the odd cycle before a sample edge E and drops ``link_ready`` at E when it is 0. After it samples a ``room`` of 1, two records that the occupancy did not count can still be taken, one at E and one at the next sample edge, so the occupancy never exceeds 512. The usable depth is the whole SRAM, 512 records, plus two in the head buffer. Without reads, ``link_ready`` falls at the sample edge that takes the 512th record.

Read
  A read is issued at sample edge E when, in the odd cycle before E, the occupancy is at least 1 and the head buffer holds at most one record. Both are register values at the start of that odd cycle, after its opening write and the landing of the previous read. A take in that odd cycle is not counted, because it is decided too late for the SRAM's inputs. A record written at R1 can therefore be read at R2.

Head buffer
  The SRAM output lands at the next odd edge (R3) in the fetch register, a 64-bit flop at the macro's pins with no logic in front of it. The head buffer has two entries, the fetch register and a spare register. The spare always holds the older record when both are full. ``head_valid`` is 1 when either entry is full, and ``head_data`` is the spare when it is full, else the fetch register. A take empties the entry shown. When a read lands and the fetch register still holds a record that is not taken in that cycle, that record moves to the spare. The spare register copies the fetch register at every landing with a full fetch register, so its wide enable does not wait for the take, and the copy of a taken record is never shown. The read rule guarantees that the buffer holds at most one record when a read lands.

A queue delivers at most one record per sample tick. A queue whose heads are taken as soon as they appear delivers exactly one per tick, with its head present in every odd cycle.

Merge
-----

The merge runs on the reference clock and takes at most one head a cycle, combinationally from the queues, into the merged pulse register (R4).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``head_valid[3:0]``, ``head_data[3:0]``
     - in
     - the queues' heads
   * - ``head_take[3:0]``
     - out
     - at most one bit set, in the cycle of the take
   * - ``hold``
     - in
     - the histogram is clearing, take nothing
   * - ``geom_start``
     - in
     - one-cycle pulse, a ring access needs the next slot of the stream
   * - ``out_valid``, ``out_pulse``, ``out_geom``
     - out
     - merged pulse register (R4)
   * - ``future_count``
     - out
     - pulses dropped as future, 16 bits, saturating
   * - ``cfg``
     - in
     - not used by the merge

In each cycle c the merge acts on the values of that cycle as follows.

1. If ``hold`` or ``geom_start`` is 1, nothing is taken.
2. Otherwise, if any ``head_valid[g]`` is 1, the merge takes the present head with the largest age ``(now - ts) mod 2^22``. Among equal ages the lowest link wins.
3. A taken head is from the future when ``(ts - now) mod 2^22`` lies in 1 to 2^21 - 1 (an age of 2^21 + 1 or more). It is dropped and ``future_count`` is incremented one cycle later, saturating at 65,535. Because its age is larger than that of any pulse from the past, a present future head is always taken first.
4. At the end of cycle c, ``out_valid`` becomes 1 if a head was taken and not dropped, with ``out_pulse`` holding it, and ``out_geom`` becomes ``geom_start`` of cycle c.

The RTL compares ages without subtracting ``now``. A head whose ``ts`` is above ``now`` (as 22-bit numbers) is older than any head whose ``ts`` is not, and of two heads on the same side of ``now`` the one with the smaller ``ts`` is older. The future test is a subtraction per queue, picked by the winner. A head is taken in exactly the cycles in which a take is allowed and some head is present, so the merged register is loaded on that condition and does not wait for the selection.

``out_pulse`` is meaningful only while ``out_valid`` is 1. A geometry bubble is therefore the cycle after ``geom_start``, with ``out_geom`` = 1 and ``out_valid`` = 0. The merge never waits for an absent head, so a queue whose head is not yet in its buffer can be passed by younger pulses.

Latency
  A record taken by the link input register at sample edge Ej (``now`` = j) is written at the following odd edge, read at Ej+1, lands at the odd edge after it and, without contention, is taken in the odd cycle before Ej+2, where ``now`` = j + 1. It is in the merged pulse register during the even cycle that begins at Ej+2. Its age when taken is L + 1 for a front-end latency of L ticks.

Throughput
  The merge takes one pulse in every cycle in which some head is present. If at least three queues each hold at least one record in their SRAM at every odd edge of an interval, some head is present in every cycle of that interval, so the merge sustains one pulse per reference cycle. A record fed into a queue at each sample edge counts as held at the next odd edge. This covers the case where the backlog sits in one queue: that queue presents a head in every odd cycle, and the others fill the even cycles. The proof follows from the read rule. A queue that has records in its SRAM lands a read at every odd edge unless its buffer held two records at the previous odd edge, and only one queue is taken per cycle, so at most one such queue is empty in an odd cycle and at most two in an even cycle.

Disorder
  Let every link deliver its records in timestamp order. When the merge takes a pulse p while an older pulse q waits in queue g, the head buffer of g is empty in that cycle, since its head would be at least as old as q and would win. A pulse taken while its queue lags is therefore overtaken only by pulses that are younger than itself by less than its own age. For q taken at age a (``now`` of the take cycle minus ``ts``), every pulse merged before it has a timestamp at most a - 1 ticks after ``ts`` of q. This holds whenever every record's timestamp is not after ``now`` at the link input register.

  A queue that holds the oldest head in every cycle (the queue that lags) drains one record per tick, with no stall for the other queues. A pulse q with n records ahead of it in its own queue at its arrival (records accepted on the same link and not yet taken, in the SRAM, the head buffer or the ingest register) is then taken at most n + 1 ticks after the sample edge at which it arrived. Its age when taken is then at most L + m + 1, where m counts the records ahead of it on its link at its first sample, in the front-end or in the block, and the merged stream is out of timestamp order by at most m + 1 ticks. This holds only while the queue of q keeps the oldest head. When other queues hold heads of the same or greater age, the merge shares its two takes a tick among them, and q can wait longer (Backlog below). Twelve pulses with one timestamp on one link, as a prompt flash gives, cross the link one per tick, so the last of them is already 11 ticks late at the link input register. The merge takes each of them one tick after its arrival and adds no further delay. ``hold`` cycles and geometry bubbles add one tick of delay for every two such cycles. The histogram's allowance D must cover the largest age at the merge register, which is larger than the disorder.

Backlog
  The front-end emits at most one pulse per channel in any ``CHANNELS``/2 + 1 ticks, 25 ticks at 48 channels (Tugela-FB interface, Front-end obligations), so the links offer at most 48/25 = 1.92 pulses a tick on average, below the merge's two. Over a shorter span they can offer more, up to one pulse a link and tick, and the queues hold the excess. We count ages here at the take. A pulse taken in an odd cycle stands in the merge register one tick older, and its lag B is the ticks by which its take age exceeds L + 1.

  A burst of every channel in one tick runs as follows at 48 channels, with each record's latency L plus the records ahead of it on its link.

  - Link g carries its 12 pulses over 12 ticks, so they arrive at ages L to L + 11, four a tick.
  - The first four heads land at the odd edge of the tick after their arrival, so the merge takes one pulse at age L + 1 and then one in every cycle.
  - The burst's pulses have equal ages, so the lowest link wins. Queues 0 and 1 are taken as their pulses land and are done at age L + 13, while queues 2 and 3 keep full head buffers and stop reading.
  - Queues 2 and 3 then drain one record a tick each. As they take over, the read schedule leaves one cycle without a head, because their reads stopped while their head buffers were full.
  - The last pulse, channel 47, is taken at age L + 25 (B = 24), 48 cycles after the first, with 47 pulses ahead of it.

  With one pulse at c - 8 on link 2 and the other 47 channels at c, link 2 carries 11 pulses of the burst, the read schedule leaves two cycles without a head, and the last pulse is again taken at age L + 25, 64 cycles after the early one.

  The burst is not the worst case. Older records on one link can let three queues empty first and leave the fourth to drain alone. With L = 4 and P = 8, link 2 sends channel 24 at c - 8, channels 27, 32 and 34 at c - 3, channels 29, 30 and 31 at c - 2, channel 25 at c - 1 and channels 26, 28, 33 and 35 at c, and the other 36 channels fire at c. The older heads of queue 2 win the merge, and the lowest-link rule then favours queues 0 and 1 over queue 3 among equal ages. Queues 0 to 2 empty first, queue 3 drains its last 10 records alone at one a tick, and the merge is idle in 9 of the last 19 cycles. Channel 47 is taken at age L + 28 (B = 27), 70 cycles after channel 24, which was taken at age L + 1. This drain case is the largest lag found.

  The lag is bounded by counting. Ahead of a pulse x at most the 47 other pulses of its spacing window can be taken, one a channel, and at most 11 of them are on its own link. The 36 of the other links take at most 18 ticks at two a tick, and the queue of x drains its at most 11 records ahead of x, and x itself, at one a tick, so B is at most 18 + 11 + 1 = 30 ticks and the age at the take at most L + 31. This is argued and not proved for every pattern. The specification takes the allowance D and the accumulator's delay line from it (sections Offered rate and backlog and Accumulator delay line).

  The rule leaves the merge at least 2 idle cycles in every 25 ticks of full-rate traffic, so a queue backlog drains over time, and a cycle lost to a geometry bubble or to ``hold`` is made up. Under a spacing of exactly ``CHANNELS``/2 ticks, two pulses a tick, the merge has no idle cycle, and every bubble leaves a pulse of backlog that never drains.

  A front-end that breaks the spacing, with three pulses a tick over 48 channels, leaves one pulse a tick in the queues. The queues take every record while they have room (2,048 records and the head buffers), and the ages at the merge grow by about half a tick a tick. A pulse whose age reaches the expiry depth is late (chapter Histogram). The block does not check the spacing.

Triggers
--------

The trigger unit sends one pulse on ``trig_beam`` for each accepted ``beam_fire`` and one pulse on ``trig_singlet`` for each accepted ``singlet_fire``. The two kinds are independent and may be high in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``beam_fire``, ``singlet_fire``
     - in
     - one-cycle pulses of the reference clock, in either parity
   * - ``even_cycle``
     - in
     - marks the even cycles, for the crossing registers
   * - ``cfg.beam_enable``, ``cfg.singlet_enable``
     - in
     - a fire is accepted only while its enable is 1
   * - ``trig_beam``, ``trig_singlet``
     - out
     - registers of the sample domain that drive the ports
   * - ``beam_count``, ``singlet_count``
     - out
     - accepted fires, 16 bits, saturating, reference domain

For each kind the reference side keeps a 4-bit event counter, which advances by one at the end of each cycle with an accepted fire, and a crossing register, which copies the counter's next value at every odd edge. The sample side keeps a 4-bit count of pulses issued and an issue register. Events are pending while the crossing register differs from the issued count. At each sample edge:

- the issue register becomes 1 if events are pending and the issue register is 0, else 0,
- the issued count advances when the issue register becomes 1,
- the output register (``trig_beam`` or ``trig_singlet``) takes the issue register's old value.

Every trigger pulse is therefore one sample cycle high and followed by at least one low sample cycle, and pending triggers leave one per two sample cycles in the order of their fires. Up to 15 triggers of a kind can be pending. A fire that would make 16 is counted in ``beam_count`` or ``singlet_count`` but sends no pulse. That takes fires of one kind arriving faster than one per two sample cycles for 30 sample cycles, far above any flash rate.

Trigger latency
  A fire in an even cycle reaches the crossing register at the odd edge that ends that cycle and is seen at the next sample edge E. A fire in an odd cycle is seen one sample cycle later. With nothing pending and the issue register at 0, the issue register rises at E (S6) and the pad pulse is high in the sample cycle that begins at the next sample edge (S7). The beam compare registers its fire at R10, a sample edge, so the fire is in an even cycle, E is R12 and the output register rises at R14, four sample cycles inside the limit of S11. A fire that finds earlier triggers pending waits two sample cycles for each of them.

Reads across the sample edge
  The sample clock leaves a divider flop, so a simulator runs the sample-side flops of an edge after the reference-side flops of the same edge have updated. Silicon samples the old values. Every reference-domain signal that a sample-side flop reads (``room``, ``hold`` and the trigger's crossing registers) is therefore loaded only at odd edges and stands still across every sample edge, and simulation and silicon agree. ``hold`` is the histogram's copy of the value that ``busy`` takes in the next cycle, loaded at each odd edge, so it equals ``busy`` of the odd cycle that follows. The same rule holds for the record FIFO's readout side (record chapter). The signals in the other direction are read by reference flops, which see the old value in both.

Resets
------

The reference reset clears the queues (pointers, occupancy, head buffer), the merge's register and counter, ``now`` and the trigger's event counters and counts. The sample reset clears the ingest registers, ``link_ready``, ``drops``, ``pl_sync``, and the trigger's issue state and outputs. Records in the queues and in the ingest registers are discarded. ``link_ready`` is 0 throughout the sample reset and rises only after ``hold`` falls, so no link accepts a record while the logic behind it is in reset or clearing. Both resets come from ``rst_n``, and a new ``pl_sync`` follows every release of the sample reset.

Assertions
----------

The RTL carries these concurrent assertions.

.. list-table::
   :header-rows: 1

   * - unit
     - property
   * - queue
     - an SRAM write happens only in an even cycle, a read only in an odd cycle
   * - queue
     - no write finds the SRAM full, and a read finds it not empty
   * - queue
     - a read never lands in a full head buffer
   * - queue
     - ``head_take`` only with ``head_valid``, and takes in two consecutive cycles only with two records in the buffer or a landing between them
   * - merge
     - at most one take a cycle, none during ``hold`` or ``geom_start``, and one in every other cycle with a head present
   * - merge
     - no present head is older than the taken one, and no lower link with the same age is passed
   * - time base
     - ``now`` advances by exactly one at each sample edge once running, and never between them
   * - trigger
     - each pad pulse is followed by a low sample cycle
   * - queue, histogram, trigger
     - ``room``, ``hold`` and the trigger's crossing registers do not change at a sample edge
