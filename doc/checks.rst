Own checks
==========

The sign-off command judges most of the requirements, but not scan shift and chain membership, the state of the
outputs after reset, timing across the hierarchy, the clock trunks, the floorplan figures or the time of a full
search. Short scripts in ``scripts/`` cover them, and others hold the layout to release 1.1's pins, the core reset
to its tree and the search stop to targeted mutants. Each prints its progress, one ``PASS`` or ``FAIL`` line for
every item and a closing line ``N passed, M failed``, and exits with 1 when an item fails or when an input, a tool
or a report section is missing. Their output goes to ``build/checks/``. ``make own-checks`` runs every one on the
final layouts. ``make signoff`` runs those that read no sign-off report beside the top's sign-off, and the rest after
it.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Command
   * - ``own_scan_shift.py``
     - every scan chain of both levels shifts a pattern intact, at its traced length
     - ``python3 scripts/own_scan_shift.py``
   * - ``own_scan_chains.py``
     - every flip-flop of both levels lies on exactly one scan chain, no chain holds more than 1,200, and every
       chain ends on a flip-flop whose reset is driven by logic
     - ``python3 scripts/own_scan_chains.py``
   * - ``own_reset_x.py``
     - no control output or ``scan_out`` bit of the top or the partition is unknown after reset, and no output once
       reset has acted, on the RTL and, with ``--netlist``, on the final netlists
     - ``python3 scripts/own_reset_x.py``
   * - ``own_flat_timing.py``
     - setup and hold across the hierarchy in both modes at the slow and fast corners, insertion delay and skew
     - ``python3 scripts/own_flat_timing.py``
   * - ``own_clock_trunks.py``
     - clock wire length by layer and width, trunks on Metal4 and Metal5 at double width and spacing
     - ``python3 scripts/own_clock_trunks.py``
   * - ``own_floorplan_figures.py``
     - utilization, channels between partitions, static drop per level and of both levels
     - ``python3 scripts/own_floorplan_figures.py``
   * - ``own_full_search.py``
     - the bench's ``full_search`` run: every report word of two 2,048-pass searches equals the model's, and the
       search time is about 2.1 million cycles
     - ``make full-search``
   * - ``own_integration_figures.py``
     - the figures that the integration notes mark as measured here (insertion, skew, port slack, the hold between
       the clocks in scan shift, chain lengths, wires in the margin), each session held to sign-off's figures; it
       prints each figure with its place in the notes instead of PASS lines, and exits with 1 on a mismatch
     - ``python3 scripts/own_integration_figures.py``
   * - ``own_stop_mutants.py``
     - 30 mutants of the search stop's logic, each caught by the bench's stop run or the search unit bench, or
       listed as equivalent with its reason
     - ``python3 scripts/own_stop_mutants.py``
   * - ``own_reset_tree.py``
     - the partition's core reset is the tree that ``flow/reset_tree.tcl`` built, with at most 8 loads a net and
       every sink at one depth, and its recovery, removal, slew and insertion in both modes at both corners
     - ``python3 scripts/own_reset_tree.py``
   * - ``own_drop_in.py``
     - both levels' outline, pins, macro placement and power grid equal release 1.1's tables in
       ``tests/cases/drop_in``, and the built pin order equals ``doc/pin_order.rst``
     - ``make drop-in``
   * - ``spare_map.py``
     - both levels hold spare cell groups, and every standard cell lies within 150 um of a group's centre; it writes
       the spare cell maps of the hand-off
     - ``make spare-maps``

The layout checks read the final layout that ``signoff/acq_part.toml`` and ``signoff/acq_top.toml`` name under
``[files]``, and they fail if it holds no routed wires. ``--top-config`` takes another top configuration, and the
checks that simulate take other bench parts with ``--bench-dir`` and another design description with
``--top-design`` or ``--design``. With ``--stage place`` they read the placed DEFs in
``build/flow/LEVEL/3_place.def`` instead. ``--part-def`` and ``--top-def`` take another DEF of either level.
Every script needs ``openroad``, ``sta``, ``yosys`` or ``verilator`` on the path, as the machine provides them.
The full search takes its simulator command from ``tools/tools.mk``, so you run it through make, which exports
that command.

Scan shift
----------

The script writes each level's netlist from its DEF with OpenROAD and traces every chain back from ``scan_out``
through buffers, inverters, the lockup latch and, at the top, the partitions' chains to ``scan_in``. It then
builds a bench in Verilator on the netlists, with cell models that Yosys writes from the kit's typical Liberty,
empty memory models and a clock gate model of its own (``tb/scan/sg13g2_slgcp_1.v``), since Liberty gives none
for that cell. The partition runs alone with its four chains. The top runs with the partitions' netlist, so all
twenty chains are shifted, sixteen of them through the partitions. Both clocks come from one 25 MHz source,
``scan_en`` and ``test_mode`` are 1 and the resets are released.

From a random start state, the bench flushes zeros, sends a single 1 and counts the cycles until it leaves each
chain, and then shifts 4,800 random bits and compares every output bit with the input one chain length earlier.
The script requires that every chain is traced from its own ``scan_in``, holds at most 1,200 flip-flops and an even
number of inverters, that every scan flip-flop lies on exactly one chain, that the top's chain 0 holds the only
lockup latch and every partition chain is used once, and that the measured length equals the traced one with
every pattern bit intact.

On release 2.3's layouts (runs part-28 and top-60) it passed all 126 items: the top's chains of 998, 999, 999 and
1,000 flip-flops and the partition's of 453, 453, 453 and 452, sixteen of them through the partitions, shifted
4,800 bits each with none wrong.

Scan chains
-----------

``own_scan_chains.py`` reads each level's final DEF and the kit's Liberty, and traces every chain from
``scan_in[i]`` through scan inputs, buffers, inverters, the listed lockup latch and, at the top, the partitions'
chains to ``scan_out[i]``. It fails on a flip-flop or listed latch on no chain or on two, a chain of more than
1,200 flip-flops (the requirements' limit), a partition chain left out, and a scan enable that ``scan_en`` does not
drive.

It also judges the end of every chain, because ``scan_out[i]`` is the output of chain i's last flip-flop in
functional operation. That flip-flop must have an asynchronous pin (the clear or preset of its Liberty, ``RESET_B``
on the kit's scan flip-flops) whose net is driven by logic. A net is constant when its driver is a tie cell or a
gate whose inputs are all constant, and open when nothing drives it; either fails the chain. At the top, a chain
that ends in a partition takes the partition's verdict on that chain, and the partition's ``rst_core_n`` pin must
be driven by logic too.

Its tests (``tests/test_scan_chains.py``, run by CI) use two small DEFs in ``tests/cases``, whose chains end on
flip-flops reset through a buffer from ``rst_core_n``. A plain flop on no chain, a scan flop swapped for a plain
one, chains of 1,200 and 1,201, a broken chain, a partition chain passed by and a scan enable tied low each fail
it. So do a chain that ends on a flip-flop with its reset tied high, a reset buffer fed from the tie cell, an open
reset pin, a partition chain that ends on a tied reset and a partition whose ``rst_core_n`` is tied. On a copy of
the DEF of release 1.2's search stop ECO with the ``stop`` register made a plain flop it failed with that register
on no chain.

A build of commit 6da006c itself failed the check on 22 items: all 4 partition chains and
top chains 0 and 1 end on flip-flops whose reset is tied, and so the top's chains 4 to 19 fail with the
partitions'. A build of commit 6da006c plus the change passed all 77 items, with these chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Last flip-flop
     - Moved to the end past
   * - top 0
     - 983
     - ``u_front.u_ring_writer.write_addr[5]``
     - 2 flip-flops
   * - top 1
     - 983
     - ``u_front.u_halfband.g_component[1].odd2[3]``
     - none
   * - top 2
     - 983
     - ``u_front.u_config.id_seed[1]``
     - none
   * - top 3
     - 980
     - ``u_passthrough.stage1_data[93]``
     - 1 flip-flop
   * - partition 0 (top 4, 8, 12, 16)
     - 445
     - ``cand_data[2]``
     - 32 flip-flops
   * - partition 1 (top 5, 9, 13, 17)
     - 445
     - ``u_pass_control.point[7]``
     - 263 flip-flops
   * - partition 2 (top 6, 10, 14, 18)
     - 445
     - ``u_pass_control.drain[1]``
     - 115 flip-flops
   * - partition 3 (top 7, 11, 15, 19)
     - 442
     - ``u_reset_sync.stage2``
     - 7 flip-flops

The last column comes from the stitch's log and the ``end`` lines of ``scan_chains.txt`` in the level's results
folder. The stitch moves the nearest unit that ends on such a flip-flop, searching back from the chain's end
among the units on the last unit's clock, so that a synchronizer pair, the ``clk_fe`` head of chain 0 and its one
lockup latch stay as they were, and it stops with an error when a chain holds none.

Reset
-----

``tb/reset/top_reset_tb.sv`` and ``tb/reset/part_reset_tb.sv`` run on the RTL that the design descriptions list,
with the kit's cell and memory models, in four states in the simulator (``tools/four_state.sh``). Registers start
unknown. Data inputs stay unknown while their valid is low, as do the rate settings of the partition, the scan
inputs and ``rpt_ready`` while no report is offered; clocks, resets, valids, ``scan_en``, ``test_mode`` and
``cfg_part_id`` are driven.

The top bench asserts both resets between clock edges, releases ``rst_fe_n`` and then ``rst_core_n``, and later
pulses each reset alone. From 1 ns after the first assertion, ``fe_ready``, ``rpt_valid``, ``pt_out_valid`` and the
four partitions' ``cand_valid`` must be known, and low while the reset behind them is asserted. From eight
``clk_fe`` cycles into that reset, every output of the top and every partition output must be known. Outputs are
sampled in the middle of every cycle of both clocks. The partition bench does the same with ``cand_valid`` and
its own outputs, and a second reset while running. Each bench also counts the output bits that are unknown before
the first reset, and fails if there are none, because the run would then prove nothing. ``--source DIR`` takes the
RTL from another copy of the project.

Both benches hold ``scan_en`` and ``test_mode`` at 0, so ``scan_out`` shows each chain's last flip-flop in
functional operation, and ``scan_in`` stays unknown. From 1 ns after the first assertion, as for the control
outputs, every ``scan_out`` bit must be 0 or 1 in every sample, and each bench prints which bits were ever unknown;
the check fails on any, and on a missing line. The RTL ties ``scan_out`` low, so the RTL run checks only that tie:
every bit must stay 0, and the bench prints the samples in which it did not. A copy of the RTL with the top's
``scan_out[3:0]`` tied to 5 failed that item, and one with two bits tied to X failed the known item.

``--netlist`` runs the same benches on the netlists of both levels' final layouts, with ``RESET_NETLIST`` defined,
which drops the tie check. There each bit is known after reset only when its chain ends on a flip-flop with a
reset, which the stitch provides and the chain check verifies. A build of commit 6da006c itself failed the check,
with 14 of the top's 20 bits (0, 1, 4 to 6, 8 to 10, 12 to 14 and 16 to 18) unknown in all 1,106 samples from the
first assertion on, and all 4 of the partition's in all 738; the layouts of releases 1.1 and 1.2 had 13 of the top's
bits unknown. A build of commit 6da006c plus the change passed all 8 items, with no ``scan_out`` bit unknown in
1,108 samples of the top and 740 of the partition, and no violation. A netlist with the input of the ``pt_out_valid`` buffer left open failed the check with 2,253 violations.

Flat timing
-----------

The script times both levels in one OpenSTA session for each mode (``func``, ``shift``) and corner (slow, fast):
the partition's netlist and the top's are linked, the top's parasitics are read, and the partition's under each of
``u_part_nw``, ``u_part_ne``, ``u_part_sw`` and ``u_part_se`` with ``read_spef -path``. The constraints are the
top's SDC of each mode, with its derates and limits, and the memories are timed by the kit's Liberty. It takes the
sign-off command's netlist and parasitics of both corners when that command's finished report judged the same
DEF, and otherwise extracts the routed layout with OpenROAD and the platform's rules, which give one corner for
both. Placed layouts get parasitics estimated from the placement and ideal clocks for slack.

Slack is judged at zero for setup and hold in every mode and corner, and every loaded driver must carry
parasitics. Insertion and skew come from the late arrival of the clock at every ``clk_core`` register and memory
clock pin, with the clock propagated through the tree as built. Insertion from the ``clk_core`` port must be at
most 5.1 ns. Inside a partition it is counted from the output of the top's cell that drives the partition's clock
pin, so the wire across the boundary counts as the partition's own, and must be at most 3.0 ns. Skew over all
those pins of the whole hierarchy must be at most 0.6 ns.

Clock trunks
------------

The script reads each level's routed DEF in OpenROAD's Python (``scripts/own_clock_wires.py``) and walks every
clock tree from its port. A net that reaches a register or memory clock pin is a leaf net. A net that reaches only
buffers, inverters, clock gates or a partition's clock pin lies above the leaf buffers and is a trunk net. Antenna
diodes count as neither. The report ``build/checks/trunks/LEVEL_clock_wires.tsv`` gives the wire length of every
clock net by layer and width, and ``LEVEL_summary.txt`` sums it by role, layer and width.

Every trunk net must be routed and carry a rule of twice the width and twice the spacing on Metal4 and Metal5.
Every trunk segment must lie on Metal4 or Metal5 at 0.4 um, twice the layers' width, with two exceptions that the
plan bounds. A stub at a pin (within 2.0 um of the pin's shapes and at most 3.0 um long) may lie on a lower layer
or at the default width, since a trunk reaches a cell's pin only that way. A joint of the default width on Metal4
or Metal5 no longer than a via's landing pad (0.29 um) lies within the via and the wide wire that it joins, so it
adds no narrow wire. ``LEVEL_stubs.tsv`` lists every stub and joint by net, pin, layer, width and length, and any
other segment off the rule fails the check.

The spacing is measured too, since the rule's spacing is twice the LEF's and neither the router's check nor
sign-off's routing check holds a wire to it. ``scripts/own_trunk_spacing.py`` reads each routed DEF in OpenROAD's
Python, gathers every shape on Metal4 and Metal5 (signal and supply wires, vias, cell and block pins, and
obstructions), and gives for every trunk segment at the rule's width the gap to the nearest shape of another net
or cell. A segment nearer than the rule's 0.42 um fails the check, unless it lies within 2.0 um of its own net's
pins, where it is listed in ``LEVEL_spacing.tsv`` like a stub.

Each PASS or FAIL line gives the counts and lengths that it judged, also when nothing is off the rule, and a
spacing check that measured no segment fails. On release 2.3's final layouts (runs part-28 and top-60) the top's
lines read:

.. code-block:: text

   PASS acq_top trunk layers and width: 0 of 3614 trunk segments (62625.5 um) lie off Metal4 and Metal5 at double
   width; allowed: 786 pin access stubs, 365.3 um on 274 nets, longest 2.52 um; 3 joints at vias, 0.39 um
   PASS acq_top trunk spacing: 0 of 2825 trunk segments stand nearer than the rule's spacing to another net or
   cell, besides 0 within 2.0 um of their pins

``tests/test_clock_trunks.py`` holds these lines on small wire tables, clean and with a segment off the rule, a net
without the rule and a spacing fault.

Floorplan figures
-----------------

Utilization is the sign-off report's ``utilisation_pct`` when that report judged the same DEF, and otherwise
cells, taps and macros over the core, without fill or decap cells. It is reported with its source and judged only
for being placed and under 100%, because the starting utilization is judged by ``scripts/check_floorplan.py``.
Channels are the gaps between the two partitions of each column and must be at most 30 um; the gaps across the
spine are printed. The static drop of each rail (``VDD``, ``VSS``) comes from the sign-off report's ``ir`` check
when that report judged the same DEF and the check ran, and otherwise from the flow's own drop analysis in its
final report, when that analysed the same DEF. Each level must stay within 1.0% of the supply and the sum of both
levels within 2% on each rail. The script names the source of every figure.

Full search
-----------

The requirements give about 2.1 million cycles for a search of 16,384 delays (2,048 passes), which the sign-off
bench cannot afford. The script builds the top-level bench in the simulator, four-state, on the RTL that
``design.json`` lists, with the kit's cell and memory models, and runs ``+test=full_search`` on the case of the
same name in ``tests/cases``, with ``clk_core`` at the period of ``design.json``. The bench compares every
report word with the model's. The script requires that the bench ends with ``BENCH PASS`` and no ``BENCH FAIL``,
that the simulator exits 0, that all 27 expected words were received, and that the bench printed
``FIGURE full_search_cycles N``. N must lie within 5% of 2,100,000, the script's reading of "about", and must not
exceed 2,047 passes of 1,024 cycles plus 2,040 cycles. The 2,040 cycles are what the specification's goal of
17,400 cycles for 16 passes leaves beyond 15 passes, so one cycle more in every pass fails. The script prints the
figure again as its last ``FIGURE`` line and keeps the log in ``build/checks/full_search/``. ``--cases DIR`` runs
the case of another folder, and ``make full-search FULL_SEARCH_ARGS=...`` passes such options.

On release 2.3 (the RTL of commit 809d805) it measured 2,097,901 cycles for each of the two searches, 1,773 cycles
more than 2,047 passes of 1,024, and the run took 58 s.

Stop logic mutants
------------------

Sign-off's mutant draw puts few of its 50 mutants into the search stop's logic. ``own_stop_mutants.py`` applies 30
fixed mutants of the stop's lines (conditions stuck, operands inverted, a compare moved by one, a register's reset,
hold or clear dropped) to its own copy of the sources, one at a time, and runs the bench's stop run and the search
unit bench (``tb/unit/search_top_tb.sv``, which stops in exact cycles) in Verilator on each. The
unmutated copy must pass both, a substitution must match its line exactly once, and a build error or time-out
fails the script. A mutant that survives must be listed as equivalent with its reason.

Results of release 2.3
----------------------

``make signoff`` ran every script on a clean checkout of commit 809d805, release 2.3 (runs part-28 and top-60), on
the final layouts and with the sign-off command's parasitics. The scripts that read no sign-off report ran beside
the top's sign-off and the rest after it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan chains
     - pass, 77 items: every flip-flop of both levels on one chain, each chain ending on a flip-flop whose reset is
       driven by logic; the top's chains of 998, 999, 999 and 1,000 flip-flops, the partition's of 453, 453, 453 and
       452
   * - Reset tree
     - pass; the partition's layout is release 2.0's, whose figures are given below
   * - Scan shift
     - pass, 126 items: all 20 chains shifted 4,800 bits intact at their traced lengths
   * - Flat timing
     - pass, 40 items: setup +0.187 ns and hold +0.325 ns at the slow corner, hold +0.094 ns at the fast one;
       insertion at most 2.987 ns through the hierarchy and 1.986 ns in a partition (from the delay chain's last
       buffer in the spine); skew 0.504 ns at the slow corner and 0.235 ns at the fast one
   * - Clock trunks
     - pass, 10 items: no trunk wire off Metal4 and Metal5 or narrower than the rule beyond the stubs at either
       level; 786 stubs (365.3 um) at the top and 244 (150.1 um) in the partition; 0 of 2,825 and 0 of 908 segments
       at the rule's width nearer than its spacing
   * - Floorplan figures
     - pass, 11 items: utilization 57.3% and 85.2%, channels 29.4 um, drop 0.018% + 0.050% (VDD) and 0.036% +
       0.037% (VSS)
   * - Reset
     - pass, 10 items on the RTL and 8 on the final netlists, no ``scan_out`` bit unknown after reset
   * - Full search
     - pass, 4 items: 27 report words, 2,097,901 cycles
   * - Stop logic mutants
     - pass, 31 items: the unmutated copy passes both benches; 28 of 30 mutants caught, 2 listed as equivalent
       (the reset values of ``stop`` and ``stop_pending``); 1,506 s with 4 jobs
   * - Integration figures
     - exit 0 in 45 s: the figures that the integration notes give, each port session within 1 ps of sign-off's
       worst slack and the mean insertion within 2 ps of sign-off's
   * - Drop-in
     - pass, 9 items: outline, pins, macros and grid of both levels equal release 1.1's tables, and the built pin
       order equals ``doc/pin_order.rst``
   * - Spare cell maps
     - pass at both levels: 34 groups and 612 spares in the partition, 137.9 um at most from a group; 66 groups and
       1,188 spares at the top, 134.4 um at most

Results of release 2.0
----------------------

``make signoff`` ran every script after the sign-off command on a clean checkout of commit 3e1831f, release 2.0
(runs part-23 and top-45), on the final layouts and with the sign-off command's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan chains
     - pass, 77 items: every flip-flop of both levels on one chain, each chain ending on a flip-flop whose reset is
       driven by logic; the top's chains of 995, 989, 995 and 1,001 flip-flops, the partition's of 453, 453, 453 and
       452
   * - Reset tree
     - pass, 14 items: 24 buffers as built, 137 sinks five buffers deep, at most 8 loads a net; recovery +5.913 and
       +7.191 ns, removal +1.336 and +0.527 ns at the slow and fast corners, worst slew 0.286 ns
   * - Scan shift
     - pass, 126 items: all 20 chains shifted 4,800 bits intact at their traced lengths
   * - Flat timing
     - pass, 40 items: setup +0.325 ns and hold +0.112 ns at the slow corner (shift), hold +0.077 ns at the fast
       one; insertion at most 3.387 ns through the hierarchy and 1.723 ns in a partition; skew 0.437 ns at the slow
       corner and 0.177 ns at the fast one
   * - Clock trunks
     - **fail**, 9 of 10 items: at the top 13.8 um of trunk on Metal4 and Metal5 at single width in 6 segments of
       ``clknet_3_0_0_clk_core`` and ``clknet_5_0_0_clk_core`` (``signoff/pending``); the partition and the rest
       of the top pass, and no segment at the rule's width comes nearer than its spacing
   * - Floorplan figures
     - pass, 11 items: utilization 57.3% and 85.1%, channels 29.4 um, drop 0.018% + 0.083% (VDD) and 0.036% +
       0.053% (VSS)
   * - Reset
     - pass, 10 items on the RTL and 8 on the final netlists, no ``scan_out`` bit unknown after reset
   * - Full search
     - pass, 4 items: 27 report words, 2,097,901 cycles
   * - Stop logic mutants
     - pass, 31 items: the unmutated copy passes both benches; 28 of 30 mutants caught, 2 listed as equivalent
       (the reset values of ``stop`` and ``stop_pending``); 1,422 s with 4 jobs
   * - Integration figures
     - exit 0 in 123 s: the figures that the integration notes give, each port session within 1 ps of sign-off's
       worst slack and the mean insertion within 2 ps of sign-off's
   * - Drop-in
     - pass, 9 items: outline, pins, macros and grid of both levels equal release 1.1's tables, and the built pin
       order equals ``doc/pin_order.rst``
   * - Spare cell maps
     - pass at both levels: 34 groups and 612 spares in the partition, 137.9 um at most from a group; 51 groups and
       918 spares at the top, 149.1 um at most

The three trials that followed (``runs/respin-2.0-builds.rst``) ran the trunk check, and the last also the other
checks of the top's layout, in the developers' build; they are not the release.

First results
-------------

The scripts were run at commit ``562fa26`` on the placed layouts of runs part-05 (``build/flow/acq_part/3_place.def``)
and top-04 (``build/flow/acq_top/3_place.def``), and on the first routed layouts of both levels, which are not yet in
``runs/runs.csv``: the partition's ``6_final.def`` of 17:39 and the top's of 17:20, in the flow's results folders.
The reset check ran on the RTL of that commit. The top's sign-off configuration still named its placed DEF, so
the routed top was given with ``--top-def``.

.. list-table::
   :header-rows: 1

   * - Check
     - Placed layouts
     - Routed layouts
   * - Scan shift
     - pass, 126 items: partition chains of 427, 427, 427 and 426 flip-flops; top chains 0 to 3 of 981 each, with
       the lockup latch in chain 0; every chain shifted 4,800 bits intact
     - pass, 126 items, same lengths
   * - Reset
     - pass: partition 740 samples, top 1,108 samples, no violation; 33 of 37 and 262 of 283 output bits unknown
       before reset
     - (RTL)
   * - Flat timing
     - fail: hold and the clock items, since no tree is built
     - fail: hold, see below
   * - Clock trunks
     - fail: no trunk net, since no tree is built
     - fail: trunk wires off Metal4 and Metal5 at both levels, see below
   * - Floorplan figures
     - fail: no drop analysis of a placed layout; utilization 55.4% and 84.4%, channels 29.4 um
     - pass, 11 items

Flat timing on the routed layouts, with parasitics extracted by OpenROAD at one corner (the sign-off report of
neither level was available for these DEFs):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Insertion
     - Skew
   * - func, slow
     - 0.121 ns
     - 0
     - -0.440 ns
     - -11.128 ns
     - 2.447 ns
     - 0.582 ns
   * - func, fast
     - 2.603 ns
     - 0
     - -0.209 ns
     - -5.986 ns
     - 1.133 ns
     - 0.287 ns
   * - shift, slow
     - 18.622 ns
     - 0
     - -0.722 ns
     - -19.796 ns
     - 2.447 ns
     - 0.582 ns
   * - shift, fast
     - 18.831 ns
     - 0
     - -0.345 ns
     - -10.398 ns
     - 1.133 ns
     - 0.287 ns

The functional hold misses lie on the grid memories' ``B_ADDR`` inside every partition, against the memory's
1.35 ns hold time at the slow corner. The shift misses lie on the clk_fe to clk_core paths into the FIFO's pointer
synchronizers, which the shift mode times because both clocks come from one source there. Insertion inside each
partition was at most 1.40 ns. An earlier routed partition (17:01), timed with the sign-off command's parasitics,
met functional hold (+0.079 ns) but had 0.780 ns of skew at the slow corner.

Clock trunks on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk nets
     - Off Metal4 and Metal5
     - Single width on Metal4 and Metal5
     - Without the trunk rule
   * - acq_part
     - 70
     - 192.7 um on Metal2 and Metal3 and 433.0 um on TopMetal1, on 30 nets
     - 407.8 um, the ``clk_core`` port net
     - none
   * - acq_top
     - 316
     - 1,801.9 um on Metal2 and Metal3, on 126 nets
     - 131.3 um
     - the two nets into the partitions' clock pins

Floorplan figures on the routed layouts, with the drop from the flow's own analysis (the partition's sign-off
report had no ``ir`` figure, and the top had none):

.. list-table::
   :header-rows: 1

   * - Figure
     - acq_part
     - acq_top
     - Both
   * - Utilization
     - 56.5%
     - 84.8% (partitions counted as macros)
     -
   * - Channels
     -
     - 29.4 um and 29.4 um
     -
   * - VDD drop
     - 0.19%
     - 0.43%
     - 0.62%
   * - VSS drop
     - 0.24%
     - 0.45%
     - 0.69%

Failures on bad inputs
----------------------

Each script was run once on an input with a fault put in by hand, and failed.

.. list-table::
   :header-rows: 1

   * - Script
     - Fault
     - Result
   * - Scan shift
     - the partition's power clock gate has its ``SCE`` on a tie-low cell instead of ``scan_en``
     - the trace passes; the simulation fails partition chains 0 and 3 and eight top chains (stuck outputs, no
       single 1 seen)
   * - Reset
     - the partition's ``cand_valid`` register loses its reset
     - fail at both levels: ``cand_valid`` unknown from 1 ns after the assertion (64 and 163 violations)
   * - Flat timing
     - the top's ``u_part_ne`` clock pin moved onto the leaf net of a late top register
     - fail: skew 1.920 ns at the slow corner, hold -0.072 ns, one loaded driver without parasitics
   * - Clock trunks
     - the trunk rule taken off the partition's net ``_00194_``
     - fail: 1 of 73 trunk nets without the rule
   * - Clock trunks, spacing
     - a copy of the top's DEF (top-30) with a lifted Metal4 trunk piece moved 0.28 um towards a supply via stack,
       and a wrong-way Metal5 jog widened in place beside another
     - fail: 3 of 2,931 segments nearer than 0.42 um, at 0.295 um from ``VSS`` and 0.290 um from ``VDD``
   * - Clock trunks, stubs and joints
     - the final layouts of top-24, routed before the trunks were held by net in the partition
     - fail at both levels: 1,128.5 um of TopMetal1 and 117.5 um of Metal2 and Metal3 in the partition, 12.7 um
       of narrow Metal4 and Metal5 at the top's Metal3 clock ports
   * - Floorplan figures
     - ``u_part_sw`` moved 10.08 um down in the top
     - fail: channel 39.48 um; the drop is refused, since the flow analysed another DEF
   * - Full search
     - expected word 10 (counted from 0) of a copy of the case changed from ``1FFFE088`` to ``1FFFE080``, the
       upper delay neighbour flag of the last pass cleared
     - fail: ``report word 10 is 1fffe088, expected 1fffe080``, after the whole run

Limits of these checks
----------------------

- The scan bench runs without delays, so it proves connectivity and order, not shift timing, which the sign-off
  command's shift mode covers. Memories are empty models, so the bench cannot see a chain that passes through one.
- The reset benches run the RTL, not a netlist, and leave the listed inputs unknown only while their protocol
  allows it.
- Extracted parasitics from OpenROAD have one corner, so the fast corner then uses the slow wires. Estimated
  parasitics of a placed layout hold no wires, and its clocks are unbuffered, so its insertion and skew figures
  only show that no tree is built.
- In the flat session, the top SDC's bound on ``u_part_*/rst_core_n`` names hierarchical pins, which are no
  endpoints there; the bound from the ``rst_core_n`` port still covers those paths.
- Skew is judged on late arrivals; the spread of early arrivals is printed beside it.
- The trunk check finds trees by cell names (buffers, inverters, clock gates) and registers by their clock pin
  names, since the layout holds no timing views. The bounds of a stub (2.0 um from its pin, 3.0 um long) and of
  a joint (0.29 um) are the plan's, not the specification's. Its spacing measure takes shapes as rectangles and the
  gap between corners as a straight line; it measures only segments drawn at the rule's width, since the narrow
  stubs and joints keep the LEF's spacing by the router's own check.
- The flow's drop analysis counts the top's own cells only, not the partitions' current, with the flow's default
  activity, so its figures are estimates. The sign-off report's ``ir`` figures, which the script takes when the
  report judged the same DEF, were read from finished runs from top-24 on.
- The channel check assumes the planned arrangement of two partitions in each column.
- The full search runs on the RTL only, never on a netlist, and its samples carry no noise. Only the first
  search's time is judged.
