Layout
======

Both levels go from the synthesized netlist to GDS through the stock OpenROAD flow scripts, with the project's
settings in ``flow/common.mk`` and ``flow/LEVEL/config.mk`` and its hooks in ``flow/``. The partition is laid out
first. Its routed database gives the LEF and Liberty views that the top reads as a macro, and its GDS is merged into
the top's. What the chip needs to place and connect the top is in Epsomite-ACQ integration notes.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Cells placed
     - Cell area
     - Utilization
     - Sign-off
   * - ``acq_part``
     - 1,235.04 x 1,026.06 um
     - 15,157
     - 237,683 um2
     - 56.7%
     - PASS
   * - ``acq_top``
     - 3,429.6 x 2,121.0 um
     - 27,487
     - 474,233 um2
     - 84.9% (cells, SRAMs and partitions over the core)
     - PASS

.. image:: images/acq_part_layout.png
   :alt: Routed partition, SRAM column on the west edge, pins at the north end of the east edge

.. image:: images/acq_top_layout.png
   :alt: Routed top, four partitions around the spine, three upright snapshot SRAMs in the spine's north part

Both pictures are drawn from the final DEF with the supply nets hidden. ``make doc-images`` copies them here from
the build.

Running the flow
----------------

Every step is a make target of its own, run under ``flow/stage.py``, which hashes the step's inputs (the flow's
variables that the step reads, the project files that they name, and the step's own scripts) and skips the step
when nothing changed. Each step saves its database under ``build/flow/LEVEL/orfs/results``, so a change reruns only
the steps from the first one that reads it.

.. list-table::
   :header-rows: 1

   * - Target
     - Steps
     - Project scripts
   * - ``make part-place``, ``make top-place``
     - synthesis, floorplan, power grid, placement
     - see the plan
   * - ``make part-cts``, ``make top-cts``
     - clock tree, constraints read again, clock balance and partition clock delay (top), port buffers, setup and
       hold repair, trunk rule
     - ``post_cts.tcl``, ``clock_root.tcl``, ``balance_clocks.tcl``, ``partition_clock_delay.tcl``,
       ``clock_port_buffer.tcl``, ``fence_buffers.tcl``, ``port_buffers.tcl``, ``trunk_room.tcl``,
       ``clock_trunks.tcl``
   * - ``make part-grt``, ``make top-grt``
     - diodes at the partitions (top), global route, repair on global routes, antenna repair
     - ``global_route.tcl``, ``antennas.tcl``, ``fence_diodes.tcl``, ``acq_top/global_route.tcl``,
       ``acq_top/partition_antennas.tcl``
   * - ``make part-route``, ``make top-route``
     - detailed route, ECO on the routed database (top), fill cells, final report, GDS, DEF, timing report and
       pictures
     - ``eco.tcl``, ``views.py``, ``report.tcl``, ``image.tcl``
   * - ``make part``
     - all of the above, and the partition's LEF and Liberty views
     - ``abstract.py``, ``abstract.tcl``
   * - ``make signoff``
     - both levels to GDS, the pass-through pin order, the sign-off command on the partition and then on the top,
       and every ``scripts/own_*.py`` check
     -
   * - ``make handoff RUN=NAME``
     - both levels to GDS, and the views for chip integration in ``build/handoff`` (see Hand-off views)
     - ``handoff.py``, ``handoff.tcl``, ``abstract.py``, ``scripts/pin_order.py``, ``scripts/check_views.py``

Judge a change at global route before you route it in detail: ``make part-grt`` or ``make top-grt`` stops there,
and the step's log gives the overflow and the timing on global routes. The flow uses 8 threads (``THREADS`` in the
Makefile).

Clock tree
----------

The tree is built with sink clusters of at most 8, since the kit's fanout limit of 8 binds clock nets too, a skew
bound of 0.25 ns in the partition and 0.15 ns at the top, and a slew aim of 0.20 ns at the slow corner, which keeps
the clock pins near 100 ps at the typical corner, under sign-off's 150 ps.

The tree builder hangs the SRAM clock pins on a tree of their own, which reached them 0.15 to 0.23 ns before the
partition's earliest register (run part-12), and across the hierarchy that lead added in full to the skew.
``sram_clock_delay.tcl`` therefore puts an ``sg13g2_buf_4`` in front of each SRAM clock pin that still leads the
earliest register by more than 0.05 ns, one round at a time, so that the SRAMs arrive inside the registers' window
as the plan asks. Each buffer costs the SRAM's read path its delay, which took the partition's setup slack from
0.64 to 0.43 ns. ``clock_port_buffer.tcl`` puts an ``sg13g2_buf_8`` beside the partition's clock pin, so that the
trunk starts at that buffer and the pin's own net is a few micrometres long.

The port budgets count from the registers' mean clock arrival, which exists only once the tree is built, so
``post_cts.tcl`` reads the constraints again after the tree and only then repairs setup and hold. Hold repair keeps
a margin of 0.1 ns, mainly for the SRAM inputs, whose hold times reach 1.4 ns at the slow corner.

``clock_trunks.tcl`` then gives every trunk the rule ``clock_trunk``: twice the width and twice the spacing of
Metal4 and Metal5. It walks each tree from its clock port; a trunk is a clock net whose loads all pass the clock on
(buffers, inverters, clock gates, a partition's clock pin), which is the requirement's "from the root down to the
last level above the leaf buffers". It runs again right before global routing, so that buffers added since the
tree get the rule too. The global router keeps clock nets on Metal4 and Metal5 (``set_routing_layers -clock``), but
only those that reach no register or macro clock pin, and it takes a clock gate's or a partition's clock pin for
such a pin; in the partition one trunk into a clock gate then ran 1,128 um on TopMetal1 (run part-12). Both levels
therefore hold every trunk to Metal4 and Metal5 by net (``CLOCK_TRUNK_LAYERS``), through the router's per-net
layer range (``tools/trunk_layers.tcl``), which leaves out only the ways into pins. The clock ports and the
partition's clock pin are drawn on Metal5 at 0.4 um, so that each trunk leaves its pin on its own layer and width.
At the top the detailed router routes the trunks before the other nets (``detail_route.tcl``). The tree's own
non-default rules are off, so the trunk rule is the only one.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion, slow (sign-off)
     - Skew (sign-off)
     - Clock-pin slew, typical
   * - ``acq_part``
     - 1.47 ns mean
     - 0.164 ns
     - 108 ps
   * - ``acq_top``
     - 2.60 ns mean
     - 0.275 ns
     - 119 ps

At the top the partitions' clock pins are sinks whose own insertion comes from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of their Liberty view, so the tree reaches a partition pin that much earlier than the
top's own registers. Sign-off's skew and insertion figures count only the top's own registers, so
``scripts/own_flat_timing.py`` judges both levels together. The builder taps the partitions from the tree's first
branch and balances the top's registers against a partition's latest register, so the partitions' registers lead
the top's. ``partition_clock_delay.tcl`` puts one chain (``sg13g2_buf_4``, ``sg13g2_buf_4``, ``sg13g2_buf_16``)
in front of the four partition clock pins together, at their centroid in the spine, so that the partitions' window
lies inside the top's. Release 2.0 put three ``sg13g2_buf_4`` in front of each pin instead, and those cells crowded
the trunk's last buffers beside the east partitions' pins, where the router tapered 13.8 um of trunk (top-45).
``clock_root.tcl`` gives the cells from each clock port to its tree's first branch the strongest inverter or buffer:
the builder had sized them for balance alone, and they held every sink 0.43 ns later than release 1.1's
(``runs/top-49-clock-tree.rst``). ``clock_port_buffer.tcl`` puts an ``sg13g2_buf_8`` beside each of the top's
clock pins, as beside the partition's. Every cell with a pin on a trunk net keeps two free sites on each side, and
``trunk_room.tcl`` moves one whose trunk pin lies under a column of supply vias aside by whole sites, once after the
tree and again after the repairs, since the trunk could not drop onto such a pin within the rule's spacing. The
snapshot SRAMs' clocks get the SRAM clock delay at the top too, which waits until each trails the top's earliest
register by 0.05 ns on the tree step's estimate, since the estimate read ``u_snap2``'s clock 0.17 ns later than the
routed layout did (``runs/respin-2.0-builds.rst``). At the top, clk_fe is delayed at its port by buffers
(``balance_clocks.tcl``) until its registers' mean arrival comes within 0.05 ns of clk_core's; scan shift times the
two clocks together. The table above and the flat figures of release 2.0 are in ``runs/release-2.0.rst``.

SRAM pin channels
-----------------

Each SRAM's pin channel is an exclusive fence for the registers that take its read data and the tie cells of its
unused inputs. The placer legalizes every cell that joins no group outside all fences, so a clock buffer, hold
buffer or repair buffer made for an SRAM's own pins would land outside the channel, up to 300 um away.
``fence_buffers.tcl`` moves each buffer, inverter or delay cell whose loads all lie in or beside one channel into
that channel, next to its loads, and makes it a member of the channel's group; it runs after the tree, after each
repair before global routing, and once at global route, which then repairs slew and timing again and moves nothing
more. It moves tie cells too: the repair at global route makes new tie cells for an SRAM's tied pins, which the
legalizer put at the core's edge, 300 um from the pins, and the routed ECO then drove the long wire through a repair
buffer at 1.04 ns of slew against the pin's 0.595 ns (sign-off, ``B_BM[4]`` of ``u_accumulator.g_grid[0]``, on a
build with the spare cells). ``fence_diodes.tcl`` does the same for the diodes of SRAM pins. At the top, whose pin channels run 784 um
along the upright SRAMs, the driver of a moved clock buffer becomes a strength-8 cell (``FENCE_CLOCK_DRIVER``).
Rows keep 5 um from an upright SRAM's sides: with cells and fill 2.1 um away, the p-well between their n-wells and
the SRAM's broke rule NW.b1 (run top-21).

Routed wires read slower than the global routes that the repairs judge, so slew is repaired 35% and capacitance
20% under their limits (``SLEW_MARGIN``, ``CAP_MARGIN``). ``port_buffers.tcl`` puts a buffer behind every input
port that still meets logic after scan stitching.

Routing
-------

``global_route.tcl`` reserves 65% of Metal2, 50% of Metal3 and 15% of the layers above, since pin access crowds
the lower layers. The partition routes on Metal2 to TopMetal1 and the top on Metal2 to TopMetal2. After global
routing, ``antennas.tcl`` repairs antennas with a 30% margin below the allowed ratios, because wires lengthen
between global and detailed routing, and the stock flow repairs again after detailed routing.

The partition's abstract carries no antenna figures, so at the top ``partition_antennas.tcl`` puts an
``sg13g2_antennanp`` diode beside every partition input and beside every gate that a partition output drives,
before global routing (496 diodes).

At both levels ``eco.tcl`` runs on the routed database before the fill. It extracts the routed wires with the
technology LEF's cut resistances (20 ohms a via, where the platform's RC script sets 2 ohms, which left a long
wire's slew at half of what sign-off reads), repairs slew, capacitance and hold on them, puts a buffer again behind any input whose buffer a
setup repair took out, routes the touched nets again, and repairs the antennas at the SRAM pins. It then repeats repair, routing and antenna repair, up to three
rounds and while a round still mends something, as long as a data pin's slew exceeds 85% of the limit or hold is
missed, since sign-off reads up to 12% more slew than this extraction. At the top it then routes again every net
that the incremental global router led more than three times its pins' extent and 300 um beyond round congested
places, once every other net stands, and splits by a buffer halfway any that still goes round; such a detour read
ten times this extraction's resistance at sign-off (run top-53). Its last step, ``trunk_eco.tcl``, puts
trunk wire that the router left off the trunk rule back on it (see Clock trunks below). Fill is ``sg13g2_fill_1`` to
``sg13g2_fill_8`` alone, since decap cells break rule M1.b. The floorplan aligns the snapshot SRAMs with the top's
TopMetal1 straps, so that none straddles an SRAM's side, where a rail via stack and an SRAM via on the same strap
break the cut rules.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route overflow
     - Detailed route
     - Setup slack, slow (sign-off)
     - Hold slack (sign-off)
   * - ``acq_part``
     - 1 gcell edge over by one track after repair
     - 0 violations
     - +0.431 ns
     - +0.050 ns (fast corner)
   * - ``acq_top``
     - 10,598 tracks over the adjusted capacity on 6,832 gcell edges, 3 of them short of tracks
     - 0 violations
     - +0.525 ns
     - +0.086 ns (fast corner)

Top congestion
~~~~~~~~~~~~~~

With the snapshot SRAMs stacked in the spine's north half (runs up to top-16), the nets into the pin channels of
``u_snap0`` and ``u_snap1`` ran round the stack or over it on TopMetal1, no buffer could stand on the way, and
sign-off found 156 slew pins, two capacitance pins and 275.6 ps of clock-pin slew there. The SRAMs now stand
upright, each with its pin channel open to the logic south of them, and Metal5 is free over them; the top's
global route leaves adjusted capacity exceeded on about 10,000 gcell edges, all with free tracks, and the detailed
router ends with no violation. The run record ``runs/top-19-upright-srams.rst`` has the figures.

Clock trunks
~~~~~~~~~~~~

``scripts/own_clock_trunks.py`` measures every clock net's wire by layer and width on the final DEFs, lists
every stub at a pin (see Clock tree in the plan for its bounds), and measures the spacing that every trunk segment
at the rule's width keeps to other nets and cells.

.. list-table::
   :header-rows: 1

   * - Trunk wire
     - ``acq_part``, top-24
     - ``acq_top``, top-24
     - ``acq_top``, release 1.0 (top-29)
     - ``acq_part``, release 1.1 (part-17)
     - ``acq_top``, release 1.1 (top-32)
     - ``acq_part``, releases 2.0 and 2.1 (part-25)
     - ``acq_top``, release 2.0 (top-45)
     - ``acq_top``, release 2.1 (top-55)
   * - Off Metal4 and Metal5, beyond the stubs
     - 1,246 um (1,128.5 um on TopMetal1)
     - 0
     - 1.26 um (Metal2)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - On Metal4 or Metal5 narrower than the rule, beyond the stubs and joints
     - 0
     - 12.7 um
     - 3.3 um
     - 0
     - 0
     - 0
     - 13.8 um
     - 0
   * - Stubs at pins
     - 389, 278.5 um
     - 819, 370.5 um
     - 826, 373.2 um
     - 254, 143.9 um
     - 826, 373.2 um
     - 244, 150.1 um
     - 823, 363.6 um
     - 845, 371.8 um
   * - Segments at the rule's width nearer than its spacing to anything
     - not measured
     - not measured
     - not measured
     - 0 of 874
     - 0 of 2,929
     - 0 of 908
     - 0 of 3,086
     - 0 of 2,965

The partition's trunks all stay on Metal4 and Metal5 at double width once they are held by net and the trunk
starts at the buffer beside the clock pin. At the top, holding the trunks by net and routing them first left three
pieces off the rule in release 1.0, all beside the supply via stacks that join the Metal1 rails to the TopMetal1
straps: 1.26 um of Metal2 where a trunk dropped under a stack, and two tapers of 2.52 um and 0.82 um. Routed again
alone, the nets took the same shapes. In release 2.0 the twelve partition delay cells beside the east partitions'
pins crowded the trunk's last buffers there, and 13.8 um stayed narrow (top-45). In release 2.1, with one delay
chain in the spine, room beside every trunk cell and no trunk pin under a via column, the router left nothing off
the rule at either level, and the trunk ECO edited no net (top-55).

``trunk_eco.tcl`` mends such pieces on the routed database, as the last step of the ECO at both levels. It widens a
tapered piece that lies more than 2.0 um from every pin of its net, lifts a lower-layer piece whose two ends climb
by vias to the rule's wire on Metal4, and moves a wrong-way jog aside by whole tracks when its wide piece would come
too near something; the ways into pins, the stubs that the plan allows, stay as they are. Rerouting those nets alone
drew the same pieces again, and the router's own rule check finds nothing wrong with the wide wire in their place.
Each net is edited alone, and the whole design's wiring is checked after each edit. The router's rule check holds
wires to the LEF's spacing only, so each edit is first drawn with a probe, a patch 0.21 um wider all round than each
new piece, and is kept only if the probe touches no other net, pin or obstruction and the wire without it adds no
violation and no open; otherwise the net keeps its routed wire. In top-30 it widened 2.52 um and 0.81 um, lifted
1.26 um onto Metal4 and moved one jog by 0.48 um, and the partition had nothing to mend. It cannot widen a piece
that data wires crowd: with the pass-through repeaters held by ``dont_touch`` (trial top-31), the router tapered
5.04 um of trunk between two data nets, and the step left it. The record ``runs/top-30-trunk-eco.rst`` has the steps
and ``runs/top-28-skew-and-trunks.rst`` the earlier ones.

Search stop
-----------

Release 1.2 added the search stop (Epsomite-ACQ interface and behaviour, section Stopping a search) as a functional
ECO on the routed top of release 1.1: 72 cells were added and 343 nets rerouted, with every release cell locked
(``runs/eco-03-search-stop.rst``). Release 2.0 is a respin of the base layers, with the stop in the RTL, so both
levels are laid out again from synthesis, and the ECO's patches, script and sign-off configuration are kept by
release 1.2's commit (4659e3a) alone. The respin keeps release 1.1's outline, pins, pass-through pin order, macro
placement and power grid at both levels; ``make drop-in`` holds the built LEFs and DEFs to tables of release 1.1
(``tests/cases/drop_in``) and fails on any difference.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry groups of spare cells in their base layers (the plan's section Spare cells gives their count,
pitch and mix). ``flow/spare_cells.tcl`` adds them right after global placement, ahead of the scan stitch, and the
flow's detailed placement legalizes them with the rest. Every spare is named ``spare_g<row>_<column>_<cell>_<n>``
after its tile, for example ``spare_g3_5_nand2_1_1``, and its group's tie cells are ``spare_g3_5_tie_<n>`` on the
nets ``spare_g3_5_low_<n>``. ``make spare-maps`` writes ``build/flow/LEVEL/spare_map.csv`` from each level's final
DEF, one row a spare with its cell, its placement origin in um and its group, and ``spare_map.txt`` beside it with
the groups, the cells by type and the largest distance from a standard cell to the nearest group's centre. The map
fails when the DEF holds no spare or when a standard cell lies more than 150 um (``--limit``) from every group.
Two kinds of cell are listed apart and judged only with ``--all-cells``: cells under a placement blockage, which at
the top are the channels' repeaters, trunk buffers and port buffers, since the channels take no group, and cells
that drive spares alone, such as a spare flip-flop's leaf clock buffer, which serve no logic that a fix changes.

The logic spares and their tie nets are marked ``dont_touch``, so that no repair sizes, buffers or removes them.
Their inputs are tied low and their outputs are open. The spare flip-flop of each group is not marked, because the
tree builder stops on a flip-flop that is (ODB-0370). It takes the level's clock, reset and scan enable, has its D
tied low and is stitched into a scan chain like every other flip-flop, so it holds 0 after reset in functional
mode. Repair may size it up (``sg13g2_sdfrbpq_2``).

A metal-only ECO changes the metal and via layers alone, Metal1 to the level's top routing layer and the vias
between them. The base layers (Activ, GatPoly, Cont and the implants) stay as they are, so every cell, fill cell
included, keeps its master, place and orientation. Such an ECO is a script on a copy of the release's
``6_final.odb``, run as a flow variant of its own, in this order:

1. Pick the spares from ``spare_map.csv``, in the group nearest to the logic that the fix changes. Any spare input
   that the fix leaves unused stays on its tie net.
2. Open the incremental session with ``global_route -start_incremental``.
3. Untie each input that the fix uses: disconnect it from its tie net (``$iterm disconnect``) and connect it to the
   fix's net. A tie cell that drives no pin afterwards stays in place, since removing it would change the base
   layers.
4. Join each spare's output to its loads: disconnect the load pins from their old net and connect them to a new net
   that the spare's output drives. A spare flip-flop's Q keeps its scan load as well, so the chain stays whole.
5. Call ``odb::dbWire_destroy`` on every net whose pins changed: the tie nets, the old nets of the loads, the fix's
   nets and the new output nets.
6. Close the session with ``global_route -end_incremental`` and route the changed nets with ``detailed_route``.
   No repair step may run, because sizing, buffering and legalization change the base layers.
7. Write the result as ``6_1_fill.odb`` with its SDC in the new variant and run the stock flow's ``do-6_report``
   and ``do-gds`` on it.

The ECO gets a sign-off configuration of its own, as release 1.2's search stop ECO had: it includes the level's locked
limits (``signoff/LEVEL.limits.toml``), sets its own goals, and holds the release under ``[frozen]``, with
``start`` at the release's final DEF and ``keep`` naming ``base_layers`` (the same cells in the same places, fill
too), with ``pins``, ``outline`` and ``ports``, and at the top also ``pin_order``. ``layers`` may name metal layers
that the fix must leave untouched, such as the supply straps' TopMetal1, and ``reason`` states the fix. The router
reroutes neighbouring nets as it needs, so the ECO's run record gives the nets rerouted (the check's
``nets_rerouted``) against the fix's estimate.

Cut count
---------

Release 2.2 took the per-search cut count (Epsomite-ACQ interface and behaviour, section Reports) into release 2.1's
routed top as a metal-only ECO on spare cells. That ECO's patches, script and sign-off configuration run at commit
b65d8d7, and its figures are in ``runs/release-2.2.rst`` and its trials in ``runs/eco2-cut-count.rst``. Release 2.3
has the change in the RTL, so both levels are laid out from synthesis again. The partition's RTL and layout are
unchanged, and the top keeps the outline, pins, pass-through pin order, macro placement and power grid that
``make drop-in`` holds to release 1.1's tables. ``scripts/gds_xor.py`` compares two GDS files of one design layer by
layer, names the masks that differ and fails where a base layer differs, so it checks a metal-only ECO against its
release.

Partition views
---------------

``make part`` writes ``acq_part.lef`` and ``acq_part_slow.lib``, ``acq_part_typ.lib`` and ``acq_part_fast.lib``
from the routed database into ``build/flow/acq_part/abstract``. Each corner is written in a session of its own,
because with several corners loaded every view takes the slow corner's clock-to-output. Each reads the partition's
functional SDC with ``abstract_view`` set, which leaves out ``set_driving_cell``, since the top drives the pins
itself, and times the partition with its built tree on extracted wires. The partition's GDS is merged into the
top's from ``build/flow/acq_part/orfs/results``. ``make handoff`` writes the top's views with the same script (see
Hand-off views).

Sign-off
--------

``make signoff`` builds both levels and runs ``signoff run`` on the partition and then on the top, one whole run at a
time. The project's own checks (``scripts/own_*.py``) that read no sign-off report run beside the top's sign-off, and
the rest after it. Release 1.1 is its run from a clean checkout of commit 67e46e5 (runs part-17 and top-32, 88
minutes, ``runs/release-1.1.rst``): SIGNOFF PASS with 29 checks for the partition and 31 for the top, the die-area
goal and the kit's extra design rules included, and every own check passed: flat timing (40), clock trunks (10), the
floorplan figures (11), the full search (4), the four-state reset simulation (6) and scan shift (126). Release 1.0
(commit 0c2daf2, runs part-16 and top-29, ``runs/release-1.0.rst``) had the same layouts but for three trunk nets of
the top, and failed the clock-trunk check on 4.6 um of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part``
     - ``acq_top``
   * - Setup slack, slow, ``func``
     - +0.431 ns
     - +0.525 ns
   * - Hold slack, worst corner
     - +0.050 ns
     - +0.086 ns
   * - Power (workload, typical)
     - 7.10 mW
     - 41.3 mW
   * - Static drop
     - 0.032% (limit 1.0%)
     - 0.059% (limit 1.0%)
   * - DRC, LVS
     - clean
     - clean (main and extra decks)
   * - Search cycles (bench)
     - 17,133
     - 17,133
