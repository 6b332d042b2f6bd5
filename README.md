# Epsomite-ACQ

Epsomite-ACQ is the burst acquisition engine of a LEO positioning receiver, built on IHP SG13G2 for 120 MHz over a
15-year, 125 C automotive mission profile. It captures a 2-bit snapshot of the received band, correlates it against
a two-block pilot preamble over a grid of delay, Doppler and Doppler-rate hypotheses, and reports each burst that it
finds with its interpolated delay and Doppler and its 48-bit ID word. The design is one top level, `acq_top`, with
four instances of the hardened partition `acq_part`, 15 SRAMs in all.

![Routed top level](doc/images/acq_top_layout.png)

**Status: both levels give SIGNOFF PASS** (`acq_part` 28 checks, `acq_top` 30 checks) in `make signoff` run from a
clean checkout of commit fce463d in 57 minutes (runs part-12 and top-24). Two of the project's own checks, which
the sign-off command does not make, stay open: the skew over the whole hierarchy (0.619 ns against 0.6 ns) and the
clock trunks of the partition (`signoff/pending`). The figures below come from runs part-12 and top-24 unless a
row names another run. The RTL is frozen at commit 1ee7805: a later RTL change needs a reason from a report, a
review or a failing test.

### Closed
- Specification, plan and review table (`doc/`), bit-accurate reference model (`model/`) with 62 tests, and the
  bench cases it generates (`tests/cases/`).
- RTL of both levels; the bench passes all 11 runs on RTL and on both netlists, with coverage of 99.9% of lines and
  99.1% of branches at the top (100% and 100% in the partition), and catches 29 of 30 and 18 of 20 mutants at the
  top and 26 of 30 and 20 of 20 at the partition.
- `acq_part` and `acq_top` from RTL to GDS with SIGNOFF PASS in both modes at every corner. The top's snapshot
  SRAMs stand upright, each with its pin channel open to the logic, which closed its slew, capacitance and
  clock-pin slew misses (`doc/plan.rst`, `runs/top-19-upright-srams.rst`).
- `make signoff` rebuilds both levels from a clean checkout, runs the sign-off command on each and then every own
  check (runs top-21 at commit bc67b22 and top-24 at fce463d).
- Scan: four chains a partition and four at the top, shifted through in simulation (`scripts/own_scan_shift.py`).
- Four-state reset simulation of both levels (`scripts/own_reset_x.py`).
- Flat timing across the hierarchy in both modes at the slow and fast corners: every slack, and insertion within
  3.0 ns in a partition and 5.1 ns through the hierarchy (`scripts/own_flat_timing.py`).
- CI: model, benches and mutants of both levels, the flow of both levels through placement with its checks,
  equivalence of the placed partition with its RTL, early sign-off of both levels, and the floorplan check.

### Open
- Skew over all `clk_core` registers and SRAM clock pins of the hierarchy: 0.619 ns at the slow corner against
  0.6 ns (`scripts/own_flat_timing.py`, top-24), between a partition's segment buffer clock (2.034 ns) and a
  despreader register of the top (2.653 ns). The top's own tree spreads its registers over about 0.6 ns; a bound of
  0.15 ns on it gave 0.591 ns on the flow's parasitics (top-23), but sign-off's parasitics, which the check takes,
  read 0.619 ns.
- Clock trunks (`scripts/own_clock_trunks.py`, top-24): in the partition 1,305 um of trunk wire lie off Metal4 and
  Metal5, 1,128 um of them on TopMetal1 on one trunk into a clock gate. The top holds its trunks to Metal4 and
  Metal5 by net; 9.6 um off those layers and 12.9 um of narrow wire remain there, at the ways into clock pins.
  Holding the partition's trunks the same way cleared its figures in a trial, but the top built on that partition
  kept a pass-through wire at 0.98 ns of slew, and was not taken.
- The top's design-rule check runs the kit's main deck alone (`decks.extra_rules = false` in `signoff/acq_top.toml`),
  as sign-off's release runs do above 10,000 cells: on the upright-SRAM top four of the extra decks still ran after
  an hour (top-20). The extra rules passed on the stacked layout of top-16 and on the partition; they were not run
  on the final top.
- `FFT_POINTS`: the RTL implements 16 points only, which is nearest the planned sizes; 8 is neither built nor
  synthesized.
- The pass-through and configuration registers take their reset on a clock edge, so from a random power-up state
  `pt_out_valid` can be high until the first `clk_core` edge in reset. One netlist simulation of the partition's
  sign-off once failed on this and later runs passed; it is not fixed.
- The equivalence check holds `scan_en` and `test_mode` at 0, so shift paths and the test-mode reset bypass are not
  proved; the bench never searches more than 257 passes, so delay bits 12 and 13 and the 2,048-pass clamp are not
  exercised.

## Targets and results

| Target | Limit | `acq_part` | `acq_top` | Source |
|---|---|---|---|---|
| Clock `clk_core` | 8.333 ns (120 MHz) | 8.333 ns | 8.333 ns | SDC, sign-off sdc |
| Setup slack, slow corner with OCV, aging and uncertainty | >= 0 | +0.644 ns | +0.574 ns | sign-off slack |
| Hold slack, worst corner | >= 0 | +0.022 ns | +0.067 ns | sign-off slack |
| Maximum transition, data | 0.9 ns | met | met | sign-off electrical |
| Clock-pin slew, typical | 150 ps | 103 ps | 128.7 ps | sign-off clocks |
| Insertion delay | 3.0 ns partition, 5.1 ns hierarchy | 1.32 ns | 2.36 ns at the top's own registers; 2.65 ns through the hierarchy | sign-off clocks; `own_flat_timing` |
| Clock skew | 0.6 ns | 0.18 ns | 0.29 ns at the top's own registers, 0.619 ns over the hierarchy | sign-off clocks; `own_flat_timing` |
| Static IR drop per rail | 1.0% a level, 2% in sum | 0.03% | 0.09% | sign-off ir |
| Starting utilization | 52% | 52.1% (56.7% final) | 84.9% final, macros included | floorplan check, sign-off |
| Channels between partitions | 30 um | | 29.4 um | `own_floorplan_figures` |
| DRC and LVS | clean, no waiver | clean | clean (main deck) | sign-off drc, lvs |
| Cells | 13,000 and 15,000 planned (limits 26,000 and 30,000) | 12,121 synthesized | 19,740 synthesized, own logic | sign-off size |
| Whole design | about 67,000 cells, 15 SRAMs | | 64,791 logic cells, 15 SRAMs | sign-off levels |
| 128-delay search | about 16,400; goal 17,400 | | 17,133 cycles | bench workload |
| Power, workload at the typical corner | | 6.98 mW | 40.9 mW | sign-off power |
| Scan chains | 4 a level, at most 1,200 flops | 4 x 427 | 4 x 981, 16 partition chains | `own_scan_shift` |
| Clock trunks | Metal4 and Metal5, double width and spacing | 1,305 um elsewhere | 9.6 um elsewhere, 12.9 um narrow | `own_clock_trunks` |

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

`make signoff` fails while any sign-off run or own check fails; at commit fce463d both sign-off runs passed and
the flat skew and clock-trunk checks failed, as listed above. `build/` is a link to a folder under `/var/cache`,
made by hand and never committed; `.ci/run` makes its own.
Stages are redone when the content of their inputs changes.
