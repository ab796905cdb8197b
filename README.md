# Tugela-FB

Tugela-FB is the flash builder and prompt-fraction discriminator of the photon-detection readout ASIC of a
liquid-argon detector. It takes pulse records from the channel front-end on four 60 MHz links, merges them at
120 MHz, keeps a sliding histogram of charge and hit multiplicity, finds optical flashes in it, accumulates a
charge vector and position moments for each flash, and sends one parameterized record per flash on a 32-bit
readout link. A beam trigger and a singlet-rich trigger leave on the side. It is one flat block in IHP SG13G2
with eight SRAMs and 46,524 cells, signed off at 120 MHz at the slow corner (1.08 V, 125 C) and for hold at the
fast corner. It is built with `CHANNELS` = 48 and serves all 48 channels of the front-end, 12 on each link.

This is release 2.1.1, built from commit b477f76 (runs R19 and R20). Release 2.1 is release 2.0.1 with spare cells in its
base layers, transition limits in its constraints and two of its own scripts mended, and main's RTL and scripts
build it. Release 2.1.1 is the first metal-only ECO on that base: frame bit 378 of the ring's capture image,
reserved until then, becomes the sticky flag `pulse_lost`, set when a flash opens at or before the timestamp of a
pulse that left the delay line with no flash open (DR-35, DR-37). Its RTL and test change is the patch
`eco/pulse_lost.patch`, and the ECO stage maps it onto spare cells of the routed base and rewires it in metal, with
no cell added, moved or resized. `make signoff` builds and signs off both from one checkout. Release 2.0.1 is built
from commit 5000a8d, release 2.0 from 46e36ee, release 1.1 from f3ac32b and release 1.0 from 94501f5: a checkout
of that commit, a build folder of its own and `make signoff` rebuild any of them. The release note is
[doc/release.rst](doc/release.rst), and the integration notes are [doc/integration.rst](doc/integration.rst).

Release 3.0, the same block closed at a 135 MHz speed grade beside the 120 MHz grade on one layout, is in
progress on main and not yet declared. Main's RTL now holds the lost-pulse flag of 2.1.1 and a restructured
shape stage, the constraints are split by grade and mode, the layout is built against 135 MHz with planned
clock offsets at the SRAM read ports, and `make signoff` signs the one layout off with both `signoff/tugela_fb.toml`
and `signoff/tugela_fb_135.toml`. Run R23 (commit cc68127, before the shape stage's change) gave SIGNOFF PASS
for both grades on one layout: setup +0.559 ns at 120 MHz and +0.066 ns at 135 MHz, hold +0.086 ns, power
35.5 and 39.8 mW ([runs/r23_signoff_3_0_candidate.rst](runs/r23_signoff_3_0_candidate.rst)). The sign-off and
release runs of the final commit are still to come (section Status). The table below still gives releases
2.0.1 to 2.1.1.

![Routed layout of the ECO with the spare clusters outlined and the taken spares marked](doc/layout.png)

The picture is the routed layout of release 2.1.1 in run R19 (`make image IMAGE_DEF=build/eco/pnr/10_metal_eco.def
IMAGE_SPARES=build/eco/checks/spare_inventory.txt`), with the channel front-end's notch at the lower left. Each
of the 72 spare clusters is outlined in yellow, and the 92 spares that the ECO took are marked in red.

## Targets and results

Figures come from run R19 (`runs/`): `make signoff` with `--record` from a clean checkout of commit b477f76 with
an empty build folder, which built the base and its hand-off views, signed it off, built the ECO on it, signed the
ECO off with its own configuration and ran the project's own checks on both layouts. R20 then ran the release bars
of both configurations on the same build. Release 2.0.1 figures are
those of R16 on commit 5000a8d. Slow is 1.08 V and 125 C with maximum RC, fast 1.32 V and -40 C with minimum RC,
and power is taken at the typical corner (1.20 V, 25 C).

| target | limit | 2.0.1 (R16) | 2.1 (R19, base) | 2.1.1 (R19, ECO) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | pass | pass, 29 checks | pass, 30 checks (frozen included) |
| power on the workload | at most 52 mW (goal) | 35.9 mW | 35.6 mW | 35.6 mW |
| power with the links idle | | 35.2 mW | 34.9 mW | 34.8 mW |
| reference clock, setup at the slow corner, functional mode | 8.333 ns, slack >= 0 | +0.605 ns | +0.662 ns | +0.659 ns |
| hold, functional mode, slow and fast corners | slack >= 0 | +0.305 and +0.071 ns | +0.231 and +0.071 ns | +0.229 and +0.059 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +11.11 and +0.071 ns | +13.94 and +0.097 ns | +13.94 and +0.059 ns |
| clock-gating checks, both modes and corners, setup and hold | slack >= 0 | +2.681 and +0.212 ns | +3.197 and +0.307 ns | +3.195 and +0.307 ns |
| crossings between ref_clk and smp_clk and rdo_clk, both directions and corners | slack >= 0 | +1.244 and +0.116 ns | +1.428 and +0.120 ns | +1.431 and +0.119 ns ([crossing report](doc/crossing_report.rst)) |
| pulse links against the exported sample clock, both corners | 7.5 ns a side | 7.37 and 0.11 ns of setup and hold margin left | 7.23 and 0.12 ns | 7.23 and 0.11 ns ([front-end timing model](doc/frontend_timing.rst)) |
| worst transition, slow corner | 0.8 ns data, 0.3 ns clock (from 2.1) | 1.65 ns (no limit) | 0.75 ns | 0.76 ns |
| worst slew at a clock pin, own check, slow and fast corners | 0.3 ns (from 2.1) | | 0.289 and 0.136 ns (measured afterwards) | 0.289 and 0.136 ns (measured afterwards) |
| merged pulses per 1000 reference cycles, every queue holding data | >= 1000 | 1000 | 1000 | 1000 |
| beam-trigger latency without contention | <= 11 sample cycles | 7 | 7 | 7 |
| insertion delay at the slow corner, ref_clk | 2.7 ns | 2.77 ns mean (2.64 to 2.86) | 2.79 ns mean (2.69 to 2.90) | 2.80 ns mean (2.33 to 2.90) |
| insertion delay, smp_clk, rdo_clk | 3.2 ns | 3.02 and 3.06 ns mean | 3.05 and 3.07 ns mean | 3.05 and 3.07 ns mean |
| insertion delay at the pin, fe_smp_clk, trig_clk, rdo_fwd_clk | 3.2 ns | 3.17, 3.25, 3.24 ns | 3.20, 3.24, 3.28 ns | 3.20, 3.25, 3.28 ns |
| skew within each domain | <= 0.6 ns | 0.24 ns | 0.21 ns | 0.57 ns (ref_clk) |
| skew between ref_clk and a divided clock at exchanging registers, routed layout | <= 0.6 ns | 0.39 ns (slow), 0.17 ns (fast) | 0.35 ns (slow), 0.16 ns (fast) | 0.36 ns (slow), 0.16 ns (fast) |
| the same at the clock-tree stage, estimated with the flow's layers from 2.1 | <= 0.6 ns | 0.512 ns (slow), 0.305 ns (fast) | 0.330 ns (slow), 0.190 ns (fast) | the base's tree |
| static IR drop per rail, fed from the TopMetal1 pins | <= 3 % | 0.041 % | 0.052 % | 0.052 % |
| outline, bounding box of the L | <= 5,306,500 um2 | 5,306,467 um2 | 5,306,467 um2 | 5,306,467 um2 |
| size after synthesis | locked ceiling 62,000 cells | 46,524 | 46,524 | 46,572 (patched RTL) |
| spare cells, taken and left | | none | 0 of 1,152 | 92 taken, 1,060 left |
| frozen against the base: cells added, removed, resized, moved; nets rerouted | 0 cells added or moved (goals) | | | 0, 0, 0, 0; 187 |
| starting utilization, design's own cells | 52 %, within 2 points | 53.8 % | 53.8 % (spares 0.5 % of the core apart) | the base's |
| DRC (main rules), LVS, routing, antennas | clean | 0 markers, pass, 0 violations, pass | 0 markers, pass, 0 violations, pass | 0 markers, pass, 0 violations, pass |
| line and branch coverage, locked bench | >= 90 % | 99.1 and 96.7 % | 99.1 and 96.7 % (99.3 and 96.9 % with the extra bench) | 99.0 and 96.6 % (99.3 and 97.0 % with the extra bench) |
| mutants caught, all and control | >= 85 % and >= 70 % | 96.7 and 100 % | 96.7 and 100 % | 96.7 and 100 % |
| bench time in Verilator, 12 runs of the locked bench | 40 s aimed at | 102 s | 84 s | 83 s |

The insertion-delay targets are met within the 0.3 ns tolerance of the clock check (half the skew limit). The
worst setup and hold paths, the gating checks and what limits them are in the record of R19.

## Status

Releases 2.1 and 2.1.1 are built from commit b477f76. The RTL, testbenches, outline, pins, macros and power grid
of the base are those of release 2.0.1 (`CHANNELS` = 48, a delay line of 78 stages, the locked testbench and
model of release 1.1, unchanged). The ECO's RTL and test change is `eco/pulse_lost.patch`, which `make` applies to
a copy of the sources. Later commits are the work on release 3.0 below, and main no longer builds the ECO of 2.1.1 (check out
b477f76 for it). `signoff/pending` is empty, and there is no `tb/pending`.

Work on release 3.0 since b477f76, on main:

- Constraints by grade and mode (`constraints/tugela_fb_MODE.sdc` and `tugela_fb_MODE_135.sdc`), each reading
  its grade's file (`grade_120.sdc`, `grade_135.sdc`: periods, setup uncertainties, the reset bound of one
  reference period and the data transition limit, 0.8 and 0.7 ns). The flow builds and repairs against 135 MHz.
  The 135 MHz configuration names `design_135.json`, written by `scripts/grade_design.py` (DR-41, DR-42).
- Deficits of the 2.1 base at 135 MHz from sign-off's timing before any change (R21): the shape stage -0.231 ns,
  the histogram reads -0.055 ns, the queue reads -0.010 ns (DR-43).
- Read offsets built by the tree stage and listed by the clock check: the queues' clocks and the banks' port A
  clocks lead their capture flops by 0.15 and 0.2 ns derated at the earliest flop (DR-40, DR-44, R22). Port B,
  the geometry SRAM and the record FIFO keep their leaves.
- The shape stage restructured without a register (commit 711eed3) and proved equal to its 2.1 form by
  `make equiv-shape`, seen to fail on a wrong variant. It gains 0.5 ns alone but only 0.06 to 0.08 ns in the
  layout, since synthesis takes the rest as area.
- The lost-pulse flag of 2.1.1 is in the RTL; `eco/` holds no patch, and `make signoff` builds the base alone
  and says so. The ECO stage and its procedure stay (`eco/README.rst`).
- The project's clock-path slew check is back (`make clock_slew`), since sign-off's electrical check holds no
  clock pin to the clock-path limit; it runs in both modes of both grades at both corners.
- Hand-off views for both grades, spare mix reviewed (two NOR2 and two AOI21 a cluster), cell counts explained
  in the specification, DR-40 to DR-44 in the review table.
- CI also runs the 135 MHz configuration's lock and design checks and its early check on the placed layout, and
  passed on commit 718dbd2.

Open for release 3.0: the sign-off and release runs of the final commit (the layout with the restructured shape
stage was built but not signed off in full); the read offsets' placement depends on which tree nets have room,
and on that layout bank 0's earliest flop reached 0.097 ns against its plan of 0.2 ns at the tree stage, which
left its reads at +0.019 ns in sign-off's timing at 135 MHz (R22, trial 5); mutant 7
of the 135 MHz draw (`lost_stamp[0]` inverted) survives the locked bench; the 135 MHz worst setup (+0.066 ns) is
thin.

Closed (release 2.1.1):

- `make signoff` from a clean checkout of b477f76 with an empty build folder (run R19, 121 minutes) gives SIGNOFF
  PASS for the base (29 checks passed; frozen, rebuilt, levels, faults and record not applicable) and for the ECO
  with its own configuration (30 checks passed, frozen included; rebuilt, levels, faults and record not
  applicable), and every own check passes on both layouts. The power goal of at most 52 mW holds with 35.6 mW.
  The release bars of the sign-off command on that build (run R20, `make release`) give SIGNOFF PASS for both,
  with 30 checks passed for the base and 31 for the ECO, record included.
- Spare cells: 72 clusters of 16 cells and two ties on a staggered grid, 1,152 spares in 1.5% of the cell area,
  with the starting utilization (53.8%) counted without them. Every cell in rows that can hold a cluster lies
  within 169 um of one (141 um for 99%). The spare gates, diodes and ties are `dont_touch`, the spare flops are
  free, on the reference tree and on the chains, so the tree stage and the scan shift check pass with them
  (DR-36). Their count by kind, taken and free, and their inventory come from `make spare_report`.
- Transition limits of 0.3 ns on clock nets and 0.8 ns on data nets in both modes, derived in the floorplan
  notes, which the flow repairs to. Sign-off's electrical check holds the data limit but no clock pin to the
  clock-path limit, so `make clock_slew` measures every pin of the clock network in each mode of both grades at
  both corners. The layouts of 2.1 and 2.1.1 were released without that check. Measured afterwards on the R19
  layouts, the worst clock pin reads 0.289 ns at the slow corner and 0.136 ns at the fast corner, on the base and
  the ECO. The worst transition fell from 1.65 ns (R16) to 0.75 ns on the base and 0.76 ns on the ECO. The scan
  enable tree is built after the timing-driven placement and takes the clock gates' test enables, since the timer
  never sees `scan_en` switch.
- The project's clock check on the clock-tree layout estimates the tree with the flow's routing layers, and
  reads within 0.1 ns of the routed layout on every exchanging pair (0.330 against 0.353 ns at worst, R18).
- The density target is gone: density is left to the chip's fill and its own check (integration notes).
- Frame bit 378 is the sticky flag `pulse_lost` from release 2.1.1 (DR-37). The extra bench's runs
  `lost_spacing`, `lost_order` and `lost_idle` each lose a pulse by one breach of the front-end's obligations
  and see the flag set, and `full_rate` stays within them and sees it stay 0; each fails on a broken copy of
  the RTL (`tests/cases/pulse_lost_bad_rtl.sh`). The locked testbench runs unchanged on the patched RTL.
- The metal-only ECO takes 92 spares (12 flops, 45 gates, 35 repeaters, no diode), keeps each taken flop's
  name and chain, adds, removes, resizes and moves no cell, and sign-off's frozen check passes on base layers,
  placement, pins, pin order, outline and clock tree with the nine clock-pin moves listed (DR-38, DR-39).
  Sign-off's equivalence proves the ECO's netlist equal to the patched RTL's synthesis. The flow notes give the
  procedure for the next fix.
- CI runs the ECO configuration's lock, design and bench checks on the patched copy too, and passed on commit
  b477f76 with HOME unset in about 10 minutes.

Open (release 2.1.1), with their reasons in the specification, the verification and integration notes and the run records:

- The ECO's reference domain skew is 0.571 ns at the slow corner against the clock check's 0.6 ns, because one
  stamp flop hangs on the output net of the first-stage gate, whose leaves held 8 loads each. Its scan path
  holds the ECO's worst hold slack, +0.059 ns at the fast corner.
- `pulse_lost` compares only the newest pulse that left the line with no flash open, and sees a loss for
  certain only if the flash opens within 33 cycles of it (accumulator chapter, section Lost pulses). The block
  still does not check the front-end's obligations themselves (hit spacing of 25 ticks, timestamp order and no
  idle sample cycle on each link, D of at least L + 32), which are to be agreed with the front-end's owner.
- The bound of 30 ticks on the lag of a crossing pulse at the merge is argued by counting, not proved, and the
  78-stage line meets it with no cycle to spare. A hold of the merge inside a flash is outside the argument.
- By the same counting, releases 1.0 and 1.1 can lose the earliest pulse of a flash that drains through one
  queue or meets a geometry access. This was found by reasoning and was not run on those releases.
- The bench takes 81 s in Verilator in R18, over the 40 s that the sign-off command aims at, because every gated
  clock is a clock of its own to the simulator. It passes, and so do the gate-level and mutant runs.
- The gate open-fraction bounds of the slot entries and the parameterizer are loose, and a lost gate in synthesis
  has no bad input from the design.
- One mutant survives, the readout reset synchronizer's test select stuck at 1, argued equivalent, not proved.
- A 16th pending trigger of one kind cannot be reached at the ports, so its rule is not tested.
- Cells in rows narrower than a cluster, the pulse links' port buffers in the strip between the notch and the
  halo of `queue2`, lie up to 337 um from a cluster.
- The ECO's cone search compares netlists on random words, and its antenna repair was exercised only on a forced
  violation of a scratch copy. Sign-off's equivalence and antenna checks judge the result.
- The forwarded clocks are clock pins without arcs in the block's Liberty views. Their insertion delays stand in
  the front-end timing model, which is the view to time the pulse links with.
- The router warns of crosstalk on the outputs of the test muxes of two reset synchronizers, and no glitch
  analysis was run. A probe of R16's extraction (not a script of the repository) found 2,332 of the 8,545 nets
  ahead of a reset or set pin with more than a quarter of their capacitance as coupling, most of them tie nets.
- The flow's repair and its clock checks still time the cells with the kit's Liberty release, which reads
  slightly pessimistic against sign-off's (0.25 ns on the worst setup group).
- The block carries no fill, and its timing was signed off without it (integration notes, Fill and density).
- Skipped: the kit's extra DRC rules, which a release of over 10,000 cells leaves out too (`[decks] extra_rules =
  false`), and the TopMetal2 spacing rule, which has nothing to measure since the block draws nothing there.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD's flow platform in `$FLOW_HOME`, KLayout, Verilator,
Yosys, OpenROAD and the installed `signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst); every file that names them lives in `tools/`.

| command | what it does |
|---|---|
| `make ci` | sign-off of the sources, both testbenches, coverage and mutants at 120 MHz, the 135 MHz configuration's lock and design checks, the design file's generator check, the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early checks on the placed layout with each grade (the test command of `.ci/run`) |
| `make place` | synthesis, floorplan, scan swap, power grid, scan stitch and placement |
| `make handoff` | the rest of the flow to GDS and the hand-off views in `build/pnr/`: LEF, netlist and SPEF at the slow and fast corners, and for each speed grade the Liberty views at both corners, the SDC of both modes and the front-end timing model (integration notes, Speed grades) |
| `make handoff_check` | reads every hand-off view back into its tool (section Hand-off read-back of the verification notes) |
| `make signoff` | everything above, then the sign-off command with both grades' configurations on the one layout and the project's own checks (scan shift, four-state reset check, random-start run, delay line check, clock insertion, skew and read offsets, clock-path slew, crossing report, spare cells, utilization, the hand-off read-back with TopMetal2 and the final netlist's equivalence, the worst-path report with the gating checks, and the gate open fractions on the workload), with the crossing report, worst paths and gating checks again at 135 MHz; with a patch in `eco/`, the metal-only ECO on that base and the same pass on its layout |
| `make release` | the sign-off command's release bars of both grades on the layout that `make signoff` built, into `build/signoff/release` and `build/signoff/release_135` (and the ECO's where `eco/` holds a patch) |
| `make metal_eco`, `make eco_check` | the metal-only ECO of the patches in `eco/` on the routed base, and its checks against the patched synthesis and the sign-off configuration (flow notes, section Metal-only ECO) |
| `make equiv-shape` | the proof that the shape stage equals its 2.1 form (verification notes) |
| `make spare_report` | the spare cells by kind, taken and free, their reach and inventory |
| `make idle_power`, `make power_table` | sign-off's power check over the idle window of the workload run, and the power tables by kind, register group, clock tree and gate group |
| `make image` | the layout picture in `doc/` (`IMAGE_DEF` names the layout, `IMAGE_SPARES` a spare inventory to mark) |

`build/` may be a link to a cache folder. Every stage keeps a stamp with the hash of its inputs, so it runs
again only when their content changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking, traffic and budgets.
- [doc/interface.rst](doc/interface.rst): ports, ring registers and status counters, the front-end's obligations, and the outcome wherever requests meet.
- [doc/spec/](doc/spec): the unit chapters.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them.
- [doc/floorplan.rst](doc/floorplan.rst), [doc/flow.rst](doc/flow.rst), [doc/verification.rst](doc/verification.rst),
  [doc/integration.rst](doc/integration.rst), [doc/crossing_report.rst](doc/crossing_report.rst) and [doc/crossing_report_135.rst](doc/crossing_report_135.rst).
- [doc/release.rst](doc/release.rst): the release note.
- [runs/](runs): the table of runs and the record of each run that decided something.
