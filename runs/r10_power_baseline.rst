R10 power of release 1.0 before clock gating
============================================

Release 1.0 has no clock gate, so each of its 10,496 scan flops takes every edge of its clock. Run R10 splits the
sign-off power of the 1.0 build (commit 94501f5, the routed layout of R08) by kind, register group and clock tree,
measures the power with the links idle, reads the clock tree's insertion delays level by level and checks the
enables of the two histogram SRAMs. These are the figures that the clock gates of release 1.1 are chosen from.

The full generated tables are in ``r10_power_tables.rst``. The tables below are taken from them.

Method
------

- **Workload.** We took sign-off's power run of R08 as it stands: the typical corner (1.20 V, 25 C), functional
  mode, the bench run ``test=workload,seed=1`` on the final netlist over its whole 962.6 us, with extracted
  parasitics. Its per-instance table and the activity that it was computed with are in the power and activity
  folders of that sign-off run. No new workload run was needed.
- **Idle.** ``make idle_power`` runs sign-off's power check alone, from ``signoff/tugela_fb_idle.toml``, on
  copies of R08's routed DEF, GDS and synthesized netlist. That configuration includes the sign-off one and only
  adds the window. We ran it from a checkout of 94501f5 with the new file added and again from this branch, and
  both gave the same per-instance table and activity, byte for byte.
- **Classes.** Flops are the 10,496 ``sg13g2_sdfrbpq`` cells, each put in a register group by the first pattern
  that its instance name matches (the list is in ``scripts/power_table.py``). The clock tree is every buffer
  reached from the ``ref_clk`` pin or from a test mux's output through buffers down to register and SRAM clock
  pins in the routed DEF, with the three test muxes, the ``cfg_clk`` input buffer and the forwarded-clock output
  buffers. Its 16.29 mW equal sign-off's ``clock_power_mw``. The SRAMs are counted by instance, and the rest is
  other logic, which cannot be split by unit because the netlist's gates carry flat names.
- **Clock-pin power.** The analysis reports one internal power for each instance. We charge the Q, D and SCD
  transitions of a flop with 0.03 pJ each, the most that the typical Liberty gives them at slews below 0.33 ns,
  and count the rest of its internal power as drawn at the clock pin.
- **Tree shares.** Each clock buffer's power is shared equally by the sinks below it. The leaf share counts only
  the buffers that drive sinks, which stop when a gate above them closes.
- **Clock levels.** ``make clock_levels`` reads the arrival at every level of each tree at the slow corner, on
  R08's final DEF with the slow parasitics of its sign-off run, with the derates set to one as in the clock check.

Commands, from this branch, with ``R08`` standing for the build and sign-off folders of that run::

   make idle_power LAYOUT_DIR=R08/pnr SYNTH_DIR=R08/syn
   make power_table SIGNOFF_OUT=R08/signoff/tugela_fb FINAL_DEF=R08/pnr/9_eco.def RUN_NAME=R10 \
     POWER_TABLE=runs/r10_power_tables.rst
   make clock_levels FINAL_DEF=R08/pnr/9_eco.def SPEF_SLOW=R08/signoff/tugela_fb/parasitics/slow_1p08V_125C.spef

The idle window
---------------

The window runs from 40 us into the workload run to its figure ``traffic_start_ns`` (702.9 us), 662.9 us in all.
The bench sends nothing from power-up until the workload's realistic phase. Before that it loads the
configuration over the ring, whose load edge comes 25.4 us into the run (the bench's ``+verbose`` notes), and
writes the geometry of all 32 channels, one ring frame at a time. Only then does it print ``traffic_start_ns`` and queue its first noise pulse, at least eight
sample ticks later. A link offers a word only from its send queue, so every ``pl*_valid`` stays low in the window,
and the activity agrees: ``pl0_valid`` to ``pl3_valid`` have no transition and a duty of zero there, as has
``rd_valid``. The clocks, the time base and the histogram's expiry run as usual. The ring is not idle: it loads a
geometry frame every 21 us and the bridge takes a status snapshot in 2.8 % of the cycles, as on the workload.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - kind, run R10
     - cells
     - workload (mW)
     - idle (mW)
   * - flops
     - 10,496
     - 44.66
     - 46.03
   * - of which internal power at the clock pin
     -
     - 44.10
     - 45.65
   * - clock tree
     - 1,675
     - 16.29
     - 16.29
   * - of which leaf buffers
     - 1,345
     - 12.11
     - 12.11
   * - histogram SRAMs, bank 0 and bank 1
     - 2
     - 4.92 and 4.89
     - 4.77 and 4.77
   * - other SRAMs (four queues, record FIFO, geometry)
     - 6
     - 0.96
     - 0.27
   * - other logic
     - 52,621
     - 1.06
     - 0.96
   * - total, equal to sign-off's ``power_mw``
     -
     - 72.78
     - 73.10

The clock takes 60.4 of the 72.8 mW, 44.1 mW at the flops' clock pins (about 5 uW a flop at 120 MHz) and
16.3 mW in the tree. Data switching of the flops is 0.11 mW and all other logic 1.1 mW. The power therefore follows the
number of flops that are clocked in a cycle, not what they carry.

.. list-table::
   :header-rows: 1

   * - register group, run R10
     - flops
     - MHz
     - flops, workload (mW)
     - leaf buffers (mW)
     - whole tree (mW)
     - flops, idle (mW)
     - load condition, workload and idle
   * - accumulator delay line
     - 2,544
     - 120
     - 12.48
     - 3.27
     - 4.29
     - 13.10
     - shifts every cycle, a valid entry in 3.0 % and 0
   * - slot channel entries
     - 1,536
     - 120
     - 7.87
     - 2.03
     - 2.65
     - 7.90
     - add 1.4 % and 0 for each slot, clear 0.007 %
   * - slot sums, flags and entry read
     - 508
     - 120
     - 2.60
     - 0.69
     - 0.91
     - 2.61
     - moment add 1.4 % and 0 for each slot
   * - accumulator pipeline
     - 1,002
     - 120
     - 5.00
     - 1.31
     - 1.74
     - 5.16
     - valid 3.0 % and 0
   * - record writer
     - 151
     - 120
     - 0.77
     - 0.21
     - 0.27
     - 0.78
     - active 0.44 % and 0
   * - segmenter
     - 558
     - 120
     - 2.77
     - 0.74
     - 0.98
     - 2.88
     - evaluate 51.3 % and 50.0 %, pulse 3.0 % and 0
   * - shape stage
     - 291
     - 120
     - 1.46
     - 0.42
     - 0.55
     - 1.47
     - evaluate 51.3 % and 50.0 %
   * - ring bridge
     - 469
     - 120
     - 2.33
     - 0.66
     - 0.86
     - 2.34
     - status snapshot 2.8 % in both, loads 0.03 %
   * - queues (4)
     - 592
     - 120
     - 2.88
     - 0.86
     - 1.20
     - 3.05
     - write and read 0.74 % a queue and 0
   * - histogram pipeline and sums
     - 580
     - 120
     - 2.96
     - 0.81
     - 1.10
     - 3.04
     - pulse 3.0 % and 0, expiry 49.5 % and 50.0 %
   * - link ingest (4)
     - 332
     - 60
     - 0.83
     - 0.31
     - 0.52
     - 0.86
     - word 1.5 % a link and 0
   * - ring chain
     - 848
     - 20
     - 0.75
     - 0.20
     - 0.28
     - 0.76
     - frame shifts every cycle, load and capture 0.2 %
   * - parameterizer
     - 788
     - 30
     - 0.95
     - 0.26
     - 0.41
     - 1.01
     - divider busy 8.9 % and 0
   * - merge, trigger, time base, readout and record FIFO, clocks and resets
     - 357
     -
     - 1.03
     - 0.31
     - 0.44
     - 1.07
     -
   * - all flops
     - 10,496
     -
     - 44.66
     - 12.11
     - 16.26
     - 46.03
     -

The histogram group holds all 580 flops of the histogram unit: its pulse pipeline, the expiry, the window sums and
both banks' read and forwarding registers. The delay line and the slot entries take 20.4 mW of flops and 5.3 mW of
leaf buffers together, which is where the gating of release 1.1 starts.

Idle power
----------

With the links idle, release 1.0 draws 73.10 mW, 0.3 mW more than on the workload. The SRAMs draw 0.95 mW less and
the other logic 0.10 mW less, but the flops' clock pins draw 1.55 mW more. The clock-pin energy in the kit's
Liberty depends on the flop's state, and the analysis weighs each state by the duties of the flop's pins. A flop
that stays at zero draws 5.15 uW at 120 MHz on the workload, one that is high for 5 to 50 % of the time 4.4 to
4.7 uW, and in the idle window almost every flop stays at zero.

The idle window is 69 % of the workload run, and the first 40 us hold no pulse either. The workload figure is
therefore mostly idle time, and a gate saves on it nearly what it saves in idle.

Clock tree
----------

The tree of each domain in the routed layout (``make clock_levels``, slow corner, mean arrivals in ns):

.. list-table::
   :header-rows: 1

   * - clock, run R10
     - sinks
     - root delay
     - first tree buffer
     - levels
     - buffers by level
     - mean at the sinks
     - target
   * - ``ref_clk``
     - 8,410
     - 8 buffers, 1.06 ns
     - 1.07
     - 10
     - 1, 1, 2, 2, 4, 6, 10, 28, 174, 1,072
     - 2.85
     - 2.7
   * - ``smp_clk``
     - 348
     - 5 buffers, 0.64 ns
     - 2.28
     - 6
     - 1, 1, 3, 9, 52, 1
     - 3.11
     - 3.2
   * - ``rdo_clk``
     - 897
     - 1 buffer, 0.15 ns
     - 1.79
     - 9
     - 1, 1, 1, 2, 2, 7, 26, 117, 1
     - 3.11
     - 3.2
   * - ``cfg_clk``
     - 850
     - none
     - 0.35
     - 5
     - 1, 1, 4, 19, 107
     - 1.22
     - none

.. code-block:: text

   clock    level   cells    min_ns   mean_ns    max_ns
   ref_clk  0           8     0.009     0.440     0.869
   ref_clk  1           1     1.072     1.072     1.072
   ref_clk  9         174     2.402     2.436     2.462
   ref_clk  10       1072     2.588     2.645     2.702
   ref_clk  sinks    8410     2.758     2.845     2.921
   smp_clk  0           5     1.638     1.890     2.139
   smp_clk  1           1     2.280     2.280     2.280
   smp_clk  sinks     348     3.080     3.113     3.154
   rdo_clk  0           1     1.638     1.638     1.638
   rdo_clk  sinks     897     3.056     3.108     3.150

The last level of each divided tree is a forwarded clock's output buffer. The reference tree proper takes 1.77 ns from its first buffer to the mean sink, about 0.18 ns a level, so the
2.7 ns target is reached only with 1.06 ns of root delay. The divided clocks leave their muxes at 1.64 ns, behind
the dividers on the reference pin's net, and their trees get 0.64 ns and 0.15 ns of root delay. The tree has
1,675 cells, 1,345 of them leaf buffers, and the leaf buffers draw 12.1 of its 16.3 mW.

A gated tree can meet the same targets. In the slow Liberty the gate cell ``sg13g2_slgcp_1`` takes 0.33 ns from
CLK to GCLK into 39 fF, about one leaf cluster of eight flops, against 0.20 ns for ``sg13g2_buf_4``, but its output
slew there is 0.26 ns against the 92.5 ps that the tree builder aims at the registers. A gate should therefore
drive a few leaf buffers and stand where a level-9 buffer of the reference tree stands, whose inputs see the clock
at 2.44 ns. Its branch then comes about 0.1 ns later than an ungated neighbour, which the 0.6 ns skew limit and the
root delay of 1.06 ns both absorb, and its clock pin lies about 0.4 ns ahead of its sinks, which the enable loses
from its cycle.

The tree cannot shrink much with gates. The kit's fanout limit of eight needs at least 1,052 leaf drivers for the
8,410 reference sinks, and 1.0 has 1,071. A gate takes the place of one level-9 buffer, the root delay can lose
one buffer at most, and groups whose size is not a multiple of eight need part-filled leaf clusters. The 47 gated
delay-line rows of 53 flops and the output register need 336 leaf buffers against 318 for the line ungated, while
64 slot entries of 24 flops need 192, as now. The saving of a gated tree lies in its leaf buffers behind closed gates, which stop with their sinks:
3.3 mW behind the delay line and 2.0 mW behind the slot entries, 4.3 and 2.7 mW with their share of the upper
levels.

Histogram SRAM enables
----------------------

.. list-table::
   :header-rows: 1

   * - port, run R10
     - enable duty, workload and idle
     - enable toggles a cycle, workload and idle
     - expiry and clear accesses
     - pulse accesses
   * - bank 0, port A (reads)
     - 51.1 % and 50.0 %
     - 0.957 and 1.000
     - 49.5 % and 50.0 %
     - 1.7 % and 0
   * - bank 0, port B (writes)
     - 52.1 % and 50.0 %
     - 0.957 and 1.000
     - 50.4 % and 50.0 %
     - 1.7 % and 0
   * - bank 1, port A (reads)
     - 50.8 % and 50.0 %
     - 0.963 and 1.000
     - 49.5 % and 50.0 %
     - 1.3 % and 0
   * - bank 1, port B (writes)
     - 51.7 % and 50.0 %
     - 0.963 and 1.000
     - 50.4 % and 50.0 %
     - 1.3 % and 0

Each port's enable (the macro's MEN pin) is high only in cycles with an access. The expiry reads and clears one
bin of each bank every sample tick, every second reference cycle, which the expiry registers show in 49.5 % of the
workload's cycles and 50.0 % of the idle window's (port B adds the clear sweeps after a window change, 0.9 %).
Less these accesses, the enables of both banks are high in 2.977 % (port A) and 2.976 % (port B) of the
workload's cycles, and the merged pulses, each read and written once, come in 2.977 %. In the idle window the
enables carry the expiry alone, toggling in every cycle. ``make power_table`` fails when the two differ by more
than one cycle in 5,000.

The histogram SRAMs therefore spend their 9.8 mW on the expiry, 4.77 mW a bank with no pulse, and the pulses add
only 0.15 and 0.12 mW. Clock gating cannot lower this. Only an expiry that skipped bins known to be empty could,
and that needs a record of the bins in use.

Groups that idle most cycles
----------------------------

Beside the delay line, the slots, the accumulator pipeline, the ring copies and the parameterizer, the activity
shows these groups loading in few cycles:

- **Queues.** Each queue writes and reads in 0.74 % of the workload's cycles and never in the idle window. The
  fetch registers (232 flops, 1.13 mW) load on every edge although the SRAM output changes only after a read, and
  the spare registers (232 flops, 1.12 mW) load on a landing read. One gate for each on the landing register,
  which is a flop, would stop 2.25 mW of flops and their leaf buffers. The pointers and occupancy (112 flops,
  0.54 mW) load on a write or a read.
- **Histogram.** The pulse registers of stages 5 to 7 and the evaluation output (232 flops, 1.14 mW) load on every
  edge with a valid pulse in 3.0 % of the cycles, and each stage could be gated by the valid bit of the stage
  before it. The banks' read registers (64 flops, 0.33 mW) follow the port reads in half the cycles, and the window
  sums and expiry registers change every cycle or every tick, so they gain little.
- **Segmenter.** The pulse registers of its first stage and its output (105 flops, 0.52 mW) load every cycle with a
  pulse in 3.0 % of them. The slot start, end and number registers (120 flops, 0.59 mW) load only when a flash
  opens or closes. The shape stage and the segmenter state load on evaluate, which every tick raises (51 % of the
  cycles, 50 % idle), so gating them saves half their 1.5 mW at most.
- **Ring bridge.** The status snapshot (176 flops, 0.90 mW) loads in 2.8 % of the cycles, the configuration copy
  and the geometry words (252 flops, 1.25 mW) in 0.03 %.
- **Link ingest.** The link input registers (256 flops, 0.63 mW at 60 MHz) load on every sample edge with a word in
  1.5 % of them, but their enable would come from the link's valid input.

What was not measured
---------------------

- Power at the typical corner only, as sign-off computes it, without glitches (sign-off's own note).
- The split of a flop's internal power between its clock pin and its data pins is bounded from the Liberty, not
  read pin by pin, and the other logic is not split by unit.
- Load conditions come from aggregate activity of the registers named in the tables. The duty of a single slot
  entry's or delay-line row's enable was not measured.
- No gated tree was built or timed. The answer above rests on the Liberty and the arrivals of 1.0.
- The pulse phase of the workload (702.9 to 962.6 us) and its first 40 us were not analysed on their own.

The check of the port enables was seen to fail once, with bank 0's read enable held high in the idle run's
activity::

   sh tests/cases/activity_enable_high.sh build/signoff/idle_power build/cases/enable_high
   make power_table IDLE_POWER_OUT=build/cases/enable_high POWER_TABLE=build/cases/enable_high.rst

.. code-block:: text

   POWER TABLE FAIL: idle: histogram port A enables less expiry are 0.50000 of the cycles, the pulse accesses 0.00000

Report lines
------------

The idle run (``make idle_power``):

.. code-block:: text

   signoff 1.6d: tugela_fb_idle (block, ihp-sg13g2)
   PASS  power        4 of 4 items passed, 398 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 40000 to 702886 ns of the run's 962586
   figures: power_mw=73.103
   SIGNOFF PARTIAL tugela_fb_idle (not signed off): 1 passed

The workload figures of R08's sign-off run, in mW: ``power_mw`` 72.775, ``clock_power_mw`` 16.293,
``sequential_power_mw`` 44.659, ``macro_power_mw`` 10.764, ``combinational_power_mw`` 1.060, over
``workload_ns`` 962,586.
