# Tugela-FB

Tugela-FB is the flash builder and prompt-fraction discriminator of the photon-detection readout ASIC of a
liquid-argon detector. It takes pulse records from the channel front-end on four 60 MHz links, merges them at
120 MHz, keeps a sliding histogram of charge and hit multiplicity, finds optical flashes in it, accumulates a
charge vector and position moments for each flash, and sends one parameterized record per flash on a 32-bit
readout link. A beam trigger and a singlet-rich trigger leave on the side. It is one flat block in IHP SG13G2
with eight SRAMs and 43,206 cells, signed off at 120 MHz at the slow corner (1.08 V, 125 C) and for hold at the
fast corner. This build has `CHANNELS` = 32 and serves channels 0 to 31 of the front-end, 8 on each link.

This is release 1.1, built from commit f3ac32b (runs R11 and R12). It lowers the power of release 1.0 from 72.8 to
35.4 mW on the workload with 160 clock gates and changes nothing at the ports. Release 1.0 is built from commit
94501f5: a checkout of that commit and `make signoff` rebuild it. The release note is
[doc/release.rst](doc/release.rst), and the integration notes are [doc/integration.rst](doc/integration.rst).

![Routed layout of the block](doc/layout.png)

The picture is the routed layout of run R11 (`make image IMAGE_STAGE=9_eco`), with the channel front-end's notch at
the lower left.

## Targets and results

Figures come from run R11 (`runs/`): `make signoff` from a clean checkout of commit f3ac32b, which built the
layout and the hand-off views, ran the sign-off command and the project's own checks on them, and gave SIGNOFF
PASS with every own check passing. R12 then ran the sign-off command's release bars on the same build. Release 1.0
figures are those of R08 on commit 94501f5, and its power tables those of R10. Slow is 1.08 V and 125 C with
maximum RC, fast 1.32 V and -40 C with minimum RC, and power is taken at the typical corner (1.20 V, 25 C).

| target | limit | 1.0 (R08) | 1.1 (R11) |
|---|---|---|---|
| power on the workload | at most 52 mW (goal of 1.1) | 72.8 mW | 35.4 mW |
| power with the links idle | | 73.1 mW | 34.4 mW |
| reference clock, setup at the slow corner, functional mode | 8.333 ns, slack >= 0 | +0.600 ns | +0.594 ns |
| hold, functional mode, slow and fast corners | slack >= 0 | +0.343 and +0.138 ns | +0.254 and +0.084 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +15.28 and +0.090 ns | +13.81 and +0.109 ns |
| clock-gating checks, both modes and corners, setup and hold | slack >= 0 | no gates | +2.861 and +0.253 ns |
| crossings between ref_clk and smp_clk and rdo_clk, both directions and corners | slack >= 0 | +0.921 and +0.151 ns | +0.615 and +0.073 ns ([crossing report](doc/crossing_report.rst)) |
| pulse links against the exported sample clock, both corners | 7.5 ns a side | 6.77 ns of setup and 0.15 ns of hold margin left at worst | 7.01 and 0.12 ns ([front-end timing model](doc/frontend_timing.rst)) |
| merged pulses per 1000 reference cycles, every queue holding data | >= 1000 | 1000 | 1000 |
| beam-trigger latency without contention | <= 11 sample cycles | 7 | 7 |
| insertion delay at the slow corner, ref_clk | 2.7 ns | 2.85 ns mean | 2.84 ns mean (2.73 to 2.93) |
| insertion delay, smp_clk, rdo_clk | 3.2 ns | 3.11 and 3.11 ns | 3.01 and 3.04 ns mean |
| insertion delay at the pin, fe_smp_clk, trig_clk, rdo_fwd_clk | 3.2 ns | 3.27, 3.25, 3.28 ns | 3.16, 3.20, 3.20 ns |
| skew within each domain | <= 0.6 ns | 0.16 ns | 0.21 ns |
| skew between ref_clk and a divided clock at exchanging registers | <= 0.6 ns | 0.39 ns | 0.25 ns (slow), 0.12 ns (fast) |
| static IR drop per rail, fed from the TopMetal1 pins | <= 3 % | 0.042 % | 0.060 % |
| outline, bounding box of the L | <= 5,306,500 um2 | 5,306,467 um2 | 5,306,467 um2 |
| size after synthesis | locked ceiling 62,000 cells | 48,876 | 43,206 |
| clock gates, clock-tree cells | | 0, 1,675 | 160, 2,064 |
| DRC (main rules), LVS, routing, antennas | clean | clean | 0 markers, pass, 0 violations, pass |
| line and branch coverage | >= 90 % | 99.3 and 97.0 % | 99.1 and 96.7 % |
| mutants caught, all and control | >= 85 % and >= 70 % | 96.7 and 100 % | 96.7 and 100 % |

The insertion-delay targets are met within the 0.3 ns tolerance of the clock check (half the skew limit). The
worst setup and hold paths, the gating checks and what limits them are in the record of R11.

## Status

Release 1.1 is built from commit f3ac32b. Its RTL is that of release 1.0 with the clock gates and the gated delay
line, and its testbench and model are those of release 1.0, unchanged and compared with their locked copies by the
sign-off command. Later commits on main change documents, run records, comments of the layout scripts, a test
case of the worst-path report and the scan shift script, and none changes the RTL, the constraints or the flow's
settings (run record R12). The outline is the L of release 1.0, 2,599.68 x 2,041.20 um with the notch of 1,040.16 x
1,020.60 um at the lower left. `signoff/pending` is empty and there is no `tb/pending`.

Closed:

- `make signoff` from a clean checkout of f3ac32b (run R11) gives SIGNOFF PASS: 29 checks passed, and frozen,
  rebuilt, levels, faults and record not applicable. The power goal of at most 52 mW holds with 35.4 mW.
  The release run of the sign-off command on that build (run R12, `make release`) gives SIGNOFF PASS with 30
  checks passed, record included.
- The project's own checks pass on the routed layout: scan shift through all eight chains and every gate, the
  four-state reset check, the random-start run, the delay line against a shift register of `DELAY_CYCLES` stages,
  insertion delay and skew at both corners with every gated register that exchanges data with a divided clock,
  the crossing report, TopMetal2, the starting utilization, the worst-path report with the gating checks, and the
  read-back of every hand-off view, with the final netlist proved equal to the RTL.
- The power of release 1.0 is split by kind, register group and clock tree, on the workload and with the links
  idle (run R10), and the same tables are given for release 1.1 (R11).
- The review findings of the gating plan (DR-24 to DR-26) are fixed and covered (design review).
- CI (`.ci/run`) runs sign-off of the sources, bench, coverage and mutants, the flow through placement with the
  floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early checks. It passed on
  commit 617d660 with an empty HOME in about 9 minutes.

Open, with their reasons in the verification and integration notes and the record of R11:

- This build serves 32 of the front-end's 48 channels. A record of another channel is dropped at ingest and
  counted (Tugela-FB interface, Channel groups).
- The bench takes 76.5 s in Verilator, over the 40 s that the sign-off command aims at, because every gated clock
  is a clock of its own to the simulator. It passes, and so do the gate-level and mutant runs.
- Six enables of the ring and parameterizer stuck at 1 cannot be seen at the ports, and the accumulator's enables
  were not forced one by one. The slot's forwarding of back-to-back adds on one channel is not taken by the bench.
- `make path_report` reads setup 0.29 ns and hold 0.02 ns worse than sign-off on the same ends, for a reason not
  found. Sign-off's figures govern.
- One mutant survives, the readout reset synchronizer's test select stuck at 1, which the verification notes
  argue is equivalent. The argument is not a proof.
- A 16th pending trigger of one kind cannot be reached at the ports, so its rule is not tested.
- The FIFO's release lead that the interface note gives was measured on the RTL, and the readout sends a record
  every 251 readout cycles against the 252 of the record chapter's table. No run checks either figure.
- The forwarded clocks are clock pins without arcs in the block's Liberty views. Their insertion delays stand in
  the front-end timing model, which is the view to time the pulse links with, and the block's pulse-link arcs
  agree with that model only within the spread of the `fe_smp_clk` insertion.
- Skipped: the kit's extra DRC rules, which a release of over 10,000 cells leaves out too (`[decks] extra_rules =
  false`), the kit's density rules, and the TopMetal2 spacing rule, which has nothing to measure since the block
  draws nothing there.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD's flow platform in `$FLOW_HOME`, KLayout, Verilator,
Yosys, OpenROAD and the installed `signoff` command. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in [tools/README.rst](tools/README.rst); every file that names them
lives in `tools/`.

| command | what it does |
|---|---|
| `make ci` | sign-off of the sources and testbench, the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early checks on the placed layout (the test command of `.ci/run`) |
| `make place` | synthesis, floorplan, scan swap, power grid, scan stitch and placement |
| `make handoff` | the rest of the flow to GDS and the hand-off views (LEF, Liberty and SPEF at the slow and fast corners, netlist, SDC of both modes, the front-end timing model) in `build/pnr/` |
| `make handoff_check` | reads every hand-off view back into its tool (section Hand-off read-back of the verification notes) |
| `make signoff` | everything above, then the sign-off command and the project's own checks (scan shift, four-state reset check, random-start run, delay line check, clock insertion and skew, crossing report, utilization, the hand-off read-back with TopMetal2 and the final netlist's equivalence, the worst-path report with the gating checks, and every gate's open fraction on the workload) |
| `make release` | the sign-off command's release bars on the build of `make signoff`, into `build/signoff/release` |
| `make idle_power`, `make power_table` | sign-off's power check over the idle window of the workload run, and the power tables by kind, register group and clock tree |
| `make image` | the layout picture in `doc/` |

`build/` may be a link to a cache folder. Every stage keeps a stamp with the hash of its inputs, so it runs
again only when their content changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, ring registers and status counters, and the outcome wherever requests meet.
- [doc/spec/](doc/spec): the unit chapters.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them.
- [doc/floorplan.rst](doc/floorplan.rst), [doc/flow.rst](doc/flow.rst), [doc/verification.rst](doc/verification.rst),
  [doc/integration.rst](doc/integration.rst), [doc/crossing_report.rst](doc/crossing_report.rst).
- [doc/release.rst](doc/release.rst): the release note.
- [runs/](runs): the table of runs and the record of each run that decided something.
