Segmenter
=========

The segmenter turns the histogram's evaluation stream into flashes. It opens a flash when the window sums cross the open threshold, splits it at a valley of the shape sum, closes it when the window sum falls below the close threshold, and fires the beam trigger for a gated flash whose charge reaches the beam threshold. It holds two flash slots, passes every pulse and bubble on to the accumulator with close and dump markers in the same stream, and runs on the reference clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``now[21:0]``, ``cfg``
     - in
     - sample-tick counter and configuration
   * - ``eval_pulse``, ``eval_tick``, ``eval_data``, ``eval_late``, ``eval_geom``
     - in
     - the histogram's evaluation stream (R8)
   * - ``sum_total``, ``sum_prompt``, ``sum_mult``
     - in
     - window sums after the event (``sum_prompt`` is not used)
   * - ``out_valid``, ``out_pulse``, ``out_geom``
     - out
     - every pulse, late ones too, and every bubble, in order, at R10
   * - ``out_close[1:0]``, ``out_dump[1:0]``
     - out
     - one-cycle close and dump markers of slot 0 and slot 1, in the same stream
   * - ``slot_busy``, ``slot_closed``, ``slot_start``, ``slot_end``, ``slot_number``, ``slot_beam``
     - out
     - slot descriptors, levels
   * - ``dump_done[1:0]``
     - in
     - one-cycle pulse from the accumulator, the slot is free from the next cycle
   * - ``beam_fire``
     - out
     - one-cycle pulse at R10 per beam trigger
   * - ``flash_count[15:0]``, ``suppressed_count[15:0]``
     - out
     - flashes opened, and openings or splits suppressed, saturating at 65535

Evaluations
-----------

An evaluation is a cycle of the input stream with ``eval_tick`` = 1, or with ``eval_pulse`` = 1 and ``eval_late`` = 0. When a pulse and a tick come together they form one evaluation. A late pulse alone, a bubble or an empty cycle is no evaluation and changes nothing except the output stream. A pulse counts when ``eval_pulse`` = 1 and ``eval_late`` = 0, and its charge is ``q = total[13:2]`` in whole photoelectrons.

The segmenter works in two stages. The first, registered at R9, computes everything that depends only on the stream: stream time, shape sum and the threshold compares. The second, registered at R10, makes the decisions and updates the slots, so each evaluation sees the slot state left by the one before it. An input in cycle t appears on the output stream in cycle t + 2, six cycles after the pulse was on the merge's register, and the descriptors change at the same edge.

Stream time
-----------

Stream time T is a 22-bit timestamp that follows the newest data. At each evaluation it becomes the newest of

- its old value,
- ``ts`` of a counting pulse,
- ``now - D - 1`` if ``eval_tick`` = 1 (``now`` of that cycle, D = ``cfg.allowance``).

Timestamp a is newer than b when ``(a - b) mod 4096`` lies in 1 to 2047. T stays within 520 ticks of every accepted timestamp and of ``now``, so this 12-bit order is the 22-bit one. T is 0 after reset. We write T for the value after the current evaluation.

The RTL takes ``now - D - 1`` from a register. It loads ``now - D`` from its own copies of ``now`` and D in the odd cycle before each tick, whose ``now`` is one below that of the tick. A new D is therefore in use from the third cycle after it reaches ``cfg``.

Because T follows ``now - D - 1`` once a tick, the shape sum falls without traffic. A pulse older than T by S or more ticks, including every pulse that arrives with an age above D + 1, adds nothing to the shape sum.

Shape sum
---------

The shape depth is S = ``cfg.shape`` limited to 1 to 8 (0 is taken as 1, above 8 as 8). The shape sum after an evaluation is

``shape = sum over tau from T - S + 1 to T of min(262143, H(tau))``

where ``H(tau)`` is the sum of ``q`` over the counting pulses evaluated so far, this one included, with ``ts = tau``. The RTL keeps eight 18-bit entries indexed by ``ts[2:0]``, clears the entries of the ticks that T passes, adds ``q`` to entry ``ts[2:0]`` when ``(T - ts) mod 4096 < 8`` (saturating), and sums the S newest. The shape sum is 21 bits. An entry cannot saturate while each channel gives at most one pulse a tick, since 64 pulses of 4095 pe stay below 262143. S should only change while no pulse lies within 8 ticks of T. The window of the S newest entries is a mask register that is loaded from ``cfg.shape`` in every cycle, so a new S is in use from the second cycle after it reaches ``cfg``.

Conditions
----------

These are computed at every evaluation from the sums after the event.

- Open condition: ``sum_total >= open_threshold`` and ``sum_mult >= min_multiplicity``. An opening crossing is an evaluation where it is 1 and was 0 at the previous evaluation (0 after reset).
- Close condition: ``sum_total < close_threshold``.
- Split crossing: ``shape >= split_threshold`` at this evaluation and ``shape < split_threshold`` at the previous one (shape 0 after reset).
- Valley: ``peak >= split_threshold`` and ``shape * 256 <= peak * valley_fraction``, with the peak before this evaluation. The product is formed when the peak is set, with ``valley_fraction`` as it stood one cycle before, so ``valley_fraction`` should only change while no flash is open.

Slots
-----

Each slot is free, open, closed or dumping, and at most one slot is open. A slot holds its interval start and end, flash number and beam flag, which are the descriptors.

.. list-table::
   :header-rows: 1

   * - state
     - ``slot_busy``
     - ``slot_closed``
     - leaves on
   * - free
     - 0
     - 0
     - an opening or a split
   * - open
     - 1
     - 0
     - a close or a split
   * - closed
     - 1
     - 1
     - the late window's end, with the dump marker
   * - dumping
     - 1
     - 1
     - ``dump_done[k]``

``slot_start`` is the first tick of the interval and ``slot_end`` the first tick after it, valid when closed. The open flash also has a peak (21 bits), a valley flag, a tick counter (10 bits), a beam sum (24 bits) and a fired flag, and the segmenter keeps the flash number counter (16 bits, wraps, 0 after reset) and the end of the last closed flash.

Rules of one evaluation
-----------------------

The rules use the slot states at the start of the evaluation and are applied in this order.

1. Dump. For each slot that was closed at the start, if ``eval_tick`` = 1: when its wait counter is 0 the slot emits ``out_dump[k]`` and becomes dumping, otherwise the counter decrements. The counter is set to ``late_window`` at the close, so the dump comes with the (late_window + 1)-th tick evaluation after the closing evaluation.
2. Close. If slot k was open and the close condition holds, or ``eval_tick`` = 1 and its tick counter is 511 (the 512th tick evaluation after the opening), slot k closes with ``slot_end = T + 1`` and emits ``out_close[k]``.
3. Split. Otherwise, if slot k was open, its valley flag is 1, there is a split crossing, the evaluation has a counting pulse, and ``ts`` is newer than ``slot_start[k]``, the flash splits. If the other slot was free at the start, slot k closes with ``slot_end = ts`` and emits ``out_close[k]``, and the other slot opens with ``slot_start = ts`` (no pre-window), the beam flag of this pulse and a beam sum of ``q``. If the other slot was busy, the split is suppressed and counted, and slot k stays open.
4. Open. If no slot was open and there is an opening crossing, the lowest free slot opens. Its reference time is ``ts`` of the counting pulse, or T if the evaluation has none. ``slot_start`` is the reference time minus P, P = ``cfg.prewindow`` limited to 8, but never older than the end of the last closed flash. The beam flag is ``flags[0]`` of the counting pulse (0 without one) and the beam sum is ``sum_total``. With no free slot the opening is suppressed and counted.
5. Track. If slot k was open and stays open (no close, no split, or a suppressed split), its beam sum adds ``q`` (saturating at 2^24 - 1) when the pulse counts and ``ts`` is not older than ``slot_start[k]`` (``(ts - start) mod 2^22 < 2^21``), and its tick counter increments if ``eval_tick`` = 1. After a suppressed split the peak becomes the shape sum and the valley flag 0. Otherwise the valley flag is set if the valley condition holds, and the peak becomes the larger of peak and shape.
6. Beam. If a slot is open after the evaluation, its beam flag and ``cfg.beam_enable`` are 1, it has not fired, and its beam sum is at least ``beam_threshold``, ``beam_fire`` pulses and the flash is marked fired.

A flash that opens, at an opening or a split, takes the flash number counter's value as its number, and the counter then advances, so the first flash after a reset is number 0. The opening also increments ``flash_count``, and the flash starts with the shape sum as its peak, the valley flag and the fired flag at 0 and the tick counter at 0. A close and an opening never fall in one evaluation, because an opening needs all slots closed or free at the start. Rule 2 wins over rule 3.

``flash_count``, ``suppressed_count`` and the flash number counter change one cycle after the R10 edge of their evaluation. Two openings are always at least two evaluations apart, because an opening needs every slot closed or free and a split needs a valley flag that was set after the last opening, so the counter has advanced before the next flash takes its value.

The end of the last closed flash is forgotten at the first evaluation at which ``(T - end) mod 4096`` lies in 1024 to 2047, which T reaches about 1,024 ticks after the close. While it is known, a start that is older than it is set to it, so the intervals of successive flashes never overlap. At a split the new start equals the old end.

Intervals
---------

With D + W at most 500, as the configuration requires, a flash's interval is at most 512 + E + 11 ticks long (E the histogram's expiry depth), so below 1,024. It is open for at most 512 ticks, and its start lies at most P ticks before a timestamp of age below E. A split always leaves the closing flash at least one tick, and the close of rule 2 can leave an empty interval when T has not moved since the end before.

Beam trigger
------------

Each flash fires at most once. At a normal opening its beam sum starts from the window sum, which holds the pulses merged before the crossing, so the early pulses of a flash count (the pre-window case). At a split it starts from the crossing pulse alone and adds only later pulses in the new interval, so two overlapping gated flashes that share one window-sum crossing each need their own charge. A closed flash never fires. ``beam_fire`` is registered at R10. The compare is prepared in the first stage as ``sum_total >= beam_threshold``, ``q >= beam_threshold`` and ``beam_threshold - q``, so the second stage compares one register with one prepared value.

Output stream
-------------

For an input cycle t the output in cycle t + 2 carries ``out_valid`` = ``eval_pulse``, ``out_pulse`` = ``eval_data``, ``out_geom`` = ``eval_geom``, and the close and dump markers of the evaluation in cycle t. The descriptors already show the new state in that cycle. Within one item the accumulator applies the pulse first, then close markers, then dump markers, slot 0 before slot 1. A slot that closes never dumps in the same item.

During a clear of the histogram the window sums fall to zero, so an open flash closes at the next evaluation and no flash opens until the sums rise again.

A dumping slot becomes free in the cycle after ``dump_done[k]``, and an evaluation in that cycle can open it. ``dump_done`` for a slot that is not dumping is ignored.

Timing
------

The first stage orders the pulse, the tick time and T by 12-bit compares. Beside that order it builds, for each of the three candidate stream times (the old one, the pulse's and the tick's), the new entries and the mask of the old entries that stay inside the window, and the order then picks one. A near test tells whether a candidate lies 0 to 7 ticks ahead of T, and so which entries it passes. It compares the high nine bits for equality and needs no carry chain. A single sum then adds the old entries that the picked candidate keeps inside its window and, as a ninth term, the growth of the pulse's entry (``q``, or its room below 262143 where the entry saturates). The sum therefore waits neither for a subtraction of timestamps nor for the entry adders. The first form of this stage built a sum of the new entries for every candidate, and at 135 MHz its worst path ran 45 stages from ``stream_time`` through the subtraction, the advance compare, the passed entries, the window and the sum to the pick. The present form has the same registers and next-state functions, which equivalence checking proves (``make equiv-shape``). Each entry adds ``q`` to its low 12 bits and selects its high bits or their increment. The tick time, the shape window and the limited P are prepared in registers, so no path starts at ``cfg`` or at the time base. A new P is therefore in use from the second cycle after it reaches ``cfg``. The wanted start of an opening is registered for each candidate reference time (the pulse's ``ts``, the tick time and the old T) and picked in the second stage, which reads T from its own copy of the stream time register.

The second stage does a 22-bit interval compare and one 24-bit beam compare before the slot registers, and adds ``q`` to the beam sum in two 12-bit halves. The product of the shape sum and ``valley_fraction`` is registered in every cycle from a copy of the shape sum register, and the valley level takes it in the cycle after the peak takes that shape sum. The valley compare then reads registers only.

Assertions
----------

- At most one slot is open.
- ``beam_fire`` comes only with an open slot whose beam flag is 1.
- A slot never closes and dumps in the same cycle.
- ``dump_done[k]`` comes only for a dumping slot.

Reset
-----

``ref_rst_n`` frees both slots, clears stream time, the shape entries, the previous conditions, the counters and the output stream. The segmenter takes no action in reset.
