# Tugela-FB

Tugela-FB is the flash builder and prompt-fraction discriminator of the photon-detection readout ASIC of a
liquid-argon detector. It takes pulse records from the channel front-end on four 60 MHz links, merges them at
120 MHz, keeps a sliding histogram of charge and hit multiplicity, finds optical flashes in it, accumulates a
charge vector and position moments for each flash, and sends one parameterized record per flash on a 32-bit
readout link. A beam trigger and a singlet-rich trigger leave on the side. It is one flat block in IHP SG13G2
with eight SRAMs and 46,524 cells, signed off at 120 MHz at the slow corner (1.08 V, 125 C) and for hold at the
fast corner. It is built with `CHANNELS` = 48 and serves all 48 channels of the front-end, 12 on each link.

This is release 2.0.1, built from commit 5000a8d (runs R16 and R17). It is release 2.0 with one change in the
clock-tree stage of the flow: the readout registers that exchange data with the reference domain are moved early
in their tree, which closes the one miss of release 2.0, the project's clock check on the clock-tree layout. RTL,
testbenches, constraints, outline, pins, macros and power grid are those of release 2.0. Main builds only the
48-channel block. Release 2.0 is built from commit 46e36ee, release 1.1 from commit f3ac32b and release 1.0 from
commit 94501f5: a checkout of that commit, a build folder of its own and `make signoff` rebuild any of them. The
release note is [doc/release.rst](doc/release.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

![Routed layout of the block](doc/layout.png)

The picture is the routed layout of run R16 (`make image IMAGE_STAGE=9_eco`), with the channel front-end's notch at
the lower left.

## Targets and results

Figures come from run R16 (`runs/`): `make signoff` from a clean checkout of commit 5000a8d with an empty build
folder, which built the layout and the hand-off views, ran the sign-off command and the project's own checks on
them, and gave SIGNOFF PASS with every own check passing. R17 then ran the sign-off command's release bars on the
same build. Release 2.0 figures are those of R14 on commit 46e36ee and release 1.1 figures those of R11 on commit
f3ac32b. Slow is 1.08 V and 125 C with maximum RC, fast 1.32 V and -40 C with minimum RC, and power is taken at
the typical corner (1.20 V, 25 C).

| target | limit | 1.1 (R11) | 2.0 (R14) | 2.0.1 (R16) |
|---|---|---|---|---|
| channels served | 48 planned | 32, 8 a link | 48, 12 a link | 48, 12 a link |
| power on the workload | at most 52 mW (goal) | 35.4 mW | 36.0 mW | 35.9 mW |
| power by kind: flops, clock tree and gates, SRAMs, other logic | | 14.5, 8.8, 10.8, 1.3 mW | 14.7, 9.5, 10.5, 1.3 mW | 14.7, 9.5, 10.5, 1.2 mW |
| power with the links idle | | 34.4 mW | 35.2 mW | 35.2 mW |
| reference clock, setup at the slow corner, functional mode | 8.333 ns, slack >= 0 | +0.594 ns | +0.700 ns (+0.787 ns in the `ref_clk` group) | +0.605 ns (in the `ref_clk` group) |
| hold, functional mode, slow and fast corners | slack >= 0 | +0.254 and +0.084 ns | +0.305 and +0.099 ns | +0.305 and +0.071 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +13.81 and +0.109 ns | +10.82 and +0.099 ns | +11.11 and +0.071 ns |
| clock-gating checks, both modes and corners, setup and hold | slack >= 0 | +2.993 and +0.275 ns | +2.959 and +0.231 ns | +2.681 and +0.212 ns |
| crossings between ref_clk and smp_clk and rdo_clk, both directions and corners | slack >= 0 | +0.615 and +0.073 ns | +1.377 and +0.122 ns | +1.244 and +0.116 ns ([crossing report](doc/crossing_report.rst)) |
| pulse links against the exported sample clock, both corners | 7.5 ns a side | 7.01 and 0.12 ns of setup and hold margin left | 7.49 and 0.11 ns | 7.37 and 0.11 ns ([front-end timing model](doc/frontend_timing.rst)) |
| merged pulses per 1000 reference cycles, every queue holding data | >= 1000 | 1000 | 1000 | 1000 |
| beam-trigger latency without contention | <= 11 sample cycles | 7 | 7 | 7 |
| insertion delay at the slow corner, ref_clk | 2.7 ns | 2.84 ns mean (2.73 to 2.93) | 2.75 ns mean (2.66 to 2.85) | 2.77 ns mean (2.64 to 2.86) |
| insertion delay, smp_clk, rdo_clk | 3.2 ns | 3.01 and 3.04 ns mean | 3.02 and 3.05 ns mean | 3.02 and 3.06 ns mean |
| insertion delay at the pin, fe_smp_clk, trig_clk, rdo_fwd_clk | 3.2 ns | 3.16, 3.20, 3.20 ns | 3.16, 3.26, 3.25 ns | 3.17, 3.25, 3.24 ns |
| skew within each domain | <= 0.6 ns | 0.21 ns | 0.19 ns | 0.24 ns |
| skew between ref_clk and a divided clock at exchanging registers, routed layout | <= 0.6 ns | 0.25 ns (slow), 0.12 ns (fast) | 0.47 ns (slow), 0.22 ns (fast) | 0.39 ns (slow), 0.17 ns (fast) |
| the same at the clock-tree stage, parasitics estimated from placement | <= 0.6 ns | | 0.603 ns (slow, failed), 0.33 ns (fast) | 0.512 ns (slow), 0.305 ns (fast) |
| static IR drop per rail, fed from the TopMetal1 pins | <= 3 % | 0.060 % | 0.040 % | 0.041 % |
| outline, bounding box of the L | <= 5,306,500 um2 | 5,306,467 um2 | 5,306,467 um2 | 5,306,467 um2 |
| size after synthesis | locked ceiling 62,000 cells | 43,206 | 46,524 | 46,524 |
| registers, clock gates, delay-line stages | | 10,567, 160, 48 | 12,174, 222, 78 | 12,174, 222, 78 |
| starting utilization | 52 %, within 2 points | 50.9 % | 53.8 % | 53.8 % |
| DRC (main rules), LVS, routing, antennas | clean | 0 markers, pass, 0 violations, pass | 0 markers, pass, 0 violations, pass | 0 markers, pass, 0 violations, pass |
| line and branch coverage, locked bench | >= 90 % | 99.1 and 96.7 % | 99.1 and 96.7 % (99.3 and 96.9 % with the extra bench) | 99.1 and 96.7 % (99.3 and 96.9 % with the extra bench) |
| mutants caught, all and control | >= 85 % and >= 70 % | 96.7 and 100 % | 96.7 and 100 % | 96.7 and 100 % |
| bench time in Verilator, 12 runs of the locked bench | 40 s aimed at | 76.5 s | 111 s (extra bench, 7 runs: 23.1 s) | 102 s |

The insertion-delay targets are met within the 0.3 ns tolerance of the clock check (half the skew limit). The
worst setup and hold paths, the gating checks and what limits them are in the records of R14 and R16.

## Status

Release 2.0.1 is built from commit 5000a8d. Its RTL, testbenches and constraints are those of release 2.0 (commit
46e36ee): `CHANNELS` = 48, a delay line of `CHANNELS` + 30 = 78 stages, and the locked testbench and model of
release 1.1, unchanged, which follow the channel count from the package. Only the clock-tree stage of the flow
changed. Later commits on main change only documents, run records, comments of the clock-tree script and the
density target (`make density_report`), which is not part of `make signoff`, with its row in the pending list. The outline is the L of release 1.0,
2,599.68 x 2,041.20 um with the notch of 1,040.16 x 1,020.60 um at the lower left. `signoff/pending` holds one
row of the project's own, the density target (open, below), added after the release runs, and there is no
`tb/pending`.

Closed:

- `make signoff` from a clean checkout of 5000a8d with an empty build folder (run R16) gives SIGNOFF PASS: 29
  checks passed, and frozen, rebuilt, levels, faults and record not applicable. The power goal of at most 52 mW
  holds with 35.9 mW. The release run of the sign-off command on that build (run R17, `make release`) gives
  SIGNOFF PASS with 30 checks passed, record included.
- The project's own checks pass on the routed layout: scan shift through all eight chains and every gate, the
  four-state reset check, the random-start run, the delay line against a shift register of `DELAY_CYCLES` stages,
  insertion delay and skew at both corners on the clock-tree layout and on the routed layout, the crossing report,
  TopMetal2, the starting utilization, the hand-off read-back with the final netlist proved equal to the RTL, the
  worst-path report with the gating checks, and the open fraction of every clock gate on the workload.
- The clock check on the clock-tree layout, which release 2.0 missed at 0.603 ns on the pairs between `ref_clk`
  and `rdo_clk`, reads 0.512 ns, and the routed layout 0.287 ns on those pairs where 2.0 had 0.474 ns. The tree
  stage moves each group of readout registers that exchange data with the reference domain to the tree net that
  brings it nearest the middle of its partners and its domain (Back-end flow, section Exchanging registers).
- All 48 channels of the front-end are served, 12 on each link (Tugela-FB interface, Channel groups), and every
  own check that depends on the channel count takes it from the package.
- The traffic at 48 channels is derived again (specification, sections Offered rate and backlog and Accumulator
  delay line; design review, DR-27 to DR-35). The front-end's hit spacing is one pulse a channel in any 25 ticks,
  the delay line has 78 stages for a lag of 30 ticks and one geometry bubble, and the allowance D must be at least
  L + 32 ticks.
- An extra bench of the same top (`tests/flash_rate_tb.sv`, 7 runs, in CI and in sign-off's coverage and mutant
  checks) takes the worst flashes of the traffic argument with every pulse in its record, a flash that drains
  through one queue, a geometry access inside the worst flash, back-to-back adds on one channel and slot (the
  slot's forwarding), the readout's record period of 251 readout cycles, which the record chapter now gives, and
  the FIFO's release lead at the ports. It does not count at a release.
- The open fraction of each clock gate on the workload is held to the bound of its group in the specification's
  power section (`make gating_check`, in `make signoff`), so an enable of the ring, the parameterizer or the
  accumulator stuck at 1, which the ports cannot show, fails it. It was seen to fail on one enable forced to 1.
- Synthesis's check that the netlist holds exactly the clock gates of the RTL was seen to fail on a bad input
  (verification notes, Gate count in synthesis).
- The worst-path report read up to 0.29 ns worse than sign-off in R11 because the project's checks timed the
  cells with the kit's newer Liberty release, whose input pins carry capacitance ranges. It and the crossing
  report now read the views that sign-off reads, and in R14 the report matched sign-off within 0.5 ps on all 100
  ends it lists (Back-end flow, section Worst-path report).
- CI (`.ci/run`) runs sign-off of the sources, both benches, coverage and mutants, the flow through placement with
  the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early checks. It passed on
  commit 5000a8d with HOME unset in about 16 minutes, beside run R16.

Open, with their reasons in the specification, the verification and integration notes and the records of R14 and
R16:

- The bound of 30 ticks on the lag of a crossing pulse at the merge is argued by counting, not proved, and the
  78-stage line meets it with no cycle to spare. The worst pattern found puts a flash's earliest pulse 70 cycles
  ahead of its crossing pulse (71 with a bubble). A hold of the merge inside a flash is outside the argument.
- The front-end's obligations (hit spacing of 25 ticks, timestamp order and no idle sample cycle on each link, D
  of at least L + 32) are to be agreed with the front-end's owner, and the block does not check them. A breach
  shows only as late pulses or as flashes that lose their earliest pulses (DR-35).
- By the same counting, releases 1.0 and 1.1 can lose the earliest pulse of a flash that drains through one
  queue or meets a geometry access, and their 16-tick spacing at 32 channels leaves the merge no spare rate. This
  was found by reasoning on the merge rules and was not run on those releases.
- The bench takes 102 s in Verilator in R16 (111 s in R14), over the 40 s that the sign-off command aims at,
  because every gated clock is a clock of its own to the simulator. It passes, and so do the gate-level and mutant runs.
- The gate open-fraction bounds of the slot entries and the parameterizer are loose. A gate stuck at 1 fails them,
  but one that opens a few cycles too often passes. A lost gate in synthesis has no bad input from the design.
- One mutant survives, the readout reset synchronizer's test select stuck at 1, which the verification notes
  argue is equivalent. The argument is not a proof.
- A 16th pending trigger of one kind cannot be reached at the ports, so its rule is not tested.
- The clock check on the clock-tree layout reads the DEF without the flow's routing layers, so it estimates clock
  wires at the platform's single value and reads each tree 0.3 to 0.5 ns later than the flow's own estimate and
  the routed layout. It passes in R16 with 0.088 ns to spare at the slow corner. The group move that closed it
  aims by the flow's estimate and keeps within 700 um, a reach taken from two trials (Back-end flow, section
  Exchanging registers).
- The forwarded clocks are clock pins without arcs in the block's Liberty views. Their insertion delays stand in
  the front-end timing model, which is the view to time the pulse links with.
- The router warns of crosstalk on the outputs of the test muxes of two reset synchronizers. No check judges it,
  and no glitch analysis with drivers and aggressor slews was run. A probe of sign-off's extraction of R16 (not a
  script of the repository) found 1.0 fF of coupling in the 20 fF of the readout reset mux's output. Of the 8,545
  nets ahead of a reset or set pin, 2,332 have more than a quarter of their capacitance as coupling: 2,089 are the
  2 to 3 fF nets by which tie cells hold the reset pins of flops without a reset (up to 81%), and the rest lie in
  the reset buffer trees (up to 55% on a 41 fF net of a `sg13g2_buf_8`).
- The flow's repair and its clock checks still time the cells with the kit's Liberty release, which reads slightly
  pessimistic against sign-off's.
- The block carries no fill. The kit's density rules (`make density_report`, run on R16's GDS apart from `make
  signoff`) fail on Activ and every metal layer: Metal1 to Metal5 hold 6 to 21% against a minimum of 35%, TopMetal1 9% against
  25% and Activ 25% against 35% (integration notes, Fill and density). The chip's fill must bring them into their
  windows, and the block's timing was signed off without fill.
- Skipped: the kit's extra DRC rules, which a release of over 10,000 cells leaves out too (`[decks] extra_rules =
  false`), and the TopMetal2 spacing rule, which has nothing to measure since the block
  draws nothing there. The clock-path slew check has nothing to measure, since the constraints set no clock-path
  slew limit.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD's flow platform in `$FLOW_HOME`, KLayout, Verilator,
Yosys, OpenROAD and the installed `signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst); every file that names them lives in `tools/`.

| command | what it does |
|---|---|
| `make ci` | sign-off of the sources, both testbenches, coverage and mutants, the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early checks on the placed layout (the test command of `.ci/run`) |
| `make place` | synthesis, floorplan, scan swap, power grid, scan stitch and placement |
| `make handoff` | the rest of the flow to GDS and the hand-off views (LEF, Liberty and SPEF at the slow and fast corners, netlist, SDC of both modes, the front-end timing model) in `build/pnr/` |
| `make handoff_check` | reads every hand-off view back into its tool (section Hand-off read-back of the verification notes) |
| `make signoff` | everything above, then the sign-off command and the project's own checks (scan shift, four-state reset check, random-start run, delay line check, clock insertion and skew, crossing report, utilization, the hand-off read-back with TopMetal2 and the final netlist's equivalence, the worst-path report with the gating checks, and the gate open fractions on the workload) |
| `make release` | the sign-off command's release bars on the build of `make signoff`, into `build/signoff/release` |
| `make idle_power`, `make power_table` | sign-off's power check over the idle window of the workload run, and the power tables by kind, register group, clock tree and gate group |
| `make image` | the layout picture in `doc/` |
| `make density_report` | the kit's density rules on the final GDS (about 30 minutes), apart from `make signoff`; it fails while the block carries no fill |

`build/` may be a link to a cache folder. Every stage keeps a stamp with the hash of its inputs, so it runs
again only when their content changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking, traffic and budgets.
- [doc/interface.rst](doc/interface.rst): ports, ring registers and status counters, the front-end's obligations, and the outcome wherever requests meet.
- [doc/spec/](doc/spec): the unit chapters.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them.
- [doc/floorplan.rst](doc/floorplan.rst), [doc/flow.rst](doc/flow.rst), [doc/verification.rst](doc/verification.rst),
  [doc/integration.rst](doc/integration.rst), [doc/crossing_report.rst](doc/crossing_report.rst).
- [doc/release.rst](doc/release.rst): the release note.
- [runs/](runs): the table of runs and the record of each run that decided something.
