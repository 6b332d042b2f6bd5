# Epsomite-ACQ

Epsomite-ACQ is the burst acquisition engine of a LEO positioning receiver, built on IHP SG13G2 for 120 MHz over a
15-year, 125 C automotive mission profile. It captures a 2-bit snapshot of the received band, correlates it against
a two-block pilot preamble over a grid of delay, Doppler and Doppler-rate hypotheses, and reports each burst that it
finds with its interpolated delay and Doppler and its 48-bit ID word. The design is one top level, `acq_top`, with
four instances of the hardened partition `acq_part`, 15 SRAMs in all.

![Routed top level](doc/images/acq_top_layout.png)

**Release 2.2** takes one change into release 2.1's routed top as a metal-only ECO on its spare cells: the done
word's bits 7:0 now count the cut packets of their own search (doc/interface.rst, section Reports), where release
2.1 counted them from reset. Every cell, fill included, keeps its master, place and orientation; 19 spares in three
groups take the change, and the masks Metal2 to Metal5 and Via1 to Via4 change (Metal1, the TopMetal layers and the
base layers do not). `rtl/` stays release 2.1's, so `make` still builds release 2.1 byte for byte; the ECO's RTL,
bench and model changes are `eco/*.patch`, applied to a copy. The figures below come from `make signoff` on a clean
checkout of the release commit (runs part-26, top-56 and eco2-28, `runs/release-2.2.rst`), unless a row names
another source.

Release 2.2's commit is b65d8d7 (tag `release-2.2`); the commits after it change documents and records only.
`make signoff` on a clean checkout of b65d8d7 (8 threads, 8 sign-off jobs) exited 0 after 4,753 s:

- `acq_part`: **SIGNOFF PASS**, 29 checks (part-26).
- Release 2.1's `acq_top`, rebuilt byte for byte: **SIGNOFF PASS**, 31 checks (top-56).
- The ECO's top, `signoff/acq_top_eco.toml`: **SIGNOFF PASS**, 32 checks (eco2-28), frozen (11 of 11: base layers,
  placement, clock tree, pins, pin order, outline, ports, TopMetal layers) and goals (0 cells added, removed, moved
  or resized; 423 of at most 500 nets routed again) included; DRC with the extra decks and LVS clean; equivalence
  proves all 3,929 registers against the patched RTL's synthesis.
- Own checks: **every one passes** on release 2.1's top and on the ECO's top, so **release 2.2 is signed off**.
  `signoff/pending` is empty. `make handoff RUN=eco2-28` builds the ECO top's views (37 files, every view check
  passes).
- Spares used: 19, in groups g4_2 (inv, nand2, nor2, a21oi, buf_2: the cut), g5_4 and g6_4 (two mux2, inverters,
  NORs, nand2, a21oi and a22oi: the count bits). Masks changed: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3,
  Via4 (`scripts/gds_xor.py`); Metal1, TopMetal1, TopMetal2, their vias and the base layers show no difference.
- Timing against release 2.1: setup +0.5069 ns (2.1: +0.5069), hold +0.0819 ns (2.1: +0.0818); the changed nets'
  worst slew 0.745 ns against 0.9 ns.

Release 2.1 (commit 56a6ac5, tag `release-2.1`) is signed off: SIGNOFF PASS at both levels and every own check, runs
part-25 and top-55 (`runs/release-2.1.rst`).

### Closed
- Release 2.2's metal-only ECO: `flow/cut_count_eco.tcl` on a copy of release 2.1's routed top (`make eco`), its
  sign-off configuration `signoff/acq_top_eco.toml` with a `[frozen]` table from release 2.1's final DEF (base
  layers, placement, clock tree, pins, pin order, outline, ports and the TopMetal layers) and goals of no cell added,
  removed, moved or resized, and the trials that shaped it (`runs/eco2-cut-count.rst`). Equivalence proves every
  register of the ECO's final netlist against the patched RTL's synthesis.
- The layer XOR of the ECO's GDS against release 2.1's (`scripts/gds_xor.py`, tested in CI) names the masks that
  changed and fails on any base layer.
- The ECO's bench: a cut-count run (two searches in a row, saturation, both resets in mid-traffic with an access in
  the first cycle after each, and sweeps of a header and of `rst_fe_n` across the done word's cycle), passing on the
  patched RTL and on the ECO's netlists; CI runs it on the patched copy.
- The flow's routed timing against sign-off's: the final report reads vias at a tenth of the LEF's resistance, and
  the ECO's extraction with the LEF's values agrees with sign-off to 1% (`runs/parasitics-flow-vs-signoff.rst`).
- Specification, plan, review table and integration notes (`doc/`), bit-accurate reference model (`model/`) with
  101 tests, and the bench cases it generates (`tests/cases/`).
- RTL of both levels with the search stop (doc/interface.rst, section Stopping a search) and the stated outcome of
  the out-of-range pointer and address states (sections Reports and Snapshot ring), as in release 2.0
  (`runs/release-2.0.rst`).
- The bench's runs pass on the RTL and on both levels' synthesized and final netlists in sign-off: 12 at the top,
  and 12 in the partition's list, where the partition run drives a fifth partition at its own ports with the
  widest segment sums, a test-mode reset in mid-search and a sum at the first edge after its release. Sign-off's
  mutants: 27 of 30 in the partition (26 in release 2.0) and 29 of 30 at the top; the six survivors are listed with
  the stimulus that was tried (tb/README.rst, Known survivors). 30 targeted mutants of the stop logic: 28 caught,
  2 argued equivalent.
- `acq_part` and `acq_top` from RTL to GDS with SIGNOFF PASS in both modes at every corner, DRC (main and extra
  decks) and LVS clean without waivers, from a clean checkout.
- Clock trunks on Metal4 and Metal5 at double width and spacing at both levels, beyond the pin stubs
  (`own_clock_trunks`, 10 of 10). The cause of release 2.0's miss and of its extra insertion, the top's tree level
  by level against release 1.1's, and the six trials are in `runs/top-49-clock-tree.rst`.
- Spare cells: 34 groups (612 cells) in the partition and 66 (1,188 cells) at the top, the farthest standard cell
  137.9 and 126.8 um from its group against 150 um, with a spare cell map of each level in the hand-off
  (`make spare-maps`, doc/layout.rst, section Spare cells and metal-only ECOs).
- The partition's core reset is a tree of 24 buffers, every one of its 137 sinks five buffers deep
  (`scripts/own_reset_tree.py`); every scan chain of both levels ends on a flip-flop with reset, and the four-state
  reset check holds `scan_out` known after reset.
- Drop-in: outline, pins, macro placement, power grid and pass-through pin order equal release 1.1's at both levels
  (`make drop-in`, 9 items).
- Hand-off views of both levels with the spare cell maps (`make handoff RUN=top-55`: 37 files, every view check
  passes; doc/handoff.rst) and the integration notes, measured again on release 2.1 with the changes that the chip
  sees (doc/integration.rst), with the pass-through pin order generated from the final DEF (doc/pin_order.rst).
- CI: model, the unit benches of the top, the search and the partition, benches, mutants and coverage of both
  levels, the flow of both levels through placement with its checks, equivalence of the placed partition with its
  RTL, early sign-off of both levels, the floorplan check, and the tests of the chain, reset tree, spare map and
  drop-in checks, the GDS XOR's tests, and the release 2.2 copy (patched model, unit benches and sign-off's design and
  bench checks). `.ci/run` on a clean clone of commit b65d8d7 with an empty `HOME` and six sign-off jobs passed its 18
  steps in 622 s.

### Open
- Release 2.2's ECO: the ceiling of 500 nets routed again is derived from the trials, not from a rule; eight masks
  change, Metal4, Metal5, Via3 and Via4 among them, because the router moved free neighbours that had wire there
  (holding every upper-layer wire did not route); the bench's sweeps across the done word's cycle use a search
  stopped while it waits; the `+long_cuts` variant for top mutant 93 runs by hand, not in CI; `doc/checks.rst` still
  gives release 2.1's own-check results (release 2.2's are in `runs/release-2.2.rst`).
- Six of sign-off's mutants survive: partition 12, 17 and 26 and top 21, 93 and 103. Partition 17 (bit 31 of a grid
  word, which no legal input sets), partition 26 and top 103 change no output in any mode. Partition 12 and top 21
  load gated registers half a cycle early with the same values; the partition's and the top's unit benches see them
  at the falling edge (in CI, and each fails with its mutant applied by hand), but sign-off's bench may not look
  inside the design. Top 93 is partition 11's fault at the top,
  whose ports show no partition's state (tb/README.rst, Known survivors).
- The partitions' delay chain is a fixed list of three cells, chosen by the trials of `runs/top-49-clock-tree.rst`;
  a change of either level's tree wants it judged again by the flat timing check. The flat skew, 0.477 ns, now runs
  from a top snapshot SRAM's clock to a partition's grid SRAM clock.
- The flow's final report step and `flow/report.tcl` still extract with the platform's 2-ohm vias, so
  `6_final.spef` and the run table's figures read long nets' resistance about 5.5 times under sign-off's; the
  routed ECO and the release 2.2 ECO extract with the LEF's values (`runs/parasitics-flow-vs-signoff.rst`).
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

Release 2.1: the clean run's partition (part-25) and top (top-55), unless a cell names another source. Release 2.0's
figures are those of runs part-23 and top-45; the partition's layout is the same. Release 2.2 (runs part-26, top-56,
eco2-28) rebuilds these layouts byte for byte; its ECO top's figures beside release 2.1's are in
`runs/release-2.2.rst` (setup +0.5069 ns, hold +0.0819 ns, worst slew 0.745 ns, flat skew 0.476 ns, insertion
3.053 ns, IR 0.058%, power 43.3 mW, mutants 29 of 30 and 18 of 20, coverage 99.78% and 98.86%, 17,133 search
cycles, 2,097,901 full-search cycles).

| Target | Limit | `acq_part` | `acq_top` | Release 2.0 (part, top) | Source |
|---|---|---|---|---|---|
| Clock `clk_core` | 8.333 ns (120 MHz) | 8.333 ns | 8.333 ns | same | SDC, sign-off sdc |
| Setup slack, slow corner with OCV, aging and uncertainty | >= 0 | +0.374 ns | +0.507 ns | +0.374 ns, +0.325 ns | sign-off slack |
| Hold slack, worst corner | >= 0 | +0.038 ns | +0.082 ns | +0.038 ns, +0.081 ns | sign-off slack |
| Maximum transition, data | 0.9 ns | met | met | met | sign-off electrical |
| Clock-pin slew, typical | 150 ps | 108 ps | 119 ps | 108 ps, 130 ps | sign-off clocks |
| Insertion delay | 3.0 ns partition, 5.1 ns hierarchy | 1.47 ns mean | 2.60 ns mean at the top's registers; at most 3.052 ns through the hierarchy and 2.034 ns in a partition | 1.47 ns, 3.03 ns mean; 3.387 and 1.723 ns | sign-off clocks; `own_flat_timing` |
| Clock skew | 0.6 ns | 0.164 ns | 0.275 ns at the top's registers; 0.477 ns over the hierarchy | 0.164 ns, 0.408 ns; 0.437 ns over the hierarchy | sign-off clocks; `own_flat_timing` |
| Static IR drop per rail | 1.0% a level, 2% in sum | 0.037% | 0.057% | 0.037%, 0.083% | sign-off ir; `own_floorplan_figures` |
| Starting utilization | 52% | 52.4% (57.3% final) | 85.1% final, macros included | 57.3%, 85.1% final | floorplan check, sign-off |
| Outline | 1,267,300 and 7,274,200 um2 | 1,235.04 x 1,026.06 um | 3,429.6 x 2,121.0 um | same | sign-off goals; `make drop-in` |
| Pins, pin order, macros, power grid | as release 1.1 | equal | equal | equal | `make drop-in` |
| Channels between partitions | 30 um | | 29.4 um | 29.4 um | `own_floorplan_figures` |
| DRC and LVS | clean, no waiver | clean, extra decks included | clean, extra decks included | clean | sign-off drc, lvs |
| Cells | 13,000 and 15,000 planned (limits 26,000 and 30,000) | 12,121 synthesized | 19,657 synthesized, own logic; 28,400 placed | 12,121, 19,657 | sign-off size |
| Spare cells | a group within about 150 um of every cell | 34 groups, 612 cells, 137.9 um at most | 66 groups, 1,188 cells, 126.8 um at most | 137.9 um, 149.1 um | `make spare-maps` |
| 128-delay search | about 16,400; goal 17,400 | | 17,133 cycles | 17,133 | bench workload |
| 16,384-delay search | about 2.1 million cycles | | 2,097,901 cycles | 2,097,901 | `make full-search`, `own_full_search` |
| Power, workload at the typical corner | | 7.37 mW | 43.3 mW | 7.37 mW, 43.3 mW | sign-off power |
| Scan chains | 4 a level, at most 1,200 flops | 4 of 452 to 453 | 4 of 996 to 1,001, and 16 partition chains | 452 to 453; 989 to 1,001 | `own_scan_chains`, `own_scan_shift` |
| Clock trunks | Metal4 and Metal5, double width and spacing | met | met | met; 13.8 um off the rule | `own_clock_trunks` |
| Bench, mutants, coverage | | 12 runs pass; mutants 27 of 30 and 20 of 20; 100% lines and branches | 12 runs pass; mutants 29 of 30 and 18 of 20; 99.8% lines, 98.9% branches | 11 runs, 26 of 30; 12 runs, 29 of 30 | sign-off bench, mutants, coverage |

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
take about 5 minutes, the partition's sign-off 18 and the top's 45, and the own checks about 40, most of them the
stop logic mutants; `make signoff` took 109 minutes for release 2.1. It fails while any sign-off run or own check
fails.

Earlier releases stay rebuildable from their commits. Check out the commit into a new folder, link its `build/` to
an empty folder, and run:

    git checkout 67e46e5 && make signoff && make handoff RUN=top-32   # release 1.1 (tag release-1.1)
    git checkout 4659e3a && make signoff && make handoff RUN=eco-03   # release 1.2, the search stop ECO (tag release-1.2)
    git checkout 3e1831f && make signoff && make handoff RUN=top-45   # release 2.0, the respin (tag release-2.0)
    git checkout 56a6ac5 && make signoff && make handoff RUN=top-55   # release 2.1 (tag release-2.1)
    git checkout b65d8d7 && make signoff && make handoff RUN=eco2-28  # release 2.2, the cut-count ECO (tag release-2.2)
    git checkout b65d8d7 && make signoff && make handoff TOP_VARIANT=base RUN=top-56  # release 2.1's top views from 2.2

Release 1.2's top was not signed off (SIGNOFF OPEN). Its open item had two causes: an out-of-range read in the RTL
(`top_report` read `entry[read_pointer]` from 15 entries with a 4-bit pointer, an X at 15 that release 1.1's
synthesis, kept by the ECO, and the patched RTL's resynthesis resolved differently, `rpt_data[28]`), and points
left undecided when release 1.1's gates are compared with another synthesis (five `u_search.u_filter` registers).
Release 2.0 removes the read at its source and synthesizes the stop with the rest (`runs/release-1.2.rst`). Release
2.0 was not signed off either: its own trunk check failed at the top on 13.8 um of trunk wire at single width, which
release 2.1 removes at its cause (`runs/top-49-clock-tree.rst`); its `make signoff` exits 2.
