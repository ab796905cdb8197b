# Tugela-FB

Tugela-FB is the flash builder and prompt-fraction discriminator of the photon-detection readout ASIC of a
liquid-argon detector. It takes pulse records from the channel front-end on four 60 MHz links, merges them at
120 MHz, keeps a sliding histogram of charge and hit multiplicity, finds optical flashes in it, accumulates a
charge vector and position moments for each flash, and sends one parameterized record per flash on a 32-bit
readout link. A beam trigger and a singlet-rich trigger leave on the side. It is one flat block in IHP SG13G2
with eight SRAMs and 46,358 cells, signed off at the slow corner (1.08 V, 125 C) and for hold at the fast corner
in two speed grades on one layout: 120 MHz, the specification's, and 135 MHz (sample clock 67.5 MHz, readout
33.75 MHz). It is built with `CHANNELS` = 48 and serves all 48 channels of the front-end, 12 on each link.

This is release 3.1, built from commit 8af1d2f (runs R28 and R29). Release 3.1 is release 3.0 with three defects
mended and laid out again at both grades: the links' ready and the record FIFO's readout side read reference
registers that stand still across their own clock edges, so simulation and silicon agree at every sample and
readout edge, and a core reset reaches the geometry SRAM's enable, write enable and address only at a clock
edge, so it cannot write a held word to another channel's address. The function at the ports is that of 3.0
wherever simulation and silicon already agreed. The layout is built and repaired against the 135 MHz
constraints, and `make signoff` signs it off with `signoff/tugela_fb.toml` (120 MHz, the specification's
limits) and `signoff/tugela_fb_135.toml` (the grade's own locked limits). Release 3.0 is built from commit
3130de6, releases 2.1 and 2.1.1 from b477f76, release 2.0.1 from 5000a8d, release 2.0 from 46e36ee, release 1.1
from f3ac32b and release 1.0 from 94501f5: a checkout of that commit, a build folder of its own and `make
signoff` rebuild any of them. The release note is [doc/release.rst](doc/release.rst), and the integration
notes, which say which views and limits belong to each grade, are [doc/integration.rst](doc/integration.rst).

![Routed layout of release 3.1 with the spare clusters outlined](doc/layout.png)

The picture is the routed layout of release 3.1 in run R28 (`make image IMAGE_DEF=build/pnr/9_eco.def
IMAGE_SPARES=build/checks/spare_inventory.txt`), with the channel front-end's notch at the lower left. Each of
the 72 spare clusters is outlined in yellow; no spare is taken.

## Targets and results

Figures come from run R28 (`runs/`): `make signoff` with `--record` from a clean checkout of commit 8af1d2f with
an empty build folder and an empty HOME, which built the layout and its hand-off views, signed it off with both
configurations and ran the project's own checks at both grades. R29 then ran the release bars of both
configurations on the same build. The idle power comes from `make idle_power` and `make idle_power_135` on that
build. Release 3.0 figures are those of R26 (commit 3130de6). Slow is 1.08 V and 125 C with maximum RC, fast
1.32 V and -40 C with minimum RC, and power is taken at the typical corner (1.20 V, 25 C).

| target | limit | 3.0 at 135 MHz (R26) | 3.1 at 120 MHz (R28) | 3.1 at 135 MHz (R28) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | pass, 29 checks; release bars pass (R27) | pass, 29 checks; release bars pass, 30 checks (R29) | pass, 29 checks; release bars pass, 30 checks (R29) |
| power on the workload | at most 52 mW (goal) | 39.59 mW | 35.63 mW | 39.90 mW |
| power with the links idle | | 38.79 mW | 34.85 mW | 39.10 mW |
| reference clock, setup at the slow corner, functional mode | 8.333 ns (7.407 ns at 135 MHz), slack >= 0 | +0.116 ns | +0.553 ns | +0.082 ns |
| hold, functional mode, slow and fast corners | slack >= 0 | +0.290 and +0.092 ns | +0.275 and +0.064 ns | +0.275 and +0.064 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +14.42 and +0.104 ns | +16.50 and +0.064 ns | +16.50 and +0.064 ns |
| clock-gating checks, both modes and corners, setup and hold | slack >= 0 | +2.777 and +0.271 ns | +3.687 and +0.288 ns | +2.789 and +0.288 ns |
| crossings between ref_clk and smp_clk and rdo_clk, both directions and corners | slack >= 0 | +0.752 and +0.092 ns | +1.325 and +0.112 ns ([report](doc/crossing_report.rst)) | +0.427 and +0.112 ns ([report](doc/crossing_report_135.rst)) |
| pulse links against the exported sample clock, both corners | 7.5 ns a side | 5.649 and 0.103 ns of setup and hold margin left | 7.458 and 0.113 ns | 5.662 and 0.113 ns ([front-end timing model](doc/frontend_timing.rst)) |
| worst data transition, slow corner | 0.8 ns (0.7 ns at 135 MHz) | 0.57 ns | 0.57 ns | 0.57 ns |
| worst slew at a clock pin, own check, slow and fast corners | 0.3 ns | 0.246 and 0.168 ns | 0.261 and 0.149 ns | the same layout |
| merged pulses per 1000 reference cycles, every queue holding data | >= 1000 | 1000 | 1000 | 1000 |
| beam-trigger latency without contention | <= 11 sample cycles | 7 | 7 | 7 |
| insertion delay at the slow corner, ref_clk, routed | 2.7 ns | 2.83 ns mean (2.49 to 2.97) | 2.88 ns mean (2.66 to 2.99, the read pins earliest) | the same trees |
| insertion delay, smp_clk, rdo_clk, routed | 3.2 ns | 3.03 and 2.96 ns mean | 2.96 and 3.03 ns mean | the same |
| insertion delay at the pin, fe_smp_clk, trig_clk, rdo_fwd_clk, routed | 3.2 ns | 3.17, 3.31, 2.98 ns | 3.14, 3.16, 3.23 ns | the same |
| insertion delay at the clock-tree stage, estimated, ref_clk, smp_clk, rdo_clk; forwarded | not judged on estimates | 2.98, 3.14, 3.18 ns; 3.30, 3.50, 3.38 ns | 3.01, 3.11, 3.18 ns; 3.28, 3.40, 3.39 ns | the same |
| skew within each domain, routed, slow | <= 0.6 ns | 0.48 ns | 0.34 ns (ref_clk, read pins included) | the same |
| skew between ref_clk and a divided clock at exchanging registers, routed layout | <= 0.6 ns | 0.49 ns (slow), 0.16 ns (fast) | 0.34 ns (slow), 0.16 ns (fast) | the same |
| the same at the clock-tree stage | <= 0.6 ns | 0.355 ns (slow), 0.177 ns (fast) | 0.263 ns (slow), 0.135 ns (fast) | the same |
| read clock offsets, routed, slow: mean derated (least), queues; banks | planned 0.15 and 0.2 ns at the least, window 0.08 to 0.25 and 0.08 to 0.35 ns on the mean | 0.153 to 0.196 (0.110 to 0.165) ns; 0.261 and 0.289 (0.172 and 0.179) ns | 0.163 to 0.205 (0.131 to 0.162) ns; 0.224 and 0.174 (0.202 and 0.132) ns | the same |
| static IR drop per rail, fed from the TopMetal1 pins | <= 3 % | 0.048 % | 0.062 % | 0.070 % |
| outline, bounding box of the L | <= 5,306,500 um2 | 5,306,467 um2 | 5,306,467 um2 | 5,306,467 um2 |
| size after synthesis | locked ceiling 62,000 cells | 46,189 | 46,358 | 46,358 |
| spare cells, taken and left | | 0 of 1,152 | 0 of 1,152 | 0 of 1,152 |
| starting utilization, design's own cells | 52 %, within 2 points | 53.8 % | 53.8 % (60.4 % final) | the same layout |
| DRC (main rules), LVS, routing, antennas | clean | 0 markers, pass, 0 violations, pass | 0 markers, pass, 0 violations, pass | 0 markers, pass, 0 violations, pass |
| line and branch coverage, locked bench (both benches) | >= 90 % | 98.9 and 96.4 % (99.2 and 96.8 %) | 98.9 and 96.5 % (99.2 and 96.8 %) | 98.9 and 96.5 % (99.2 and 96.8 %) |
| mutants caught, all and control, locked bench (both benches) | >= 85 % and >= 70 % | 93.3 and 95.0 % (96.7 and 95.0 %) | 93.3 and 95.0 % (96.7 and 100 %) | 93.3 and 95.0 % (96.7 and 100 %) |
| bench time in the simulator, 12 runs of the locked bench | 40 s aimed at | 118 s | 67 s | 51 s |

The insertion-delay targets are met on the routed layout within the 0.3 ns tolerance of the clock check (half the
skew limit). At 135 MHz the worst setup is the registered read of histogram bank 1 (+0.082 ns with the read
offsets in place), and more margin there can only come from a larger offset on port A or a capture flop with
less setup. At 120 MHz it is the port path from `scan_in[6]` into a ring status flop (+0.553 ns), and the bank
reads keep +0.980 ns. The worst hold at both grades is +0.064 ns at the fast corner, from a spare flop into the
scan data pin of a ring bridge flop, a link of a scan chain that functional mode also times.

## Status

Release 3.1 is built from commit 8af1d2f. Later commits add records, documents and a report target
(`make tester_window`), and change neither the RTL nor the flow. `signoff/pending` is empty, and there is no
`tb/pending`.

Closed (release 3.1):

- `make signoff` from a clean checkout of 8af1d2f with an empty build folder (run R28, 112 minutes) gives SIGNOFF
  PASS with both configurations on one layout (29 checks each; frozen, rebuilt, levels, faults and record not
  applicable), and every own check passes at both grades, the two new ones included. The release bars of both
  configurations on that build (run R29, `make release`) give SIGNOFF PASS (30 checks each, record included: 19
  of 19 figures agree at each grade). At a release only the locked bench counts, which catches 93.3% of the full
  draw and 95.0% of the control set at both grades (survivors 7, 25 and 102).
- Link ready: each ingest unit's hold is the histogram's copy of busy's next value, loaded only at odd edges,
  so ready becomes room and not busy as both stand in the odd cycle before the sample edge, also when a clear
  starts in an odd cycle. The extra bench's run `clear_odd` checks ready at both ends of a clear of each parity
  and fails at both grades on the earlier wiring (`tests/cases/link_hold_bad_rtl.sh`).
- Record FIFO: the readout side reads a copy of the commit count loaded only at odd edges, so a commit at a
  readout edge shows at the next readout edge in simulation as in silicon.
- `make crossing_sources` lists every reference register that a `smp_clk` or `rdo_clk` flop reads on a netlist
  and fails unless each is one loaded only at odd edges (the queues' room, the link hold, the triggers' event
  counts, the FIFO's commit copy) or the reference reset where it feeds the divided domains' synchronizers.
  Assertions in the RTL hold those registers still across every sample edge. It fails on the netlist of
  release 3.0 and on a bad netlist (`tests/cases/crossing_sources_bad.sh`), and runs in CI and `make signoff`.
- Geometry SRAM: the delay line's output control and the ring bridge's access words, which drive its enable,
  write enable and address, take the reference reset resampled twice (the dividers' `run`, the reference reset
  in test mode), so a core reset changes those pins only at a `ref_clk` edge. `make reset_paths` lets the timer
  follow the flops' clear arcs and fails if a reset reaches the geometry SRAM's control pins without a register
  between; it fails on release 3.0's netlist and on a bad netlist (`tests/cases/reset_paths_bad.sh`), and runs in
  CI and `make signoff`.
- The shift-mode constraints say that the tester delays count from the mean register arrival of `ref_clk`, and
  the integration notes give that window after the pin edge at both corners from the routed layout (2.81 and
  1.21 ns, `make tester_window`).
- The ECO stage repairs data slew against the flow's margined limit on every layout: on the first layout of
  this change sign-off read 0.702 ns at one pin against 0.7 ns at 135 MHz, where the flow's extraction read
  0.629 ns.
- The specification, interface and integration notes state the first flash number after a reset, the expiry
  depth register at the start of a clear, the ring reset that random-start testbenches need, when ready falls
  without reads, and the FIFO's release under readout stalls (at most 6 words ahead of the port).
- The release commit's extra bench holds `shape_tick`, so both benches catch every mutant but survivor 25 at
  both grades (R28). The tree-stage estimate of `trig_clk` is 3.40 ns, within its tolerance.
- CI passed with HOME unset on commit 8af1d2f and on 44abf2d (the records of R28), in about 10 minutes each,
  the structural checks on the placed netlist included.

Open (release 3.1):

- The 135 MHz setup margin is +0.082 ns, at the bank reads, which only the clock offset can widen, and the
  135 MHz crossing setup margin is +0.427 ns (smp_clk into ref_clk).
- A core reset asserted inside the setup window of a flop ahead of the geometry SRAM's controls (the delay
  line's output control, the gate of the bridge's access words) can leave that flop metastable, as at any
  flop, and the held write may then repeat at the next edge with the same address and data. `reset_paths`
  covers the reset's own paths through clear arcs, not the data inputs of those flops (found by reasoning).
- The odd-edge loading of the registers that `crossing_sources` accepts is held by assertions in simulation, not
  proved. The assertions sample at falling edges of `ref_clk`, because the bench's simulator, sampling at
  rising edges, failed a register that had not changed.
- `clear_odd` predicts the clear cycle from the ring chapter's transfer path (three synchronizer stages and two
  more flops); a change of those counts moves the prediction, and the run then fails on a correct design.
- The clock drivers' resize in the ECO stage rests on a ratio of 1.25 between sign-off's maximum-RC extraction
  and the flow's own, measured on the root nets of one layout.
- Sign-off's `rtl` check rests 252 of 38,971 compare points on 20,000 random cycles. The project's equivalence
  jobs prove the synthesized netlist equal to the RTL and the final netlist to the synthesized one.
- `make equiv-shape` runs outside `make signoff`, since it needs the git history of 449910a.
- The shape stage takes its charge ungated by `counts`, so the tick candidate's hit terms alone keep a held
  pulse's charge out of the sum.

Open, carried from releases 3.0 and 2.1.1, with their reasons in the specification, the verification and integration
notes and the run records:

- The ECO of 2.1.1 left its reference domain skew at 0.571 ns; releases 3.0 and 3.1 have no ECO, and the skew of 3.1 is 0.34 ns.
- `pulse_lost` compares only the newest pulse that left the line with no flash open, and sees a loss for
  certain only if the flash opens within 33 cycles of it (accumulator chapter, section Lost pulses). The block
  still does not check the front-end's obligations themselves (hit spacing of 25 ticks, timestamp order and no
  idle sample cycle on each link, D of at least L + 32), which are to be agreed with the front-end's owner.
- The bound of 30 ticks on the lag of a crossing pulse at the merge is argued by counting, not proved, and the
  78-stage line meets it with no cycle to spare. A hold of the merge inside a flash is outside the argument.
- By the same counting, releases 1.0 and 1.1 can lose the earliest pulse of a flash that drains through one
  queue or meets a geometry access. This was found by reasoning and was not run on those releases.
- The locked bench takes 67 s at 120 MHz and 51 s at 135 MHz in the simulator (R28), over the 40 s that the
  sign-off command aims at, because every gated clock is a clock of its own to the simulator. It passes, and so
  do the gate-level and mutant runs.
- The gate open-fraction bounds of the slot entries and the parameterizer are loose, and a lost gate in synthesis
  has no bad input from the design.
- One mutant survives, the readout reset synchronizer's test select stuck at 1, argued equivalent, not proved.
- A 16th pending trigger of one kind cannot be reached at the ports, so its rule is not tested.
- Cells in rows narrower than a cluster, the pulse links' port buffers in the strip between the notch and the
  halo of `queue2`, lie up to 333 um from a cluster.
- The forwarded clocks are clock pins without arcs in the block's Liberty views. Their insertion delays stand in
  the front-end timing model, which is the view to time the pulse links with.
- The router warns of crosstalk on the outputs of the test muxes of two reset synchronizers, and no glitch
  analysis was run.
- The flow's repair and its clock checks still time the cells with the kit's Liberty release, which reads
  slightly pessimistic against sign-off's.
- The block carries no fill, and its timing was signed off without it (integration notes, Fill and density).
- Skipped: the kit's extra DRC rules, which a release of over 10,000 cells leaves out too (`[decks] extra_rules =
  false`), and the TopMetal2 spacing rule, which has nothing to measure since the block draws nothing there.

Closed (release 3.0):

- `make signoff` from a clean checkout of 3130de6 with an empty build folder (run R26, 128 minutes) gives SIGNOFF
  PASS with both configurations on one layout (29 checks each; frozen, rebuilt, levels, faults and record not
  applicable), and every own check passes at both grades. The release bars of both configurations on that build
  (run R27, `make release`) give SIGNOFF PASS (30 checks each, record included: 19 of 19 figures agree at each
  grade). At a release only the locked bench counts, which catches 93.3% of the full draw and 95.0% of the
  control set at both grades (survivors 7, 25 and 103).
- Constraints by grade and mode (`constraints/tugela_fb_MODE.sdc` and `tugela_fb_MODE_135.sdc`), each reading
  its grade's file (`grade_120.sdc`, `grade_135.sdc`: periods, setup uncertainties of 3% of each period, the reset
  bound of one reference period and the data transition limit, 0.8 and 0.7 ns), then the shared mode, interface,
  derate and transition files. The flow builds and repairs against 135 MHz (DR-42). The 135 MHz configuration
  names `design_135.json`, written by `scripts/grade_design.py`, and repeats the unlocked entries of the 120 MHz
  configuration (DR-41).
- The deficits of the 2.1 base at 135 MHz came from sign-off's timing before any change (R21): the shape stage
  -0.231 ns, the histogram reads -0.055 ns, the queue reads -0.010 ns, nothing else under +0.267 ns (DR-43).
- The shape stage is restructured without a register (commit 711eed3), with the registers and next-state
  functions of release 2.1, so the locked testbench and model and the beam latency of 7 are unchanged. `make
  equiv-shape` proves it equal to its 2.1 form and is seen to fail on a wrong variant.
- Read offsets built by the tree stage and measured by the clock check at both corners: the queues' clocks and
  the banks' port A clocks lead their capture flops, planned at 0.15 and 0.2 ns derated at the earliest flop,
  on chains of up to three buffers legalized as they are placed (R22, R24). Port B, the geometry SRAM and the
  record FIFO keep their leaves, and the queue offset is bounded by the exchanging pairs (DR-40, DR-44).
- The lost-pulse flag of 2.1.1 is in the RTL with its extra-bench runs; `eco/` holds no patch, and `make
  signoff` builds the base alone and says so. The ECO stage and its procedure stay (`eco/README.rst`).
- The project's clock-path slew check is back (`make clock_slew`), since sign-off's electrical check holds no
  clock pin to the clock-path limit. It runs in both modes of both grades at both corners and failed once on a
  real layout (R25: 0.303 ns at the reference root's input); the ECO stage now resizes clock drivers near the
  limit. The 2.1 layouts were measured afterwards (0.289 and 0.136 ns).
- The two cell counts are explained once in the specification (the synthesis log counts the eight SRAMs), and
  tables use sign-off's.
- Hand-off views for both grades (Liberty at both corners, SDC of both modes, front-end timing model) with
  read-back checks; the GDS, abstract, netlist and SPEF serve both.
- Spare clusters stay, with their mix reviewed against what 2.1.1 took (two NOR2 and two AOI21 a cluster).
- Mutant 7 of the 135 MHz draw (`lost_stamp[0]` inverted) is caught by the extra bench's run `lost_odd_start`
  (R26), and mutant 103 of the shape stage by `shape_tick` (commit b067c43, after the release commit;
  sign-off's mutant check on 8752dab at both grades). Each is seen to catch its mutant as a bad input.
- CI runs the 135 MHz configuration's lock and design checks, the design file's generator check and the early
  check on the placed layout with the 135 MHz constraints, and passed with HOME unset on commit e910515 and on
  commit 82683ce (the extra bench with `shape_tick`), in about 15 minutes each.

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

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD's flow platform in `$FLOW_HOME`, KLayout, Verilator,
Yosys, OpenROAD and the installed `signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst); every file that names them lives in `tools/`.

| command | what it does |
|---|---|
| `make ci` | sign-off of the sources, both testbenches, coverage and mutants at 120 MHz, the 135 MHz configuration's lock and design checks, the design file's generator check, the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, the structural checks of resets and crossing sources on it, and sign-off's early checks on the placed layout with each grade (the test command of `.ci/run`) |
| `make place` | synthesis, floorplan, scan swap, power grid, scan stitch and placement |
| `make handoff` | the rest of the flow to GDS and the hand-off views in `build/pnr/`: LEF, netlist and SPEF at the slow and fast corners, and for each speed grade the Liberty views at both corners, the SDC of both modes and the front-end timing model (integration notes, Speed grades) |
| `make handoff_check` | reads every hand-off view back into its tool (section Hand-off read-back of the verification notes) |
| `make signoff` | everything above, then the sign-off command with both grades' configurations on the one layout and the project's own checks (scan shift, four-state reset check, random-start run, delay line check, clock insertion, skew and read offsets, clock-path slew, crossing report, spare cells, utilization, the hand-off read-back with TopMetal2 and the final netlist's equivalence, the worst-path report with the gating checks, the gate open fractions on the workload, and the reset-path and crossing-source checks on the final netlist), with the crossing report, worst paths and gating checks again at 135 MHz; with a patch in `eco/`, the metal-only ECO on that base and the same pass on its layout |
| `make release` | the sign-off command's release bars of both grades on the layout that `make signoff` built, into `build/signoff/release` and `build/signoff/release_135` (and the ECO's where `eco/` holds a patch) |
| `make metal_eco`, `make eco_check` | the metal-only ECO of the patches in `eco/` on the routed base, and its checks against the patched synthesis and the sign-off configuration (flow notes, section Metal-only ECO) |
| `make equiv-shape` | the proof that the shape stage equals its 2.1 form (verification notes) |
| `make spare_report` | the spare cells by kind, taken and free, their reach and inventory |
| `make reset_paths`, `make crossing_sources` | the structural checks of a netlist (`STRUCTURE_NETLIST`, the final one by default): no reset reaches the geometry SRAM's controls between clock edges, and every reference register read by a divided clock is loaded only at odd edges |
| `make tester_window` | the mean arrival of `ref_clk` at the registers in shift mode at both corners, for the scan tester's window |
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
