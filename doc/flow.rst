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
``6_cts``      ``cts.tcl``             clock generator, gates, trunks, trees, root delays, repair
``7_route``    ``route.tcl``           global route, repair on global routes, antennas, detailed route
``8_finish``   ``finish.tcl``          fill, final checks, extraction, final netlist and SPEF
``9_eco``      ``eco.tcl``             setup and hold repair on extracted wires, local reroute
``views``      ``corner_spef.tcl``,    parasitics of each corner, Liberty views at the slow and
               ``views.tcl``,          fast corners, abstract, netlist, constraints of both modes
               ``mode_sdc.tcl``
``gds``        ``gds.py``              KLayout stream of the last DEF with the kit's cell layouts
=============  ======================  ===========================================================

Options that only the router takes are kept in hook files under ``tools/hooks``, which the scripts
source through the variables ``CTS_TREE_HOOK``, ``ROUTE_ARGS_HOOK``, ``FINISH_CHECK_HOOK`` and
``HOLD_REPAIR_HOOK``.
Without them the scripts run plain OpenROAD commands.

Clock tree
----------

The specification asks for an insertion delay of 2.7 ns on the reference clock and 3.2 ns on the
divided and forwarded clocks, measured from the block's clock pin at the slow corner. The skew limit
is 0.6 ns in each domain and 0.6 ns between the reference clock and each divided clock at registers
that exchange data. A tree built for the lowest latency reaches neither figure, so we build short
trees and put the delay at their roots. The clock gates of the RTL are nodes of their domain's tree.

* The two dividers and their test muxes are moved next to the reference pin before the tree is built,
  and each divider drives its mux alone, its other loads sitting behind a buffer. In the first trial
  the divider drove its mux over 600 um with a 1 ns slew, and the divided clocks came 1 ns late.
* Each clock gate moves to the centroid of its sinks, so that the branch below it is short. The delay
  line's row gates then sit with their rows.
* The reference domain gets a root buffer of its own below the port, apart from the test muxes and
  the dividers, which stay on the port net. Each root with gates below it (the reference domain, the
  readout clock behind its mux and the ring clock behind its mux) is split into a gated trunk, which
  takes the gates, and a free trunk, which takes every other sink.
* The tree builder first builds the branch behind every gate and then the trunks and the other roots,
  with at most eight sinks a leaf buffer, because the kit's fanout limit of 8 binds clock nets too. A
  skew bound keeps it from spending skew on data paths.
* Delay buffers go on the earlier trunk of each split domain until the mean of the gated sinks and
  that of the free ones lie as close as the buffer step allows, the gated trunk aiming 0.08 ns early
  on the reference domain (``gated_allowance`` in ``cts.tcl``).
* A common chain of buffers grows on the reference port net, ahead of the dividers, until the first
  domain would pass its target, and each domain then gets a chain of its own on its root: the
  reference domain's below the port, the divided ones behind their muxes. The common part costs no
  variation pessimism on the crossings.
* Each forwarded clock leaves through its own buffer at a leaf of its tree. The buffer's input climbs
  the tree until the pin is nearest its target, passing nets that are already full.
* Registers of a divided clock that exchange data with the reference clock are balanced as a group.
  Where a divided clock's widest exchanging pair is over 0.45 ns (``exchange_budget`` in ``cts.tcl``),
  each group of its exchanging registers on one leaf net moves to a buffer of its own at the group's
  centre, whose input goes to the net of the leaf's chain of tree buffers that brings the group nearest
  the middle between the earliest and the latest of its partners and the domain's other registers.
  Nets that are full under the fanout limit, or whose driver lies over 700 um from the group, are
  passed (section Exchanging registers, below).
* In shift mode the ring's test mux passes the reference clock, and the ring registers exchange data
  with the reference domain on that one clock. Its test input is taken back to the port net and gets
  a chain of its own, until the ring registers reach the mean of the reference domain in shift mode.

We tried three other ways before this one. Built as one tree with the gates inside it, the builder
slowed the free branches with an extra level of leaf buffers to wait for the gated ones, which took
2,185 buffers where 1,654 had served without gates. Ignoring the delay behind the gates left the gated
registers 1.7 ns late. With the trunks but all branches built in one call, the gates' clock pins came
out within 0.2 ns of each other whatever their branches, and the gated registers spread over 0.5 ns.
Each delay buffer is legalized before the chain measures it, because the buffers are stacked at the
root and legalization had moved the reference domain 0.13 ns later than the chain had measured.

The targets lie inside the specification's figures, the reference clock at 2.82 ns and the divided
clocks at 3.05 ns (sample) and 3.00 ns (readout), so that the means of the domains stand closer than the
0.5 ns between the specification's targets. The latency is the mean of early and late arrival over every
fourth register clock pin, SRAM clock pins included.

Placement estimates read each tree later than the sign-off extraction of the routed layout. Each target
is raised by the gap that a routed layout showed (``extraction_allowance`` in ``cts.tcl``), 0.05 to
0.19 ns with the gated trunks, which is measured again whenever the floorplan, the gated groups or the
tree's structure change. A chain lands within half a buffer delay of its target, about 0.07 ns,
because a buffer is taken out again where the chain comes nearer without it.

The table gives the mean latency of the placed layout (the flow's report after the tree) and of the routed
layout with the parasitics of sign-off's slow corner, for the netlist at 48 channels with the delay line
of 78 stages, built from commit 5000a8d in run R16. The routed figures are those of the project's clock
check on the final layout.

============  ===========  ============  =============  ===============
Clock         Target (ns)  Placed (ns)   Routed (ns)    Routed range
============  ===========  ============  =============  ===============
ref_clk       2.70         2.81          2.77           2.64 to 2.86
smp_clk       3.20         3.10          3.02           3.00 to 3.04
rdo_clk       3.20         3.17          3.06           2.95 to 3.19
fe_smp_clk    3.20         3.24          3.17           at the pin
trig_clk      3.20         3.36          3.25           at the pin
rdo_fwd_clk   3.20         3.37          3.24           at the pin
============  ===========  ============  =============  ===============

On the routed layout the widest pair of registers that exchange data across the reference and a divided
clock stood 0.386 ns apart at the slow corner, from ``smp_clk`` into ``ref_clk``, and 0.171 ns at the fast
corner. Between ``ref_clk`` and ``rdo_clk`` the pairs stood at most 0.287 and 0.134 ns apart, where R14 had
0.474 and 0.218 ns. Within a domain the skew was at most 0.238 ns at the slow corner (``rdo_clk``) and
0.160 ns at the fast corner (``ref_clk``), which has 7,559 of its 10,088 sinks behind gates.

Exchanging registers
~~~~~~~~~~~~~~~~~~~~

Release 2.0 (R14) failed the clock check after the tree at the slow corner. With parasitics estimated
from placement, the seven pairs that launch on ``ref_clk`` and capture on ``rdo_clk`` stood 0.378 to
0.603 ns apart, and the six of the other direction -0.343 to -0.596 ns. The routed layout read them at
0.474 and 0.218 ns and passed. Both directions came from the readout side: all 13 pairs join eight readout
registers (the readout reset synchronizer's two stages and the record FIFO's read flag and head pointer)
to seven reference registers, and the eight readout registers came last in their domain (3.68 to
3.80 ns, against 3.58 ns for the domain's earliest register). The synchronizer stands beside the
reference pin, next to the dividers, but its leaf hung on a branch of the readout tree that ran about
1 mm out to the middle of the block and back. The tree builder clusters sinks by place and knows nothing
of the pairs, so the flow now moves such groups after the root delays, divided side early, as the
specification's clocking section asks.

In R16 three readout groups moved: the synchronizer to a level-5 net 456 um away, the FIFO's read flag and
four head bits to a level-4 net and one head bit to a level-5 net. The clock check after the tree read
the exchanging pairs at 0.512 ns (slow) and 0.305 ns (fast), the readout domain's skew at 0.279 ns, and the
routed layout 0.287 and 0.134 ns. At the tree stage every other domain and pair kept its figure of R14.

Up to release 2.0.1 the clock check after the tree read the DEF in the viewer's timer, which ignores the
routing layers that the flow sets, so its estimate took the platform's single clock wire value, about 33%
more capacitance a micron than the layer estimate of the stage itself (0.0560 against 0.0422 pF on a
387 um net). It read each tree 0.3 to 0.5 ns later than the stage did, and more on long wires. Two trials
of the group move showed what that cost. Fed from the root through a local chain of eight delay buffers,
the synchronizer met its target by the stage's estimate, but the check read the domain's skew at
0.634 ns. Hung on a tree net 1.8 mm away, it stood 0.31 ns earlier by the stage's estimate and 0.32 ns
later by the check's. The move therefore stays on the tree's own wires and within 700 um, where the two
estimates moved the same way.

From release 2.1 the check estimates the tree in the router's own timer with the flow's routing layers,
as the stage does. On R16's tree it read ``ref_clk`` at 2.84 ns (routed 2.77 ns, before 3.20 ns), the
pairs from ``smp_clk`` into ``ref_clk`` at 0.307 ns (routed 0.386 ns, before 0.188 ns) and the pairs
between ``ref_clk`` and ``rdo_clk`` at 0.370 ns (routed 0.287 ns, before 0.512 ns). The run records give
both readings on the same pairs.

The tree of R14 holds 2,465 buffers and 222 gates. 748 buffers lie ahead of the gates and switch every
cycle, against 1,672 in the ungated tree of release 1.0 (R08) and 705 in release 1.1 (R11), and 1,717
lie behind them. These counts come from a trace of the final netlist from ``ref_clk`` and ``cfg_clk``
through buffers, inverters, the test muxes, the dividers and the gates, which is not a script of the
repository.

Before the allowances were measured again for the gated trunks, the reference domain came out at
3.05 ns and failed its insertion limit.

Timing repair
-------------

Setup is repaired at the slow corner and hold at both, after the tree and again on global routes,
with a hold margin of 0.1 ns. The margin is sized for the SRAM inputs, whose hold at the slow corner
is 0.85 ns on address pins and 1.0 to 1.2 ns on data pins. Only ends under the margin are padded
(through the hook ``HOLD_REPAIR_HOOK``). The router's default also pads ends that already meet it,
which with the clock gates came to some 5,400 hold buffers where about 2,000 had served.

Behind the tree the shift constraints join as a second mode, timed at both corners, and shift hold
gets a repair of its own with the same margin. The scan chains and the ring registers' exchanges with
the reference domain are timed only in shift mode, where the ring's own short tree had left hold
0.17 ns short. The functional repair runs before the shift mode is read, so it sees only its own
mode. The nets between the ports and their buffers are kept from timing repair, which once put the
ring reset's synchronizer ahead of its port buffer, and freed again for antenna repair.

Both corners are loaded in one session. There, a divided clock takes the slow corner's latency up to
its divider at the fast corner too, so the flow repairs some hold that a session of one corner does
not see. We accept the extra buffers and judge hold in sessions of one corner.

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
fast corner on minimum wires, which the extraction here does not. The shift mode joins after the
functional repair, with the same extraction, and its hold is repaired the same way. Unchanged cells are
locked during legalization, and only the nets of new,
resized or moved cells lose their wires and are routed again. Antenna repair and routing then
alternate up to three times before the fill goes back in. A layout that meets setup and hold passes
through unchanged.

Results
-------

The netlist at 48 channels with the delay line of 78 stages (222 clock gates) went through every stage in
run R16, from commit 5000a8d. Setup is read at the slow corner and hold at the fast one on the reference
clock's group, in the functional and the shift mode. The stages time their own estimates, and the last two
rows their own extraction with the nominal rules.

========  ==========  ========  ===========  ============  =======  ==========  ========
Stage     Setup (ns)  TNS (ns)  Hold (ns)    Shift hold    Markers  Area (um2)  Time (s)
========  ==========  ========  ===========  ============  =======  ==========  ========
6_cts     0.659       0         0.100        0.100         n/a      2,448,076   126
7_route   0.338       0         0.100        0.100         0        2,454,766   37
8_finish  0.384       0         0.090        0.016         0        2,454,766   15
9_eco     0.384       0         0.100        0.100         0        2,455,486   26
========  ==========  ========  ===========  ============  =======  ==========  ========

Area counts cells and macros. Global routing ended without overflow (108 gcell edges over the adjusted
capacity after the last repair, all with free tracks). Sign-off's timing of the same layout read setup at
+0.605 ns in the reference clock's group, from the delay line's read pointer into its output register
``out_data[21]``, where R14 had +0.700 ns on a max-delay path from ``scan_in[6]`` and +0.787 ns in the group.
On that path a ``sg13g2_nand4_1`` of the 78-way read multiplexer drives 92 fF of wire with a 1.65 ns slew
and takes 1.41 ns of the 6.72 ns of data delay: a larger drive there, or a read select decoded a cycle
early, would buy margin. The flow's own extraction read that group at +0.384 ns, 0.22 ns under sign-off.
The flow times the cells with the kit's Liberty release (section Worst-path report), and that gap was not
traced path by path. Sign-off read hold at +0.071 ns in both modes at the fast
corner, on the scan data inputs of the accumulator's record writer, where R14 had +0.099 ns. On its
parasitics the worst-path report, with the standard-cell views that sign-off reads, gave the worst gating
check at +2.681 ns of setup at the slow corner and +0.212 ns of hold at the fast corner. The crossing report
found every path between the reference clock and a divided clock met at both corners, the tightest being
setup from the sample clock into the reference clock at the slow corner (1.244 ns) and hold in the same
direction at the fast corner (0.116 ns). Every gate's open fraction on the workload lies within the bound of
its group, though the largest delay-line row reads 0.013593 against a bound of 0.013591 and passes only by
the gating check's tolerance of 0.1%. The hand-off views alone carry parasitics of each corner. Run R14's
figures for release 2.0 stand in its run record.

Worst-path report
-----------------

In R11 the worst-path report read setup 0.29 ns and hold 0.02 ns worse than sign-off on the same ends, from the
same layout and parasitics (+0.387 ns against +0.672 ns into ``shape_copy[11]``, +0.062 ns against +0.084 ns on a
histogram SRAM's address). The cause is the standard-cell Liberty. The flow and the project's checks read the
kit's release of the slow and fast views (revision 0.1.4), and sign-off reads the flow platform's copy (revision
0.1.3). The newer release gives every input pin a capacitance range, typically 10% under to 9% over the nominal
value at the slow corner, where the older one holds the nominal value alone. The timer loads each net with the top
of the range on late paths and the bottom on early ones, so the 39 cells of the shape stage took 6.898 ns against
sign-off's 6.638 ns. A copy of the kit's slow view with the ranges deleted gave sign-off's slack on the five worst
setup ends within 1 ps, so the few delay tables that also differ between the releases play no part there. The
corner handling was not at fault. Each session loads one corner with its own SPEF, propagates every clock and
applies the constraints' 5% derates with reconvergence pessimism removed, as sign-off does.

The report now times the standard cells with the platform's views (``signoff_cells`` in
``scripts/read_layout.tcl``) and keeps the kit's SRAM views, whose tables are those of the platform. On the layout
and parasitics of R11 it read every listed end within 1 ps of sign-off, in both modes and at both corners. On
those of R14 it read the five worst setup ends of the reference clock at the slow corner within 1 ps of
sign-off (+0.787 ns on the histogram's read word) and the worst hold end at the fast corner as well
(+0.099 ns). The
crossing report reads the same views from release 2.0 on, so its slack is sign-off's too. The flow's repair and
the clock checks still read the kit's views, so the flow repairs against slightly pessimistic loads and its own slack
figures can lie below sign-off's.
