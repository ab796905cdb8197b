Tugela-FB interface
===================

Tugela-FB connects to four neighbours. The channel front-end sends pulse records on four links and receives the sample clock. The trigger pads receive two trigger pulses with their own copy of the sample clock. The readout serializer across the die receives one record per flash with a copy of the readout clock. A host reaches the configuration, the geometry memory and the status counters through a register ring. This note gives what is seen at each port and in each ring register, and what happens wherever two requests meet on one address or resource. The specification gives the reasons and the unit chapters give the internal rules.

Ports
-----

Budgets are the external input and output delays at the slow corner. A budget against a clock "at its pin" counts from that clock's edge at the block's output port. The other budgets count from the mean arrival of the clock at the port's registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``ref_clk``
     - in
     - 1
     -
     - 2.7 ns insertion to the registers
     - reference clock, 120 MHz, from the chip's clock pad
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``pl0_valid`` .. ``pl3_valid``
     - in
     - 1
     - ``fe_smp_clk`` at its pin
     - 7.5 ns in
     - a record is offered on link g
   * - ``pl0_data`` .. ``pl3_data``
     - in
     - 64
     - ``fe_smp_clk`` at its pin
     - 7.5 ns in
     - pulse record of link g
   * - ``pl0_ready`` .. ``pl3_ready``
     - out
     - 1
     - ``fe_smp_clk`` at its pin
     - 7.5 ns out
     - link g can take a record, from a flop
   * - ``pl_sync``
     - out
     - 1
     - ``fe_smp_clk`` at its pin
     - 7.5 ns out
     - marks the sample cycle in which ``now`` is 0 after a reset
   * - ``fe_smp_clk``
     - out
     - 1
     -
     - 3.2 ns insertion
     - sample clock for the front-end, 60 MHz
   * - ``trig_beam``
     - out
     - 1
     - ``trig_clk`` at its pin
     - 8.3 ns out
     - beam trigger pulse, from a flop
   * - ``trig_singlet``
     - out
     - 1
     - ``trig_clk`` at its pin
     - 8.3 ns out
     - singlet-rich trigger pulse, from a flop
   * - ``trig_clk``
     - out
     - 1
     -
     - 3.2 ns insertion
     - sample clock forwarded with the triggers, 60 MHz
   * - ``rd_valid``
     - out
     - 1
     - rdo_clk
     - 18.3 ns out
     - readout word valid, from a flop
   * - ``rd_data``
     - out
     - 32
     - rdo_clk
     - 18.3 ns out
     - readout word, from a flop
   * - ``rd_last``
     - out
     - 1
     - rdo_clk
     - 18.3 ns out
     - last word of a flash, from a flop
   * - ``rd_ready``
     - in
     - 1
     - rdo_clk
     - 18.3 ns in
     - the serializer takes a word
   * - ``rdo_fwd_clk``
     - out
     - 1
     -
     - 3.2 ns insertion
     - readout clock forwarded to the serializer, 30 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - ring clock, 20 MHz, asynchronous to ``ref_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     -
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - cfg_clk
     - 20 ns in
     - ring data from the previous element
   * - ``ring_load``
     - in
     - 1
     - cfg_clk
     - 20 ns in
     - apply the frame
   * - ``ring_capture``
     - in
     - 1
     - cfg_clk
     - 20 ns in
     - fill the frame with the status image
   * - ``ring_out``
     - out
     - 1
     - cfg_clk
     - 20 ns out
     - ring data to the next element, frame bit 0 from a flop
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 selects ``ref_clk`` on every clock mux and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``ref_clk`` in shift
     -
     - scan shift enable, turns every SRAM enable off
   * - ``scan_in``
     - in
     - 8
     - ``ref_clk`` in shift
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``ref_clk`` in shift
     -
     - scan chain outputs

In shift mode (``test_mode`` and ``scan_en`` at 1) the forwarded clocks carry ``ref_clk`` at 25 MHz, and the link, trigger, readout and ring ports have no function.

Pulse links
-----------

A record crosses link g on a rising edge of ``fe_smp_clk`` at which ``plg_valid`` and ``plg_ready`` are both 1. ``plg_ready`` comes from a flop and does not depend on ``plg_valid``. The front-end launches ``plg_valid`` and ``plg_data`` on ``fe_smp_clk`` and may change them after any edge, whether or not a transfer took place. The record layout is in the specification (Pulse record).

``plg_ready`` is 0 for one of three reasons. It falls at once when the core enters reset, and at the next sample edge for the other two, which are sampled in the cycle before that edge.

- The core is in reset.
- The histogram is clearing, after a reset or a load that changed W or D.
- The queue of link g holds 511 or more records. Without reads, ``plg_ready`` falls at the sample edge that takes the 512th record.

A record that crosses is checked, and it is dropped and counted in ``ingest_drops[g]`` when its channel is not in group g (Channel groups below) or its prompt charge exceeds its total charge. A dropped record reaches no queue, histogram, flash or trigger, and nothing but the counter shows it. A record from the future of ``now`` is dropped at the merge and counted in ``future_count``. Flags are not checked.

Channel groups
^^^^^^^^^^^^^^

The ``channel`` field is the global channel number. Link g carries group g, which holds channels ``g*GROUP_CHANNELS`` to ``g*GROUP_CHANNELS + GROUP_CHANNELS - 1``. This build has ``CHANNELS`` = 48 and ``GROUP_CHANNELS`` = 12, so it serves channels 0 to 47 and link g takes channels 12g to 12g+11, the numbering of the front-end.

.. list-table::
   :header-rows: 1

   * - link
     - channels taken
     - drops counted in
   * - 0
     - 0 to 11
     - ``ingest_drops[0]``, frame bits 211:196
   * - 1
     - 12 to 23
     - ``ingest_drops[1]``, frame bits 227:212
   * - 2
     - 24 to 35
     - ``ingest_drops[2]``, frame bits 243:228
   * - 3
     - 36 to 47
     - ``ingest_drops[3]``, frame bits 259:244

A record of any other channel on a link is dropped as above, and channels 48 to 63, which the 6-bit field can carry, are dropped on every link. The front-end must therefore send channel c on link c / 12 (integer division) only. The same number addresses the channel's geometry word and places its charge in the flash record (chapter Flash record, record FIFO, parameterizer and readout), so geometry words 0 to 47 must be written and enabled through the ring for every channel in use, and words 48 to 63 are never read by a pulse.

Releases 1.0 and 1.1 were built with ``CHANNELS`` = 32 and 8 channels a link. With a front-end that numbers 12 a link they take only channels 0 to 7 on link 0 and 12 to 15 on link 1, and drop and count the other 36. Release 2.0 takes every channel of that front-end, channels 32 to 47 included.

Time base
^^^^^^^^^

``pl_sync`` is 1 for exactly one sample cycle after each core reset, the first sample cycle in which the sample domain is out of reset. It is 0 at every other time, during reset included. The front-end gives timestamp 1 to the sample captured on the ``fe_smp_clk`` edge at which it sees ``pl_sync`` at 1, and adds one at every later edge, modulo 2^22. It must not send records whose samples were captured before that edge. The links stay not ready until the histogram's clear has finished, 520 reference cycles after release, so the front-end has restarted before any record is accepted.

Front-end obligations
^^^^^^^^^^^^^^^^^^^^^

The histogram's allowance and the accumulator's delay line are sized on these rules of the front-end (specification, sections Offered rate and backlog and Accumulator delay line). They are obligations of the front-end, to be agreed with it at chip integration.

- Its hit finder emits at most one pulse per channel in any ``CHANNELS``/2 + 1 ticks, 25 ticks (417 ns) at 48 channels. Releases 1.0 and 1.1 stated 16 ticks at 32 channels.
- Each link sends its records in timestamp order.
- Each link sends with no idle sample cycle while a record waits and ``plg_ready`` is high. L is the least front-end latency, from the capture of a pulse's first sample to the sample edge at which the link input register takes it, so a record's latency is at most L plus the number of records ahead of it on its link. A link with a longer fixed latency than the others breaks this rule.
- The allowance D must be at least L + 32 ticks, the largest age at which a pulse can reach the histogram under these rules. The reset value of D, 32 ticks, suits only L = 0, so D must be loaded for any other latency.

Geometry reads and writes of the ring may come during traffic. Each costs one merge cycle, the geometry bubble, which can delay a flash's crossing pulse by up to two cycles. The delay line allows for one bubble inside the merge of a flash, and no more can fall there, because every access needs a ring frame of its own.

The block does not check the spacing, the order or the latency. A front-end that breaks them can fill the queues, which then hold the links not ready, and can make pulses late, which ``late_count`` shows. It can also lose the earliest pulses of a flash in the delay line. From release 2.1.1 such a loss sets the flag ``pulse_lost`` (Flags below), whichever rule was broken. Release 2.1 shows it nowhere.

Triggers
--------

``trig_beam`` and ``trig_singlet`` are flops of the sample domain. Each trigger is high for exactly one sample cycle and low for at least one sample cycle after it. The two outputs are independent and may be high in the same cycle. In the absence of contention a beam trigger's output register rises seven sample cycles after the link input register captured the pulse that brought the flash's beam sum to its threshold (S7), against a limit of 11.

Readout link
------------

A word crosses on a rising edge of the readout clock at which ``rd_valid`` and ``rd_ready`` are both 1. ``rd_valid``, ``rd_data`` and ``rd_last`` come from flops and hold while ``rd_valid`` is 1 and ``rd_ready`` is 0. ``rd_ready`` goes to a flop only. Each flash is 32 words, 8 parameter words followed by 24 channel words, with ``rd_last`` on the 32nd. The word layout is in the chapter Flash record, record FIFO, parameterizer and readout. The serializer times the link on ``rdo_fwd_clk``, which has the readout clock's phase at the boundary.

Configuration ring
------------------

The block's element of the ring is a 380-bit shift register (the frame) between ``ring_in`` and ``ring_out``, clocked by ``cfg_clk``. Every input is sampled at the rising edge of ``cfg_clk``. Frames travel least significant bit first in both directions.

.. list-table::
   :header-rows: 1

   * - ``ring_load``
     - ``ring_capture``
     - frame at the edge
     - also
   * - 0
     - 0
     - shifts one place towards bit 0, ``ring_in`` enters bit 379
     -
   * - 1
     - 0
     - holds
     - load, if the ring is not busy
   * - 0
     - 1
     - takes the capture image
     - clears ``load_lost`` and ``geometry_aborted``
   * - 1
     - 1
     - takes the capture image
     - load of the frame as it stood before the edge

After a capture ``ring_out`` shows image bit 0, and after the k-th following shift it shows image bit k. A host that shifts 380 bits in after a capture has read the whole image and left its own frame in place.

Frame
^^^^^

Bits 0 to 123 are the configuration, the package's ``config_t`` packed, so ``frame[123:0]`` read as ``config_t`` is the loaded value. A load ignores bits 196 to 379.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - unit or values
     - on load
     - in the capture image
   * - 0
     - ``singlet_enable``
     - 1
     -
     - configuration
     - readback
   * - 1
     - ``beam_enable``
     - 1
     -
     - configuration
     - readback
   * - 9:2
     - ``late_window``
     - 32
     - ticks
     - configuration
     - readback
   * - 13:10
     - ``prewindow`` (P)
     - 4
     - ticks, above 8 taken as 8
     - configuration
     - readback
   * - 17:14
     - ``shape`` (S)
     - 4
     - ticks, 0 taken as 1, above 8 as 8
     - configuration
     - readback
   * - 26:18
     - ``allowance`` (D)
     - 32
     - ticks
     - configuration
     - readback
   * - 35:27
     - ``window`` (W)
     - 64
     - ticks
     - configuration
     - readback
   * - 43:36
     - ``singlet_fraction``
     - 128
     - 1/256
     - configuration
     - readback
   * - 51:44
     - ``valley_fraction``
     - 128
     - 1/256 of the peak
     - configuration
     - readback
   * - 59:52
     - ``min_multiplicity``
     - 3
     - hits
     - configuration
     - readback
   * - 75:60
     - ``beam_threshold``
     - 100
     - photoelectrons
     - configuration
     - readback
   * - 91:76
     - ``split_threshold``
     - 15
     - photoelectrons
     - configuration
     - readback
   * - 107:92
     - ``close_threshold``
     - 10
     - photoelectrons
     - configuration
     - readback
   * - 123:108
     - ``open_threshold``
     - 20
     - photoelectrons
     - configuration
     - readback
   * - 125:124
     - geometry command
     - 0
     - 00 none, 01 write, 10 read, 11 none
     - command
     - 00
   * - 131:126
     - geometry address
     - 0
     - channel
     - command
     - 0
   * - 195:132
     - geometry data
     - 0
     - ``geometry_t`` word
     - write data
     - data of the last completed read
   * - 211:196
     - ``ingest_drops[0]``
     - 0
     - records
     - ignored
     - status
   * - 227:212
     - ``ingest_drops[1]``
     - 0
     - records
     - ignored
     - status
   * - 243:228
     - ``ingest_drops[2]``
     - 0
     - records
     - ignored
     - status
   * - 259:244
     - ``ingest_drops[3]``
     - 0
     - records
     - ignored
     - status
   * - 275:260
     - ``late_count``
     - 0
     - pulses
     - ignored
     - status
   * - 291:276
     - ``future_count``
     - 0
     - pulses
     - ignored
     - status
   * - 307:292
     - ``flash_count``
     - 0
     - flashes
     - ignored
     - status
   * - 323:308
     - ``suppressed_count``
     - 0
     - openings and splits
     - ignored
     - status
   * - 339:324
     - ``fifo_drop_count``
     - 0
     - records
     - ignored
     - status
   * - 355:340
     - ``beam_count``
     - 0
     - triggers
     - ignored
     - status
   * - 371:356
     - ``singlet_count``
     - 0
     - triggers
     - ignored
     - status
   * - 379:372
     - flags
     - 0
     - below
     - ignored
     - flags

Within a field the lower bit is the less significant. The readback shows the shadow, which holds the reset values until the first load after a ring reset. A load with W + D above 500 keeps the previous W and D, takes every other field and sets ``config_rejected``.

Geometry word
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - channel enable, a pulse of a disabled channel is added nowhere
   * - 62:36
     - reserved
   * - 35:20
     - gain, unsigned, 1.0 = 16384
   * - 19:10
     - z, signed, cm
   * - 9:0
     - y, signed, cm

The geometry SRAM is not cleared by either reset, and its content is unknown after power-up until the host writes every channel in use. At 48 channels a pulse reads words 0 to 47, and a word of a channel that is not in use should be written with its enable at 0.

Status counters
^^^^^^^^^^^^^^^

Every counter is 16 bits, starts at 0 after a core reset and saturates at 65,535.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
     - kept in
   * - ``ingest_drops[g]``
     - records of link g dropped for a wrong group or prompt above total
     - ingest
   * - ``late_count``
     - pulses of age E or more at the histogram, which skip the histogram and the sums
     - histogram
   * - ``future_count``
     - pulses from the future of ``now``, dropped at the merge
     - merge
   * - ``flash_count``
     - flashes opened, at openings and at splits
     - segmenter
   * - ``suppressed_count``
     - openings and splits that found no free slot
     - segmenter
   * - ``fifo_drop_count``
     - records dropped whole because the FIFO had no room
     - accumulator
   * - ``beam_count``
     - beam fires accepted with ``beam_enable`` at 1
     - trigger
   * - ``singlet_count``
     - singlet fires accepted with ``singlet_enable`` at 1
     - trigger

The counters, and from release 2.1.1 the flag ``pulse_lost``, cross to the ring continuously. A captured counter was sampled between 2 and 18 ring cycles before the capture edge, and a counter that has not changed for 20 ring cycles before a capture is read exactly. While the core is in reset the status register keeps its last snapshot, and after a ring reset it reads 0 until the next transfer.

Flags
^^^^^

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - set while or when
   * - 372
     - ``busy``
     - a load would be refused now
   * - 373
     - ``core_ready``
     - the ring sees the core out of reset and its own start-up is over
   * - 374
     - ``config_rejected``
     - the last accepted load had W + D above 500
   * - 375
     - ``load_lost``
     - a load was refused since the last capture
   * - 376
     - ``geometry_aborted``
     - a core reset cut a geometry access since the last capture
   * - 377
     - ``config_loaded``
     - the shadow holds a load made since the last ring reset
   * - 378
     - ``pulse_lost``
     - a flash opened after one of its pulses had left the delay line, since the last core reset (release 2.1.1, 0 in release 2.1)
   * - 379
     - reserved
     - 0

The image shows every flag as it stood before the capture edge. An event at the capture edge itself sets its flag after the clear, so it shows in the next capture.

``pulse_lost`` is kept in the core and crosses with the status counters. Like them it is 0 after a core reset and is not cleared by a capture. A captured value was taken between 2 and 18 ring cycles before the capture edge, and after a ring reset the flag reads 0 until the next status transfer. Within the front-end's obligations it stays 0. It is set when a flash opens with its start at most 15 ticks before the timestamp of the newest pulse that left the delay line while no flash was open. That timestamp is kept for at least 33 and at most 64 reference cycles after its pulse left the line. The chapter Accumulator, section Lost pulses, gives the rule and what it does not see.

Load and geometry access
^^^^^^^^^^^^^^^^^^^^^^^^

A load is accepted at an edge with ``ring_load`` at 1 while ``busy`` is 0. The ring is busy while the core is in reset or starting (``core_ready`` at 0), while a configuration transfer or a reload is on its way, and while a geometry access is in progress. An accepted load copies the configuration into the shadow, sets ``config_loaded`` and sends it to the core, whether or not it changed. With a write or read command it also starts a geometry access. A refused load changes nothing but ``load_lost``.

- The core's configuration changes within 2 ring cycles of the accepting edge, with the histogram idle. A geometry request is taken by the core within the same 2 ring cycles, so a ring reset asserted later than that finds the load applied or the access started.
- When W or D changed, the histogram clears (520 reference cycles) and the links are not ready meanwhile.
- ``busy`` falls within 10 ring cycles for a load without a geometry command, and within 10 ring cycles of the access's end with one.
- A geometry access takes one merge cycle. A write stores the data at the address, and a read replaces the geometry data of the capture image when it completes.

A load applies every field at once, but some fields are read in ways that make a change in traffic visible.

- A new W or D clears the histogram, and the segmenter's stream time uses the new D from the third cycle after the load reaches the core.
- A new S or P is used from the second cycle after the load. S should change only while no pulse lies within 8 ticks of the newest timestamp.
- ``valley_fraction`` should change only while no flash is open, since the valley level is formed when the peak is set.
- ``singlet_fraction`` and ``singlet_enable`` are taken at the singlet decision, and ``beam_enable`` at the beam compare.

Requests that meet
------------------

Histogram
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two pulses of the same parity, two cycles apart, on one bin
     - the second adds to the first's forwarded result, the stale read word is not used, both increments are kept
   * - two pulses of opposite parity on one bin
     - each updates its own partial word, the bin is their sum
   * - update and expiry of one bin
     - cannot meet, a pulse whose bin is due is late (age E or more) and writes nothing
   * - update write and clear write on one port B
     - cannot meet, updates use one parity and clears the other
   * - update and a clear after reset or after a W or D change
     - cannot meet, the merge takes nothing for the 520 cycles of the clear, and pulses already past the merge finish in its first 8 cycles
   * - a pulse for bin x and the expiry of the same address 512 ticks earlier
     - the pulse reaches bin x at least 12 ticks after both clears
   * - pulse and tick evaluation in one cycle
     - one evaluation, with the sums after both

Geometry SRAM
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - pulse read and ring write or read
     - cannot meet, the ring's access takes the cycle of its bubble
   * - pulse merged before the bubble
     - reads the old word
   * - pulse merged after the bubble
     - reads the new word
   * - ring read after a ring write
     - order of the loads, the read returns the written word
   * - core reset during an access
     - abandoned, ``geometry_aborted`` set, the write may or may not have taken place, a read leaves the geometry data of the image as it was
   * - core reset after the ring took the acknowledge
     - the access is complete, ``geometry_aborted`` stays clear, a write has taken effect and a read has replaced the geometry data of the image
   * - ring reset during an access
     - an access that the core had started completes (a write takes effect) and is not acknowledged, one not yet started is dropped, the geometry data of the image reads 0 until the next completed read

Record FIFO and records
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - dump with 16 records held, counting one being written
     - the record is dropped whole and counted in ``fifo_drop_count``, the slot is freed, records are never cut
   * - write and read of one address
     - cannot meet, reads touch only committed records and writes only free places
   * - commit and readout
     - the parameterizer sees the record one to four reference cycles after its last word is written
   * - release and room
     - a place freed by the readout is writable two reference cycles after the releasing readout edge
   * - release and room with ``rd_ready`` held at 1
     - the releasing readout edge has a fixed lead over the edge at which the record's 32nd word crosses, so a dump that the writer takes 7 reference cycles before that crossing is written into the freed place and one taken 9 cycles before is dropped
   * - release and room with ``rd_ready`` stalling
     - the place is freed when word 31 leaves the FIFO, at most 6 words of the record (word 31 included) ahead of the port, so a dump that the writer takes while those words are still to cross may be written into the freed place or dropped
   * - dumps of both slots queued
     - the one queued first is written first, slot 0 when both were queued in the same cycle
   * - singlet decision with the FIFO full
     - made at close, independent of room, the trigger still fires

Flashes
^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - opening or split while both slots are busy
     - suppressed and counted in ``suppressed_count``, the open flash stays open
   * - close and split in one evaluation
     - the close wins
   * - pulse whose timestamp lies in both slots' intervals
     - cannot happen, intervals never overlap, slot 0 would win
   * - pulse after its slot was dumped
     - added nowhere, not counted
   * - beam sum reaching the threshold twice
     - one trigger per flash

Merge
^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - heads of equal age on two links
     - the lower link is taken first
   * - a head from the future
     - taken first, dropped and counted
   * - geometry access and pulses waiting
     - one cycle without a take, the bubble is the next item
   * - histogram clear and pulses waiting
     - nothing is taken until the clear ends, links not ready

Triggers
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two fires of one kind closer than two sample cycles
     - queued, each leaves as its own pulse, one every two sample cycles, in order
   * - a fire that would make 16 of one kind pending
     - counted in ``beam_count`` or ``singlet_count`` but sends no pulse
   * - beam and singlet fires together
     - independent, both pulses may be high in one cycle
   * - fire with its enable at 0
     - not accepted, not counted

Ring
^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - load and capture at one edge
     - both, the load takes the frame as it stood before the edge, the image shows the flags before the load
   * - capture during a load
     - immediate, ``busy`` at 1 and the readback of the new shadow
   * - capture during a geometry access
     - immediate, the geometry data is that of the previous completed read
   * - load while a configuration transfer, reload or geometry access is in flight
     - refused, ``load_lost`` set, shadow and command unchanged
   * - load during a histogram clear
     - accepted, applied by the core when the clear ends, ``busy`` until then
   * - load while the core is in reset or starting
     - refused, ``load_lost`` set
   * - core reset during a configuration transfer
     - abandoned, the reload after the reset brings the same shadow
   * - ring reset during a configuration transfer
     - the core applies the shadow whole if it took the transfer before it saw the ring's reset, else ignores it, and never applies reset values
   * - ring reset during a status transfer
     - dropped, the status register reads 0 until the next transfer
   * - core reset during a status transfer
     - dropped, the status register keeps its last snapshot until the ring sees the core ready, and the next transfer brings the cleared counters
   * - both resets during any transfer
     - as at power-up, a geometry write may or may not have taken place
   * - load or capture in the first ring cycles after ``cfg_rst_n`` rises
     - ignored up to the third or fourth edge after the release. From then until ``core_ready`` a load is refused and sets ``load_lost``, and a capture gives the reset configuration, geometry data and status 0, ``busy`` at 1 and every other flag 0

Resets
------

``rst_n`` resets the core (the ref, smp and rdo domains). ``cfg_rst_n`` resets the ring. Both are asserted asynchronously and released through synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - seen at the ports while low and after release
   * - ``rst_n`` alone
     - 16 ``ref_clk`` cycles, ``ref_clk`` running
     - links not ready until the sample domain is released and the histogram has cleared (520 reference cycles after the reference domain's release), ``rd_valid`` and the triggers 0, divided and forwarded clocks stop low after a full high phase and restart with aligned rising edges, one ``pl_sync`` pulse, every status counter and ``pulse_lost`` 0, the configuration reloaded from the shadow, the ring's ``core_ready`` 0 and loads refused until the reload has finished, geometry SRAM unchanged
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles (200 ns), ``cfg_clk`` running
     - frame 0 and ``ring_out`` 0, inputs ignored until the third or fourth ``cfg_clk`` edge after release, loads refused until ``core_ready`` (8 ring cycles after the internal release), shadow and flags reset, core traffic, configuration and geometry unchanged, no transfer started
   * - both together
     - 200 ns, both clocks running
     - as at power-up, the core holds the reset configuration and the shadow is empty

Until ``rst_n`` is first asserted the core's outputs and the exported clocks may take any value, and so may ``ring_out`` until ``cfg_rst_n`` is first asserted. The rows above hold from the eighth ``ref_clk`` edge of the first assertion of ``rst_n``, and for the ring from the assertion of ``cfg_rst_n`` (chapter Clocks and resets, section Before the first reset).

When the shadow holds a W or D other than the reset values, the reload after ``rst_n`` clears the histogram a second time, right after the first clear, so the links stay not ready for a further 520 reference cycles. They can be ready for one sample cycle between the two clears.

No port accepts a transfer while the logic behind it is in reset. An access in the first cycle after a reset ends is not accepted either. The first link transfer comes after the histogram's clear, the first readout word after a record has been built, and the first ring shift at the third or fourth ``cfg_clk`` edge after ``cfg_rst_n`` rises.
