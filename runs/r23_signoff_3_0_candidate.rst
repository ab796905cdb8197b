R23 sign-off of the 3.0 candidate at both grades
================================================

R23 ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record RUN_NAME=R23`` on a clean clone of commit cc68127
with an empty build folder and an empty HOME. That commit holds the grade constraints, both configurations,
the lost-pulse flag in the RTL, the read offsets of the tree stage, the restored clock-path slew check and the
views of both grades, but not the restructured shape stage (commit 711eed3, merged after it). R23 is therefore
not the sign-off of release 3.0. It shows the layout built against 135 MHz passing both grades, and the
release run must be repeated on the final commit.

The 120 MHz part ran to the end. The disk of the machine filled while the 135 MHz sign-off began, which
stopped that run with errors in every check that writes a database (placement, routing, decks, bench) and
stopped ``make signoff``. After space was freed, the remaining steps of the target (the 135 MHz
``signoff_command``, crossing report, worst-path report and gating check, with ``--record``) ran again in the
same build. The worst-path report of the 135 MHz grade then failed on a fault of its make rule, which read
``constraints/tugela_fb_.sdc``. Commit 9ba8f53 mends the rule, and the report was run again with it on the
same layout and passed.

.. code-block:: text

   SIGNOFF PASS tugela_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS, RESET CHECK PASS, RANDOM START PASS, DELAY LINE CHECK PASS
   CLOCK CHECK PASS (tree stage and routed layout, slow and fast)
   CLOCK SLEW PASS: every clock pin within its limit in 4 constraint sets at both corners
   CROSSING REPORT PASS, SPARE REPORT PASS, UTILIZATION PASS: 54.0% within 2 points of 52%
   HANDOFF CHECK PASS (LEF, four Liberty views, two SPEF, four SDC, TopMetal2, final netlist)
   GATING CHECK PASS
   SIGNOFF PASS tugela_fb_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CROSSING REPORT PASS (135 MHz), GATING CHECK PASS (135 MHz)
   PATH REPORT FAIL: cannot read constraints/tugela_fb_.sdc   (135 MHz, mended in 9ba8f53, passed on rerun)

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (R19, base)
     - R23 at 120 MHz
     - R23 at 135 MHz
   * - cells after synthesis (sign-off's count)
     - 46,524
     - 46,705
     - 46,705
   * - utilization, start and final
     - 53.8 and 60.3 %
     - 54.0 and 60.6 %
     - the same layout
   * - power on the workload, clock tree, SRAMs
     - 35.6 mW
     - 35.5, 8.5, 10.5 mW
     - 39.8, 9.5, 11.8 mW
   * - setup, slow corner, functional mode
     - +0.662 ns
     - +0.559 ns (``scan_in[6]`` to a ring shadow flop; reads +0.964 ns)
     - +0.066 ns (histogram bank 0 read)
   * - hold, functional mode, slow and fast
     - +0.231 and +0.071 ns
     - +0.293 and +0.086 ns
     - +0.293 and +0.086 ns
   * - scan shift, setup and hold
     - +13.94 and +0.097 ns
     - +16.26 and +0.089 ns
     - +16.26 and +0.089 ns
   * - gating checks, setup and hold, worst of both modes and corners
     - +3.197 and +0.307 ns
     - +3.413 and +0.245 ns
     - +2.515 and +0.245 ns
   * - crossings, worst setup and hold
     - +1.428 and +0.120 ns
     - +1.523 and +0.131 ns
     - +0.625 and +0.131 ns
   * - worst clock-pin slew, slow, own check
     - 0.289 ns (measured afterwards)
     - 0.244 ns
     - the same layout
   * - ref_clk insertion, mean (range), routed
     - 2.79 (2.69 to 2.90) ns
     - 2.88 (2.51 to 3.03) ns
     - the same
   * - smp_clk and rdo_clk insertion
     - 3.05 and 3.07 ns
     - 3.05 and 2.99 ns
     - the same
   * - skew, ref_clk domain; widest exchanging pair slow and fast
     - 0.21; 0.35 and 0.16 ns
     - 0.52; 0.49 and 0.22 ns
     - the same
   * - read offsets, mean derated at slow (queues, banks); plain at fast
     - none
     - 0.130 to 0.154, 0.244 and 0.257 ns; 0.076 to 0.125 ns
     - the same
   * - IR drop
     - 0.052 %
     - 0.045 %
     - 0.051 %
   * - coverage, lines and branches, locked bench
     - 99.1 and 96.7 %
     - 99.0 and 96.6 %
     - 99.0 and 96.6 %
   * - mutants caught, all and control
     - 96.7 and 100 %
     - 96.7 and 100 %
     - 93.3 and 100 %
   * - bench time
     - 84 s
     - 105 s
     - 127 s

The worst setup path at 135 MHz is the read of histogram bank 0, from ``A_CLK`` through the 6.9 ns access to
``read_word[3]``: +0.066 ns, with the read pins' offsets in place. Margin there can come only from the clock, a
larger offset on port A or a capture flop with less setup than the scan flop's 0.31 ns. The worst hold path at
the fast corner is +0.086 ns into bank 0's port B data pins. At 120 MHz the worst setup is the scan input
``scan_in[6]`` to a ring shadow flop in functional mode (+0.559 ns), a port path whose budget does not scale.

The mutant draw of the 135 MHz run left a second survivor, number 7, ``u_accumulator.lost_stamp[0]`` inverted
in the lost-pulse logic, which the locked bench does not exercise, since only the extra bench loses pulses. (This
record first said that the extra bench does not count for mutants. It counts in ``make signoff`` and not at a
release: at 120 MHz its run ``lost_idle`` caught the same mutant. At 135 MHz its breach runs start their flash on
an even tick, where the inverted bit still reads inside the window. The run ``lost_odd_start`` of commit d083cd2
catches it at both grades; verification notes, section Lost-pulse runs of release 2.1.1.) The shape stage read +0.274 ns at 135 MHz
on this layout, after the flow's repair of the 2.1 form.
