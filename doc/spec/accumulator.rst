Accumulator
===========

The accumulator builds the charge content of each flash. It takes the segmenter's output stream through a delay line, adds every pulse to the flash slot whose interval holds the pulse's timestamp, makes the singlet decision when a flash closes, and writes the finished flash to the record FIFO when the segmenter dumps it. It also performs the ring's geometry accesses, and from release 2.1.1 it flags a flash that opens after one of its pulses has left the delay line. It runs on the reference clock and never stalls the stream.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``in_valid``, ``in_pulse``
     - in
     - pulse of the segmenter's stream
   * - ``in_geom``
     - in
     - geometry bubble
   * - ``in_close[1:0]``, ``in_dump[1:0]``
     - in
     - close and dump markers of slot 0 and slot 1
   * - ``slot_busy``, ``slot_closed``, ``slot_start``, ``slot_end``, ``slot_number``, ``slot_beam``
     - in
     - slot descriptors, levels
   * - ``dump_done[1:0]``
     - out
     - one-cycle pulse, the slot's record is written or dropped and the slot is clear
   * - ``geom_write``, ``geom_addr``, ``geom_wdata``
     - in
     - ring access, held from ``geom_start`` until ``geom_done``
   * - ``geom_done``, ``geom_rdata``
     - out
     - one-cycle pulse, with the read word in the same cycle
   * - ``fifo_wr_en``, ``fifo_wr_data``, ``fifo_wr_last``
     - out
     - record words, ``fifo_wr_last`` on word 31
   * - ``fifo_room``
     - in
     - the FIFO can take one whole record
   * - ``singlet_fire``
     - out
     - one-cycle pulse per singlet-rich flash
   * - ``cfg``
     - in
     - ``singlet_fraction`` and ``singlet_enable`` are used
   * - ``fifo_drop_count``
     - out
     - records dropped for lack of room, 16 bits, saturating
   * - ``even_cycle``
     - in
     - the reference cycle that begins at a sample edge (release 2.1.1)
   * - ``pulse_lost``
     - out
     - sticky flag, a flash opened after one of its pulses had left the line (release 2.1.1)

Every item carries its own timestamp. Only the low four bits of ``now`` are used, with ``even_cycle``, for the aging mark of section Lost pulses. ``scan_en`` holds the geometry SRAM idle during scan shift.

Delay line
----------

Every item of the segmenter's stream enters a delay line of ``DELAY_CYCLES`` = ``CHANNELS`` + 30 stages, 78 at 48 channels. Releases 1.0 and 1.1 have ``CHANNELS`` + 16, 48 stages at 32 channels. An item is a pulse, a geometry bubble, close and dump markers, or a pulse with markers. Items leave in the order they entered, one per cycle, and an empty cycle travels as an empty item.

The segmenter's descriptors show a new flash from the cycle in which the crossing pulse leaves the segmenter, and an item is tested against the slots in the cycle in which it stands in the line's last stage, the output register, ``DELAY_CYCLES`` edges after it left the segmenter. A pulse that left the segmenter up to ``DELAY_CYCLES`` cycles before the crossing pulse therefore still meets the new interval at the exit. At exactly ``DELAY_CYCLES`` cycles it stands in the output register in the cycle in which the crossing pulse brings the new slot. The line moves every cycle, so that span is a time, two cycles a tick.

The specification derives the length from the front-end's hit spacing of ``CHANNELS``/2 + 1 ticks and its latency rule (section Accumulator delay line). There the crossing pulse is taken at the merge at most 30 ticks later than the least age, a bound argued by counting the pulses that can be taken ahead of it. The earliest pulse of the interval lies at most P = 8 ticks before it, and one geometry bubble between the two delays the crossing pulse by up to 2 cycles, which gives 2(8 + 30) + 2 = 78 cycles, exactly the line's length. The number of pulses ahead of the crossing pulse does not bound the span, because the merge can stand idle while one queue drains alone. In the worst case found the earliest pulse enters the line 70 cycles ahead of the crossing pulse, 71 with a bubble, 8 and 7 cycles short of the line's length. A ring access needs a whole ring frame, so no second bubble falls inside one flash's merge.

To save flops the line keeps only the fields that the accumulator uses.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - source
   * - pulse valid
     - 1
     - ``in_valid``
   * - geometry bubble
     - 1
     - ``in_geom``
   * - close markers
     - 2
     - ``in_close``
   * - dump markers
     - 2
     - ``in_dump``
   * - timestamp, low bits
     - 12
     - ``in_pulse.ts[11:0]``
   * - channel
     - 6
     - ``in_pulse.channel``
   * - total charge
     - 14
     - ``in_pulse.total``
   * - prompt charge
     - 14
     - ``in_pulse.prompt``
   * - ADC saturation
     - 1
     - ``in_pulse.flags[1]``

That is 53 bits a stage, 78 x 53 = 4,134 flops at 48 channels.

The line is built as ``DELAY_CYCLES`` - 1 rows of 53 bits (77 at 48 channels) and an output register of 53 bits, which is the last stage. A write pointer of 7 bits counts through the rows, one a reference edge, and is 0 after reset. At each edge the row that the pointer selects takes the new item, and the output register takes the item that the same row held, which was written ``DELAY_CYCLES`` - 1 edges earlier. An item therefore reaches the output register at the ``DELAY_CYCLES``-th edge after it entered, exactly as at the last stage of a shift register of ``DELAY_CYCLES`` stages, and the flop count is that of the shift register. The output register reads the rows through a one-hot AND-OR multiplexer, 77 to 1 at 48 channels, driven by the decode of the pointer, which is also the enable of each row's clock gate. Only one row and the output register are clocked in a cycle (chapter Clocks and resets, section Clock gates).

A reset clears the pointer, the control bits of every row and those of the output register, so the line leaves reset empty. It then gives the same items as the shift register, whatever the reset's timing. A line of one stage more or less would move every decision that is timed to the line's length by a cycle. The line alone is therefore compared with a shift register of ``DELAY_CYCLES`` stages, and the check's bad case is a line of ``DELAY_CYCLES`` - 1 stages, 77 at 48 channels (verification notes, which give the runs).

Slot membership
---------------

A pulse is tested against both slots in the cycle in which it leaves the line, using the segmenter's descriptors of that cycle. We compare 12-bit timestamps modulo 4096. Let ``d = (ts - slot_start[11:0]) mod 4096`` and ``n = (slot_end[11:0] - slot_start[11:0]) mod 4096``. Slot k takes the pulse when all of the following hold:

- ``slot_busy[k]`` is 1,
- the slot is not retired (below),
- ``d < 2048`` if ``slot_closed[k]`` is 0, or ``d < n`` if ``slot_closed[k]`` is 1.

If both slots take a pulse, slot 0 wins. The segmenter's intervals do not overlap, so this does not happen in normal operation.

The 12-bit compare gives the same answer as a 22-bit compare for every pulse whose timestamp lies within 2047 ticks of the slot's start. A flash interval is shorter than 1,024 ticks (segmenter chapter), so a closed slot is judged exactly for every pulse less than 3,072 ticks from its start. An open slot takes a pulse that is older than its start by more than 2,048 ticks, which would have spent 34 us between the front-end and the accumulator, far beyond the arrival allowance D.

A slot is retired when its dump marker leaves the line. From then on it takes no pulse while ``slot_number[k]`` still equals the number of the flash that was dumped. A pulse that travels with the dump marker is tested before the slot retires. A pulse that leaves the line after the dump marker with a timestamp in the old interval is not added to that slot. It still goes to the other slot if that slot's interval holds it. After reset no slot is retired.

Geometry and gain
-----------------

A pulse that leaves the line reads the geometry word at address ``channel`` from the 64x64 geometry SRAM. The word has the layout of ``geometry_t``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - channel enable
   * - 62:36
     - reserved
   * - 35:20
     - gain, unsigned, 1.0 = 16384
   * - 19:10
     - z, signed, cm
   * - 9:0
     - y, signed, cm

A pulse is added only when its slot takes it, the channel enable is 1, and ``channel`` is below ``CHANNELS``. Otherwise it changes nothing, counts included.

The gain-corrected charges are rounded half up.

- ``c = (total * gain + 8192) >> 14`` (16 bits, 1/4 pe, at most 65,531)
- ``p = (prompt * gain + 8192) >> 14`` (16 bits, 1/4 pe)

Because ``prompt <= total``, ``p <= c`` for every pulse.

Sums and channel vector
-----------------------

Each slot holds a channel vector and six sums in flops. A pulse added to slot k updates them as follows (sat means the result is clamped to the range of the field).

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - update
   * - ``vector[ch]``
     - ``CHARGE_BITS`` unsigned
     - ``sat(vector[ch] + c)``
   * - ``Q``
     - 32 unsigned
     - ``sat(Q + c)``
   * - ``P``
     - 32 unsigned
     - ``sat(P + p)``
   * - ``SY``
     - 32 signed
     - ``sat(SY + c*y)``
   * - ``SZ``
     - 32 signed
     - ``sat(SZ + c*z)``
   * - ``SYY``
     - 42 unsigned
     - ``sat(SYY + (c*y)*y)``
   * - ``SZZ``
     - 42 unsigned
     - ``sat(SZZ + (c*z)*z)``
   * - ``count``
     - 10 unsigned
     - ``sat(count + 1)``

Each slot also keeps four flags, cleared with the slot.

- ADC saturation, set by an added pulse with ``flags[1]`` = 1.
- Channel saturation, set when a vector add is clamped.
- Sum saturation, set when any of ``Q``, ``P``, ``SY``, ``SZ``, ``SYY`` and ``SZZ`` is clamped.
- Singlet, the result of the singlet decision (below).

The updates run in a fixed pipeline behind the line. ``vector``, ``Q``, ``P``, ``count`` and the ADC and channel saturation flags are updated four cycles after the pulse leaves the line, and ``SY``, ``SZ``, ``SYY`` and ``SZZ`` six cycles after it. Pulses on one channel and slot in consecutive cycles need no stall.

- The geometry read lands in a flop at the SRAM's pins.
- The gain products, ``c*y`` and ``c*z`` are each formed as two registered partial products and summed in the next stage.
- The second moment is formed as ``c*(y*y)`` from three registered partial products, with ``y*y`` computed one stage ahead. This equals ``(c*y)*y`` exactly.
- The vector entry of a pulse is read one cycle before its add. When the pulse ahead adds to the same channel of the same slot in that cycle, its result is forwarded into the read.
- ``Q``, ``P``, ``SYY`` and ``SZZ`` never decrease. Each is kept as a wrapping sum with a sticky overflow bit and reads as full scale once the bit is set, which equals the saturated sum.
- ``SY`` and ``SZ`` take increments of either sign, so they are clamped in the add itself, which selects between two upper halves by the carry of the lower half.

Singlet decision
----------------

A close marker for slot k makes the singlet decision after every pulse that left the line before it, or with it, is in the sums, and before any later pulse is. The segmenter closes at most one slot per item, so one compare serves both slots, and an assertion checks the rule. The decision is

``singlet = (Q != 0) and (P * 256 >= Q * singlet_fraction)``

on the slot's gain-corrected sums, compared without division in 40 bits. The sums are taken five cycles after the marker leaves the line, with ``singlet_fraction`` as it stands in that cycle. The product ``Q * singlet_fraction`` is formed over two stages, and the compare follows in a third. The result is stored in the slot's singlet flag eight cycles after the marker leaves the line, whatever the configuration. If ``singlet_enable`` is 1 in that cycle and the result is 1, ``singlet_fire`` pulses for one cycle, nine cycles after the marker leaves the line. The decision does not depend on FIFO room. Later pulses in the late window still add to the sums and the record, but do not change the decision.

Record writing
--------------

A dump marker for slot k retires the slot and queues a dump eight cycles after it leaves the line, when every earlier pulse is in all sums and a close marker in the same or an earlier item has set the singlet flag. An idle writer takes a queued dump in the next cycle. If both slots are queued, the one queued first is written first, and slot 0 if they were queued in the same cycle.

When it takes a dump, the writer samples ``fifo_room``.

- If it is 1, the writer sends the 32 words of the record on 32 consecutive cycles, word 0 first, with ``fifo_wr_last`` on word 31. The word select and the FIFO port are two register stages. With an idle writer, word 0 is on the FIFO port 12 cycles after the dump marker left the line and word 31 after 43 cycles.
- If it is 0, nothing is written and ``fifo_drop_count`` increments, saturating at 65535.

In the cycle after the last word, or in the cycle after the writer took a dropped dump, ``dump_done[k]`` pulses for one cycle. The slot's vector, sums, count and flags are zero from the next cycle on. The record layout is in the record chapter. A written record holds the writer for 35 cycles and a dropped one for 1 cycle, so two dumps in quick succession are written one after the other.

Geometry access
---------------

A geometry bubble carries the ring bridge's access through the line. When the bubble leaves the line, the accumulator writes ``geom_wdata`` to address ``geom_addr`` if ``geom_write`` is 1, or reads that address otherwise, in the SRAM cycle that no pulse uses. ``geom_done`` pulses two cycles later, with the read word on ``geom_rdata`` in the same cycle. After a write, ``geom_rdata`` is not defined. A pulse that follows the bubble reads the new word.

Lost pulses
-----------

Release 2.1.1 adds the flag ``pulse_lost``, frame bit 378 of the ring's capture image. Release 2.1 has no such flag, and the bit reads 0 there. Within the front-end's obligations no pulse of a flash leaves the delay line before its slot opens (section Delay line). A front-end that breaks the hit spacing, the timestamp order or the rule of sending without idle cycles can delay a crossing pulse far enough that the flash's earliest pulses leave the line first. Those pulses find no slot and are missing from the record. The flag sees the loss itself, so it does not matter which obligation was broken.

An open slot takes every pulse from its start on. A pulse of a flash can therefore leave the line without a slot only while that flash is not yet open. We keep the timestamp of every pulse that leaves the line, and mark it valid when no slot was open as it left. When a slot is open and the kept timestamp is valid and not older than the slot's start, a pulse of that flash was lost and the flag is set. The compare runs in every cycle in which a slot is open, and its first cycle is the one in which the new slot is visible. The flag is set at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - clock
     - meaning
   * - ``lost_stamp``
     - 7
     - gate of stage 1, open for every pulse that leaves the line
     - ``ts[6:0]`` of the newest pulse that left the line
   * - ``lost_valid``
     - 1
     - reference
     - that pulse left while no slot was open, and has not aged out
   * - ``lost_aged``
     - 1
     - reference
     - an aging mark has passed since that pulse left
   * - ``pulse_lost``
     - 1
     - reference
     - sticky, a slot opened with its start at most 15 ticks before a valid kept timestamp

Each pulse that leaves the line replaces the kept timestamp. It sets ``lost_valid`` when neither slot is open and clears it otherwise, and it clears ``lost_aged``. The aging mark is the even cycle in which ``now[3:0]`` is 0, once every 16 ticks. The first mark after the pulse sets ``lost_aged`` and the second clears ``lost_valid``, so a kept timestamp stays valid for 33 to 64 cycles after its pulse left the line, unless another pulse replaces it sooner.

The flag is set when a slot is open, ``lost_valid`` is 1 and ``(lost_stamp - slot_start[k][6:0]) mod 128 < 16``, with k the open slot. It is cleared only by ``ref_rst_n``, as the counters are. It crosses to the ring with the status counters (chapter Configuration ring).

A pulse that a closed slot takes in its late window is kept too. It cannot set the flag, because the next flash starts at or after the end of the last closed flash, and that end lies after every pulse of the closed interval.

Stamp width
^^^^^^^^^^^

The stamp must tell a timestamp at or after the start from one before it in every case that can meet in the compare. We count in sample ticks and take g as the kept pulse, x as the crossing pulse of the open slot, and tick(y) as the value of ``now`` while y stands in the merge register.

- Within the obligations every pulse stands in the merge register at an age from L + 1 to L + 33 ticks, the lag bound of 30 ticks, one tick into the register and one for a geometry bubble (specification, section Offered rate and backlog). So ``ts(g)`` is at least tick(g) - L - 33.
- The start is at most tick(x) - L. The pulse timestamps that set it, and the stream time from which the end of the last flash comes, all have an age of at least L + 1 when they reach the merge register, and the end of a flash lies one tick after its stream time.
- g stood in the merge register 84 cycles before it left the line, and x stood there 6 cycles before its slot became visible. The compare uses g at most 64 cycles after g left, so x came at most 84 + 64 - 6 = 142 cycles, or 71 ticks, after g.
- So ``ts(g) - start`` is at least -71 - 33 = -104 ticks. It is at most -1, because within the obligations the line keeps every pulse of the interval.

A loss gives a difference from 0 up. The start lies at most P = 8 ticks before the crossing pulse, so a pulse lost from the pre-window lies 0 to 8 ticks after the start, and we take every difference up to 15. The compare must therefore separate the 104 values from -104 to -1 from the 16 values from 0 to 15, 120 values in all. Seven bits hold 128 values. Six bits hold 64, fewer than the 72 that the line's span of 39 ticks and the age spread of 33 ticks need on their own. With 7 bits every difference from -112 to 15 is judged exactly, and within the obligations the flag is never set. A window of 16 is the largest power of two that the 24 spare values allow, and it needs only the top three bits of the difference to be 0.

The flag covers less than the whole set of losses that a broken front-end can cause.

- Only the newest kept pulse is compared. A lost pulse that is followed out of the line, before its flash opens, by a pulse older than the flash's start is not seen.
- A loss is seen when the flash opens within 33 cycles after the newest lost pulse left the line, and sometimes up to 64 cycles after it.
- A lost pulse more than 15 ticks after the start is not seen.
- A kept pulse more than 112 ticks older than the start can set the flag when the compare wraps. That takes an age at the merge far above L + 33, which only a broken obligation gives, or a pulse that waited in a queue through a histogram clear after a load that changed W or D.

Reset
-----

``ref_rst_n`` clears the delay line's valid, bubble and marker bits, the pipeline, the writer, the retired state, the sums, vectors and flags of both slots, ``fifo_drop_count``, and from release 2.1.1 ``lost_stamp``, ``lost_valid``, ``lost_aged`` and ``pulse_lost``. The geometry SRAM keeps its content. No record word or ``dump_done`` is sent in reset, and the first item after reset leaves the line ``DELAY_CYCLES`` cycles after it enters.
