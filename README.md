# Tugela-FB

Tugela-FB is the flash builder and prompt-fraction discriminator of the photon-detection readout ASIC of a
liquid-argon detector. It takes pulse records from the channel front-end on four 60 MHz links, merges them at
120 MHz, keeps a sliding histogram of charge and hit multiplicity, finds optical flashes in it, accumulates a
charge vector and position moments for each flash, and sends one parameterized record per flash on a 32-bit
readout link. A beam trigger and a singlet-rich trigger leave on the side. It is one flat block in IHP SG13G2
with eight SRAMs, signed off at 120 MHz at the slow corner (1.08 V, 125 C) and for hold at the fast corner.

![Routed layout of the block](doc/layout.png)

## Targets and results

Figures come from run R06 (`runs/`): `make signoff` from a clean checkout of commit 16134fb, which built the
layout, ran the sign-off command and the project's own checks on it, and gave SIGNOFF PASS with every own check
passing. Slow is 1.08 V and 125 C with maximum RC, fast 1.32 V and -40 C with minimum RC.

| target | limit | measured |
|---|---|---|
| reference clock, setup at the slow corner, functional mode | 8.333 ns, slack >= 0 | +0.600 ns |
| hold, functional mode, slow and fast corners | slack >= 0 | +0.343 ns and +0.138 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +15.28 ns and +0.090 ns (fast) |
| crossings between ref_clk and smp_clk and rdo_clk, both directions and corners | slack >= 0 | +0.921 ns setup, +0.151 ns hold at worst ([crossing report](doc/crossing_report.rst)) |
| merged pulses per 1000 reference cycles, every queue holding data | >= 1000 | 1000 |
| beam-trigger latency without contention | <= 11 sample cycles | 7 |
| insertion delay at the slow corner, ref_clk | 2.7 ns | 2.85 ns mean (2.76 to 2.92) |
| insertion delay, smp_clk, rdo_clk | 3.2 ns | 3.11 ns and 3.11 ns mean |
| insertion delay at the pin, fe_smp_clk, trig_clk, rdo_fwd_clk | 3.2 ns | 3.27, 3.25 and 3.28 ns |
| skew within each domain | <= 0.6 ns | 0.16 ns at most |
| skew between ref_clk and a divided clock at exchanging registers | <= 0.6 ns | 0.39 ns (slow), 0.14 ns (fast) on the routed layout, 0.48 ns after the tree on the placement estimate |
| static IR drop per rail, fed from the TopMetal1 pins | <= 3 % | 0.04 % |
| starting utilization of the L core | 52 % | 51.8 % (55.4 % after routing) |
| size | about 31,000 cells (locked ceiling 62,000) | 48,876 cells after synthesis at CHANNELS = 32 |
| DRC (main rules), LVS, routing, antennas | clean | 0 markers, pass, 0 violations, pass |
| signal layers, supply layers | Metal1 to Metal5, Metal5 and TopMetal1 | Metal2 to Metal5, TopMetal1 straps, nothing on TopMetal2 |
| line and branch coverage | >= 90 % | 99.0 % and 95.8 % |
| mutants caught, all and control | >= 85 % and >= 70 % | 93.3 % and 95.0 % |
| power on the workload | | 72.8 mW |

The insertion-delay targets are met within the 0.3 ns tolerance of the clock check (half the skew limit), with
the divided trees landing 0.09 ns early and the reference tree 0.15 ns late on purpose, so that exchanging
registers stay within the skew limit.

## Status

The RTL is frozen at commit 467fb50 with `CHANNELS` = 32. The outline at freeze is an L of 2,599.68 x
2,041.20 um with the notch of 1,040.16 x 1,020.60 um at the lower left, a core of 4.11 mm2, which 52 % starting
utilization of cells and macros gives (51.8 % measured). Later RTL changes need a reason from a report, a review or
a failing test.

Closed:

- `make signoff` from a clean checkout (run R06) gives SIGNOFF PASS: 29 checks passed, and frozen, rebuilt,
  levels, faults and record not applicable (the run wrote `runs/signoff.csv` with `--record`). R05 had passed
  all 30, record included, on the layout before the last clock-tree change.
- The project's own checks pass on the routed layout: scan shift through all eight chains, the four-state reset
  check, insertion delay and skew at both corners, the crossing report, TopMetal2 and the starting utilization.
- The bench passes from random start states 1 to 8 of the RTL (`make random_start`, run R07). Random start 7 had
  failed a readout assertion, because the simulator missed the first reset in the divided domains, which silicon
  cannot do, and the bench's power-up now gives every divided synchronizer a reset edge.
- CI (`.ci/run`, about 10 minutes) runs sign-off of the sources, bench, coverage and mutants, the flow through
  placement with the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early checks.

Open, with their reasons in the documents and in `signoff/pending`:

- Size. The block has 48,876 cells against the planned 31,000. The record packs the channel charges into 768 bits
  at every channel count, so `CHANNELS` moves the count by under 4 % over its whole range (run R01), and 32 is the
  value nearest the plan. The locked ceiling of 62,000 cells is met.
- The locked limits list no clock named `rdo_fwd_clk`, the forwarded readout clock that the requirements' rule on
  divided-clock ports asks for, so sign-off holds its period and uncertainty to no limit. The constraints give it
  those of `rdo_clk`.
- One mutant survives, the readout reset synchronizer's test select stuck at 1, which doc/verification.rst argues is
  equivalent. The other two survivors of R06 are now caught in test mode.
- Skipped: the kit's extra DRC rules, which a release of over 10,000 cells leaves out too (`[decks] extra_rules =
  false`), and the TopMetal2 spacing rule, which has nothing to measure since the block draws nothing there.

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
| `make signoff` | everything above, then the sign-off command and the project's own checks (scan shift, four-state reset check, random-start run, clock insertion and skew, crossing report, utilization, and the hand-off read-back with TopMetal2 and the final netlist's equivalence) |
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
- [runs/](runs): the table of runs and the record of each run that decided something.
