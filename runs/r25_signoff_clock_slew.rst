R25 sign-off of commit e910515, stopped on the clock-path slew
==============================================================

R25 ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record RUN_NAME=R25`` on a clean clone of commit e910515
(the layout of R24, with the ``lost_odd_start`` run) with an empty build folder and an empty HOME. It was meant as
the sign-off run of release 3.0.

The 120 MHz configuration passed (29 checks; setup +0.579 ns, hold +0.077 ns, power 35.35 mW, 46,189 cells), and
so did the project's scan shift, reset, random-start, delay-line and clock checks. The clock-path slew check then
failed at the slow corner in all four constraint sets, on the input of the reference tree's root buffer:

.. code-block:: text

   clock         limit_ns  worst_ns  pin
   ref_clk          0.300     0.303  clkbuf_0_ref_clk_free23903/A
   rdo_clk          0.300     0.295  clkbuf_0_rdo_clk_free23899/A
   cfg_clk          0.300     0.289  clkbuf_0_cfg_clk_free23901/A
   CLOCK SLEW FAIL: tugela_fb_func:slow tugela_fb_shift:slow tugela_fb_func_135:slow tugela_fb_shift_135:slow

Each of the three pins is driven by a trunk delay buffer (``sg13g2_buf_4``) that stands beside the trunk's
driver and drives the long wire to the root of its tree. The layouts of R23 read 0.244 ns at worst, on another
tree. The flow's own extraction reads these nets lower than sign-off's maximum-RC extraction (0.243, 0.253 and
0.244 ns), and no repair looks at clock nets, so nothing in the flow saw it.

The make target went on with the remaining checks, which passed (crossing report, spare report, utilization
53.8% at the start, hand-off read-back, worst paths, gate open fractions), and the 135 MHz sign-off ran up to
its gate-level simulation with every other check passed, the mutant check included. With the ``lost_odd_start``
run the 135 MHz draw catches mutant 7 (``lost_stamp[0]`` inverted). Both draws left a new survivor in the control
set, mutant 103, ``u_segmenter.u_shape.g_candidate[2].g_entry[1].hit`` inverted in the restructured shape stage
(95.0% of the control set caught). The run was stopped there, since the layout had to change.

Commit 3130de6 adds a step to the ECO stage: the driver of every clock-network input pin that reads over 0.22 ns
in the stage's extraction (the 0.3 ns limit over the extraction ratio of 1.25, less 20 ps) takes the next larger
buffer. Tried on the layout of R24, it resized the three trunk delay buffers to ``sg13g2_buf_8``:

.. list-table::
   :header-rows: 1

   * - figure (slow corner, 120 MHz functional constraints)
     - R25 (e910515)
     - R24 layout with the ECO step of 3130de6
   * - worst clock-pin slew, sign-off's extraction
     - 0.303 ns (``clkbuf_0_ref_clk_free23903/A``)
     - 0.246 ns (the same pin); readout root 0.216, ring root 0.229 ns
   * - setup and hold (sign-off's slack, 120 MHz)
     - +0.579 and +0.077 ns
     - +0.608 and +0.092 ns
   * - sign-off's clock check
     - pass
     - pass

The release's sign-off run is R26, on commit 3130de6.
