# Epsomite-ACQ

Epsomite-ACQ is the burst acquisition engine of a LEO positioning receiver, built on IHP SG13G2 for 120 MHz over a
15-year, 125 C automotive mission profile. It captures a 2-bit snapshot of the received band, correlates it against
a two-block pilot preamble over a grid of delay, Doppler and Doppler-rate hypotheses, and reports each burst that it
finds with its interpolated delay and Doppler and its 48-bit ID word. The design is one top level, `acq_top`, with
four instances of the hardened partition `acq_part`, 15 SRAMs in all.

![Routed top level](doc/images/acq_top_layout.png)

**Release 1.1 is commit 67e46e5** (tag `release-1.1`). `make signoff` run from a clean checkout of that commit
(runs part-17 and top-32, `runs/release-1.1.rst`, 88 minutes on 8 threads) gives **SIGNOFF PASS at both levels**:
`acq_part` with 29 checks and `acq_top` with 31, the die-area goal and the kit's extra design rules included. All
six of the project's own checks pass on those layouts: flat timing across the hierarchy (skew 0.369 ns against
0.6 ns), clock trunks (every trunk on Metal4 and Metal5 at double width beyond the pin access stubs, and at double
spacing), floorplan figures, scan shift, the four-state reset simulation and the full search. `signoff/pending` is
empty. `make handoff RUN=top-32` then built every view of the manifest, at commit 7db6728, whose changes after the
release are the hand-off LEF's TopMetal2 obstruction, its check and documents. The figures below come from runs
part-17 and top-32 unless a row names another. Later commits change no layout: they add documents and run records,
and move the router's rule check of the ECO's trunk step into `tools/` (both levels rebuilt after that, runs
part-18 and top-33, give the release's DEFs). The RTL is frozen at commit 1ee7805: a later RTL change needs a
reason from a report, a review or a failing test.

Release 1.0 (commit 0c2daf2, runs part-16 and top-29) had the same layouts but for three clock trunk nets of the
top, where 4.6 um of trunk wire lay off the rule; an ECO step on the routed database now mends them
(`runs/top-30-trunk-eco.rst`).

### Closed
- Specification, plan, review table and integration notes (`doc/`), bit-accurate reference model (`model/`) with
  64 tests, and the bench cases it generates (`tests/cases/`).
- RTL of both levels. The bench passes all 11 runs on RTL and on both levels' netlists from three random starts and
  all ones, with coverage of 99.9% of lines and 99.1% of branches at the top (100% and 100% in the partition), and
  catches 29 of 30 mutants at the top and 26 of 30 at the partition. Ten random starts and all ones on the
  synthesized and final netlists of both levels pass too (`runs/reset-random-start.rst`).
- A full 2,048-pass search of 16,384 delays, with detections at delays above 8,192 and in the last pass and a pass
  count written above the limit, takes 2,097,901 cycles (`make full-search`, `runs/full-search.rst`).
- `acq_part` and `acq_top` from RTL to GDS with SIGNOFF PASS in both modes at every corner, DRC (main and extra
  decks) and LVS clean without waivers.
- Skew over every `clk_core` register and SRAM clock pin of the hierarchy: 0.369 ns at the slow corner and
  0.135 ns at the fast one, since the SRAM clocks arrive inside their registers' window
  (`runs/top-28-skew-and-trunks.rst`).
- Clock trunks at both levels on Metal4 and Metal5 at double width and double spacing, beyond 254 and 826 pin
  access stubs within the plan's bounds (`scripts/own_clock_trunks.py`, `runs/top-30-trunk-eco.rst`).
- Hand-off views of both levels (`make handoff`, `doc/handoff.rst`) and the integration notes
  (`doc/integration.rst`), with the pass-through pin order generated from the final DEF (`doc/pin_order.rst`).
- CI: model, benches, mutants and coverage of both levels, the flow of both levels through placement with its
  checks, equivalence of the placed partition with its RTL, early sign-off of both levels, and the floorplan check.

### Open
- `FFT_POINTS`: the RTL implements 16 points only, which is nearest the planned sizes; 8 is neither built nor
  synthesized.
- The equivalence check holds `scan_en` and `test_mode` at 0, so shift paths and the test-mode reset bypass are not
  proved; 308 of the top's 13,103 compare points of sign-off's RTL check rest on random simulation; the full search
  runs on the RTL only.
- The timing repairs after the clock tree may remove or shrink pass-through repeaters (13 removed and 47 downsized
  of 188); holding them with `dont_touch` (trial top-31) led the router to taper 5 um of a trunk that the ECO
  could not mend, so it was not taken. The worst data transition is 0.658 ns against 0.9 ns.
- The trunk ECO mends tapers and dives that have room beside them; where data wires crowd a trunk it leaves the
  wire as routed, and the trunk check then fails. It has mended every piece of this layout only.
- The SPEF has one RC corner, as the kit has one extraction rule set. Partition hold slack is +0.050 ns at the fast
  corner.

## Targets and results

| Target | Limit | `acq_part` | `acq_top` | Source |
|---|---|---|---|---|
| Clock `clk_core` | 8.333 ns (120 MHz) | 8.333 ns | 8.333 ns | SDC, sign-off sdc |
| Setup slack, slow corner with OCV, aging and uncertainty | >= 0 | +0.431 ns | +0.525 ns | sign-off slack |
| Hold slack, worst corner | >= 0 | +0.050 ns | +0.086 ns | sign-off slack |
| Maximum transition, data | 0.9 ns | met | met | sign-off electrical |
| Clock-pin slew, typical | 150 ps | 113 ps | 139 ps | sign-off clocks |
| Insertion delay | 3.0 ns partition, 5.1 ns hierarchy | 1.32 ns mean; at most 1.53 ns in the hierarchy | 2.14 ns mean at the top's own registers; at most 2.41 ns through the hierarchy | sign-off clocks; `own_flat_timing` |
| Clock skew | 0.6 ns | 0.18 ns | 0.29 ns at the top's own registers; 0.369 ns over the hierarchy | sign-off clocks; `own_flat_timing` |
| Static IR drop per rail | 1.0% a level, 2% in sum | 0.032% | 0.059% | sign-off ir; `own_floorplan_figures` |
| Starting utilization | 52% | 52.4% (56.8% final) | 84.8% final, macros included | floorplan check, sign-off |
| Outline | 1,267,300 and 7,274,200 um2 | 1,235.04 x 1,026.06 um | 3,429.6 x 2,121.0 um | sign-off goals |
| Channels between partitions | 30 um | | 29.4 um | `own_floorplan_figures` |
| DRC and LVS | clean, no waiver | clean | clean, extra decks included | sign-off drc, lvs |
| Cells | 13,000 and 15,000 planned (limits 26,000 and 30,000) | 12,121 synthesized | 19,584 synthesized, own logic | sign-off size |
| Whole design | about 67,000 cells, 15 SRAMs | | 64,705 logic cells, 15 SRAMs | sign-off levels |
| 128-delay search | about 16,400; goal 17,400 | | 17,133 cycles | bench workload |
| 16,384-delay search | about 2.1 million cycles | | 2,097,901 cycles | `make full-search` |
| Power, workload at the typical corner | | 7.10 mW | 41.3 mW | sign-off power |
| Scan chains | 4 a level, at most 1,200 flops | 4 of 442 to 445 | 4 of 981, and 16 partition chains | `own_scan_shift` |
| Clock trunks | Metal4 and Metal5, double width and spacing | met (254 pin access stubs; 874 segments keep the spacing) | met (826 pin access stubs; 2,929 segments keep the spacing) | `own_clock_trunks` |

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The plan: structure, clocks, timing budget, clock tree, floorplan, power grid, scan |
| [doc/interface.rst](doc/interface.rst) | The specification: ports, packets, registers, arithmetic, reports, resets |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases, fixes and the tests that cover them |
| [doc/constraints.rst](doc/constraints.rst) | Constraints by mode, clock and interface; the derates; partition port budgets |
| [doc/layout.rst](doc/layout.rst) | The layout flow, stage by stage |
| [doc/handoff.rst](doc/handoff.rst) | The hand-off views that `make handoff` builds |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the chip: outline, pins, supply, clocks, resets, budgets, scan |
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
    make signoff           # both levels, the sign-off command on each and every own check
    make handoff RUN=NAME  # the hand-off views of the signed-off layouts, with a manifest
    make full-search       # the full 2,048-pass search in the simulator (about 3 minutes)
    bash scripts/ci.sh     # the test command that CI runs

To rebuild release 1.1, check out commit 67e46e5 into a new folder, make `build/` a link to an empty folder
under `/var/cache`, and run `make signoff` and then `make handoff RUN=top-32` (the hand-off as released was built
at commit 7db6728, whose LEF leaves the margin free on TopMetal2). `make signoff` took 88 minutes on 8 threads,
52 of them the top's sign-off with the extra design rules. `make signoff` fails while any sign-off run or own check
fails; at release 1.1 all pass. `build/` is never committed, and `.ci/run` makes its own.
Stages are redone when the content of their inputs changes.
