R07 random start 7
==================

An RTL run of the testbench with the block started from random state 7 failed the readout's stall assertion (``rd_valid`` and not ``rd_ready`` must hold the word) between the bench's two power-up resets. The other starts from 1 to 8 passed.

Cause
-----

In start 7 the reference synchronizer starts at 01, so ``ref_rst_n`` is low from time zero, and ``run`` starts at 0, so the divider is stopped. The readout synchronizer starts at 01 and the sample synchronizer at 11, and ``rd_valid`` starts at 1. When ``rst_n`` falls at 1 ps the reference synchronizer is cleared, but ``ref_rst_n`` does not change, so the sample and readout synchronizers see no falling edge, and their clocks do not run in reset. The simulator acts on edges, so both keep their start values through the first reset. The sample domain is never reset, and the readout synchronizer releases ``rdo_rst_n`` at the first readout edge after the restart (230,185 ps) instead of the second. At that edge the readout flops are cleared, but the assertion is no longer disabled and samples the start value of ``rd_valid``, so it fails at the next readout edge.

.. code-block:: text

   [0] tests core_resets, seed 8, reference period 8.333 ns
   ERROR: rtl/readout.sv:67: [ProcAssertFail] concurrent assertion failed
          Time: 263521  Scope: tugela_fb_tb.dut.u_readout

Silicon cannot do this. Every synchronizer clears on the level of its reset, and the sample and readout synchronizers take ``ref_rst_n``, so the whole core is held in reset from the assertion of ``rst_n`` whatever the start state and whether or not the divided clocks run. ``run`` has no reset, but it samples ``ref_rst_n`` and is 0 within 3 reference edges, and from any of its four states the divider is at 0 within 2 more, well inside the 16 cycles of the minimum reset. After release the divider restarts from 0 with aligned edges, and each divided synchronizer shifts from 00 on a clock that was stopped while its input rose. The RTL therefore stays as it is.

Fix
---

The clocking chapter now says what the outputs may do before the first reset has acted, and from which edge they are specified. The bench's power-up releases ``rst_n`` for two reference edges after its first 24, which lets the reference reset rise and fall again before the dividers restart, so every divided synchronizer is cleared by an edge. The rest of the power-up is unchanged, and the checks still start at the eighth edge of the last reset. ``make random_start`` runs the core resets run from random starts 1 to 8 and fails on any failed start. Its bad input, ``tests/cases/random_start_judge_first_reset.args``, judges the outputs during the first reset, and starts 6, 7 and 8 fail there with a trigger high in reset, since their sample domains have not been reset.

.. code-block:: text

   random start 6: pass
   random start 7: pass
   random start 8: pass
   RANDOM START PASS

.. list-table::
   :header-rows: 1

   * - random start
     - before (two resets)
     - after
     - after, bad input
   * - 1 to 5
     - pass
     - pass
     - pass
   * - 6
     - pass
     - pass
     - FAIL, trigger high in reset
   * - 7
     - FAIL, ``readout.sv:67``
     - pass
     - FAIL, trigger high in reset
   * - 8
     - pass
     - pass
     - FAIL, trigger high in reset

Each start ran the core resets run (``+test=core_resets +seed=8``) with the kit's cell and SRAM models, about 9 s a start. After the change the sign-off command passed its bench (15 of 15 items, Verilator), coverage (3 of 3) and mutants (2 of 2, with the three survivors of the verification chapter) checks, and its gate-level check passed 22 of 22 items from three random starts and from all ones, on the synthesized netlist and routed layout of the last flow build at 32 channels (``signoff run signoff/tugela_fb.toml --only gatesim`` with that build's ``synth_dir`` and ``layout_dir``). The whole sign-off was not run again. The eleven bench runs also passed in the four-state simulator. Only the core resets run was taken from random starts, and only starts 1 to 8. The power-up is 26 reference cycles longer, and the traffic window that the workload prints for the power estimate moves by 200 ns (its start from 702,686 to 702,886 ns in Verilator), so ``runs/signoff.csv`` keeps the figures of R06 until the next sign-off run.
