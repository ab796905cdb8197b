Clocks and resets
=================

The block takes one reference clock and one ring clock. The reference clock (120 MHz) runs the queues, merge, histogram, segmenter, accumulator and the write side of the record FIFO. Two flops clocked by it divide it by two and by four to give the sample clock (60 MHz) and the readout clock (30 MHz). The ring clock is ``cfg_clk`` (20 MHz), asynchronous to the others. Each clock that the block generates or selects leaves a test mux, a single ``sg13g2_mux2_2`` behind the ``clock_mux`` wrapper, and the constraints create the clock on that cell's output pin ``X``. The unit ``clocks_resets`` holds the dividers, the muxes, the forwarded-clock drivers and every reset synchronizer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - MHz
     - created on
     - drives
   * - ``ref_clk``
     - input port
     - 120
     - port ``ref_clk``
     - reference domain, dividers
   * - ``smp_clk``
     - ``ref_clk`` / 2
     - 60
     - ``u_clocks/u_smp_mux/u_cell/X``
     - ingest, trigger output, ``pl_sync``
   * - ``rdo_clk``
     - ``ref_clk`` / 4
     - 30
     - ``u_clocks/u_rdo_mux/u_cell/X``
     - FIFO read, parameterizer, readout
   * - ``ring_clk``
     - ``cfg_clk``
     - 20
     - ``u_clocks/u_ring_mux/u_cell/X``
     - configuration ring
   * - ``fe_smp_clk``
     - ``smp_clk``
     - 60
     - output port ``fe_smp_clk``
     - front-end, pulse-link budgets
   * - ``trig_clk``
     - ``smp_clk``
     - 60
     - output port ``trig_clk``
     - trigger budgets
   * - ``rdo_fwd_clk``
     - ``rdo_clk``
     - 30
     - output port ``rdo_fwd_clk``
     - readout serializer, readout-link budgets

The test muxes select their functional input when ``test_mode`` is 0. With ``test_mode`` at 1 every mux selects ``ref_clk``, so in shift mode all flops of the block, the ring included, are clocked from the reference pin.

Dividers
--------

Two flops in ``u_clocks/u_divider`` make the divided clocks. ``smp_divided`` toggles at every reference edge and ``rdo_divided`` toggles at the edges where ``smp_divided`` rises. Both therefore rise on the same reference edges, once every four, and the sample clock rises again two edges later. The divider runs through four states.

.. list-table::
   :header-rows: 1

   * - reference cycle
     - ``smp_divided``
     - ``rdo_divided``
     - ``even_cycle``
   * - 0 (begins at a readout edge)
     - 1
     - 1
     - 1
   * - 1
     - 0
     - 1
     - 0
   * - 2 (begins at a sample edge)
     - 1
     - 0
     - 1
   * - 3
     - 0
     - 0
     - 0

The divider flops are the clock sources, so they feed only their test mux and the divider's own next-state logic. A sample edge is a rising edge of ``smp_clk``, and a readout edge is one where ``rdo_clk`` rises as well.

``even_cycle`` is a reference-domain register with the same next-state function as ``smp_divided``. It is 1 during the reference cycle that begins at a sample edge and 0 in the cycle after it. It is reset to 0 by the reference domain's reset.

Stop and restart
~~~~~~~~~~~~~~~~

The divider flops have no asynchronous reset, because a reset that cut a high phase would send a runt pulse to the front-end. They are stopped synchronously by ``run``, which is the reference domain's reset passed through a two-stage ``sync_cell`` (``u_clocks/u_run_sync``) on ``ref_clk``. That synchronizer has no reset of its own, so ``run`` falls two or three reference edges after ``rst_n`` is asserted and rises two edges after the reference domain's reset is released.

While ``run`` is 0 the next state of ``smp_divided`` is 0 and the next state of ``rdo_divided`` is ``rdo_divided`` and ``smp_divided``. A high phase that has begun is completed at its full width. The sample clock is high for exactly one reference cycle, and the readout clock stays high for its second cycle when it was stopped in its first. Both clocks then stay low. Starting from unknown flops, ``smp_divided`` is 0 after the first edge with ``run`` at 0 and ``rdo_divided`` is 0 after the second, so a four-state simulation shows known divided clocks four or five reference edges after ``rst_n`` falls.

When ``run`` rises both flops are 0, and the first edge with ``run`` at 1 raises both clocks together. The rising edges of the sample and readout clocks are aligned after every restart, and ``even_cycle`` is 1 in that first cycle.

Forwarded clocks
----------------

``fe_smp_clk`` and ``trig_clk`` are copies of ``smp_clk``, and ``rdo_fwd_clk`` is a copy of ``rdo_clk``. Each is driven to its port by its own ``sg13g2_buf_4`` behind the ``clock_buffer`` wrapper (``u_fe_smp_buffer``, ``u_trig_buffer``, ``u_rdo_fwd_buffer``), so that the three ports can be balanced separately and a load on one port does not move the others. The readout serializer receives ``rdo_fwd_clk`` because a port on a divided clock must carry that clock or its phase at the boundary. In shift mode the forwarded clocks carry ``ref_clk``.

Clock gates
-----------

Release 1.1 gates the clocks of registers that load in few cycles. Every gate is an instance of the ``clock_gate`` wrapper, which holds one ``sg13g2_slgcp_1``. That cell latches its enable while the clock is low and passes the clock's high phase when the latched enable is 1. Its test enable ``SCE`` is ``scan_en``, so every gate is open in shift and the scan chains see every edge. In capture and in functional operation each gate follows its own enable. Synthesis adds no gate of its own, so every gate stands in the RTL and in the equivalence proof.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - clock
     - gates
     - flops
     - enable
   * - accumulator
     - delay line rows
     - ``ref_clk``
     - 77
     - 77 x 53
     - the write pointer's decode of that row
   * - accumulator
     - slot channel entries
     - ``ref_clk``
     - 96
     - 96 x 16
     - the registered one-hot of the slot's add to that channel, or the slot's clear
   * - accumulator
     - slot charge sums, count and flags
     - ``ref_clk``
     - 2
     - 2 x 78
     - the slot's charge add or clear
   * - accumulator
     - slot moment sums and their flag
     - ``ref_clk``
     - 2
     - 2 x 151
     - the slot's moment add or clear
   * - accumulator
     - slot entry read
     - ``ref_clk``
     - 2
     - 2 x 16
     - the slot's add in the read stage
   * - accumulator
     - pipeline data of stages 1 to 6, geometry word
     - ``ref_clk``
     - 7
     - 670
     - the stage's valid, take or add bits, and the registered geometry access
   * - accumulator
     - singlet stages 6 to 8
     - ``ref_clk``
     - 3
     - 251
     - a close marker, then the decision's valid bit
   * - record writer
     - record word and FIFO data
     - ``ref_clk``
     - 2
     - 96
     - ``active`` and ``word_valid``
   * - ring bridge
     - configuration copy, geometry request, read word, status snapshot
     - ``ref_clk``
     - 4
     - 435
     - the synchronized load, geometry and status events
   * - ring chain
     - shadow, request words, status copy, read copy
     - ``ring_clk``
     - 4
     - 435
     - the accepted load and geometry access, and the finished status and read transfers
   * - parameterizer
     - divider, square root, header words, results, output queue
     - ``rdo_clk``
     - 23
     - 740
     - each group's load or step condition

That is 222 gates at 48 channels, in front of 8,734 flops by the table, of the 12,182 that synthesis gives with the line of 78 stages (run R13). With the line of 66 stages R13 counted 210 gates in front of 8,098 of 11,546 flops, and the 12 rows more add 12 gates and 636 gated flops. The delay line has ``DELAY_CYCLES`` - 1 row gates and the slots 2 x ``CHANNELS`` entry gates, so release 1.1, with a line of ``CHANNELS`` + 16 stages at 32 channels, has 160 gates in front of 7,160 of its 10,575 flops.

The rules for gated logic are these:

- The enable of a group is exactly its load condition, and no register behind a gate holds its value through a multiplexer. A stuck enable then changes what the group holds.
- An enable comes from a flop or from a short cone of logic. The gate's clock pin sees the clock earlier than its flops by the delay of the branch below it, so the enable must settle that much earlier. The gating check, setup and hold of the enable at the gate's rising clock edge, is timed at both corners in both modes.
- Groups of fewer than about 8 flops, the dividers, the test muxes, the forwarded clocks and every synchronizer are not gated.
- Asynchronous resets stay on their flops, so a reset clears a gated flop whatever its gate does. A group that must load in the first cycles after a reset (a slot's clear, a configuration reload) has its enable raised by that load, as in any other cycle.
- A gate's latch starts unknown. Every enable is a function of flops that the reset defines, of the geometry access bit that follows them a cycle later, or of a port, so each latch is known from the second clock cycle of a reset.

Gates are nodes of their domain's tree. The insertion targets and skew limits of section Clocks hold for the flops behind a gate as for every other flop, and the back-end flow places each gate by its flops (Back-end flow, section Clock tree).

Resets
------

``rst_n`` resets the reference, sample and readout domains, which we call the core. ``cfg_rst_n`` resets the ring domain alone. Each reset is asserted asynchronously and released through a ``reset_sync`` in each domain that it resets. A ``reset_sync`` is a two-stage ``sync_cell`` whose stages are cleared by the incoming reset and shift in a 1 on the domain's clock.

The flops that drive the geometry SRAM's enable, write enable and address (the delay line's output control and the ring bridge's access words) are the one exception. Their reset is ``run`` (``ref_sync_rst_n``, the reference reset in test mode), which asserts at a ``ref_clk`` edge two or three edges after ``rst_n``, so an asynchronous assertion never reaches the macro's control pins between clock edges.

.. list-table::
   :header-rows: 1

   * - domain reset
     - from
     - synchronizer
     - released
   * - ``ref_rst_n``
     - ``rst_n``
     - ``u_clocks/u_ref_reset`` on ``ref_clk``
     - 2 reference edges after ``rst_n`` rises
   * - ``smp_rst_n``
     - ``ref_rst_n``
     - ``u_clocks/u_smp_reset`` on ``smp_clk``
     - 2 sample edges after the divider restarts
   * - ``rdo_rst_n``
     - ``ref_rst_n``
     - ``u_clocks/u_rdo_reset`` on ``rdo_clk``
     - 2 readout edges after the divider restarts
   * - ``ring_rst_n``
     - ``cfg_rst_n``
     - ``u_clocks/u_ring_reset`` on ``ring_clk``
     - 2 ring edges after ``cfg_rst_n`` rises

The sample and readout synchronizers take the reference domain's reset rather than ``rst_n``. It asserts with ``rst_n``, one gate later, and is released before the dividers restart, so nothing changes in the circuit. Their clocks are stopped during reset, and the reference reset gives them, and every flop behind them, a defined reset in a four-state simulation that starts with ``rst_n`` already low.

Each release may come one edge later when the input changes close to an edge. The divided domains are released only after their clocks run again, so the order of release is reference, then sample, then readout. The sample reset is released at the second sample edge after the restart and the readout reset at the second readout edge, which is the third sample edge.

In ``test_mode`` each ``reset_sync`` passes its input straight to its output, so scan controls every flop's reset from ``rst_n`` and ``cfg_rst_n``, and the raw ``rst_n`` reaches the sample and readout domains through the reference bypass. The dividers are bypassed by the test muxes in that mode, and ``run`` follows ``rst_n`` two reference edges late.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must cover
   * - ``rst_n``
     - 16 ``ref_clk`` cycles, with ``ref_clk`` running
     - ``run`` falls within 3 edges, the dividers stop within 2 more and hold known values after 2 more, so the divided clocks are low and known by the seventh edge. The rest is margin. The crossing to the ring needs no extra time because the core's side of the crossing holds its ready indication low for 32 reference cycles after release.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (200 ns), with ``cfg_clk`` running
     - every ring flop with a reset is cleared at assertion, and the ring's side of the crossing holds its ready indication low for 8 ring cycles after release, which covers the handshakes. The clock must run so that the release is synchronized.

At power-up both resets are applied together for at least the longer of the two lengths, with both clocks running.

Before the first reset
~~~~~~~~~~~~~~~~~~~~~~

From power-up until ``rst_n`` is first asserted, every flop of the core, the divider and ``run`` included, holds an arbitrary value. Every core output may then take any value, and the exported clocks may run at either rate or stand still. The same holds for ``ring_out`` until ``cfg_rst_n`` is first asserted.

The first assertion acts in every core domain at once, whatever the start state, because each ``reset_sync`` clears on the level of its input and the sample and readout synchronizers take ``ref_rst_n``, which is low while ``rst_n`` is low. This needs no edge of the divided clocks. ``run`` is 0 within 3 reference edges, and from any of its four states the divider is at 0 within 2 more, so the divided clocks are low well before the seventh edge of section Minimum lengths. From the eighth reference edge of the first assertion the outputs are those of a core in reset, and from then on they follow the rules of this chapter and of the interface chapter. The ring's outputs follow their rules from the assertion of ``cfg_rst_n``.

A simulator clears a flop only at a falling edge of its reset or at an edge of its clock while the reset is low, so in simulation the first reset has acted in a domain only once one of these has happened there. A simulation from a random start state in which ``ref_rst_n`` starts low sees no such edge in the sample and readout domains during the first assertion of ``rst_n``, since their clocks are stopped. Their synchronizers keep their start values, and a domain may then be released early, or not reset at all, when the clocks restart. A testbench therefore applies the rule above from the first reset that the simulator has seen act in every domain, which the chapter Verification describes.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears the core. The links are not ready from assertion until the sample reset is released and the histogram's clear has finished. Queues, histogram, flash slots, the record FIFO, the parameterizer, readout and trigger queues are emptied, every status counter returns to 0, and ``now`` restarts at 0 on the first sample edge, which ``pl_sync`` marks. The dividers stop low and restart as above. The core's configuration register returns to its reset values and is then reloaded from the ring's shadow registers (see the ring chapter). The geometry SRAM keeps its contents. Its enable, write enable and address come from flops whose reset is the reference reset resampled twice on ``ref_clk``, so a core reset changes them only at clock edges. A geometry write that stands at the macro when the reset comes may or may not take place, and no other word changes. A geometry access that was in progress is abandoned and the ring flags it. The ring keeps shifting, loading and capturing throughout, but it refuses loads until the core is ready again and the reload has finished.

``cfg_rst_n`` alone clears the ring. The frame, the flags, the captured status and the last geometry read data return to 0, and the ring forgets its shadow (the shadow reads back as the reset configuration). The core keeps its configuration, its geometry SRAM and its traffic. A request that the core had already taken before it saw the ring's reset is completed, and one that it had not taken is dropped, so a ring reset never starts a transfer. The ring refuses loads until 8 ring cycles after its release and until it sees the core ready.

Shift mode
----------

With ``test_mode`` and ``scan_en`` at 1, every flop runs on ``ref_clk`` at 25 MHz, the dividers are bypassed and the reset synchronizers pass ``rst_n`` and ``cfg_rst_n`` straight through. The crossings between the ring and the core then become synchronous paths on one clock, which the shift mode times as such. ``test_mode`` is static in functional operation and must not change while either reset is released.

With ``test_mode`` at 1 and ``scan_en`` at 0, as in the capture cycles of a scan test, the block still runs with every flop on ``ref_clk``.

- Every domain, the readout domain included, leaves reset at the first ``ref_clk`` edge after ``rst_n`` rises, since the synchronizers are bypassed.
- A core reset empties the record FIFO as in functional mode, so ``rd_valid`` stays 0 until a record built after the release has been committed.
- The divider flops and ``even_cycle`` keep running, so ``now`` advances at every second reference edge, while ``pl_sync``, ingest and the front-end's count of ``fe_smp_clk`` edges take every edge. A pulse on time has the timestamp of half that count.
- The links are not ready during the histogram's clear of 520 cycles, and a flash sent after it is built and sent on the readout link. Its content is not specified, because ingest presents each record for one reference cycle and a queue writes only those presented in an even cycle.
