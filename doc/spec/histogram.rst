Histogram
=========

The histogram keeps the charge and multiplicity of the merged pulses in 512 bins of one sample tick, addressed by ``ts[8:0]``, and the running window sums of total charge, prompt charge and multiplicity. It classifies pulses that arrive too late for their bin, expires one bin every tick, and hands the segmenter an evaluation stream with the sums after each pulse and after each tick's expiry. It runs on the reference clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``even_cycle``
     - in
     - 1 in the reference cycle that begins at a sample edge
   * - ``now[21:0]``
     - in
     - sample-tick counter
   * - ``cfg``
     - in
     - ``window`` (W) and ``allowance`` (D) are used
   * - ``clear``
     - in
     - one-cycle request to clear, W or D changed
   * - ``busy``
     - out
     - clear in progress, the merge takes nothing and the links are not ready
   * - ``in_valid``, ``in_pulse``, ``in_geom``
     - in
     - merged pulse register (R4) and geometry bubble
   * - ``eval_pulse``, ``eval_data``, ``eval_late``
     - out
     - one cycle per merged pulse at R8, with the pulse and its late flag
   * - ``eval_tick``
     - out
     - one cycle per tick at R8, after that tick's expiry
   * - ``eval_geom``
     - out
     - geometry bubble at R8
   * - ``sum_total[23:0]``, ``sum_prompt[23:0]``, ``sum_mult[15:0]``
     - out
     - window sums, registered at R8
   * - ``late_count[15:0]``
     - out
     - late pulses, saturating at 65535

Cycles and ticks
----------------

A tick is two reference cycles. We call the two cycles of tick N, in which ``now`` = N, the even cycle even(N) (``even_cycle`` = 1) and the odd cycle odd(N). ``now`` changes at the sample edge between odd(N-1) and even(N). The cycle of a pulse is the cycle c in which it sits on the merge's output register (``in_valid`` = 1, R4). Its R5, R6, R7 and R8 edges end cycles c, c+1, c+2 and c+3, and its evaluation appears in cycle c+4.

Partial words
-------------

Each bin is the sum of two partial words, one in each SRAM (hist0 and hist1). A pulse in an even cycle updates hist0 and a pulse in an odd cycle updates hist1. A partial word has three saturating fields in whole photoelectrons.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - maximum
   * - 31:19
     - total charge
     - 8191
   * - 18:6
     - prompt charge
     - 8191
   * - 5:0
     - multiplicity
     - 63

A pulse adds ``total[13:2]``, ``prompt[13:2]`` and 1, that is the floor of its quarter-photoelectron charge divided by 4, per pulse. Each field becomes ``min(old + add, maximum)``. The increment that the bin absorbed is ``new - old`` per field, so it is smaller than the pulse's charge once a field saturates.

Because a bin is cleared when it expires, and all accepted pulses of one timestamp reach their bin before it expires (below), a partial word holds exactly the saturating sum, in cycle order, of the accepted pulses of its parity with that timestamp. The reference model can keep one saturating accumulator per timestamp and parity.

Late pulses
-----------

The expiry depth is ``E = min(D + W, 500)``, in ticks. E is a register, loaded from the configuration at the end of every cycle in which ``busy`` is 1 and held while ``busy`` is 0. A new W or D therefore never applies to a running histogram, and the pulse on R4 in the first cycle of a clear meets the old E.

A pulse is late when its age in its own cycle, ``(now - ts) mod 2^22``, is E or more. A late pulse does not touch the SRAMs or the sums, ``late_count`` increments at its R5 edge (saturating), and it still appears on the evaluation stream with ``eval_late`` = 1. With E = 0 every pulse is late. Pulses from the future never reach the histogram, because the merge drops them.

Update pipeline
---------------

An accepted pulse of cycle c with parity p goes through hist p as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - R5 (end of c)
     - port A reads bin ``ts[8:0]``
   * - R6 (end of c+1)
     - the read word lands in a flop at the macro's pins
   * - R7 (end of c+2)
     - the saturating add runs in cycle c+2 and its result goes straight to port B, which writes the bin, and to the increment register
   * - R8 (end of c+3)
     - the sums add the increment, and the evaluation is registered

The next update of the same SRAM is read at the edge where this one writes, so that read returns the old word. The adder therefore keeps its last result with its bin, and uses it instead of the read word when the pulse of cycle c-2 wrote the same bin. Updates never stall.

Expiry
------

Tick N expires bin ``x = (N - E)[8:0]``, which holds the pulses with timestamp N - E. The last accepted pulse of that timestamp had age E - 1, so it was merged in tick N - 1 at the latest and has written hist0 by the end of even(N) and hist1 by the end of odd(N). Expiry uses the slots that updates leave free.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - odd(N)
     - hist0 port A reads bin x
   * - even(N+1)
     - hist1 port A reads bin x
   * - odd(N+1)
     - hist0 port B writes zero to bin x
   * - even(N+2)
     - hist1 port B writes zero to bin x, and the two partial words are added into the expiry register
   * - odd(N+2)
     - the sums subtract the expiry register at the end of the cycle
   * - even(N+3)
     - ``eval_tick`` = 1 with the sums after this expiry

Expiry of tick N runs when ``busy`` is 0 in odd(N), whatever the traffic. A pulse of timestamp N - E merged in tick N or later is late, so no update of bin x is in flight when it is read or cleared, and the forwarding path never meets an expiry. A pulse with timestamp N - E + 512 reaches bin x no earlier than tick N + 12, after both clears.

Window sums
-----------

``sum_total`` and ``sum_prompt`` are 24 bits and ``sum_mult`` 16 bits. Each is changed at one edge per cycle by ``sum + increment - expiry``, where the increment is that of the accepted pulse whose R8 edge it is (zero otherwise) and the expiry is that of the tick whose odd(N+2) edge it is (zero otherwise). The sums add exactly what the bins absorbed and subtract exactly what the bins held, so they return to zero when the block is idle and never wrap. At most E + 3 = 503 bins of two partial words are in the sums, 8,240,146 pe and 63,378 hits.

For the reference model, the sums shown in cycle t hold the increments of every accepted pulse merged after the last clear ended, with R4 cycle at most t - 4, whose bin has not yet been subtracted. The bin of timestamp ts is subtracted at the end of odd(ts + E + 2), so it is out of the sums from even(ts + E + 3) on.

Evaluation stream
-----------------

The stream leaves the histogram at R8, four cycles after the merge's register.

- ``eval_pulse`` is 1 in cycle c+4 for every merged pulse of cycle c, late or not, with ``eval_data`` = the pulse and ``eval_late``. The sums in that cycle include its increment.
- ``eval_tick`` is 1 in every cycle that follows a cycle with ``even_cycle`` = 0, that is in every even cycle once the histogram is out of reset. The sums then include the expiry of tick ``now - 3``.
- ``eval_geom`` is 1 in cycle c+4 for a geometry bubble of cycle c. A bubble has ``in_valid`` = 0 and keeps its place in the order.

``eval_pulse`` and ``eval_tick`` coincide whenever a pulse was merged in an even cycle. The sums in that cycle are then after both the pulse and the expiry, and the segmenter makes one evaluation of the two.

Clear
-----

``busy`` is 1 while ``ref_rst_n`` is low and for 520 cycles after its release, and for the 520 cycles that follow a cycle with ``clear`` = 1. A ``clear`` during a clear starts the 520 cycles again.

- For the first 8 cycles pulses already past the merge finish their updates and evaluations, and the expiries in flight finish. No new expiry starts.
- In the next 512 cycles port B of both SRAMs writes zero to bins 0 to 511, one a cycle, and the sums are held at zero.
- From the next cycle updates and expiries run again with the new E.

The merge takes nothing while ``busy`` is 1, so the last pulse that reaches the histogram is on R4 in the first cycle of a clear. ``eval_tick`` continues throughout. Bins whose expiry fell in the clear are already zero.

Timing
------

Every SRAM read lands in a flop at the macro's pins with nothing in between. The adder path is one register, two 14-bit adds side by side (the read word and the forwarded word), the forward select, a saturation select and the select between update and clear data into port B's data pins. The bin compare that drives the forward select is registered one cycle ahead, from the bin of the pulse on R5, because the bank's last write cannot change in the cycle between, which is not its own. The increment is the addend, or at saturation the inverted old field.

Port A's address is a two-way select between the merge register and the expiry address register. The late compare is registered at R5. Because E is at most 500, an age below E leaves ``ts[21:9]`` equal to ``now[21:9]``, or to ``now[21:9] - 1`` when ``ts[8:0]`` is above ``now[8:0]``, so the RTL compares the high parts and the 9-bit difference side by side.

The expired amounts are registered as zero outside their cycle. Each charge sum takes one carry-save stage of registered operands and a carry-select add of two 12-bit halves.

Assertions
----------

The RTL checks these claims in every cycle.

- Port B never takes an update write and a clear write in the same cycle.
- An SRAM adds only in its own parity.
- When the pulse of cycle c-2 wrote the bin that the pulse of cycle c reads, the adder uses the forwarded word, and it uses the read word otherwise.
- No accepted update of the bin being read or cleared for expiry is on R4, R5 or R6 for the same SRAM.
- No pulse is on R4 after the first cycle of a clear, and no update is written during the sweep.

Reset
-----

``ref_rst_n`` clears the pipeline's valid bits, the sums, ``late_count`` and the expiry pipeline, and starts a clear. The SRAM contents are unknown until the clear has written them.
