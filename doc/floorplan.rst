Floorplan and power grid
========================

The block is an L. The front-end of the channel sits in the notch at the lower left, so the pulse
links and the ring enter on the notch's two inner edges, while the readout and the triggers leave on
the far right edge. Every size below is a variable in ``flow/config.tcl``, and the floorplan script
derives each macro and pin position from them. Macros and ports are found by query, by master name
and hierarchy, never by a generated instance name.

.. image:: layout.png

Outline
-------

The outline is sized for 52% starting utilization of cells and macros over the L core. We count the
cells after the scan swap, because that is the netlist that the placer sees.

=======================================  ==============
Item                                     Area (um2)
=======================================  ==============
Four 1P 512x64 SRAMs (784.48 x 191.34)          600,410
Three 2P 512x32 SRAMs (685.49 x 219.77)         451,950
One 1P 64x64 SRAM (784.48 x 64.36)               50,489
Standard cells after the scan swap            1,063,247
Total                                         2,166,096
Core needed at 52%                            4,165,569
=======================================  ==============

The outline was derived from the synthesized netlist at 48 channels (48,838 cells, 11,203 flops), where
the scan swap adds 162,907 um2 to the 900,340 um2 of synthesis. At the frozen 32 channels (48,876 cells,
10,496 flops) the cells take 1,025,345 um2 after the scan swap, and the same outline starts at 51.8%
(``make utilization_report``). In run R14, at 48 channels with the delay line of 78 stages (46,524 cells,
12,174 scan flops), the cells take 1,108,417 um2 after the scan swap. The L core then starts at 53.8%,
within 2 points of the 52% target, and holds 59.9% on the final layout, where the cells take
1,354,992 um2 with the clock tree and the buffers of timing repair.

We keep the proportions of the first cut. The bounding box keeps the aspect of 2,300 to 1,800, and the
notch takes 40% of the width and half of the height. With a core margin ``m`` on every edge the L
core is

.. code-block:: text

   A_core = (W - 2m)(H - 2m) - W_notch * H_notch
          = 0.8 W H - 2m (W + H) + 4 m^2

which gives the outline below once rounded to 20 um. The floorplan script snaps the core to the
0.48 um site and the 3.78 um row. The outline is kept at the frozen RTL, where it starts at 51.8%.

===================  =============  ===============
Variable             Setting (um)   After snapping
===================  =============  ===============
``die_width``        2,600          2,599.68
``die_height``       2,040          2,041.20
``notch_width``      1,040          1,040.16
``notch_height``     1,020          1,020.60
``core_margin``      15             14.88 x, 15.12 y
L core area          4,104,900      4,106,419 um2
Start utilization    52.0%          51.8%
===================  =============  ===============

The notch still holds the queues' edges. A queue is 784.48 um long, which fits within the 1,040 um
top inner edge and beside the 1,020 um right inner edge with its halo. Once the netlist changes,
the table is recomputed and the four outline variables are set again.

Macros
------

Every SRAM has its pins on the bottom edge of its master. R0 therefore faces the pins down and MX
faces them up. Turned by a quarter, R90 faces them right and R270 left. Each pair faces a shared
channel, in which the logic that serves it is placed.

=========  ============================  ====  ==========  ==========================================
Role       Query (master, hierarchy)     Turn  Pins face   Place
=========  ============================  ====  ==========  ==========================================
queue0     1P 512x64, ``g_link[0]``      MX    up          left edge, one halo above the notch
queue1     1P 512x64, ``g_link[1]``      R0    down        above queue0, across a 150 um channel
queue2     1P 512x64, ``g_link[2]``      R90   right       bottom edge, beside the notch
queue3     1P 512x64, ``g_link[3]``      R270  left        right of queue2, across the channel
hist0      2P 512x32, ``u_histogram``    MX    up          300 um right of the queues, tops aligned
hist1      2P 512x32, ``u_histogram``    R0    down        above hist0, channel in line with queues
geometry   1P 64x64, ``u_accumulator``   R0    down        top right corner, over the accumulator
fifo       2P 512x32, ``u_record_fifo``  MX    up          bottom right corner, below the readout
=========  ============================  ====  ==========  ==========================================

- The queue channel above the notch and the histogram channel run in one line, so that the merge
  sits between the two at the inner corner of the L.
- The 300 um gap between the queue pair and the histogram pair holds the merge.
- Each macro has a 40 um halo. Rows are cut back by the halo, and a placement blockage covers the
  same ring, so no cell and no Metal1 rail comes closer.
- The macro placer snaps each macro to the routing tracks. The script then checks that every
  macro lies inside the L core.
- The standing queues move to the nearest place where a power strap runs through their periphery
  supply band (see below). This sets their channel to 161 um.

Pins
----

Each group is spread evenly along its stretch of edge, on the routing tracks. The stretches are
given as fractions of the edge, measured from its lower or left end.

=============================  ==============  ========  =================================================
Edge                           Stretch         Layer     Ports
=============================  ==============  ========  =================================================
Notch, top inner edge          0.30 to 0.98    Metal4    ``ring_in``, ``ring_load``, ``ring_capture``,
                                                         ``ring_out``, ``pl0_*``, ``pl1_*``, ``pl_sync``
Notch, right inner edge        0.30 to 0.98    Metal3    ``pl2_*``, ``pl3_*``, ``fe_smp_clk``
Far right edge                 0.20 to 0.50    Metal3    ``rd_*``, ``rdo_fwd_clk``, ``trig_*``
Top edge                       0.38 to 0.58    Metal4    ``ref_clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``,
                                                         ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
=============================  ==============  ========  =================================================

The links of queue0 and queue1 pass round the right end of queue0 into their channel, because the
SRAMs block Metal1 to Metal4. The links of queue2 and queue3 cross queue2 on Metal5, which the SRAMs
leave free.

Tracks and layers
-----------------

Signals route on Metal2 to Metal5, and Metal1 serves the cell pins. Tracks on Metal1 to Metal5
have a pitch of 0.48 um in x and 0.42 um in y from the origin, which is the grid of the cells' pins.
TopMetal1 and TopMetal2 keep the kit's tracks. TopMetal2 carries nothing of the block.

Transition limits
-----------------

The constraints of both modes hold clock nets to 0.3 ns and every other net to 0.8 ns at 120 MHz and
0.7 ns at 135 MHz, at every corner. The flow repairs to the 135 MHz grade's limits. Sign-off's electrical
check holds the final layout to the data limit, and the project's clock-path slew check to the clock limit.

- Clock. A register's clock-to-output grows with the slew at its clock pin, by 0.087 ns from 0.10 to
  0.33 ns on ``sg13g2_sdfrbpq_1`` at the slow corner, and a clock gate's output by 0.08 ns over the same
  range. With 0.3 ns at most, slew differences between sinks stay under 0.1 ns of skew, a fifth of the
  0.45 ns that the tree stage allows an exchanging pair and under half of the 0.212 ns of gating margin
  of release 2.0.1. The worst clock transition of release 2.0.1 was 0.25 ns, at the root buffer's input.
- Data. 0.8 ns is under a tenth of the 8.333 ns reference period, and 0.7 ns under a tenth of the 7.407 ns
  period of the 135 MHz grade. A cell driven so slowly adds about
  0.2 to 0.3 ns to its own delay, which a path can carry, and every timed transition stays inside the
  middle of the Liberty tables, whose last point (2.51 ns) is the library's own limit. The worst setup
  path of release 2.0.1 had a ``nand4_1`` driving 92 fF with 1.65 ns, and 1,690 pins of that layout lay
  over 0.8 ns.

Power grid
----------

The grid uses Metal1 rails, Metal5 and TopMetal1.

- Metal1 follows every row with 0.44 um rails.
- TopMetal1 straps 2.2 um wide run upright over the whole L, one pair of VDD and VSS every 40 um,
  VDD first at 20 um from the core's left edge. The straps are the block's supply pins.
- Via stacks join the rails to the TopMetal1 straps where they cross.
- Over each upright SRAM, Metal5 straps 2.2 um wide, one pair every 25.2 um, cross the Metal4
  supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the TopMetal1 straps above.
- Over each standing queue, the Metal4 pins lie along Metal5, so the TopMetal1 straps cross them
  and join them by via stacks. The periphery pins (``VDD!``) form a band only 38.8 um deep along
  the pin edge, and the queue's position puts a VDD strap through the middle of that band.

The grid follows the L, since its rows and straps end at the core polygon.

Static drop estimate
~~~~~~~~~~~~~~~~~~~~

The target is 3% a rail. We estimate the drop on the placed design at the slow corner (1.08 V),
with 10% input activity and the reference clock toggling on every edge. The design then draws
103 mW, of which the SRAMs take 13 mW, so the mean current density over the L core is
2.3e-8 A/um2. The densest place, the shape sum of the segmenter, draws 9.8 mW in a square of
120 um, or 6.3e-7 A/um2. Vias count at the kit's 20 ohm a cut on Via1 to Via4 and 4 ohm on TopVia1,
and a rail crossing gets five cuts on each lower via layer and two on TopVia1.

=================================  ======================================================  ===========
Path                               Estimate                                                Drop
=================================  ======================================================  ===========
Metal1 rail between two straps     2.4e-6 A/um at the densest place, 0.307 ohm/um, 40 um   0.15 mV
Via stack at a rail crossing       96 uA through about 18 ohm                              1.7 mV
TopMetal1 strap, fed at its ends   9.3e-7 A/um, 9.5 mohm/um, 2,010 um, i R L^2 / 8         4.5 mV
TopMetal1 strap, fed every 500 um  the same strap                                          0.3 mV
Metal5 strap over an SRAM          11 uA a segment, 47 mohm/um, 40 um between feeds        0.003 mV
=================================  ======================================================  ===========

Fed only at the ends of its straps the grid drops about 6 mV (0.6%) at the densest place, and with
the straps fed along their length, as the chip joins them, about 2 mV. The grid analysis of the
place and route tool on the same placed design read 1.3% on VDD and 1.3% on VSS with its own
feed points. A first grid with 3.2 um straps every 80 um read 3.8% and 4.3% there, which is why
the straps were set closer. These are estimates before the clock tree and from a guessed activity.
Sign-off measures the drop from the workload.

Spare cells
-----------

From release 2.1 the base layers carry spare cells, so that a later fix can be made in the metal masks
alone. They are placed after the first global placement, before the chains are stitched, in clusters on
a staggered grid over the rows.

- The grid has 10 columns and 9 rows, stretched to the core (257 um by 223 um). Odd rows are offset by
  half a column and carry one point more, pulled in a quarter column from each edge. A point over the
  notch or a macro moves to the nearest pair of rows that can hold a cluster, within 0.6 of a pitch,
  and is dropped beyond. In the interior no place lies more than 149 um from a cluster centre.
- A cluster is two rows high. One row holds the two flops and the two ties, the other the gates.
- Gates, diodes, ties and the tie nets are ``dont_touch``, and every spare is fixed in place. The flops
  are not ``dont_touch``, since the tree builder must connect their clock pins to a leaf.
- The flops (``sg13g2_sdfrbpq_1``) are clocked from ``ref_clk``, so that the tree puts each on a leaf
  of its region, and the stitch puts them on the reference chains. Their data input is tied low and
  their reset tied high, so a flop taken by a fix stays on its chain and keeps its clock.
- Spare cells are named ``spare_ROW_COLUMN_KIND_N`` and keep their names through every stage.

==================  =======  ==========================================================
Cell                Count    Use
==================  =======  ==========================================================
``sdfrbpq_1``       2        state: a register bit, with reset and scan
``inv_1``           2        inversions and polarity fixes
``nand2_1``         2        AND and OR terms
``nor2_1``          2        AND and OR terms
``a21oi_1``         2        an enable or a hold term in one cell
``xor2_1``          1        compares, adders and parity
``mux2_1``          1        a register's load or hold, a select
``buf_4``           2        repeaters on long new nets
``antennanp``       2        antenna diodes on long new nets
``tielo``, ``tiehi``  1 each   held inputs
==================  =======  ==========================================================

Release 2.1 planned the mix for the fix of release 2.1.1, the largest we know of, with one NOR2 and one
AOI21 and two XOR2 and two MUX2 a cluster. The synthesis that maps a fix onto the spare kinds minimises area
and chose otherwise for that fix in run R19: 45 gates with 15 NOR2, 8 NAND2, 8 AOI21, 7 inverters, 5 XOR2 and
2 MUX2, and 35 buffers as repeaters, spread over the clusters between the segmenter, the accumulator and the
ring. As a share of what each kind offered, NOR2 (21%) and the buffers (24%) ran shortest, then AOI21 (11%),
while XOR2 (3%) and MUX2 (1%) were hardly used. From release 3.0 each cluster therefore holds two NOR2 and two
AOI21 and one XOR2 and one MUX2, with the same count of cells. A typical small fix, a gate or two in one cone,
fits in any one cluster. Each new net longer than about 300 um needs one repeater, and a long net into a small
gate input needs a diode, which the two buffers and two diodes of each cluster provide.

The grid gives 72 clusters, 1,152 spare cells and 144 ties. They take 20,771 um2, 1.5% of the cell
area of the layout (0.5% of the core), and are 1.9% of its cells (2.5% of the 46,524 synthesized cells).
The starting utilization is measured after the scan swap, before the spares exist, and the spares'
area is reported apart at the end. The spare report holds every cell within 175 um of its nearest
cluster centre on the final layout, apart from the cells in rows narrower than a cluster (the strip
between the notch and the halo of ``queue2``, which holds the pulse links' port buffers), which it
reports.

Scan
----

After the floorplan every flop is swapped for its scan twin by a database script, before the grid
is built. After a first global placement a second script places the spare cells and stitches eight chains by
location.

- A flop's clock domain is the clock net found by walking back through buffers, inverters and
  clock gates, and the chain list names it by the clock defined on that net.
- With four domains and eight chains, every domain gets whole chains, as many as keep the longest
  chain shortest, so no chain changes domain and no lockup latch is needed. With more domains than
  chains the script shares chains and puts a lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied
  high) at each change.
- Within a domain the flops follow a snake of 45 um bands, which is then cut into equal chains.
- No chain ends on the first stage of a synchronizer.
- The tie cells that held ``scan_out`` low in the RTL are removed, and each port takes the last
  flop of its chain.
- ``scan_en`` reaches the flops and the test enables of the clock gates through a tree built by
  location after the timing-driven global placement, eight loads a buffer, with ``sg13g2_buf_4`` on
  the two lower levels and larger buffers above. Both modes hold ``scan_en`` constant, so the timer
  never sees these nets switch and repair does not mend their transitions. The tree's nets are kept
  from placement repair, which otherwise rebuilt it as buffer chains 26 to 35 deep. Release 2.0.1
  built the tree on the first placement, before the chains were stitched, and fed the gates from one
  net behind an inverter pair. Under the transition limit of release 2.1 that net read 1.03 ns, and a
  leaf whose flop had moved 1.8 mm in the final placement read 0.89 ns.

The chains of runs R18 and R19 hold 12,318 flops, the 144 spare flops among them.

==========  ============  ======
Chains      Domain        Flops
==========  ============  ======
0           ``ref_clk``   2,044
1 to 4      ``ref_clk``   2,045 each
5           ``rdo_clk``   896
6           ring clock    850
7           ``smp_clk``   348
==========  ============  ======

The chain order is written to ``scan_chains.txt`` in the layout folder, for the shift simulation.

Placement
---------

Global placement is timing driven at a target density of 0.6. Ports get a buffer each and tie
cells one per load. Design repair then fixes slew, capacitance and fanout, and timing repair works
on setup at the slow corner and on hold at both corners with a 0.1 ns margin, as the SRAM inputs
need. Both corners load the kit's slow and fast Liberty for the cells and for the SRAMs. The table gives
the placement of run R14.

=====================================  ======================
Result at placement (R14)              Value
=====================================  ======================
Utilization of the L core              57.1%
Setup slack, ``ref_clk``               0.79 ns
Setup slack, ``smp_clk``               4.81 ns
Setup slack, ``rdo_clk``               5.76 ns
Setup slack, ``cfg_clk``               16.32 ns
Hold slack, worst of both corners      0.10 ns
Global route overflow                  81 edges, 137 tracks
=====================================  ======================

Setup slack is taken at the slow corner with ideal clocks and placement parasitics. The reference
clock meets its placement target of -0.42 ns with 1.2 ns to spare.

In R14 the five stages took 35 s on eight threads, 27 s of it in placement, and synthesis adds
about 35 s.

Every stage stops on a constraint that matches nothing, and from the grid on, on a supply pin
that no net reaches. The placement stage also stops on an endpoint without a constraint, once its
checkpoint is written. The output ports of the forwarded clocks are the sources of those clocks
and do not count as endpoints.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed DEF and the settings of ``flow/config.tcl``. It
fails on an outline that is not the L, a utilization outside 48% to 60%, a macro off its query,
orientation, pin side, manufacturing grid or core, overlapping macros, a cell inside a halo, a port
off its edge, stretch or layer, a port on no side, a scan chain that breaks, splits or misses a
flop, signal layers beyond Metal5, and supply shapes off Metal1, Metal5 and TopMetal1.
``make check_floorplan CHECK_FAULT=pin_side`` moves ``rd_valid`` to the top edge before checking,
and the check then fails, as it does for ``halo``, ``orientation`` and ``chain``.
