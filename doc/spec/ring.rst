Configuration ring
==================

The block's configuration, its geometry SRAM and its status counters are reached through one element of a daisy-chained register ring. The ring passes through the front-end on its own 20 MHz clock (``ring_clk``, from ``cfg_clk``), asynchronous to the core. Our element is a 380-bit shift register, the frame, between ``ring_in`` and ``ring_out``. A host shifts a frame in, pulses ``ring_load`` to apply it, pulses ``ring_capture`` to fill the frame with status, and shifts it out.

The unit has two halves. The ring side (``u_ring/u_chain``, ring domain) holds the frame, the shadow registers, the flags and the last status and read data. The core side (``u_ring/u_bridge``, reference domain) holds the configuration register ``cfg`` that the core reads, the geometry handshake with the accumulator and the status snapshot. Three transfers cross between them (configuration, geometry and status), each by a toggle synchronizer with qualified data.

Ring port
---------

Every input is sampled at the rising edge of ``ring_clk``, and ``ring_out`` changes after it. At each edge the frame does one of three things.

.. list-table::
   :header-rows: 1

   * - ``ring_load``
     - ``ring_capture``
     - frame
     - also
   * - 0
     - 0
     - shifts one place towards bit 0, ``ring_in`` enters bit 379
     -
   * - 1
     - 0
     - holds
     - load, when the ring is not busy
   * - 0
     - 1
     - takes the capture image
     - sticky flags cleared
   * - 1
     - 1
     - takes the capture image
     - load of the frame as it was before the edge

``ring_out`` is frame bit 0 from a flop. A frame therefore travels least significant bit first in both directions. After a capture edge ``ring_out`` shows image bit 0, and after the k-th following shift edge it shows image bit k. A host that shifts 380 bits in after a capture has read the whole image and left its own frame in place.

While ``ring_rst_n`` is low the frame is held at 0 and the inputs are ignored. ``ring_rst_n`` is released at the second or third ``ring_clk`` edge after ``cfg_rst_n`` rises, so the first edge that shifts, loads or captures is the third or fourth.

Frame
-----

Bits 0 to 123 carry the configuration and are the ``config_t`` structure of the package, packed, so that ``frame[123:0]`` cast to ``config_t`` is the loaded value. Bits 124 to 195 carry a geometry command. Bits 196 to 379 carry status and are ignored by a load.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - on load
     - in the capture image
   * - 0
     - ``singlet_enable``
     - configuration
     - configuration readback
   * - 1
     - ``beam_enable``
     - configuration
     - configuration readback
   * - 9:2
     - ``late_window``
     - configuration
     - configuration readback
   * - 13:10
     - ``prewindow`` (P)
     - configuration
     - configuration readback
   * - 17:14
     - ``shape`` (S)
     - configuration
     - configuration readback
   * - 26:18
     - ``allowance`` (D)
     - configuration
     - configuration readback
   * - 35:27
     - ``window`` (W)
     - configuration
     - configuration readback
   * - 43:36
     - ``singlet_fraction``
     - configuration
     - configuration readback
   * - 51:44
     - ``valley_fraction``
     - configuration
     - configuration readback
   * - 59:52
     - ``min_multiplicity``
     - configuration
     - configuration readback
   * - 75:60
     - ``beam_threshold``
     - configuration
     - configuration readback
   * - 91:76
     - ``split_threshold``
     - configuration
     - configuration readback
   * - 107:92
     - ``close_threshold``
     - configuration
     - configuration readback
   * - 123:108
     - ``open_threshold``
     - configuration
     - configuration readback
   * - 125:124
     - geometry command, 00 none, 01 write, 10 read, 11 none
     - command
     - 00
   * - 131:126
     - geometry address (channel)
     - command
     - 0
   * - 195:132
     - geometry data, a ``geometry_t`` word
     - write data
     - data of the last completed read
   * - 211:196
     - ``ingest_drops[0]``
     - ignored
     - status
   * - 227:212
     - ``ingest_drops[1]``
     - ignored
     - status
   * - 243:228
     - ``ingest_drops[2]``
     - ignored
     - status
   * - 259:244
     - ``ingest_drops[3]``
     - ignored
     - status
   * - 275:260
     - ``late_count``
     - ignored
     - status
   * - 291:276
     - ``future_count``
     - ignored
     - status
   * - 307:292
     - ``flash_count``
     - ignored
     - status
   * - 323:308
     - ``suppressed_count``
     - ignored
     - status
   * - 339:324
     - ``fifo_drop_count``
     - ignored
     - status
   * - 355:340
     - ``beam_count``
     - ignored
     - status
   * - 371:356
     - ``singlet_count``
     - ignored
     - status
   * - 379:372
     - flags
     - ignored
     - flags

Within a field the lower bit number is the less significant bit. The counters are the core's 16-bit saturating counters as the core's own chapters define them.

Configuration fields
~~~~~~~~~~~~~~~~~~~~

The core's ``cfg`` register takes these values at reset. The ring's readback shows them until the first load after a ring reset.

.. list-table::
   :header-rows: 1

   * - field
     - reset value
     - unit
   * - ``open_threshold``
     - 20
     - photoelectrons
   * - ``close_threshold``
     - 10
     - photoelectrons
   * - ``split_threshold``
     - 15
     - photoelectrons
   * - ``beam_threshold``
     - 100
     - photoelectrons
   * - ``min_multiplicity``
     - 3
     - hits
   * - ``valley_fraction``
     - 128
     - 1/256 of the peak
   * - ``singlet_fraction``
     - 128
     - 1/256
   * - ``window`` (W)
     - 64
     - ticks
   * - ``allowance`` (D)
     - 32
     - ticks
   * - ``shape`` (S)
     - 4
     - ticks
   * - ``prewindow`` (P)
     - 4
     - ticks
   * - ``late_window``
     - 32
     - ticks
   * - ``beam_enable``
     - 1
     -
   * - ``singlet_enable``
     - 1
     -

The ring checks one rule on a load. When W + D is above 500 the load keeps the previous W and D (those of the shadow, or the reset values when the shadow is empty), takes every other field, and sets the flag ``config_rejected``. The other fields are passed as loaded, and their ranges are those of the units that use them.

Flags
~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - meaning
   * - 372
     - ``busy``
     - a load would be refused now (see below)
   * - 373
     - ``core_ready``
     - the ring sees the core out of reset, and its own start-up is over
   * - 374
     - ``config_rejected``
     - the last accepted load had W + D above 500
   * - 375
     - ``load_lost``
     - a load was refused since the last capture
   * - 376
     - ``geometry_aborted``
     - a geometry access was cut by a core reset since the last capture
   * - 377
     - ``config_loaded``
     - the shadow holds a load made since the last ring reset
   * - 378
     - ``pulse_lost``
     - the core's flag that a flash opened after one of its pulses had left the delay line (release 2.1.1, 0 in release 2.1)
   * - 379
     - reserved
     - 0

The image shows every flag as it stood before the capture edge. ``load_lost`` and ``geometry_aborted`` are cleared by a capture, and an event at the capture edge itself sets its flag again after the clear, so it shows in the next capture.

``pulse_lost`` is kept in the core and cleared only by a core reset (chapter Accumulator, section Lost pulses). It reaches the image as a counter does, through the status snapshot and the ring's status register, so a capture does not clear it and a ring reset shows it as 0 only until the next status transfer.

Load
----

A load is accepted at an edge with ``ring_load`` at 1 when ``busy`` is 0. The ring is busy while any of these hold:

- the core is in reset, or the ring's start-up is not over (``core_ready`` is 0)
- a configuration transfer or a reload is on its way to the core
- a geometry access is in progress

An accepted load copies bits 0 to 123, after the W + D rule, into the shadow, sets ``config_loaded`` and starts a configuration transfer. When the geometry command is write or read it also copies the command, address and data and starts a geometry transfer. A refused load changes nothing but ``load_lost``.

Every accepted load sends the configuration, whether or not it changed. A host that only accesses the geometry shifts the current configuration along with the command, which its readback gives.

On the core side a configuration transfer copies the shadow into ``cfg`` in one reference cycle. When W or D differs from the previous ``cfg``, ``hist_clear`` is 1 for the cycle after that edge, in which the new ``cfg`` is visible. The rest of the core keeps running. The core takes a configuration transfer only while ``hist_busy`` is 0, so ``hist_clear`` never comes while the histogram is clearing. A transfer that arrives during a clear waits for its end.

Geometry access
~~~~~~~~~~~~~~~

On the core side a geometry transfer raises ``geom_start`` for one cycle and, from that edge, holds ``geom_write``, ``geom_addr`` and ``geom_wdata`` until the accumulator's one-cycle ``geom_done``. A write stores ``geom_wdata`` at ``geom_addr``. A read returns the word on ``geom_rdata`` with ``geom_done``. ``geom_start`` is never raised while an access is in progress. The geometry transfer completes back in the ring after ``geom_done``, and a read's data then replaces the geometry data of the capture image. A write leaves that data as it was.

Capture and status
------------------

The status counters cross continuously. Whenever the ring is ready and no status transfer is in flight, it starts one. The core copies all eleven counters in one reference cycle and acknowledges, and the ring then copies the snapshot into its status register. From release 2.1.1 the snapshot and the status register hold one more bit, ``pulse_lost``, which crosses with the counters and fills frame bit 378. A capture copies that register, the readback and the flags into the frame at once, so the frame is never late and a ring of several elements stays aligned.

A status transfer takes between 4 and 9 ring cycles, so the captured counters were snapshot between 2 and 18 ring cycles before the capture edge. Counters that have not changed for 20 ring cycles before a capture are read exactly. After a ring reset the status register reads 0 until the first transfer completes. While the core is in reset it keeps its last snapshot. Status transfers are independent of loads and geometry accesses and are never refused.

Latencies
~~~~~~~~~

Counted from the ring edge that accepts a load, with the histogram idle:

- ``cfg`` changes in the core within 2 ring cycles (at most 8 reference cycles after the request toggle is launched).
- ``busy`` falls within 10 ring cycles for a load without a geometry command.
- With a geometry command, ``busy`` falls within 10 ring cycles after ``geom_done``. The time from ``geom_start`` to ``geom_done`` is the accumulator's and includes the merge's wait for a free cycle and the delay line.

Crossings
---------

Each transfer has a request toggle in the sender's domain and a last-seen register in the receiver. The sender sets its data registers and flips the toggle at the same edge, and keeps the data unchanged until the transfer completes. The receiver passes the toggle through a ``sync_cell`` and two more flops, and acts when that delayed toggle differs from its last-seen value. The acknowledge comes back the same way as a second toggle, with its own data.

.. list-table::
   :header-rows: 1

   * - transfer
     - request (ring to core)
     - qualified data to the core
     - acknowledge (core to ring)
     - qualified data to the ring
   * - configuration
     - ``config_request``
     - ``shadow`` (124 bits)
     - ``config_ack``
     -
   * - geometry
     - ``geometry_request``
     - ``request_write``, ``request_address``, ``request_data``
     - ``geometry_ack``
     - ``read_data`` (64 bits)
   * - status
     - ``status_request``
     -
     - ``status_ack``
     - ``snapshot`` (11 x 16 bits, and ``pulse_lost`` from release 2.1.1)

The core acknowledges a configuration or status transfer at the edge where it acts, and a geometry transfer at the edge after ``geom_done``. A sender never starts a transfer of one kind while the previous one of that kind is in flight, so every data register is stable from its toggle's flip until the receiver has taken it. The data registers have no reset for the same reason. A reset of the sending side never changes them under a receiver that is taking them.

Synchronizers in the core have three stages and those in the ring two. Each side also sends the other its ready indication (``ring_active`` from the ring, ``core_active`` from the core) through a ``sync_cell`` of the same length but without the two extra flops.

.. list-table::
   :header-rows: 1

   * - instance
     - stages
     - input
   * - ``u_ring/u_bridge/u_ring_active_sync``
     - 3
     - ``ring_active``
   * - ``u_ring/u_bridge/u_config_receiver/u_sync``
     - 3
     - ``config_request``
   * - ``u_ring/u_bridge/u_geometry_receiver/u_sync``
     - 3
     - ``geometry_request``
   * - ``u_ring/u_bridge/u_status_receiver/u_sync``
     - 3
     - ``status_request``
   * - ``u_ring/u_chain/u_core_active_sync``
     - 2
     - ``core_active``
   * - ``u_ring/u_chain/u_config_receiver/u_sync``
     - 2
     - ``config_ack``
   * - ``u_ring/u_chain/u_geometry_receiver/u_sync``
     - 2
     - ``geometry_ack``
   * - ``u_ring/u_chain/u_status_receiver/u_sync``
     - 2
     - ``status_ack``

Resets across the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one side clears its toggles. Without care the other side would see the change as a new transfer, for example a ring reset after an odd number of loads would load the core with the configuration in the shadow. We prevent it in three ways.

- Each side's ready indication is a flop cleared by that side's reset and set only at the end of a start-up count after release, 8 ring cycles in the ring and 32 reference cycles in the core. While the receiver sees the sender not ready, it copies each delayed toggle into its last-seen register and does not act. It does the same during its own start-up, so its last-seen registers match the sender's toggles before it acts on any.
- The toggle and the ready indication cross through separate synchronizers, whose outputs can differ by one receiver cycle for inputs that change together. The toggle therefore passes two more receiver flops than the indication, so the receiver always sees the sender not ready before it sees the toggle that the reset cleared.
- The core side finishes a geometry access that it has started, because the accumulator holds the SRAM slot, but it does not acknowledge one during which it saw the ring not ready.

The ordering holds when the indication and the toggle of one sender reach their first synchronizer stages within one receiver period of each other, less the flop's setup and hold. The constraints bound every path of the crossing, toggles, indications and data, to a maximum delay of 5 ns, which is below the reference period of 8.33 ns and far below the ring period. The data paths need the same bound, since a receiver takes the data at least four of its cycles after the toggle arrives.

The start-up counts are sized for the slower side. The core's indication stays low for at least 32 reference cycles (267 ns), which is more than five ring cycles, so the ring always sees a core reset, however short. The ring's stays low for at least 8 ring cycles after release, which is more than a toggle's path through either receiver.

Reload after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

When the ring, after its own start-up, sees the core not ready, it marks a reload. Any configuration or geometry transfer in flight is abandoned. A geometry access in flight sets ``geometry_aborted``, and its write may or may not have reached the SRAM. When the ring then sees the core ready, and the shadow holds a load, it sends the shadow by an ordinary configuration transfer. With an empty shadow it sends nothing, since the core's reset values are the reset configuration. Loads are refused from the moment the ring sees the core in reset until the reload has been acknowledged, so a load never races the reload, and the reload always carries the latest accepted shadow.

The core side does not need to know whether a transfer is a load or a reload. Its own start-up copies the ring's toggles, so it acts only on transfers that the ring starts after it has seen the core ready.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - load while a configuration transfer, a reload or a geometry access is in flight
     - refused, ``load_lost`` set, shadow and commands unchanged
   * - load and capture at one edge
     - both, the load takes the frame as it was before the edge and the image shows the flags before the load
   * - capture during a load
     - immediate, the image shows ``busy`` at 1 and the readback of the new shadow
   * - capture during a geometry access
     - immediate, the geometry data is that of the previous completed read
   * - load during a histogram clear
     - accepted by the ring, applied by the core when the clear ends, ``busy`` until then
   * - load while the core is in reset or starting
     - refused, ``load_lost`` set
   * - load in the first cycles after ``cfg_rst_n``
     - refused until ``core_ready``, 8 ring cycles after ``ring_rst_n`` is released
   * - core reset during a configuration transfer
     - the transfer is abandoned, the reload brings the same shadow
   * - core reset during a geometry access
     - abandoned, ``geometry_aborted`` set, the write may or may not have taken place
   * - ring reset during a configuration transfer
     - the core applies the shadow completely if it took the transfer before it saw the ring's reset, and ignores it otherwise. It never applies reset values.
   * - ring reset during a geometry access
     - the core completes an access that it had started (a write takes effect) and does not acknowledge it. One not yet started is dropped.
   * - ring reset during a status transfer
     - dropped, the status register reads 0 until the next transfer
   * - both resets together
     - as at power-up, the core has the reset configuration and the shadow is empty

Rules for a host
----------------

A testbench ring driver and the reference model follow these rules.

- Change ``ring_in``, ``ring_load`` and ``ring_capture`` away from the rising edge of ``cfg_clk`` (the input budget is 20 ns of the 50 ns period), and read ``ring_out`` late in the cycle.
- To write, shift the 380 bits in, bit 0 first, then give one edge with ``ring_load`` at 1. To read, give one edge with ``ring_capture`` at 1, read ``ring_out`` (bit 0), then shift 379 more times, reading after each edge.
- Check ``busy`` in a capture before a load, or wait. A load without a geometry command is complete 10 ring cycles after it was accepted. After ``cfg_rst_n`` rises, wait 4 edges before shifting and 16 before a load. After ``rst_n`` rises, poll a capture until ``core_ready`` is 1 and ``busy`` is 0.
- For exact counters, let the core be idle for 20 ring cycles before the capture edge.
- A reference model keeps the shadow, ``config_loaded`` and the flags as above, sets the core's ``cfg`` to the shadow at each accepted load and each reload, and expects one ``hist_clear`` for each of those that changes W or D.

Assertions
----------

The RTL checks these claims with concurrent assertions.

- ``geom_start`` only while no access is in progress, and ``geom_write``, ``geom_addr`` and ``geom_wdata`` stable from ``geom_start`` until ``geom_done``.
- ``geom_done`` only while an access is in progress.
- ``hist_clear`` never while ``hist_busy`` is 1, and only in the cycle after ``cfg`` changed.
- The core never acts on a toggle while it sees the ring not ready, and the ring never completes a transfer while it sees the core not ready.
- The shadow and the geometry request registers are stable while their transfer is in flight, and the snapshot and read data are stable while theirs are.
