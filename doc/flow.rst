Back-end flow
=============

The back half of the layout flow takes the placed database through the clock tree, routing, finishing
and a final timing ECO, and then writes the GDS and the hand-off views. Each stage is one script in
``flow/`` that opens the checkpoint of the stage before it and saves its own, so a change reruns only
the stages from the one that changed. The make rules in ``flow/backend.mk`` use the same content
stamps as the front half.

=============  ======================  ===========================================================
Stage          Script                  Work
=============  ======================  ===========================================================
``6_cts``      ``cts.tcl``             clock generator, trees, root delays, timing repair
``7_route``    ``route.tcl``           global route, repair on global routes, antennas, detailed route
``8_finish``   ``finish.tcl``          fill, final checks, extraction, final netlist and SPEF
``9_eco``      ``eco.tcl``             setup and hold repair on extracted wires, local reroute
``views``      ``corner_spef.tcl``,    parasitics of each corner, Liberty views at the slow and
               ``views.tcl``,          fast corners, abstract, netlist, constraints of both modes
               ``mode_sdc.tcl``
``gds``        ``gds.py``              KLayout stream of the last DEF with the kit's cell layouts
=============  ======================  ===========================================================

Options that only the router takes are kept in hook files under ``tools/hooks``, which the scripts
source through the variables ``CTS_TREE_HOOK``, ``ROUTE_ARGS_HOOK`` and ``FINISH_CHECK_HOOK``.
Without them the scripts run plain OpenROAD commands.

Clock tree
----------

The specification asks for an insertion delay of 2.7 ns on the reference clock and 3.2 ns on the
divided and forwarded clocks, measured from the block's clock pin at the slow corner. The skew limit
is 0.6 ns in each domain and 0.6 ns between the reference clock and each divided clock at registers
that exchange data. A tree built for the lowest latency reaches neither figure, so we build short
trees and put the delay at their roots.

* The two dividers and their test muxes are moved next to the reference pin before the tree is built,
  and each divider drives its mux alone, its other loads sitting behind a buffer. In the first trial
  the divider drove its mux over 600 um with a 1 ns slew, and the divided clocks came 1 ns late.
* The tree builder builds the reference tree and one tree behind each mux, with at most eight sinks a
  leaf buffer, because the kit's fanout limit of 8 binds clock nets too. A skew bound keeps it from
  spending skew on data paths.
* The dividers are then moved from their leaves to the reference root net. A chain of buffers is
  inserted at that root until the mean reference latency reaches its target, and one chain behind each
  mux for the divided clocks. The reference chain lies ahead of the dividers, so it is common to both
  sides of every crossing and costs no variation pessimism there.
* Each forwarded clock leaves through its own buffer at a leaf of its tree. The buffer's input climbs
  the tree until the pin is nearest its target, passing nets that are already full.

The targets lie inside the specification's figures, the reference clock at 2.75 ns and the divided
clocks at 3.10 ns, so the mean distance between the two groups is about 0.35 ns and each tree's own
spread of about 0.15 ns keeps every exchanging pair under 0.6 ns, also on the placement estimate at
the tree stage, which reads the reference and readout trees 0.2 ns late. The latency is the mean of early and late
arrival over every fourth register clock pin, SRAM clock pins included.

Placement estimates read each tree later than extraction after routing. Each target is raised by the
gap that a routed layout showed (``extraction_allowance`` in ``cts.tcl``), 0.1 to 0.2 ns, which is
measured again whenever the floorplan changes. A chain lands within half a buffer delay of its target,
about 0.07 ns, because a buffer is taken out again where the chain comes nearer without it.

The table gives the mean latency of the placed and of the extracted routed layout of the full netlist
on the outline of 2,600 by 2,040 um, at the slow corner.

============  ===========  ============  =============  ===============
Clock         Target (ns)  Placed (ns)   Routed (ns)    Routed range
============  ===========  ============  =============  ===============
ref_clk       2.70         2.98          2.80           2.74 to 2.87
smp_clk       3.20         3.28          3.09           3.05 to 3.13
rdo_clk       3.20         3.40          3.16           3.12 to 3.19
fe_smp_clk    3.20         3.47          3.24           at the pin
trig_clk      3.20         3.38          3.14           at the pin
rdo_fwd_clk   3.20         3.47          3.20           at the pin
============  ===========  ============  =============  ===============

The widest pair of registers that exchange data across the reference and a divided clock stood 0.41 ns
apart. Without the allowances, on the first outline, the reference tree came out at 2.62 ns and the
widest pair at 0.60 ns, right at the limit.

Timing repair
-------------

Setup is repaired at the slow corner and hold at both, after the tree and again on global routes,
with a hold margin of 0.1 ns. The margin is sized for the SRAM inputs, whose hold at the slow corner
is 0.85 ns on address pins and 1.0 to 1.2 ns on data pins.

Both corners are loaded in one session. There, a divided clock takes the slow corner's latency up to
its divider at the fast corner too, so the flow repairs some hold that a session of one corner does
not see. We accept the extra buffers and judge hold in sessions of one corner. On the routed layout,
the 533 SRAM inputs with a hold check kept at least 0.14 ns at the fast corner and 0.36 ns at the slow
one.

Routing
-------

Signals route on Metal2 to Metal5 with Metal1 for pin access, and nothing of the block lies on
TopMetal2. Global routing capacity is cut by 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, because
a crowded Metal2 slows detailed routing most. Tracks follow the cells' 0.48 by 0.42 um grid.

* Global routing stops with an error where overflow is left, so no run with overflow reaches
  detailed routing.
* Timing is repaired on global routes, then antennas are repaired with diodes at a ratio margin of
  20%, and the result is saved as ``7_global``.
* Detailed routing starts only when setup slack on global routes is above -0.25 ns
  (``route_wns_limit``). It runs at most 64 iterations and one hour, and the stage fails if a marker
  is left.

Finishing and hand-off
----------------------

Fill uses the plain fill cells only, because decap cells break the kit's Metal1 spacing rule. The
stage checks placement, antennas, the power grid, shapes on TopMetal2 and, through its hook, the
router's own check and a trace of the wiring. It writes the database and DEF before extraction,
which drops the router's patches, then the netlist without fill cells and the SPEF.

The hand-off views come from the last stage, and ``make handoff`` builds them with the GDS and the
front-end model. Each corner gets its own SPEF, because one file from the nominal rules is only an
estimate at either corner. Both rule files of the platform (``rcx_patterns.rules``, which the stages
use, and ``IHP_rcx_patterns.rules``, which sign-off reads) hold a single nominal model. The kit also
ships minimum and maximum rules derived from another extractor, which its own flow configuration
leaves unused. In the tables we compared they move capacitance by about 11% and resistance by about
17%. We follow sign-off instead. OpenROAD extracts the last DEF with ``IHP_rcx_patterns.rules`` and
scales the capacitance, to ground and between nets, by 1.12 for the slow corner (maximum RC) and by
0.88 for the fast one (minimum RC), keeping the resistance. The total capacitance of every net then
equals that of sign-off's own corner files within the rounding of the written values.

Each Liberty view is then written by the router in a session that has only its own corner loaded,
with that corner's SPEF and the final constraints without the driving cells, because with both
corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top. The
abstract and the netlist are written in the slow session. The abstract obstructs each layer with the
block's own shapes, since a full cover of every occupied layer would also close TopMetal2 over the L.

The constraints of the functional and the shift mode are read by OpenROAD on the last DEF with both
corners' parasitics and the clocks propagated, after the clock tree as in sign-off, and written back
with ``write_sdc``. The repository's constraints source the sign-off command's helper for the mean
clock arrivals, and the written files hold the resulting reference pins and values, so they source
nothing. The hand-off read-back in the verification notes reads every view back.

The front-end model is measured with the corner parasitics of the views. Its document names the run
given in ``RUN_NAME`` (``make frontend_model RUN_NAME=R07``), or else the commit of the build, so it is
written again whenever either changes.

The GDS is streamed by KLayout from the last DEF, with every LEF file named in full so that the vias
do not depend on the folder of the DEF. The kit's layouts of the standard cells and SRAMs then replace
their LEF views. The script stops if a cell has no layout or if the block's own cell holds a shape on
TopMetal2.

ECO
---

The ECO stage opens the finished database, removes the fill, extracts the wires and repairs the setup
and hold misses that remain. Hold under the 0.1 ns margin counts as a miss, because sign-off reads the
fast corner on minimum wires, which the extraction here does not. Unchanged cells are locked during legalization, and only the nets of new,
resized or moved cells lose their wires and are routed again. Antenna repair and routing then
alternate up to three times before the fill goes back in. A layout that meets setup and hold passes
through unchanged.

Results
-------

The full netlist at 48 channels, placed by the front half of the flow, went through every stage, with
the notch pins inside the die as the floorplan now places them. The run records in ``runs/`` carry the
figures of the frozen design. Setup is read at the slow
corner and hold at the fast one, each in a session of its own corner for the last row.

========  ==========  ========  =========  =======  ==========  ========
Stage     Setup (ns)  TNS (ns)  Hold (ns)  Markers  Area (um2)  Time (s)
========  ==========  ========  =========  =======  ==========  ========
6_cts     0.597       0         0.100      n/a      2,307,620   78
7_route   0.658       0         0.101      0        2,315,195   61
8_finish  0.687       0         0.062      0        2,315,195   21
9_eco     0.687       0         0.130      0        2,320,364   39
========  ==========  ========  =========  =======  ==========  ========

Area counts cells and macros. Global routing ended without overflow. Every path between the reference
clock and a divided clock met setup and hold at both corners, the tightest being hold from the sample
clock into the reference clock at the fast corner (0.19 ns). The extraction of the stages uses the
platform's nominal rules for both corners, so these figures are estimates until sign-off extracts each
corner. Only the hand-off views carry parasitics of each corner.
