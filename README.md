# Epsomite-ACQ

Epsomite-ACQ is the burst acquisition engine of a LEO positioning receiver, built on IHP SG13G2 for 120 MHz over a
15-year, 125 C automotive mission profile. It captures a 2-bit snapshot of the received band, correlates it against
a two-block pilot preamble over a grid of delay, Doppler and Doppler-rate hypotheses, and reports each burst that it
finds with its interpolated delay and Doppler and its 48-bit ID word. The design is one top level, `acq_top`, with
four instances of the hardened partition `acq_part`, 15 SRAMs in all.

![Routed top level](doc/images/acq_top_layout.png)

The search stop ECO's cells in that layout: [doc/images/acq_top_eco_cells.png](doc/images/acq_top_eco_cells.png).

**Release 1.2 is commit 4659e3a** (tag `release-1.2`). It adds a stop command, `COMMAND` bit 1 (STOP), made as
a functional ECO on the routed top of release 1.1: 72 cells added, none moved or removed, 343 nets rerouted
(`runs/eco-03-search-stop.rst`, Layout section Search stop ECO). Software can now end a search after the pass whose
pulse comes next, or end a waiting one at once, and the done word says so (type 0xE). The partition is unchanged.
The figures below come from the sign-off runs of the partition (part-19), the ECO's top (eco-03) and the
release top rebuilt (top-34) unless a row names another (`runs/release-1.2.rst`). They were made one at a time in
a build folder that began empty, on the databases that the release commit builds: a clean clone's
`make part top eco` gives the same DEFs byte for byte, and that clone's sign-off of the partition and of the
ECO gave the same verdicts and figures. A clean clone's whole `make signoff` was not run.

- `acq_part`: **SIGNOFF PASS**, 29 checks (part-19), on the same layout as release 1.1.
- `acq_top`, release 1.2 (the ECO, `signoff/acq_top_eco.toml`): **SIGNOFF OPEN**, so not signed off. Every check
  passes but one item of the equivalence check, which stands in `signoff/pending` as a row of the tool: the
  ECO's `rpt_data[28]` differs from the patched RTL's resynthesis only in a state that the RTL never reaches
  (`read_pointer` at 15 of a 15-entry FIFO, where the RTL reads an entry that does not exist, an X that the two
  syntheses resolve differently). The sign-off's rtl check proves the ECO equal to the patched RTL, and the own
  check `scripts/own_eco_equiv.py` proves the two netlists' cones of that register equal wherever `read_pointer`
  is not 15, and that it never reaches 15; it also proves equal the five registers that the check leaves
  undecided.
- `acq_top`, release 1.1 rebuilt (`signoff/acq_top.toml`): **SIGNOFF PASS**, 31 checks (top-34). `make top` still builds release
  1.1's top, byte for byte the DEF and netlist that commit 67e46e5 builds.
- Own checks: every one passes on the ECO's layout (`make own-checks-eco`: scan chains, scan shift through all 20
  chains, flat timing with skew 0.378 ns against 0.6 ns, clock trunks, floorplan figures, the four-state reset on
  the RTL and the final netlists, the full search on the patched RTL, the equivalence stand-in, 30 mutants of the
  stop logic and the integration figures) and on release 1.1's layouts (`make own-checks-release`).

The RTL, bench, model and cases of release 1.1 stay as released: the ECO's changes to them are patches under
`eco/`, which `make eco-sources` applies to a copy in `build/eco/src`. `make handoff` takes the top's views from the
ECO. Release 1.1 (commit 67e46e5, runs part-17 and top-32, `runs/release-1.1.rst`) gave SIGNOFF PASS at both
levels; release 1.0 (commit 0c2daf2, runs part-16 and top-29) had the same layouts but for three clock trunk nets
of the top (`runs/top-30-trunk-eco.rst`).

### Closed
- Specification, plan, review table and integration notes (`doc/`), bit-accurate reference model (`model/`) with
  64 tests (101 with the ECO's patch), and the bench cases it generates (`tests/cases/`).
- RTL of both levels (release 1.1). The bench passes all 11 runs on RTL and on both levels' netlists from three random starts and
  all ones, with coverage of 99.9% of lines and 99.1% of branches at the top (100% and 100% in the partition), and
  catches 29 of 30 mutants at the top and 26 of 30 at the partition. Ten random starts and all ones on the
  synthesized and final netlists of both levels pass too (`runs/reset-random-start.rst`).
- A full 2,048-pass search of 16,384 delays, with detections at delays above 8,192 and in the last pass and a pass
  count written above the limit, takes 2,097,901 cycles (`make full-search`, `runs/full-search.rst`).
- `acq_part` and release 1.1's `acq_top` from RTL to GDS with SIGNOFF PASS in both modes at every corner, DRC
  (main and extra decks) and LVS clean without waivers; the ECO's top passes every check but the one open item.
- Skew over every `clk_core` register and SRAM clock pin of the hierarchy: 0.369 ns at the slow corner and
  0.135 ns at the fast one in release 1.1, 0.378 ns and 0.134 ns in the ECO's top, since the SRAM clocks arrive inside their registers' window
  (`runs/top-28-skew-and-trunks.rst`).
- Clock trunks at both levels on Metal4 and Metal5 at double width and double spacing, beyond 254 and 826 pin
  access stubs (830 in the ECO's top) within the plan's bounds (`scripts/own_clock_trunks.py`, `runs/top-30-trunk-eco.rst`).
- Hand-off views of both levels (`make handoff`, `doc/handoff.rst`) and the integration notes
  (`doc/integration.rst`), with the pass-through pin order generated from the final DEF (`doc/pin_order.rst`).
- CI: model, benches, mutants and coverage of both levels, the flow of both levels through placement with its
  checks, equivalence of the placed partition with its RTL, early sign-off of both levels, and the floorplan check;
  for the ECO, its patched model's tests and cases and its bench, mutants and coverage; the tests of the scan chain
  and cone checks. `.ci/run` on a clean clone with an empty `HOME` passed its 15 steps in 1,265 s (commit
  d699d37, with a sign-off run on the machine).
- Search stop (release 1.2): `COMMAND` bit 1 in the specification (`doc/interface.rst`, section Stopping a
  search), the model with a test of every row of its table, the bench's stop run of eleven scenarios (stops while
  waiting, before and after a pass's pulse, in the last pass, during the despread, at the natural end, with
  P = 1 and 2,048, with the report FIFO full, with settings written during the search, 0x3 and all ones, each
  reset alone and a stop in the first cycle after it, and a new search after a stop), passing on the patched RTL
  and on the synthesized and final netlists. The ECO as a scripted stage on the routed top with every release
  cell locked, its five new registers scan flip-flops on the top's chains, and its own sign-off configuration with
  the release under `[frozen]` (placement, pins, pin order, outline, ports) and goals on cells added (72 of 120),
  moved (0), removed (0) and nets rerouted (343 of 400). The review's rows S1 to S5 name their tests
  (`doc/design_review.rst`). 30 targeted mutants of the new logic: 28 caught, 2 argued equivalent.

### Open
- The ECO's top is SIGNOFF OPEN: sign-off's equivalence check cannot prove `rpt_data[28]` against the patched RTL's
  resynthesis (a difference only at the unreachable `read_pointer` value 15, an X of the RTL), and leaves five
  registers of `u_search.u_filter` undecided; the rtl check and `scripts/own_eco_equiv.py` stand in
  (`signoff/pending`, a row of the tool).
- The search unit bench's exact-cycle stops, which alone catch three of the targeted mutants, run only in
  `make own-checks`, not in CI or sign-off's bench. The stop run's measured fill is 6 cycles where a probe found 7;
  its margins absorb it. The ECO's new registers lengthen chains 0 and 1 to 982 and 985, where the plan foresaw one
  chain.
- The four-state reset check on netlists leaves `scan_out` out of the outputs that must be known after reset: 13 of
  the top's 20 chains end on a flip-flop without reset, so those bits are unknown until shifted.
- `FFT_POINTS`: the RTL implements 16 points only, which is nearest the planned sizes; 8 is neither built nor
  synthesized.
- The equivalence check holds `scan_en` and `test_mode` at 0, so shift paths and the test-mode reset bypass are not
  proved; 308 of the top's 13,103 compare points of sign-off's RTL check rest on random simulation (269 of 13,118
  in the ECO's); the full search runs on the RTL only.
- The timing repairs after the clock tree may remove or shrink pass-through repeaters (13 removed and 47 downsized
  of 188); holding them with `dont_touch` (trial top-31) led the router to taper 5 um of a trunk that the ECO
  could not mend, so it was not taken. The worst data transition is 0.658 ns against 0.9 ns.
- The trunk ECO mends tapers and dives that have room beside them; where data wires crowd a trunk it leaves the
  wire as routed, and the trunk check then fails. It has mended every piece of this layout only.
- The SPEF has one RC corner, as the kit has one extraction rule set. Partition hold slack is +0.050 ns at the fast
  corner.

## Targets and results

Release 1.2: the partition from run part-19 and the top from the ECO's sign-off, run eco-03, unless a cell names
another source.

| Target | Limit | `acq_part` | `acq_top` (ECO) | Source |
|---|---|---|---|---|
| Clock `clk_core` | 8.333 ns (120 MHz) | 8.333 ns | 8.333 ns | SDC, sign-off sdc |
| Setup slack, slow corner with OCV, aging and uncertainty | >= 0 | +0.431 ns | +0.525 ns | sign-off slack |
| Hold slack, worst corner | >= 0 | +0.050 ns | +0.086 ns | sign-off slack |
| Maximum transition, data | 0.9 ns | met | met | sign-off electrical |
| Clock-pin slew, typical | 150 ps | 113 ps | 139 ps | sign-off clocks |
| Insertion delay | 3.0 ns partition, 5.1 ns hierarchy | 1.32 ns mean; at most 1.53 ns in the hierarchy | 2.14 ns mean at the top's own registers; at most 2.42 ns through the hierarchy | sign-off clocks; `own_flat_timing` |
| Clock skew | 0.6 ns | 0.18 ns | 0.30 ns at the top's own registers; 0.378 ns over the hierarchy | sign-off clocks; `own_flat_timing` |
| Static IR drop per rail | 1.0% a level, 2% in sum | 0.032% | 0.059% | sign-off ir; `own_floorplan_figures` |
| Starting utilization | 52% | 52.4% (56.8% final) | 84.8% final, macros included | floorplan check, sign-off |
| Outline | 1,267,300 and 7,274,200 um2 | 1,235.04 x 1,026.06 um | 3,429.6 x 2,121.0 um | sign-off goals |
| Channels between partitions | 30 um | | 29.4 um | `own_floorplan_figures` |
| DRC and LVS | clean, no waiver | clean | clean, extra decks included | sign-off drc, lvs |
| Cells | 13,000 and 15,000 planned (limits 26,000 and 30,000) | 12,121 synthesized | 19,747 synthesized from the patched RTL, own logic | sign-off size |
| Whole design | about 67,000 cells, 15 SRAMs | | 64,835 logic cells, 15 SRAMs | sign-off levels |
| ECO size | 60 to 120 cells (plan) | | 72 added, 0 moved or removed, 343 nets rerouted | sign-off frozen, goals |
| 128-delay search | about 16,400; goal 17,400 | | 17,133 cycles | bench workload |
| 16,384-delay search | about 2.1 million cycles | | 2,097,901 cycles | `make full-search`, `own_full_search` on the patched RTL |
| Power, workload at the typical corner | | 7.10 mW | 41.4 mW | sign-off power |
| Scan chains | 4 a level, at most 1,200 flops | 4 of 442 to 445 | 4 of 982, 985, 981 and 981, and 16 partition chains | `own_scan_chains`, `own_scan_shift` |
| Clock trunks | Metal4 and Metal5, double width and spacing | met (254 pin access stubs; 874 segments keep the spacing) | met (830 pin access stubs; 2,962 segments keep the spacing) | `own_clock_trunks` |
| Bench, mutants, coverage (top) | | | 16 runs pass; mutants 29 of 30 and 18 of 20; 99.9% lines, 99.2% branches | sign-off bench, mutants, coverage |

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
| [eco/](eco/) | The search stop ECO: patches of the RTL, model, cases and bench, and its new logic as one module |

## Tools

The sign-off command `signoff` (version 1.6d on this machine) is the tool that signs the design off: only its
SIGNOFF PASS counts. Synthesis, place and route, simulation and equivalence checking use the tools listed in
[tools/README.rst](tools/README.rst), which are installed on the build machine with OpenROAD, Yosys, Verilator,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and OpenROAD-flow-scripts (`$FLOW_HOME`).

## Building

    make part              # acq_part from RTL to GDS and its LEF and Liberty views
    make top               # release 1.1's acq_top on the partition's views, to GDS
    make eco               # release 1.2's acq_top: the search stop ECO on the routed top of release 1.1
    make signoff           # all of it, the sign-off command on the partition, the release top and the ECO, and
                           # every own check on the release's layouts and on the ECO's
    make own-checks        # the own checks alone, on the layouts as built
    make handoff RUN=NAME  # the hand-off views, the top's from the ECO, with a manifest
    make full-search       # the full 2,048-pass search in the simulator (about 3 minutes)
    bash scripts/ci.sh     # the test command that CI runs

To rebuild release 1.2, check out its commit into a new folder, make `build/` a link to an empty folder under
`/var/cache`, and run `make signoff` and then `make handoff RUN=eco-03`. The builds take about 6 minutes, the three sign-off runs 17, 46 and 47 minutes, and
the own checks about 50 minutes. `make signoff` fails while
any sign-off run or own check fails; at release 1.2 the ECO's sign-off is OPEN (exit 0) and every other run and
check passes.

Release 1.1 stays rebuildable from this commit: `make top` builds its databases unchanged, `signoff run
signoff/acq_top.toml` signs its top off, and `make handoff RUN=top-32 TOP_VARIANT=base` gives its hand-off views.
Checking out commit 67e46e5 and running `make signoff` there rebuilds it as released.
`build/` is never committed, and `.ci/run` makes its own. Stages are redone when the content of their inputs
changes.
