# Tugela-FB

Tugela-FB is the flash builder and prompt-fraction discriminator of the photon-detection readout ASIC of a
liquid-argon detector. It takes pulse records from the channel front-end on four 60 MHz links, merges them at
120 MHz, keeps a sliding histogram of charge and hit multiplicity, finds optical flashes in it, accumulates a
charge vector and position moments for each flash, and sends one parameterized record per flash on a 32-bit
readout link. A beam trigger and a singlet-rich trigger leave on the side. It is one flat block in IHP SG13G2
with eight SRAMs and 48,876 cells, signed off at 120 MHz at the slow corner (1.08 V, 125 C) and for hold at the
fast corner. This build has `CHANNELS` = 32 and serves channels 0 to 31 of the front-end, 8 on each link.

This is release 1.0, built from commit 94501f5 (runs R08 and R09). The release note is
[doc/release.rst](doc/release.rst), and the integration notes are [doc/integration.rst](doc/integration.rst).

![Routed layout of the block](doc/layout.png)

The picture is the routed layout of run R08 (`make image IMAGE_STAGE=9_eco`), with the channel front-end's notch at
the lower left.

## Targets and results

Figures come from run R08 (`runs/`): `make signoff` from a clean checkout of commit 94501f5 under the current
locked limits, which built the layout and the hand-off views, ran the sign-off command and the project's own
checks on them, and gave SIGNOFF PASS with every own check passing. R09 then ran the sign-off command's release
bars on the same build and gave SIGNOFF PASS. Slow is 1.08 V and 125 C with maximum RC, fast 1.32 V and -40 C with
minimum RC.

| target | limit | measured |
|---|---|---|
| reference clock, setup at the slow corner, functional mode | 8.333 ns, slack >= 0 | +0.600 ns |
| hold, functional mode, slow and fast corners | slack >= 0 | +0.343 ns and +0.138 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +15.28 ns and +0.090 ns (fast) |
| crossings between ref_clk and smp_clk and rdo_clk, both directions and corners | slack >= 0 | +0.921 ns setup, +0.151 ns hold at worst ([crossing report](doc/crossing_report.rst)) |
| pulse links against the exported sample clock, both corners | 7.5 ns a side | 6.77 ns of setup margin and 0.15 ns of hold margin left at worst ([front-end timing model](doc/frontend_timing.rst)) |
| merged pulses per 1000 reference cycles, every queue holding data | >= 1000 | 1000 |
| beam-trigger latency without contention | <= 11 sample cycles | 7 |
| insertion delay at the slow corner, ref_clk | 2.7 ns | 2.85 ns mean (2.76 to 2.92) |
| insertion delay, smp_clk, rdo_clk | 3.2 ns | 3.11 ns and 3.11 ns mean |
| insertion delay at the pin, fe_smp_clk, trig_clk, rdo_fwd_clk | 3.2 ns | 3.27, 3.25 and 3.28 ns |
| skew within each domain | <= 0.6 ns | 0.16 ns at most |
| skew between ref_clk and a divided clock at exchanging registers | <= 0.6 ns | 0.39 ns (slow), 0.14 ns (fast) on the routed layout, 0.48 ns after the tree on the placement estimate |
| static IR drop per rail, fed from the TopMetal1 pins | <= 3 % | 0.042 % |
| starting utilization of the L core | 52 % | 51.8 % (55.4 % after routing) |
| outline, bounding box of the L | <= 5,306,500 um2 | 5,306,467 um2 (2,599.68 x 2,041.20 um) |
| size | about 49,000 cells at CHANNELS = 32 (locked ceiling 62,000) | 48,876 cells after synthesis |
| DRC (main rules), LVS, routing, antennas | clean | 0 markers, pass, 0 violations, pass |
| signal layers, supply layers | Metal1 to Metal5, Metal5 and TopMetal1 | Metal2 to Metal5, TopMetal1 straps, nothing on TopMetal2 |
| line and branch coverage | >= 90 % | 99.3 % and 97.0 % |
| mutants caught, all and control | >= 85 % and >= 70 % | 96.7 % and 100 % |
| power on the workload | | 72.8 mW |

The insertion-delay targets are met within the 0.3 ns tolerance of the clock check (half the skew limit), with
the divided trees landing 0.09 ns early and the reference tree 0.15 ns late on purpose, so that exchanging
registers stay within the skew limit. The worst setup paths, the worst hold paths and what limits them are in
the record of R08.

## Status

Release 1.0 is built from commit 94501f5. The RTL is frozen at commit 467fb50 with `CHANNELS` = 32, and later
RTL changes need a reason from a report, a review or a failing test. None was made for this release. The outline
is an L of 2,599.68 x 2,041.20 um with the notch of 1,040.16 x 1,020.60 um at the lower left, a core of 4.11 mm2,
which 52 % starting utilization of cells and macros gives (51.8 % measured). `signoff/pending` is empty.

Closed:

- `make signoff` from a clean checkout (run R08) gives SIGNOFF PASS: 29 checks passed, and frozen, rebuilt,
  levels, faults and record not applicable (the run wrote `runs/signoff.csv` with `--record`). The release run of
  the sign-off command on that build (run R09) gives SIGNOFF PASS with 30 checks passed, record included.
- The project's own checks pass on the routed layout: scan shift through all eight chains, the four-state reset
  check, the random-start run, insertion delay and skew at both corners, the crossing report, TopMetal2, the
  starting utilization, the worst-path report, and the read-back of every hand-off view, with the final netlist
  proved equal to the RTL.
- The locked limits hold `rdo_fwd_clk` to the readout clock's period and uncertainty, and the outline to its
  frozen area.
- The planned size is about 49,000 cells at `CHANNELS` = 32, since no channel count comes near the first estimate
  of 31,000 (specification, Sizing parameter, and run R01).
- Each reset is tested alone and with the other at its minimum length in every cycle of a configuration load, a
  geometry write, a geometry read and a status transfer, with the next transfer of each kind in the first cycle
  after it (`+test=transfer_resets`).
- The bench passes from random start states 1 to 8 of the RTL (`make random_start`, run R07). Random start 7 had
  failed a readout assertion, because the simulator missed the first reset in the divided domains, which silicon
  cannot do, and the bench's power-up now gives every divided synchronizer a reset edge.
- Two of the three mutant survivors of R06 are caught by the test-mode phase of `+test=core_resets`, and sum
  saturation and the FIFO room while the readout drains are tested.
- CI (`.ci/run`, about 12 minutes) runs sign-off of the sources, bench, coverage and mutants, the flow through
  placement with the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early checks.

Open, with their reasons in the verification and integration notes:

- This build serves 32 of the front-end's 48 channels. A record of another channel is dropped at ingest and
  counted (Tugela-FB interface, Channel groups).
- One mutant survives, the readout reset synchronizer's test select stuck at 1, which the verification notes
  argue is equivalent. The argument is not a proof, since the equivalence proof of the mutants check did not end.
- A 16th pending trigger of one kind cannot be reached at the ports, so its rule is not tested.
- The FIFO's release lead that the interface note gives was measured on the RTL, and the readout sends a record
  every 251 readout cycles against the 252 of the record chapter's table. No run checks either figure.
- The forwarded clocks are clock pins without arcs in the block's Liberty views. Their insertion delays stand in
  the front-end timing model, which is the view to time the pulse links with. The block's pulse-link arcs count
  from `ref_clk`, so they agree with that model only within the spread of the `fe_smp_clk` insertion (0.36 ns
  slow, 0.16 ns fast), not within rounding, and the read-back checks that bound (verification notes, Hand-off
  read-back).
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
| `make signoff` | everything above, then the sign-off command and the project's own checks (scan shift, four-state reset check, random-start run, clock insertion and skew, crossing report, utilization, the hand-off read-back with TopMetal2 and the final netlist's equivalence, and the worst-path report) |
| `make release` | the sign-off command's release bars on the build of `make signoff`, into `build/signoff/release` |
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
