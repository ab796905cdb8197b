R03 first complete sign-off at 32 channels
==========================================

The RTL of commit 467fb50 (``CHANNELS`` = 32, 48,876 cells after synthesis) went through the flow to GDS in about three minutes, and the sign-off command ran every check on that layout in 30 minutes (run folder ``build/signoff/run2``). An earlier attempt on the 48-channel layout (R02) had stopped in the netlist reader, because each scan-enable tree buffer shared its name with its net. We renamed the buffers.

The verdict was SIGNOFF FAIL with 24 checks passed. The misses:

.. code-block:: text

   FAIL  slack      output_hold/shift/fast_1p32V_m40C: -0.005047 ns, ref_clk to rdo_fwd_clk
   FAIL  crossings  unlisted/func: u_clocks.u_ring_reset.u_sync.stage[1] (cfg_clk) to scan_out[6] (ref_clk)
   FAIL  exceptions reasons: set_case_analysis at constraints/tugela_fb_shift.sdc:13 has no reason
   OPEN  gatesim    final/*: fails from seed3, ones: BENCH FAIL rd_last wrong on word 0 (at 58000)
   FAIL  mutants    all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record     runs/signoff.csv has no row for tugela_fb

Diagnosis and fixes:

- In shift mode the forwarded clock ports were timed as tester outputs, so the clock itself was the data of an output-hold check that it missed by 5 ps at the fast corner. They are now generated clocks in shift mode too, as they carry the reference clock there.
- The ring's scan chain ends on the ring reset synchronizer's last stage, which reaches ``scan_out[6]``. That port is read only in shift mode, so the crossing is listed as static with its reason.
- The shift-mode case analysis had lost its comment in an edit and has it back.
- The final netlist, started from all ones or a random state, showed ``rd_valid`` high before the readout domain had seen its reset. The divided clocks stop in reset, so a flop whose reset net never falls in simulation keeps its start value (silicon's reset is level-sensitive and does not depend on an edge). The testbench now runs the clocks with both resets high for 24 reference cycles, so every reset net has a falling edge, and it counts readout words only once the reset has acted.
- The testbench caught 23 of 30 mutants. Eight new cases raised this to 28 of 30 (19 of 20 in control logic). The three survivors concern the readout domain's reset release and are listed in the verification notes.
- The run table of the sign-off command is written with ``--record`` on the run that decides the release.

Two flow faults found by the front-end timing model were mended at the same time: the port buffers on the forwarded clocks had left each wrapper buffer driving nothing after the tree balancing, and the synthesis port buffers that held ``scan_out`` low stayed behind after stitching, fed by tie cells.

.. list-table::
   :header-rows: 1

   * - figure
     - R03
   * - setup slack, func, slow corner
     - +0.524 ns
   * - hold slack, func, fast corner
     - +0.123 ns
   * - hold slack, shift, fast corner
     - -0.005 ns
   * - clock arrival ref_clk / smp_clk / rdo_clk, slow
     - 2.90 / 3.29 / 3.21 ns
   * - power on the workload
     - 72.9 mW
   * - static IR drop
     - 0.057 %
   * - DRC, LVS, routing, antenna
     - 0 markers, pass, pass, pass
   * - line and branch coverage
     - 98.7 % and 95.4 %
