# Epsomite-ACQ

Epsomite-ACQ is the burst acquisition engine of a LEO positioning receiver, built on IHP SG13G2 for 120 MHz over a
15-year, 125 C automotive mission profile. It captures a 2-bit snapshot of the received band, correlates it against
a two-block pilot preamble over a grid of delay, Doppler and Doppler-rate hypotheses, and reports each burst that it
finds with its interpolated delay and Doppler and its 48-bit ID word. The design is one top level, `acq_top`, with
four instances of the hardened partition `acq_part`, 15 SRAMs in all.

![Routed top level](doc/images/acq_top_layout.png)

**Status: not signed off.** `acq_part` gives SIGNOFF PASS. `acq_top` gives SIGNOFF OPEN: it reaches GDS with
clean DRC and LVS and every setup and hold slack met in both modes at every corner, but data slew and capacitance
(nets into the enclosed pin channels of the snapshot SRAMs) and clock-pin slew stay open. Every open item stands in
`signoff/pending`. The figures below come from the sign-off runs part-11 (commit 6806a3d) and top-16 (commit
46b8026), and from the bench and own checks at commit f8306c8. The RTL is
frozen at commit 1ee7805: a later RTL change needs a reason from a report, a review or a failing test.

### Closed
- Specification, plan and review table (`doc/`), bit-accurate reference model (`model/`) with 62 tests, and the
  bench cases it generates (`tests/cases/`).
- RTL of both levels; the bench passes all 11 runs on RTL and on both netlists, with coverage of 99.9% of lines and
  99.0% of branches at the top, and catches 29 of 30 and 18 of 20 mutants at the top and 26 of 30 and 20 of 20 at
  the partition.
- `acq_part` from RTL to GDS with SIGNOFF PASS in both modes at every corner.
- Scan: four chains a partition and four at the top, shifted through in simulation (`scripts/own_scan_shift.py`).
- Four-state reset simulation of both levels (`scripts/own_reset_x.py`).
- CI: model, benches and mutants of both levels, the flow of both levels through placement with its checks,
  equivalence of the placed partition with its RTL, early sign-off of both levels, and the floorplan check.

### Open
- `acq_top` sign-off: data slew (156 pins, worst 2.0 ns against 0.9), capacitance (2 pins) and clock-pin slew at
  the typical corner (275.6 ps against 150) (`signoff/pending`, `doc/layout.rst`). The cause is the snapshot SRAM stack, whose enclosed pin channels are
  reached only round the stack or over it on TopMetal1; turning the SRAMs to open their channels to the logic changes
  the plan's floorplan and is not done.
- Skew over the whole hierarchy: 0.721 ns against 0.6 ns (`scripts/own_flat_timing.py`), from the same cause.
- Clock trunks (`scripts/own_clock_trunks.py` on the routed layouts at commit 046451d): the trunk nets carry the
  double width and spacing rule, but the router also takes them off Metal4 and Metal5 (1,305 um on Metal2, Metal3
  and TopMetal1 in the partition, 2,447 um at the top), and 42 segments at the top are narrower than the rule.
  The routing layers of the clock nets are not restricted yet.
- `FFT_POINTS`: the RTL implements 16 points only, which is nearest the planned sizes; 8 is neither built nor
  synthesized.
- `make signoff` has not been run from a clean checkout in one piece; its steps were run one by one.
- The pass-through and configuration registers take their reset on a clock edge, so from a random power-up state
  `pt_out_valid` can be high until the first `clk_core` edge in reset. One netlist simulation of the partition's
  sign-off once failed on this and later runs passed; it is not fixed.

## Targets and results

| Target | Limit | `acq_part` | `acq_top` | Source |
|---|---|---|---|---|
| Clock `clk_core` | 8.333 ns (120 MHz) | 8.333 ns | 8.333 ns | SDC, sign-off sdc |
| Setup slack, slow corner with OCV, aging and uncertainty | >= 0 | +0.644 ns | +0.066 ns | sign-off, part-11 and top-16 |
| Hold slack, worst corner | >= 0 | +0.022 ns | +0.034 ns | sign-off, part-11 and top-16 |
| Maximum transition, data | 0.9 ns | met | 2.0 ns on 156 pins | sign-off electrical |
| Clock-pin slew, typical | 150 ps | 103 ps | 275.6 ps | sign-off clocks |
| Insertion delay | 3.0 ns partition, 5.1 ns hierarchy | 1.32 ns | 2.08 ns at the top's own registers | sign-off clocks |
| Clock skew | 0.6 ns | 0.18 ns | 0.39 ns at the top's own registers, 0.721 ns over the hierarchy | sign-off; `own_flat_timing` |
| Static IR drop per rail | 1.0% a level, 2% in sum | 0.03% | 0.11% | sign-off ir |
| Starting utilization | 52% | 52.1% (56.7% final) | | floorplan check, sign-off |
| Channels between partitions | 30 um | | 29.4 um | `own_floorplan_figures` |
| DRC and LVS | clean, no waiver | clean | clean | sign-off drc, lvs |
| Cells | 13,000 and 15,000 planned (limits 26,000 and 30,000) | 12,121 synthesized | 19,740 synthesized, own logic | sign-off size |
| Whole design | about 67,000 cells, 15 SRAMs | | 64,791 logic cells, 15 SRAMs | sign-off levels |
| 128-delay search | about 16,400; goal 17,400 | | 17,133 cycles | bench workload |
| Scan chains | 4 a level, at most 1,200 flops | 4 x 427 | 4 x 981, 16 partition chains | `own_scan_shift` |
| Clock trunks | Metal4 and Metal5, double width and spacing | 1,305 um elsewhere | 2,447 um elsewhere | `own_clock_trunks` |

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The plan: structure, clocks, timing budget, clock tree, floorplan, power grid, scan |
| [doc/interface.rst](doc/interface.rst) | The specification: ports, packets, registers, arithmetic, reports, resets |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases, fixes and the tests that cover them |
| [doc/constraints.rst](doc/constraints.rst) | Constraints by mode, clock and interface; the derates; partition port budgets |
| [doc/layout.rst](doc/layout.rst) | The layout flow, stage by stage |
| [doc/checks.rst](doc/checks.rst) | The project's own checks beside the sign-off command |
| [tb/README.rst](tb/README.rst) | The testbench's runs |
| [tools/README.rst](tools/README.rst) | The tools that run each step, and their versions |
| [runs/](runs/) | The run table (`runs/runs.csv`) and a record of each run that decided something |

## Tools

The sign-off command `signoff` (version 1.6d on this machine) is the tool that signs the design off: only its
SIGNOFF PASS counts. Synthesis, place and route, simulation and equivalence checking use the tools listed in
[tools/README.rst](tools/README.rst), which are installed on the build machine with OpenROAD, Yosys, Verilator,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and OpenROAD-flow-scripts (`$FLOW_HOME`).

## Building

    make part              # acq_part from RTL to GDS and its LEF and Liberty views
    make top               # acq_top on the partition's views, to GDS
    make signoff           # both levels from a clean checkout, the sign-off command and the own checks
    bash scripts/ci.sh     # the test command that CI runs

`build/` is a link to a folder under `/var/cache`, made by hand and never committed; `.ci/run` makes its own.
Stages are redone when the content of their inputs changes.
