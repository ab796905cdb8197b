R21 deficits of the 2.1 base at 135 MHz
=======================================

Before any change for release 3.0, R21 timed the routed base of release 2.1 (the build of run R19, commit
b477f76) with the 135 MHz constraints and sign-off's cell Liberty: ``signoff run signoff/tugela_fb_135.toml
--only lock,design,parasitics,slack`` on commit ae53812, whose constraints differ from b477f76's only in the
grade's values. Sign-off's slack check failed on setup in functional mode at the slow corner, as expected.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 205 s
           fail setup/func/slow_1p08V_125C: -0.23087 ns (at least 0), u_segmenter.u_shape.stream_time[9]$_DFFE_PP0P_/Q
           to u_segmenter.u_shape.shape_copy[17]$_DFFE_PP0P_/D; 66 of 25231 endpoints miss, by 2.089 ns in all
   figures: period_ns=7.407 setup_slack_ns=-0.23087 hold_slack_ns=0.071116

Every reference-clock endpoint loses 0.926 - 0.028 = 0.898 ns against 120 MHz. The endpoints under +0.3 ns,
grouped by start and end:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ns)
     - best (ns)
   * - segmenter shape stage, ``stream_time`` to ``shape_copy``
     - 16
     - -0.231
     - +0.228
   * - segmenter shape stage, ``stream_time`` to ``shape_sum``
     - 16
     - -0.229
     - +0.231
   * - histogram bank reads, SRAM to ``read_word``
     - 64
     - -0.055
     - +0.012
   * - queue reads, SRAM to ``fetch_data``
     - 232
     - -0.010
     - +0.164
   * - accumulator writer ``length``, from the segmenter's ``slot_start``
     - 1
     - +0.267
     - +0.267

Hold (+0.071 ns at the fast corner) does not change with the period. The three failing groups are the ones that
the plan for release 3.0 names. The shape stage needs at least 0.24 ns and the reads about 0.06 ns, which the
RTL and the read ports' clock offset take on (runs R22 on).
