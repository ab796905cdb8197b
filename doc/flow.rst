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

A metal-only ECO adds the stage ``10_metal_eco`` (``metal_eco.tcl``) on the final database of ``9_eco``,
with rules of its own in ``flow/eco.mk`` (section Metal-only ECO).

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
* The clock pins of the four queues and of port A of both histogram banks lead the flops that capture
  their reads by a planned offset. Each pin gets a buffer of its own beside it, whose input goes to the
  net of the leaf's chain, and whose size, that bring the derated offset nearest 0.15 ns
  (``read_offset`` in ``cts.tcl``). This comes after the exchanging groups have moved (section Read
  offsets, below).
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

Read offsets
~~~~~~~~~~~~

At 135 MHz the registered SRAM reads bind the block. The access takes most of the period and nothing may stand
between the macro's output and the flop, so the reads gain their margin in the tree. The clock pin of each queue
(``A_CLK`` of the single-port macro, written and read on alternate cycles) and the read clock of each histogram
bank (``A_CLK``, port A of the two-port macro) are brought earlier than the flops that capture the read
(``fetch_data`` and ``read_word``).

* Port B of the banks keeps its leaf. It writes the adder's sum without a register, so the same offset on
  both ports would only move slack from the read to the write.
* The geometry SRAM and the record FIFO keep theirs, since they have slack at 135 MHz.
* The capture flops of one macro hang on twelve to sixteen leaves and share only the upper levels of the
  tree with its pin. Sign-off derates both branches below the last shared buffer by 5%, so the stage aims at
  the derated offset, as the clock check defines it, of the capture flop that arrives first, whose read has the
  least slack. The queues aim 0.15 ns and the banks 0.2 ns, since at 0.15 ns the bank reads kept only
  +0.031 ns (run R22, trial 3).
* The chain's levels lie 0.1 to 0.3 ns apart, so each size from ``sg13g2_buf_2`` to ``sg13g2_buf_16`` is
  tried on each net for the finer step. Where the best lands over 15 ps from the plan, one more buffer
  (``sg13g2_buf_2`` or ``sg13g2_buf_4``) goes ahead of the chain and every net of the leaf's chain is tried
  again, up to three buffers; the chain nearest the plan stays. Nets that are full under the fanout limit, or
  whose driver lies over 700 um from the pin, are passed, and the tree builder's own buffer that fed the pin
  alone is removed. The banks choose first. With one buffer each and the queues first, bank 1 found no net with
  room at the right level on one layout and read -0.205 ns (R22, trial 2); with two buffers at most, bank 0
  of the restructured shape stage's layout had no net in reach at its level and reached 0.124 ns of its 0.2 ns
  (R22, trial 5). The third buffer lets a net two levels higher serve.
* A macro's pin lies in its halo, so the buffers are legalized as they are inserted, before the nets are
  tried. In trial 5 legalization moved the chain 51 um after the choice and cost bank 0 27 ps. Where the
  legalized chain still lands over 15 ps from the plan, its masters are chosen again on the same net.
* The queues are written at R1 from the sample clock's link registers, so their pins form exchanging pairs
  with those. A queue pin may lead the latest sample-clock register that writes it by the stage's exchange
  budget of 0.45 ns at most, which bounds the queue offset. It did not bind on this tree.

The table compares the routed layout of release 2.1 (R19), which had no planned offset, with the build of
commit 3e60d88 (R22, trial 4), both timed by sign-off under the 135 MHz constraints. Offsets and pairs are the
clock check's on the final layout with sign-off's parasitics, slack is sign-off's.

===========================================  =================  =================
Figure (ns)                                  R19                3e60d88
===========================================  =================  =================
mean derated offset, queues, slow            0.006 to 0.041     0.130 to 0.154
mean derated offset, banks, slow             0.050, 0.052       0.244, 0.257
least derated offset, banks, slow                               0.121, 0.141
histogram reads (64 ends), setup, slow       -0.055 to +0.012   +0.066 to +0.246
queue reads (232 ends), setup, slow          -0.010 to +0.164   +0.155 to +0.287
``smp_clk`` to ``ref_clk``, setup, slow      +0.530             +0.625
widest pair, slow                            0.353              0.489
``ref_clk`` skew, slow                       0.205              0.518
===========================================  =================  =================

The crossing's worst end is the queue's ``room`` flop, a register of the reference tree that the offset does
not move. The crossing paths that end at the queue pins run from the link registers through the write enable to
``A_MEN`` and lose the offset there, with over 1.6 ns left. The SRAM inputs' hold eases with an earlier clock,
and the worst hold at the slow corner is +0.312 ns, at a data pin of bank 1's port B. The widest exchanging
pair, from ``smp_clk`` into ``ref_clk``, now ends at a queue pin: 0.434 ns at the tree stage and 0.489 ns on the
routed layout. At 120 MHz the same layout gives the histogram reads +0.964 ns.

On the layout of release 3.0 (R26, commit 3130de6), with chains of up to three buffers, the clock check reads a
mean derated offset of 0.153 to 0.196 ns on the queues and 0.261 and 0.289 ns on the banks at the slow corner,
with 0.172 and 0.179 ns at the banks' earliest flops. The bank 0 reads then keep +0.116 ns at 135 MHz and
+1.014 ns at 120 MHz, the widest exchanging pair is 0.488 ns and the ``smp_clk`` to ``ref_clk`` crossing keeps
+0.752 ns of setup at 135 MHz.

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

The views that depend on the clocks are written for both speed grades (``VIEW_GRADES``). Those of the
120 MHz grade keep the names of the earlier releases, and those of the 135 MHz grade end in ``_135``
before the extension, as its constraints do. The abstract, the netlist and the SPEF serve both grades.

The constraints of the functional and the shift mode of each grade are read by OpenROAD on the last DEF
with both corners' parasitics and the clocks propagated, after the clock tree as in sign-off, and written
back with ``write_sdc``. The repository's constraints source the sign-off command's helper for the mean
clock arrivals, and the written files hold the resulting reference pins and values, so they source
nothing.

Each Liberty view is then written by the router in a session that has only its own corner loaded,
with that corner's SPEF and the grade's written functional constraints without the driving cells,
because with both corners loaded the fast view takes the slow clock-to-output and hides hold misses at
the top. The flow's last stage keeps only the 135 MHz constraints, so the views take the written ones
of their grade instead. The abstract and the netlist are written in the slow session of the 120 MHz
grade. The abstract obstructs each layer with the block's own shapes, since a full cover of every
occupied layer would also close TopMetal2 over the L. The hand-off read-back in the verification notes
reads every view of both grades back.

The front-end model of each grade is measured with the corner parasitics of the views and the grade's
written functional constraints. Its document holds the tables of both grades and names the run given in
``RUN_NAME`` (``make frontend_model RUN_NAME=R07``), or else the commit of the build, so it is written
again whenever either changes.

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
alternate up to three times before the fill goes back in. A layout that meets setup and hold, and whose data
nets lie under the flow's slew margin, passes through unchanged.

The stage repairs data slew on every layout against the limit less the flow's margin of 15%, not only when a pin
is over the limit itself, because sign-off's extraction reads data slews up to an eighth above the stage's own.
On the first layout of release 3.1 one net read 0.629 ns here and 0.702 ns in sign-off, against the 0.7 ns limit
of the 135 MHz grade.

The repair does not touch clock nets, so the stage also holds the clock network to the constraints'
clock-path limit of 0.3 ns (release 3.0). The trunk delay buffers (``sg13g2_buf_4``) stand beside the
trunk's driver and drive the long wire to the root of each tree. On the layout of run R25 the root buffer's
input of the reference tree read 0.303 ns in sign-off's extraction at the slow corner (maximum RC), where
the stage's own extraction reads 0.243 ns; the readout and ring roots read 0.295 and 0.289 ns (0.253 and
0.244 ns here). The driver of every input pin of the clock network over 0.3 ns / 1.25 - 0.02 ns = 0.22 ns
in the stage's extraction takes the next larger buffer, up to ``sg13g2_buf_16``. On that layout this took
the three trunk delay buffers to ``sg13g2_buf_8``; the next pins read 0.211 ns and less, behind clock gates,
which have no larger step.

Results
-------

The netlist at 48 channels with the delay line of 78 stages (222 clock gates) and the spare cells of release 2.1
went through every stage in runs R18 and R19, from commits e9071e1 and b477f76, with the same layout. Setup is read
at the slow corner and hold at the fast one on the reference clock's group, in the functional and the shift
mode. The stages time their own estimates, and the last two rows their own extraction with the nominal rules.
Times are those of R18, with CI running beside it.

========  ==========  ========  ===========  ============  =======  ==========  ========
Stage     Setup (ns)  TNS (ns)  Hold (ns)    Shift hold    Markers  Area (um2)  Time (s)
========  ==========  ========  ===========  ============  =======  ==========  ========
6_cts     0.684       0         0.100        0.100         n/a      2,485,896   177
7_route   0.378       0         0.100        0.100         0        2,496,820   67
8_finish  0.409       0         0.026        0.025         0        2,496,820   38
9_eco     0.409       0         0.100        0.100         0        2,498,322   95
========  ==========  ========  ===========  ============  =======  ==========  ========

Area counts cells, spares and macros. Sign-off's timing of the same layout read setup at +0.662 ns in the
reference clock's group, on the segmenter's shape stage (45 stages from ``stream_time[9]`` to
``shape_copy[17]``), where R16 had +0.605 ns on the delay line's read multiplexer. The transition limits moved
that path: the ``sg13g2_nand4_1`` that drove 92 fF with a 1.65 ns slew in R16 is now repaired, and no pin of the
layout is over 0.75 ns. The shape stage would buy margin from a carry-save form of its sum or a pipeline cut. The flow's own
extraction read that group at +0.409 ns, 0.25 ns under sign-off, as
before (section Worst-path report). Sign-off read hold at +0.071 ns at the fast corner, on a histogram SRAM's data
input, and +0.097 ns in shift mode. The worst gating checks are +3.197 ns of setup at the slow corner and
+0.307 ns of hold at the fast corner. The crossing report found the tightest paths from the sample clock into the
reference clock (setup +1.428 ns at the slow corner, hold +0.120 ns at the fast corner). Run R16's figures for
release 2.0.1 stand in its run record.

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

Metal-only ECO
--------------

A change to a block whose base layers are made is built on spare cells and new metal alone. Main keeps the
RTL and scripts of the base, so that make rebuilds its database, and the RTL change is a patch in ``eco/``.
The rules are these, each rerun when the content of its inputs changes:

=================  ===========================================================================================
Target             Work
=================  ===========================================================================================
``eco_source``     the committed tree in ``build/eco/src`` with ``eco/*.patch`` applied, and its
                   ``design.json`` one folder up with paths from the project's root
``eco_synth``      synthesis of the copy with the project's script and settings
``eco_patch``      the cones of the new and changed registers (``eco_cones.py``), mapped onto the spare kinds
``metal_eco``      ``10_metal_eco`` in ``build/eco/pnr``: spares taken, metal rewired, incremental route
``eco_gds``        the GDS of the ECO's DEF, merged as the base's
``eco_check``      the final netlist against the patched synthesis, and the clock moves against the
                   sign-off configuration's frozen exceptions
``eco_signoff``    sign-off with ``signoff/tugela_fb_eco.toml``
=================  ===========================================================================================

The cones are found against the base layout's own netlist (``9_eco.v``), since repair removes inverter pairs
and buffers, and a gate of the base's synthesis can carry another signal in the layout. New registers are
those of the patched netlist that the base lacks. A register has a changed next state where both netlists,
given the same random words on their ports and on the outputs of registers, clock gates and macros (10,240
bits in five parts, with ones at 1/2, 1/4, 3/4, 1/16 and 15/16), give its data or reset input different words.
From each such input the cone is walked back, and it stops at registers, ports, macros and at any net whose
words equal those of a net of the base, or their complement, so that the patch reads signals that the layout
already has. A net with fewer than 16 ones or zeros is never matched, because a rare signal could match
another rare one. The gates of the cone go to synthesis as their Liberty functions, with every cell barred
but the spare kinds, and mapped for area.

The stage then works on the base's database:

- It takes the inventory of free spares by query. A gate is free while its output drives no net, a flop
  while its data input sits on its cluster's tie, and a diode while its input is on no net. A patch that
  needs more of a kind than the layout has free, or a spare further than 600 um from where its connections
  pull it, stops the stage before any change.
- Objects are placed where their connections pull them, new flops first, each on the nearest free spare of
  its kind. Moves to free spares and swaps between objects of a kind then shorten the estimated wire,
  counting a leaf's wire to its nearest tap and a moved clock branch four times, because the clock
  transition limit of 0.3 ns keeps it short.
- A taken flop keeps its instance name and stays on its scan chain, and its output net takes the register's
  name. Its reset goes to the nearest net of its reset's tree with room for a load. A flop behind a clock
  gate moves its clock pin to the nearest net of that gate's tree with room, since Liberty allows 8 loads,
  and the move is written to ``10_metal_eco.clock_moves.txt``.
- A changed register leaves its old input net, and the old cone stays in place.
- A new load over 300 um from a spare gate moves behind a spare buffer taken next to the gate, and a spare
  buffer drives up to 800 um before the next one. Nets of the base over 85% of the data transition limit
  get a spare buffer next to their driver, timed before the constraints are read so that the nets that scan
  holds constant are timed too.
- Only the nets whose pins changed lose their wires, with the flow's layers and global-route adjustments.
  A net that then breaks the antenna rules gets a spare diode next to its furthest load and is routed
  again, up to three times.

The clock-tree comparison of the frozen check lists moved flops by instance, so ``eco_check`` fails when the
configuration's exceptions are not exactly the stage's moves, as after a rebuilt base.

Procedure
~~~~~~~~~

A later metal-only fix follows the same steps.

1. Make the RTL and test change on a checkout of main and run both benches on it. Keep the new logic's inputs
   on registers and nets that the base already has, and count its flops and gates against the spares left.
2. Write the change as a patch, ``git diff -- rtl tests > eco/NAME.patch``, and restore the sources, so that
   main keeps the base's RTL. Patches apply in name order.
3. ``make eco_patch`` writes the cones (``build/eco/patch/cones.v``) and their mapping onto the spare kinds
   (``mapped_cells.txt``). The stage stops before any change if a kind runs short or a spare lies out of reach.
4. ``make metal_eco`` builds ``10_metal_eco``. Read its slack report, its antenna report and its list of
   clock moves (``10_metal_eco.clock_moves.txt``).
5. Put the clock moves into the ``except`` list of ``signoff/tugela_fb_eco.toml`` with their reason, and run
   ``make eco_check``, which fails until the list and the stage agree and the final netlist gives every
   register of the patched synthesis its next state.
6. Run sign-off's frozen, equiv, slack, electrical and antenna checks on the ECO alone (``signoff run
   signoff/tugela_fb_eco.toml --only ... --out`` a folder of its own), then ``make signoff`` and ``make release``
   from a clean checkout, which sign off the base and the ECO.
7. ``make spare_report FINAL_DEF=build/eco/pnr/10_metal_eco.def`` lists the spares taken and left, and the
   inventory names each one.

Run on release 2.1
~~~~~~~~~~~~~~~~~~

The patch of release 2.1.1 (``pulse_lost``) gave 12 new registers (the 7-bit stamp behind the first
accumulator stage's gate, its valid and aged bits and the flag on the reference clock, the snapshot bit
behind the snapshot gate and the status bit behind the status gate) and one changed register, the capture
input of ``u_ring.u_chain.frame[378]``. Its cones mapped onto 45 spare gates. On the base of run R19 the stage
took these spares, and the spares left are those a later fix can use.

=============  ====  =====  ====  ==================================
Spare kind     Base  Taken  Left  Use
=============  ====  =====  ====  ==================================
sdfrbpq_1      144   12     132   new registers
inv_1          144   7      137   logic
nand2_1        144   8      136   logic
nor2_1         72    15     57    logic
a21oi_1        72    8      64    logic
xor2_1         144   5      139   logic
mux2_1         144   2      142   logic
buf_4          144   35     109   repeaters
antennanp      144   0      144   none needed
=============  ====  =====  ====  ==================================

Nine clock pins moved: the seven stamp flops to nets of the first stage gate's tree, one of them to the
gate's own output net, and the snapshot and status bits to second-level nets of their gates' trees, whose
leaves all hold 8 loads. The stamp flop on the gate's output net is clocked 0.47 ns before the rest of the
reference domain at the slow corner, which takes the domain's skew to 0.571 ns against the 0.6 ns limit of the
clock check, and its scan path to the next flop of its chain holds the worst hold slack of the ECO
(+0.059 ns at the fast corner). The stage routed 174 nets again (sign-off's frozen check counts 187
rerouted nets) without a marker or an antenna violation, and needed no diode and no slew repair of the base.
It takes under a minute on 8 threads and builds the same layout again from the same inputs.

Sign-off's setup in the reference clock's group is +0.659 ns on the ECO against +0.662 ns on the base, since
the segmenter's shape stage stays the worst path. The worst path of the new logic, from the segmenter's state
into the flag, has +0.728 ns by the worst-path report and runs through ten clusters. The worst transition is
0.76 ns on the input of a spare repeater. Hold fell from +0.071 ns to +0.059 ns at the fast corner, on the
stamp flop's scan path above.

The antenna repair was exercised only with a forced violation on a scratch copy. The random comparison of
``eco_cones.py`` is no proof: it stopped a layout whose cone had matched a gate that repair had changed in the
layout (two flags of the stamp's valid logic), which equivalence at sign-off had also failed, and sign-off's
equivalence proves the result.

Results
-------

The netlist at 48 channels with the delay line of 78 stages (222 clock gates) and the spare cells of release 2.1
went through every stage in runs R18 and R19, from commits e9071e1 and b477f76, with the same layout. Setup is read
at the slow corner and hold at the fast one on the reference clock's group, in the functional and the shift
mode. The stages time their own estimates, and the last two rows their own extraction with the nominal rules.
Times are those of R18, with CI running beside it.

========  ==========  ========  ===========  ============  =======  ==========  ========
Stage     Setup (ns)  TNS (ns)  Hold (ns)    Shift hold    Markers  Area (um2)  Time (s)
========  ==========  ========  ===========  ============  =======  ==========  ========
6_cts     0.684       0         0.100        0.100         n/a      2,485,896   177
7_route   0.378       0         0.100        0.100         0        2,496,820   67
8_finish  0.409       0         0.026        0.025         0        2,496,820   38
9_eco     0.409       0         0.100        0.100         0        2,498,322   95
========  ==========  ========  ===========  ============  =======  ==========  ========

Area counts cells, spares and macros. Sign-off's timing of the same layout read setup at +0.662 ns in the
reference clock's group, on the segmenter's shape stage (45 stages from ``stream_time[9]`` to
``shape_copy[17]``), where R16 had +0.605 ns on the delay line's read multiplexer. The transition limits moved
that path: the ``sg13g2_nand4_1`` that drove 92 fF with a 1.65 ns slew in R16 is now repaired, and no pin of the
layout is over 0.75 ns. The shape stage would buy margin from a carry-save form of its sum or a pipeline cut. The flow's own
extraction read that group at +0.409 ns, 0.25 ns under sign-off, as
before (section Worst-path report). Sign-off read hold at +0.071 ns at the fast corner, on a histogram SRAM's data
input, and +0.097 ns in shift mode. The worst gating checks are +3.197 ns of setup at the slow corner and
+0.307 ns of hold at the fast corner. The crossing report found the tightest paths from the sample clock into the
reference clock (setup +1.428 ns at the slow corner, hold +0.120 ns at the fast corner). Run R16's figures for
release 2.0.1 stand in its run record.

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

Metal-only ECO
--------------

A change to a block whose base layers are made is built on spare cells and new metal alone. Main keeps the
RTL and scripts of the base, so that make rebuilds its database, and the RTL change is a patch in ``eco/``.
The rules are these, each rerun when the content of its inputs changes:

=================  ===========================================================================================
Target             Work
=================  ===========================================================================================
``eco_source``     the committed tree in ``build/eco/src`` with ``eco/*.patch`` applied, and its
                   ``design.json`` one folder up with paths from the project's root
``eco_synth``      synthesis of the copy with the project's script and settings
``eco_patch``      the cones of the new and changed registers (``eco_cones.py``), mapped onto the spare kinds
``metal_eco``      ``10_metal_eco`` in ``build/eco/pnr``: spares taken, metal rewired, incremental route
``eco_gds``        the GDS of the ECO's DEF, merged as the base's
``eco_check``      the final netlist against the patched synthesis, and the clock moves against the
                   sign-off configuration's frozen exceptions
``eco_signoff``    sign-off with ``signoff/tugela_fb_eco.toml``
=================  ===========================================================================================

The cones are found against the base layout's own netlist (``9_eco.v``), since repair removes inverter pairs
and buffers, and a gate of the base's synthesis can carry another signal in the layout. New registers are
those of the patched netlist that the base lacks. A register has a changed next state where both netlists,
given the same random words on their ports and on the outputs of registers, clock gates and macros (10,240
bits in five parts, with ones at 1/2, 1/4, 3/4, 1/16 and 15/16), give its data or reset input different words.
From each such input the cone is walked back, and it stops at registers, ports, macros and at any net whose
words equal those of a net of the base, or their complement, so that the patch reads signals that the layout
already has. A net with fewer than 16 ones or zeros is never matched, because a rare signal could match
another rare one. The gates of the cone go to synthesis as their Liberty functions, with every cell barred
but the spare kinds, and mapped for area.

The stage then works on the base's database:

- It takes the inventory of free spares by query. A gate is free while its output drives no net, a flop
  while its data input sits on its cluster's tie, and a diode while its input is on no net. A patch that
  needs more of a kind than the layout has free, or a spare further than 600 um from where its connections
  pull it, stops the stage before any change.
- Objects are placed where their connections pull them, new flops first, each on the nearest free spare of
  its kind. Moves to free spares and swaps between objects of a kind then shorten the estimated wire,
  counting a leaf's wire to its nearest tap and a moved clock branch four times, because the clock
  transition limit of 0.3 ns keeps it short.
- A taken flop keeps its instance name and stays on its scan chain, and its output net takes the register's
  name. Its reset goes to the nearest net of its reset's tree with room for a load. A flop behind a clock
  gate moves its clock pin to the nearest net of that gate's tree with room, since Liberty allows 8 loads,
  and the move is written to ``10_metal_eco.clock_moves.txt``.
- A changed register leaves its old input net, and the old cone stays in place.
- A new load over 300 um from a spare gate moves behind a spare buffer taken next to the gate, and a spare
  buffer drives up to 800 um before the next one. Nets of the base over 85% of the data transition limit
  get a spare buffer next to their driver, timed before the constraints are read so that the nets that scan
  holds constant are timed too.
- Only the nets whose pins changed lose their wires, with the flow's layers and global-route adjustments.
  A net that then breaks the antenna rules gets a spare diode next to its furthest load and is routed
  again, up to three times.

The clock-tree comparison of the frozen check lists moved flops by instance, so ``eco_check`` fails when the
configuration's exceptions are not exactly the stage's moves, as after a rebuilt base.

Procedure
~~~~~~~~~

A later metal-only fix follows the same steps.

1. Make the RTL and test change on a checkout of main and run both benches on it. Keep the new logic's inputs
   on registers and nets that the base already has, and count its flops and gates against the spares left.
2. Write the change as a patch, ``git diff -- rtl tests > eco/NAME.patch``, and restore the sources, so that
   main keeps the base's RTL. Patches apply in name order.
3. ``make eco_patch`` writes the cones (``build/eco/patch/cones.v``) and their mapping onto the spare kinds
   (``mapped_cells.txt``). The stage stops before any change if a kind runs short or a spare lies out of reach.
4. ``make metal_eco`` builds ``10_metal_eco``. Read its slack report, its antenna report and its list of
   clock moves (``10_metal_eco.clock_moves.txt``).
5. Put the clock moves into the ``except`` list of ``signoff/tugela_fb_eco.toml`` with their reason, and run
   ``make eco_check``, which fails until the list and the stage agree and the final netlist gives every
   register of the patched synthesis its next state.
6. Run sign-off's frozen, equiv, slack, electrical and antenna checks on the ECO alone (``signoff run
   signoff/tugela_fb_eco.toml --only ... --out`` a folder of its own), then ``make signoff`` and ``make release``
   from a clean checkout, which sign off the base and the ECO.
7. ``make spare_report FINAL_DEF=build/eco/pnr/10_metal_eco.def`` lists the spares taken and left, and the
   inventory names each one.

Run on release 2.1
~~~~~~~~~~~~~~~~~~

The patch of release 2.1.1 (``pulse_lost``) gave 12 new registers (the 7-bit stamp behind the first
accumulator stage's gate, its valid and aged bits and the flag on the reference clock, the snapshot bit
behind the snapshot gate and the status bit behind the status gate) and one changed register, the capture
input of ``u_ring.u_chain.frame[378]``. Its cones held 31 gates of the patched netlist and read 39 signals of
the base, and mapped onto 45 spare gates.

=============  ====  =====  ====  ==================================
Spare kind     Free  Taken  Left  Use
=============  ====  =====  ====  ==================================
sdfrbpq_1      144   12     132   new registers
inv_1          144   7      137   logic
nand2_1        72    8      64    logic
nor2_1         72    15     57    logic
a21oi_1        72    8      64    logic
xor2_1         72    5      67    logic
mux2_1         72    2      70    logic
buf_4          144   39     105   35 repeaters, 4 base slew repairs
antennanp      144   0      144   none needed
=============  ====  =====  ====  ==================================

Nine clock pins moved: the seven stamp flops to nets of the first stage gate's tree, within 17 to 230 um,
and the two status bits to second-level nets of the snapshot and status gates' trees, whose leaves all
hold 8 loads. The stage routed 183 nets again (sign-off's frozen check counts 203 rerouted nets) without a
marker or an antenna violation, and needed no diode. It takes about 40 s on 4 threads, and runs the same
layout again from the same inputs.

Sign-off on that layout passed every check that was run, in three partial runs: lock, design, bench, size,
structure, crossings, macros, grid, corners, parasitics, clocks, sdc, constrained, exceptions, frozen, goals,
placement, antenna, equiv, electrical, slack and routing. No cell was added, removed, resized or moved, and the
new snapshot and status bits fall under the crossing entry of the status transfer by their names. Coverage,
mutants, gate simulation, the comparison with the RTL, power, drop, DRC and LVS were not run. The project's
scan shift check passed on the ECO's netlist with the base's chain record, every chain at its length and
every one of the 12,318 scan flops on a chain, the nine flops now behind gates included (``make scan_shift
FINAL_DEF=build/eco/pnr/10_metal_eco.def CHECK_DIR=build/eco/checks``). Setup in the reference clock's group fell from
+0.622 ns on the base to +0.181 ns at the slow corner, on the new comparator's path into the flag, whose
gates lie in ten clusters. The stage's own extraction read that path at +0.555 ns, because its long new
nets weigh more at the sign-off's maximum wire corner. Hold stayed at +0.068 ns at the fast corner. The two
scan-enable pins of the base that sign-off read over the data limit (0.863 ns) passed once repaired.

The antenna repair was exercised only with a forced violation on a scratch copy. The random comparison of
``eco_cones.py`` is no proof: it stopped a layout whose cone had matched a gate that repair had changed in the
layout (two flags of the stamp's valid logic), which equivalence at sign-off had also failed, and sign-off's
equivalence proves the result.

