Flash record, record FIFO, parameterizer and readout
====================================================

A finished flash leaves the accumulator as a record of 32 words of 32 bits. The record FIFO holds 16 records between the reference clock, which writes them, and the readout clock, which reads them. The parameterizer turns the head record's sums into centroids, widths and the prompt fraction, and the readout link sends 8 parameter words followed by the record's 24 channel words.

Record layout
-------------

The header takes words 0 to 7. All values are those of the slot when the record's writing starts, and the accumulator chapter defines the sums.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:16
     - flash number, ``slot_number``
   * - 0
     - 15
     - reserved, 0
   * - 0
     - 14
     - sum saturation flag
   * - 0
     - 13
     - channel saturation flag
   * - 0
     - 12
     - ADC saturation flag
   * - 0
     - 11
     - singlet flag (decision at close, independent of ``singlet_enable``)
   * - 0
     - 10
     - beam gate, ``slot_beam``
   * - 0
     - 9:0
     - length in ticks, ``min((slot_end - slot_start) mod 2^22, 1023)``
   * - 1
     - 31:22
     - pulses added, ``count``, saturating at 1023
   * - 1
     - 21:0
     - open time, ``slot_start``, ticks
   * - 2
     - 31:0
     - ``Q``, gain-corrected total charge, 1/4 pe, unsigned
   * - 3
     - 31:0
     - ``P``, gain-corrected prompt charge, 1/4 pe, unsigned
   * - 4
     - 31:0
     - ``SY``, sum of ``c*y``, 1/4 pe cm, two's complement
   * - 5
     - 31:0
     - ``SZ``, sum of ``c*z``, 1/4 pe cm, two's complement
   * - 6
     - 31:0
     - ``SYY[41:10]``, sum of ``c*y*y`` in units of 256 pe cm^2, unsigned
   * - 7
     - 31:0
     - ``SZZ[41:10]``, sum of ``c*z*z`` in units of 256 pe cm^2, unsigned

The second moments are kept in 42 bits and sent without their 10 low bits, so they saturate only above 1.7e7 pe at the edge of a 511 cm detector. The truncation adds at most 1024/``Q`` cm^2 to the mean square, which is 0.26 cm^2 for a flash of 1,000 pe.

Words 8 to 31 hold the channel vector. Channel ``i`` occupies bits ``[i*CHARGE_BITS +: CHARGE_BITS]`` of a 768-bit string, bits above ``CHANNELS*CHARGE_BITS`` are 0, and word ``8+j`` is bits ``[32*j +: 32]`` of that string. At 48 channels each word holds two channels of 16 bits, the lower channel number in bits 15:0. Each entry is the channel's gain-corrected charge in 1/4 pe, saturating at ``2^CHARGE_BITS - 1`` (65,535 at 48 channels).

Record FIFO
-----------

The FIFO is a 512x32 two-port SRAM divided into 16 record places of 32 words. Port A writes at the reference clock, port B reads at the readout clock. Place ``r`` holds words ``32*r`` to ``32*r+31``.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - meaning
   * - ``wr_en``, ``wr_data``
     - ref
     - write one word at the next word address of the record in progress
   * - ``wr_last``
     - ref
     - with word 31, commits the record
   * - ``room``
     - ref
     - registered, 1 while fewer than 16 places are in use, counting a record in progress
   * - ``rd_ready``
     - rdo
     - registered, 1 while at least one committed record is present
   * - ``rd_en``, ``rd_word``
     - rdo
     - read word ``rd_word`` (0 to 31) of the head record
   * - ``rd_data``
     - rdo
     - the word, two rdo cycles after ``rd_en``, from a flop at the macro's pins
   * - ``release_record``
     - rdo
     - one cycle, frees the head record

The write side keeps a word counter, an allocation count that advances when word 0 is written, and a commit count that advances with ``wr_last``. The read side keeps the head count, which advances with ``release_record``. Counts are 5 bits, the place number and a wrap bit. The writer must send exactly 32 words with ``wr_last`` on the last, and must sample ``room`` only between records. The reader may read only while ``rd_ready`` is 1. These rules are assertions in the RTL.

The reference and readout clocks are one synchronous family, so the counts cross directly and are timed normally. A readout edge comes 0.5 ns after every fourth reference edge. The readout side reads a copy of the commit count that is loaded only at odd edges, which no readout edge shares, so a commit at a reference edge that coincides with a readout edge is seen by the next readout edge, in simulation as in silicon, and ``rd_ready`` rises at the latest four reference cycles (33.3 ns) after the edge that writes word 31, and at the earliest one cycle after. The head count changes at the releasing readout edge, which comes 0.5 ns after a reference edge, so the next reference edge (8.3 ns later) sees it and registers ``room``. Port B reads a place only after its commit, so a port B read never meets a port A write to the same address within 8.3 ns.

Parameterizer
-------------

The parameterizer runs at the readout clock. When ``rd_ready`` is 1 and it is idle, it reads header words 0 to 7, computes the parameters, sends 8 parameter words, then reads words 8 to 31 and sends them unchanged, with ``out_last`` on the 32nd word. It releases the record when word 31 has been read from the FIFO.

Computation
^^^^^^^^^^^

All arithmetic is on unsigned integers, and every division truncates. One divider computes ``floor(A / B)`` for a 64-bit ``A`` and a nonzero 32-bit ``B``, one quotient bit per cycle, and returns 2^32 - 1 when the quotient would not fit in 32 bits. One square root unit computes ``floor(sqrt(V))`` for a 32-bit ``V``, one result bit per cycle. The steps run in this order.

1. ``cy_mag = floor(|SY| * 64 / Q)`` and ``cz_mag = floor(|SZ| * 64 / Q)``, where ``|SY|`` is the magnitude of the two's complement word (2^31 for -2^31).
2. ``cy = -min(cy_mag, 32768)`` if ``SY`` is negative, else ``min(cy_mag, 32767)``. The same for ``cz``. These are 16-bit two's complement, in 1/64 cm, truncated toward zero.
3. ``my = floor(SYY[41:10] * 2^22 / Q)`` and ``mz = floor(SZZ[41:10] * 2^22 / Q)``, the mean squares in 1/4096 cm^2, saturating at 2^32 - 1.
4. ``fraction = floor(P * 2^32 / Q)``, saturating at 2^32 - 1, which it reaches when ``P = Q``.
5. ``vy = my - cy*cy`` if ``my > cy*cy``, else 0. The same for ``vz``. ``cy*cy`` is the exact square of the 16-bit value, at most 2^30.
6. ``wy = floor(sqrt(vy))`` and ``wz = floor(sqrt(vz))``, the widths in 1/64 cm, 16 bits.

When ``Q`` is 0 no division or root is done, and ``cy``, ``cz``, ``wy``, ``wz`` and ``fraction`` are 0.

Parameter words
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:0
     - record word 0 (number, flags, length)
   * - 1
     - 31:0
     - record word 1 (pulse count, open time)
   * - 2
     - 31:0
     - ``Q``
   * - 3
     - 31:0
     - ``P``
   * - 4
     - 31:16
     - ``cy``, signed, 1/64 cm
   * - 4
     - 15:0
     - ``cz``, signed, 1/64 cm
   * - 5
     - 31:16
     - ``wy``, unsigned, 1/64 cm
   * - 5
     - 15:0
     - ``wz``, unsigned, 1/64 cm
   * - 6
     - 31:0
     - ``fraction``, prompt over total, unsigned, 2^-32
   * - 7
     - 31:1
     - reserved, 0
   * - 7
     - 0
     - ``Q`` is 0, so words 4 to 6 are 0

Words 8 to 31 of the output are record words 8 to 31.

Time per flash
^^^^^^^^^^^^^^

With ``rd_ready`` high and the link always ready, one flash takes a fixed number of readout cycles from the start of the header read to the start of the next flash's header read.

.. list-table::
   :header-rows: 1

   * - step
     - rdo cycles
   * - idle check and header read, 8 reads and 2 cycles of latency
     - 11
   * - five divisions, 34 cycles each
     - 170
   * - two square roots, 18 cycles each
     - 36
   * - 8 parameter words, then 24 channel reads and their latency
     - 34
   * - total
     - 251

At 30 MHz that is 8.37 us, so the parameterizer carries at most 119,500 flashes a second. A record with ``Q`` = 0 skips the computation and takes 46 cycles. A faster flash rate fills the FIFO, and the accumulator then drops whole records and counts them. The output of one flash may still drain through the link while the next header is read.

Readout link
------------

The link is a registered valid/ready interface on the readout clock. ``rd_valid``, ``rd_data`` and ``rd_last`` come from flops. A word transfers on a rising readout edge at which ``rd_valid`` and ``rd_ready`` are both 1. While ``rd_valid`` is 1 and ``rd_ready`` is 0, ``rd_valid``, ``rd_data`` and ``rd_last`` do not change. ``rd_last`` is 1 on the 32nd word of every flash. ``rd_ready`` goes to a flop only, and a two-entry buffer keeps a full rate of one word a cycle.

Reset
-----

``rdo_rst_n`` clears the head count, ``rd_ready``, the parameterizer and the link, so ``rd_valid`` is 0 during and right after reset. ``ref_rst_n`` clears the write side's counts and ``room``. The two are released together by ``rst_n``. The SRAM keeps its content, which no count then points to.
