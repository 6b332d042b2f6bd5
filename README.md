# Epsomite-ACQ

Epsomite-ACQ is the burst acquisition engine of a LEO positioning receiver, built on IHP SG13G2 for 120 MHz over a
15-year, 125 C automotive mission profile. It captures a 2-bit snapshot of the received band, correlates it against
a two-block pilot preamble over a grid of delay, Doppler and Doppler-rate hypotheses, and reports each burst that it
finds with its interpolated delay and Doppler and its 48-bit ID word. The design is one top level, `acq_top`, with
four instances of the hardened partition `acq_part`, 15 SRAMs in all.

![Routed top level](doc/images/acq_top_layout.png)

**Release 2.3** repairs the front end's handling of a stream reset and lays both levels out from RTL again. A
`rst_fe_n` reset that `clk_core` sees after the word that freezes the ring (a search request's word 3 when the window
is already held, or the sample word that completes word W) no longer empties the held window, and the stream FIFO's
read side changes only at `clk_core` edges (doc/interface.rst, sections Clocks and resets and Start rule). Release
2.2's per-search cut count is now in the RTL, where release 2.2 took it into release 2.1's top as a metal-only ECO.
The partition's layout is byte for byte release 2.1's. The top is a new layout with release 1.1's outline, pins,
pass-through pin order, macro placement and power grid. Its ports, registers and views keep their names.

Release 2.3's commit is 809d805 (tag `release-2.3`). The commits after it add unit bench tests and change documents
and records, none of which the build reads. `make signoff` on a clean checkout of 809d805 (8 threads, 8 sign-off
jobs) exited 0 after 2,252 s (`runs/release-2.3.rst`):

- `acq_part`: **SIGNOFF PASS**, 29 checks (part-28).
- `acq_top`: **SIGNOFF PASS**, 31 checks (top-60), DRC with the extra decks and LVS clean.
- Own checks: **every one passes**, so **release 2.3 is signed off**. `signoff/pending` is empty.
  `make handoff RUN=top-60` builds 37 files, and every view check passes.

The figures below come from that run unless a row names another source.

### Closed
- The front end's stream reset: a reset seen after a freezing word no longer restarts capture, and the stream FIFO's
  read side takes only the core reset asynchronously and is flushed at `clk_core` edges. Three unit bench tests
  (reset first seen in exact cycles around word 3 and around the word that completes word W, and a sweep of
  `rst_fe_n` over a cycle) fail on the front end before the repair and pass after it (tb/README.rst, section Stream
  resets at the freeze point).
- Release 2.2's per-search cut count in the RTL, model, cases and bench, which equal the locked bench.
- Flat timing across the hierarchy passes at +0.187 ns: the routed top's setup repair reads the port budgets again
  on the routed clock arrivals and aims 0.45 ns above zero, after top-57 missed by 0.022 ns on `rpt_ready`.
- The flow's routed timing against sign-off's: the final report reads vias at a tenth of the LEF's resistance, and
  the routed ECO step's extraction with the LEF's values agrees with sign-off to 1%
  (`runs/parasitics-flow-vs-signoff.rst`).
- Specification, plan, review table and integration notes (`doc/`), bit-accurate reference model (`model/`) with
  101 tests, and the bench cases it generates (`tests/cases/`).
- RTL of both levels with the search stop (doc/interface.rst, section Stopping a search) and the stated outcome of
  the out-of-range pointer and address states (sections Reports and Snapshot ring), as in release 2.0
  (`runs/release-2.0.rst`).
- The bench's runs pass on the RTL and on both levels' synthesized and final netlists in sign-off: 12 at the top,
  and 12 in the partition's list, where the partition run drives a fifth partition at its own ports with the
  widest segment sums, a test-mode reset in mid-search and a sum at the first edge after its release. Sign-off's
  mutants: 27 of 30 in the partition and 29 of 30 at the top; the six survivors are listed with
  the stimulus that was tried (tb/README.rst, Known survivors). 30 targeted mutants of the stop logic: 28 caught,
  2 argued equivalent.
- `acq_part` and `acq_top` from RTL to GDS with SIGNOFF PASS in both modes at every corner, DRC (main and extra
  decks) and LVS clean without waivers, from a clean checkout.
- Clock trunks on Metal4 and Metal5 at double width and spacing at both levels, beyond the pin stubs
  (`own_clock_trunks`, 10 of 10). The cause of release 2.0's miss and of its extra insertion, the top's tree level
  by level against release 1.1's, and the six trials are in `runs/top-49-clock-tree.rst`.
- Spare cells: 34 groups (612 cells) in the partition and 66 (1,188 cells) at the top, the farthest standard cell
  137.9 and 134.4 um from its group against 150 um, with a spare cell map of each level in the hand-off
  (`make spare-maps`, doc/layout.rst, section Spare cells and metal-only ECOs).
- The partition's core reset is a tree of 24 buffers, every one of its 137 sinks five buffers deep
  (`scripts/own_reset_tree.py`); every scan chain of both levels ends on a flip-flop with reset, and the four-state
  reset check holds `scan_out` known after reset.
- Drop-in: outline, pins, macro placement, power grid and pass-through pin order equal release 1.1's at both levels
  (`make drop-in`, 9 items).
- Hand-off views of both levels with the spare cell maps (`make handoff RUN=top-60`: 37 files, every view check
  passes; doc/handoff.rst) and the integration notes, measured again on release 2.3 with the changes that the chip
  sees (doc/integration.rst), with the pass-through pin order generated from the final DEF (doc/pin_order.rst).
- CI: model, the unit benches of the top, the search and the partition, benches, mutants and coverage of both
  levels, the flow of both levels through placement with its checks, equivalence of the placed partition with its
  RTL, early sign-off of both levels, the floorplan check, and the tests of the chain, reset tree, spare map,
  drop-in and GDS XOR scripts. `.ci/run` on a clean clone of commit d759f1f with an empty `HOME` passed its 14
  steps in 940 s.

### Open
- The routed top's setup margin of 0.45 ns was found from one path, because the flow picks a port budget's reference
  register over both corners at once and sign-off at one. The top's setup slack is +0.269 ns against release 2.1's
  +0.507 ns, and the flat skew 0.504 ns against 0.6 ns.
- The front end's repair rests on reasoning where simulation cannot reach: the write pointer's asynchronous jump to 0
  after a stream reset crosses into synchronizers that only the core reset clears, and a word that the jump lets out
  reaches the parser only in a cycle where it is discarded. A stream reset shorter than a few `clk_core` cycles can
  hold `fe_ready` low for one more `clk_fe` cycle. The unit bench tests read internal nets and run on the RTL only.
- Release 2.2's ECO (`eco/`, `flow/cut_count_eco.tcl`, `signoff/acq_top_eco.toml`) stays in the tree as its record
  and runs only at b65d8d7.
- Six of sign-off's mutants survive: partition 12, 17 and 26 and top 22, 93 and 103. Partition 17 (bit 31 of a grid
  word, which no legal input sets), partition 26 and top 103 change no output in any mode. Partition 12 and top 22
  load gated registers half a cycle early with the same values; the partition's and the top's unit benches see them
  at the falling edge (in CI, and each fails with its mutant applied by hand), but sign-off's bench may not look
  inside the design. Top 93 is partition 11's fault at the top,
  whose ports show no partition's state (tb/README.rst, Known survivors).
- The partitions' delay chain is a fixed list of three cells, chosen by the trials of `runs/top-49-clock-tree.rst`;
  a change of either level's tree wants it judged again by the flat timing check. The flat skew, 0.504 ns, runs
  from a top snapshot SRAM's register clock to a partition's grid SRAM clock.
- The flow's final report step and `flow/report.tcl` still extract with the platform's 2-ohm vias, so
  `6_final.spef` and the flow's own figures read long nets' resistance about 5.5 times under sign-off's; the
  routed ECO step extracts with the LEF's values (`runs/parasitics-flow-vs-signoff.rst`).
- The stop run's measured fill is 6 cycles where a probe found 7; its margins absorb it.
- `FFT_POINTS`: the RTL implements 16 points only, which is nearest the planned sizes; 8 is neither built nor
  synthesized.
- The equivalence check holds `scan_en` and `test_mode` at 0, so shift paths and the test-mode reset bypass are not
  proved; the full search runs on the RTL only.
- The reset tree's trunk buffers were sized against the router's own crosstalk estimate, which neither sign-off nor
  an own check reads. A chain end can move a flip-flop a long way back in its chain (up to 71 flip-flops in the
  partition).
- The SPEF has one RC corner, as the kit has one extraction rule set. Partition hold slack is +0.038 ns at the fast
  corner.

## Targets and results

Release 2.3: the clean run's partition (part-28) and top (top-60), unless a cell names another source. The last
column gives release 2.1's top (top-55), whose layout release 2.2's ECO kept; the partition's figures equal release
2.1's, since its layout is the same.

| Target | Limit | `acq_part` | `acq_top` | Release 2.1's top | Source |
|---|---|---|---|---|---|
| Clock `clk_core` | 8.333 ns (120 MHz) | 8.333 ns | 8.333 ns | same | SDC, sign-off sdc |
| Setup slack, slow corner with OCV, aging and uncertainty | >= 0 | +0.374 ns | +0.269 ns; +0.187 ns flat over the hierarchy | +0.507 ns | sign-off slack; `own_flat_timing` |
| Hold slack, worst corner | >= 0 | +0.038 ns | +0.071 ns | +0.082 ns | sign-off slack |
| Maximum transition, data | 0.9 ns | met | met | met | sign-off electrical |
| Clock-pin slew, typical | 150 ps | 108 ps | 130 ps | 119 ps | sign-off clocks |
| Insertion delay | 3.0 ns partition, 5.1 ns hierarchy | 1.47 ns mean | 2.47 ns mean at the top's registers; at most 2.987 ns through the hierarchy and 1.986 ns in a partition | 2.60 ns mean; 3.052 and 2.034 ns | sign-off clocks; `own_flat_timing` |
| Clock skew | 0.6 ns | 0.164 ns | 0.249 ns at the top's registers; 0.504 ns over the hierarchy | 0.275 ns; 0.477 ns | sign-off clocks; `own_flat_timing` |
| Static IR drop per rail | 1.0% a level, 2% in sum | 0.037% | 0.050%; 0.073% in sum | 0.057% | sign-off ir; `own_floorplan_figures` |
| Starting utilization | 52% | 52.4% (57.3% final) | 85.2% final, macros included | 85.1% final | floorplan check, sign-off |
| Outline | 1,267,300 and 7,274,200 um2 | 1,235.04 x 1,026.06 um | 3,429.6 x 2,121.0 um | same | sign-off goals; `make drop-in` |
| Pins, pin order, macros, power grid | as release 1.1 | equal | equal | equal | `make drop-in` |
| Channels between partitions | 30 um | | 29.4 um | 29.4 um | `own_floorplan_figures` |
| DRC and LVS | clean, no waiver | clean, extra decks included | clean, extra decks included | clean | sign-off drc, lvs |
| Cells | 13,000 and 15,000 planned (limits 26,000 and 30,000) | 12,121 synthesized | 19,799 synthesized, own logic; 29,104 placed | 19,657; 28,400 | sign-off size |
| Spare cells | a group within about 150 um of every cell | 34 groups, 612 cells, 137.9 um at most | 66 groups, 1,188 cells, 134.4 um at most | 126.8 um | `make spare-maps` |
| 128-delay search | about 16,400; goal 17,400 | | 17,133 cycles | 17,133 | bench workload |
| 16,384-delay search | about 2.1 million cycles | | 2,097,901 cycles | 2,097,901 | `make full-search`, `own_full_search` |
| Power, workload at the typical corner | | 7.37 mW | 43.5 mW | 43.3 mW | sign-off power |
| Scan chains | 4 a level, at most 1,200 flops | 4 of 452 to 453 | 4 of 998 to 1,000, and 16 partition chains | 996 to 1,001 | `own_scan_chains`, `own_scan_shift` |
| Clock trunks | Metal4 and Metal5, double width and spacing | met | met | met | `own_clock_trunks` |
| Bench, mutants, coverage | | 12 runs pass; mutants 27 of 30 and 20 of 20; 100% lines and branches | 12 runs pass; mutants 29 of 30 and 18 of 20; 99.8% lines, 98.9% branches | 12 runs; 29 of 30 | sign-off bench, mutants, coverage |

The 128-delay search takes 17,133 cycles, within the goal of 17,400 but above the requirements' estimate of about
16,400; the plan's section on pass and search time gives the parts of that time.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The plan: structure, clocks, timing budget, clock tree, core reset, floorplan, power grid, scan, spare cells |
| [doc/interface.rst](doc/interface.rst) | The specification: ports, packets, registers, arithmetic, reports, resets |
| [doc/design_review.rst](doc/design_review.rst) | The review's failing cases, fixes and the tests that cover them |
| [doc/constraints.rst](doc/constraints.rst) | Constraints by mode, clock and interface; the derates; partition port budgets |
| [doc/layout.rst](doc/layout.rst) | The layout flow, stage by stage, and how a metal-only ECO takes a spare |
| [doc/handoff.rst](doc/handoff.rst) | The hand-off views that `make handoff` builds |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the chip: outline, pins, supply, clocks, resets, budgets, scan |
| [doc/checks.rst](doc/checks.rst) | The project's own checks beside the sign-off command |
| [tb/README.rst](tb/README.rst) | The testbench's runs and the unit benches |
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
    make signoff           # both levels, the sign-off command on each, and every own check
    make own-checks        # the own checks alone, on the layouts as built
    make drop-in           # the drop-in check against release 1.1's tables
    make spare-maps        # the spare cell maps of both levels
    make handoff RUN=NAME  # the hand-off views, with a manifest
    make full-search       # the full 2,048-pass search in the simulator (about 3 minutes)
    bash scripts/ci.sh     # the test command that CI runs

Make `build/` a link to an empty folder under `/var/cache` first; `build/` is never committed, and `.ci/run` makes
its own. Stages are redone when the content of their inputs changes. On a clean checkout with 8 threads the builds
take about 10 minutes, the partition's sign-off 8 and the top's 19, and the own checks that follow the top's
sign-off about 4, while the rest run beside it; `make signoff` took 38 minutes for release 2.3. It fails while any sign-off run or own check
fails.

Earlier releases stay rebuildable from their commits. Check out the commit into a new folder, link its `build/` to
an empty folder, and run:

    git checkout 67e46e5 && make signoff && make handoff RUN=top-32   # release 1.1 (tag release-1.1)
    git checkout 4659e3a && make signoff && make handoff RUN=eco-03   # release 1.2, the search stop ECO (tag release-1.2)
    git checkout 3e1831f && make signoff && make handoff RUN=top-45   # release 2.0, the respin (tag release-2.0)
    git checkout 56a6ac5 && make signoff && make handoff RUN=top-55   # release 2.1 (tag release-2.1)
    git checkout b65d8d7 && make signoff && make handoff RUN=eco2-28  # release 2.2, the cut-count ECO (tag release-2.2)
    git checkout b65d8d7 && make signoff && make handoff TOP_VARIANT=base RUN=top-56  # release 2.1's top views from 2.2
    git checkout 809d805 && make signoff && make handoff RUN=top-60   # release 2.3 (tag release-2.3)

Release 1.2's top was not signed off (SIGNOFF OPEN). Its open item had two causes: an out-of-range read in the RTL
(`top_report` read `entry[read_pointer]` from 15 entries with a 4-bit pointer, an X at 15 that release 1.1's
synthesis, kept by the ECO, and the patched RTL's resynthesis resolved differently, `rpt_data[28]`), and points
left undecided when release 1.1's gates are compared with another synthesis (five `u_search.u_filter` registers).
Release 2.0 removes the read at its source and synthesizes the stop with the rest (`runs/release-1.2.rst`). Release
2.0 was not signed off either: its own trunk check failed at the top on 13.8 um of trunk wire at single width, which
release 2.1 removes at its cause (`runs/top-49-clock-tree.rst`); its `make signoff` exits 2.
