# Tugela-FB

Tugela-FB is the flash builder and prompt-fraction discriminator of the photon-detection readout ASIC of a
liquid-argon detector. It takes pulse records from the channel front-end on four 60 MHz links, merges them at
120 MHz, keeps a sliding histogram of charge and hit multiplicity, finds optical flashes in it, accumulates a
charge vector and position moments for each flash, and sends one parameterized record per flash on a 32-bit
readout link. A beam trigger and a singlet-rich trigger leave on the side. It is one flat block in IHP SG13G2
with eight SRAMs, signed off at 120 MHz at the slow corner (1.08 V, 125 C) and for hold at the fast corner.

![Layout of the placed block](doc/layout.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD's flow platform in `$FLOW_HOME`, KLayout, Verilator,
Yosys, OpenROAD and the installed `signoff` command. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in [tools/README.rst](tools/README.rst); every file that names them
lives in `tools/`.

| command | what it does |
|---|---|
| `make ci` | sign-off of the sources and testbench, the flow through placement with the floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early checks on the placed layout (the test command of `.ci/run`) |
| `make place` | synthesis, floorplan, scan swap, power grid, scan stitch and placement |
| `make gds views` | the rest of the flow to GDS and the hand-off views (LEF, Liberty at slow and fast corner, netlist, SPEF, SDC) in `build/pnr/` |
| `make signoff` | everything above, then the sign-off command and the project's own checks (scan shift, four-state reset check, clock insertion and skew, crossing report, TopMetal2, utilization) |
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
