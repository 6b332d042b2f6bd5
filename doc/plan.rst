Epsomite-ACQ implementation plan
================================

Epsomite-ACQ is the burst acquisition engine of a LEO positioning receiver. It is built on IHP SG13G2 for 120 MHz
over a 15-year, 125 C automotive mission profile, as one top level, ``acq_top``, with four instances of one hardened
partition, ``acq_part``. The behaviour at the ports and the arithmetic are specified in ``doc/interface.rst``. This
page gives the structure, the clocking, the floorplan and the budgets that the layout scripts follow, with the
derivation of each number.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Units
     - Memories
   * - ``acq_top`` (15,000 cells planned)
     - stream receiver and FIFO, packet parser, configuration, halfband decimator, requantizer and ring writer,
       matched filter, pass sequencer and broadcast, merge, interpolator, despreader, report sender, pass-through
     - three RM_IHPSG13_1P_512x64_c2_bm_bist (snapshot ring, 8,192 samples each)
   * - ``acq_part`` (13,000 cells planned, four instances ``u_part_nw``, ``u_part_ne``, ``u_part_sw``,
       ``u_part_se``)
     - segment buffer, rotator, FFT, power, accumulator, screen, pass control
     - three RM_IHPSG13_2P_512x32_c2_bm_bist (segment buffer and two grids)

Each memory stands behind a wrapper (``acq_sp_mem``, ``acq_tp_mem``) that ties the delay pins to 1, holds the BIST
inputs inactive and registers the read data at the macro's pins.

The sizing parameter ``FFT_POINTS`` is 16. At 8 points a pass would still take 1,024 cycles, because the matched
filter's 513 reads and the despreader's 385 reads do not shrink; at 32 points the grid and segment memories would
need 1,024 words and a new partition outline. Pass time is therefore the larger of 64 x ``FFT_POINTS`` and 1,024
cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 8.333 ns
     - everything but the stream receiver and the FIFO's write side
   * - ``clk_fe``
     - 32.552 ns, asynchronous
     - stream receiver, FIFO write side

The modes are ``func`` and ``shift`` (scan shift, both clocks at 40 ns, ``scan_en`` = 1, ``test_mode`` = 1). The only
crossing is the stream FIFO (Gray pointers through two-flop synchronizers) and the reset state of each domain, which
reaches the other through a synchronizer. Each reset asserts asynchronously and releases through
``acq_reset_sync``, which passes the raw reset through in test mode.

Clock gates are ``sg13g2_slgcp_1`` behind ``acq_clock_gate``, with the test enable on ``scan_en``. The pass-through
data bits are gated by their stage's valid input, the rotator and FFT between passes, and the configuration
registers by their write enable.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) setup sees a late derate of 1.09 on cells (5% OCV and 4% aging) and 1.05 on
nets, and 0.25 ns of uncertainty on ``clk_core``. Of the 8.333 ns period, 8.08 ns remain after uncertainty, or
7.42 ns of undelayed cell delay. A flip-flop's clock-to-output and setup take about 0.9 ns of that, so one stage
holds about 6.5 ns of logic and wire. A 16 x 16 multiply takes about 6.8 ns, so every multiply is split over two
stages, and no stage holds more than a 12 x 11 partial product array or a 32-bit adder.

The SRAMs give read data 6.4 to 6.9 ns after the clock at the slow corner, 7.5 ns with the derate. With the macro
clock balanced against the capturing register, and that register placed at the macro's pins, about 0.5 ns of setup
slack remains, so no early clock is planned. Their hold times on address and data reach 1.4 ns at the slow corner and
0.64 ns at the fast one, so hold delay cells are budgeted on every SRAM input (about 170 nets a partition and 150 at
the top). Those paths have more than 5 ns of setup slack.

Every partition input and output is registered at the boundary. The partition's port budgets are in
``doc/constraints.rst``.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Split
   * - Insertion delay
     - 3.0 ns in a partition, 5.1 ns through the hierarchy
     - at most 2.1 ns from the ``clk_core`` port to each partition's clock pin
   * - Skew
     - 0.6 ns over every ``clk_core`` register and SRAM clock pin of the hierarchy
     - 0.3 ns inside each level, 0.3 ns between the levels' mean arrivals
   * - Slew
     - 0.35 ns on clocks, 0.9 ns on data
     -

From the root down to the last level above the leaf buffers, the trunks run on Metal4 and Metal5 at double width
and double spacing. SRAM clock pins are balanced with their registers, not advanced.

A trunk can reach a cell's pin only through a short stub: the via stack down to the pin, a jog on Metal2 or Metal3,
and the first micrometres of Metal4 or Metal5, which the router tapers to the default width at the pin. The stub
runs from the pin to the nearest track where the double width and spacing fit, which can lie two double-width
pitches (2 x 0.82 um) off the pin in each direction. A stub must therefore lie within 2.0 um of its pin's shapes
and be at most 3.0 um long. The clock-trunk report lists every stub by net, pin, layer and length, and any other
trunk wire off Metal4 and Metal5, or narrower than 0.4 um, fails it; it also fails any trunk wire at 0.4 um beyond
the stubs that stands nearer than 0.42 um to another net or cell. The clock ports of the top and the partition's
clock pin are drawn on Metal5 at 0.4 um, so that each trunk leaves its pin on its own layer and width. Where the
router still leaves trunk wire off the rule beside a supply via stack, an ECO step on the routed database widens it,
lifts it or moves its jog by whole tracks, where the rule's spacing allows.

Every cell with a pin on a trunk net keeps two free sites on each side, and one whose trunk pin lies under a
column of supply vias (the grid's stacks from the rails to TopMetal1, 4 um wide) steps aside by whole sites until
the pin centre stands 0.82 um, the rule's spacing and width, clear of the column. Each clock pin has a buffer beside
it, so that the pin's own net is short and straight. The cells from each clock port to its tree's first branch
take the strongest inverter or buffer, since every sink waits on their long wires.

At the top, the tree builder takes each partition's clock pin for a sink whose latest register lies the view's
clock path behind it, and taps the partitions from the first branch. The partitions' registers then lead the
top's, so one chain of delay buffers, at the centroid of the four pins in the spine, drives all four pins. The
top's snapshot SRAM clocks get a buffer at a time until each trails the top's earliest register.

Core reset
----------

The partition's core reset leaves the test-mode bypass multiplexer behind ``acq_reset_sync`` and reaches the
``RESET_B`` pins of 137 flip-flops: 103 of the logic, which are the boundary registers and the control registers
of the pass control, the accumulator and the screen, and the 34 spare flip-flops. The datapath registers have no
reset, and neither the SRAMs nor the clock gates have a reset pin, so these 137 pins are every load of the reset. The two synchronizer flip-flops take ``rst_core_n``
itself. In scan test the multiplexer drives the same net from ``rst_core_n``, so the tree below serves both modes.

The reset gets a buffer tree of its own after global placement (``flow/reset_tree.tcl``). The script finds the
root as the net that the most ``RESET_B`` pins reach through buffers, removes the buffers that placement's timing
repair put on it, and clusters the sinks by recursive bisection across the longer side of their bounding box.
Sign-off's fanout limit of 8 sets the depth. The 137 sinks need ceil(137/8) = 18 leaf buffers, those need
ceil(18/8) = 3 branch buffers, and one root buffer drives the branches. Every buffer of these three levels
stands at the centroid of its cluster.

The multiplexer sits by the pins on the east edge, about 620 um (Manhattan) from the root buffer, and an
``sg13g2_mux2_1`` cannot drive that wire within the slew limit. A trunk of ``sg13g2_buf_8`` buffers therefore
carries the reset to the root, the first beside the multiplexer and the others on the straight line between them,
in spans of at most 350 um (two spans here). A single buffer driving the whole trunk met the slew aim, but the
design repair then estimated that switching neighbours could move the trunk by two thirds of the supply, enough
to pulse the reset. Strength-8 buffers on spans of 350 um clear that estimate. Every sink lies exactly five
buffers below the root net (two trunk buffers, the root, a branch and a leaf), through 24 buffers.

Each cluster buffer is the weakest of ``sg13g2_buf_1`` to ``sg13g2_buf_16`` whose slew at its loads, estimated
at placement, is at most 0.3 ns, and a trunk buffer starts from ``sg13g2_buf_8``. The aim is a third of the
specification's 0.9 ns data transition limit, because the tree is kept from every later repair
(``set_dont_touch`` on its buffers and nets), routed wires read slower than the placement estimate, and sign-off
reads up to 12% more slew than the flow on long wires. Sized leaves first, the leaves come out as
``sg13g2_buf_2`` or ``sg13g2_buf_4``.

The buffers and their output nets are named ``reset_tree_buf_LEVEL_INDEX`` and ``reset_tree_net_LEVEL_INDEX``,
level 1 being the first trunk buffer. The flow writes the tree as built to ``reset_tree.txt`` among its results, and
``scripts/own_reset_tree.py`` checks the final DEF against it (every buffer with its cell, nets and load count, no
other buffer on the tree, at most 8 loads a net, every sink at the same depth) and times the tree's recovery,
removal, slew and insertion delay in both modes at the slow and fast corners.

Floorplan
---------

.. code-block:: text

    north: pt_in (middle third)
    +------------------+---------------+------------------+
    | u_part_nw  (MX)  |    spine      | u_part_ne (R180) |
    |             pins>| snapshot SRAMs|<pins             |
    |==== channel =====|  MF, hub      |==== channel =====|
    | u_part_sw  (R0)  |  despreader   | u_part_se  (MY)  |
    |             pins>|  pass-through |<pins             |
    +------------------+---------------+------------------+
    south: pt_out (middle third)

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Die
     - 3,429.6 x 2,121.0 um (1.62:1)
     - 20 + 1,235 + 919 + 1,235 + 20 wide, 20 + 1,026 + 29.4 + 1,026 + 20 high
   * - Partition
     - 1,235.04 x 1,026.06 um
     - three 685.5 x 219.8 um SRAMs (451,950 um2) and 182,400 um2 of synthesized cells at 52% of a
       1,214.88 x 1,001.70 um core
   * - Spine
     - 919 um wide
     - three upright snapshot SRAMs of 191.3 um with their pin channels, plus a 75 um pass-through corridor
   * - Channels
     - 29.4 um, at mid-height of each partition column
     - repeater rows and clock-trunk buffers only

The first estimate of 1,300 x 1,080 um for the partition gave only 47% utilization at the start, so the outline was
derived again from the first synthesis (run record ``runs/part-02-outline.rst``), and the top followed.

The partition master has its pins on the east edge near its north end, so with the orientations shown every
partition's pins sit at the corner nearest the centre of the die. Its SRAMs stand in a column along the west edge
with 40 um pin channels, the segment buffer nearest the pins, and the logic in the east strip and above the column.

The snapshot SRAMs stand upright (turned by 90 degrees) side by side in the spine's north part, from the core's
north edge down to y = 1,315 um. ``u_snap0`` has its pins on the west and stands back to back with ``u_snap1``,
whose pins face east like those of ``u_snap2``. Each pin channel (88, 111 and 60 um wide, the last beside the
corridor) opens south to the matched filter and the logic below the SRAMs, and Metal5 is free over them. This
departs from the architecture's first floorplan, which stacks the three SRAMs with their pins facing south: there
the pin channels of ``u_snap0`` and ``u_snap1`` lay between two SRAMs, their nets ran round the stack with no
room for a buffer, and sign-off found 156 pins over the slew limit (up to 2.0 ns against 0.9), two over the
capacitance limit and 275.6 ps of clock-pin slew against 150 (run ``top-16``). The upright SRAMs passed those
checks (runs ``top-19`` and later).

Stream, clocks and resets (22 pins) enter at the mouth of the west channel on Metal3 and Metal5, and the report port
(34 pins) leaves through the east channel. The pass-through pins sit in the middle third of the north and south
edges, bit 0 westmost, at equal x. Scan ports sit on the spine's south edge beside ``pt_out``.

The segment-sum broadcast passes through one register at the spine's centre and one repeater register for each pair
of partitions. The pass-through's first stage sits about a third of the height from the north edge and its second a
third from the south edge, so each of its three spans is about 730 um.

Power grid
----------

Every SRAM brings its supplies out as Metal4 stripes along its short side. In the partition they stand upright,
and only Metal5 crosses them, so its SRAM column gets horizontal Metal5 straps. The partition has Metal1 rails,
those Metal5 straps and TopMetal1 straps as its supply pins. At the top the snapshot SRAMs are turned, so their
stripes run level and the top's upright TopMetal1 straps cross them; via stacks join the two where they cross. The
floorplan places each SRAM so that a VDD strap runs 20 um from its pin edge, over the ``VDD!`` stripes that cover
only the 38.8 um beside the pins, and so that no strap straddles an SRAM's side. The top has TopMetal1 straps over
the spine, and TopMetal2 straps over the whole die as the block's supply pins, joined to the partitions' TopMetal1; a
VDD and VSS pair of TopMetal2 runs over each channel so that its rails are fed from above.

The static drop limit of 2% per rail is shared, 1.0% to the top and 1.0% to the partition, because the drops of the
two levels add.

Scan
----

Four chains a partition and four at the top, each of at most 1,200 flip-flops, stitched by location after the first
global placement. The ``clk_fe`` flip-flops head chain 0 of the top, with a lockup latch before the first
``clk_core`` flip-flop. No chain ends on a synchronizer's first stage.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later fix can be made in the metal and via layers alone. So
that a fix joins its spares with short wires, every standard cell has a group within 150 um of its centre.

The groups stand one a tile on a grid laid over the extent of the level's free standard-cell rows, where free
means outside the macros, the placement blockages (the top's channels among them) and every exclusive fence but
the SRAM pin channels. A group at the middle of a tile of width w and height h reaches the tile's corners at
sqrt(w^2 + h^2) / 2. Each group takes the free point nearest the centroid of its tile's free rows that has the
fewest placed cells around it, within 30 um, so a cell can lie up to sqrt(w^2 + h^2) / 2 + 30 um from it. The
partition's tiles of at most 200 um a side give 120 um + 30 um. At the top, 200 um tiles gave 132 um + 30 um, and
the farthest cell, a repair buffer placed after the spares, lay 149.1 um from its group. Tiles of at most 165 um
there reach 111 um, which leaves 9 um beyond the 30 um for the legalizer and for the repair and tree buffers that
come later. A tile that holds no placed cell yet still gets
a group, since repair and tree buffers are placed in empty rows later. A tile gets no group when less than 5% of it
is free (over an SRAM). In a tile that crosses an SRAM pin channel, the group goes
into the channel if most of the tile's cells are there, and joins the channel's fence.

.. list-table::
   :header-rows: 1

   * - Level
     - Free rows
     - Tiles
     - Groups
     - Spare cells
   * - ``acq_part``
     - 1,214.9 x 1,001.7 um
     - 7 x 6 of 173.6 x 166.9 um (120 um to a corner)
     - 34 (eight tiles over the SRAM column)
     - 612, 3.9% of the level's 15,841 cells in release 2.0
   * - ``acq_top``
     - 919 x 2,083 um (the spine)
     - 6 x 13 of 153.2 x 160.2 um (111 um to a corner)
     - 66 (twelve tiles over the snapshot SRAMs)
     - 1,188, 4.2% of the level's 28,400 cells in release 2.1

A group holds the cells that a fix in the metal layers needs most, each the level's most used cell of its kind in
the synthesized netlist (``build/flow/LEVEL/synth/LEVEL.v``), and the level's scan flip-flop. Both levels use the
same kinds most, so both take the same group: the 14 cells below and four tie cells, 18 cells and 212 um2 in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - A group
     - Instances in the ``acq_part`` netlist
     - Instances in the ``acq_top`` netlist
   * - ``sg13g2_inv_1``
     - 2
     - 808
     - 1,664
   * - ``sg13g2_buf_2``
     - 1
     - 505
     - 463
   * - ``sg13g2_nand2_1``
     - 2
     - 1,048
     - 1,610
   * - ``sg13g2_nor2_1``
     - 2
     - 795
     - 1,600
   * - ``sg13g2_a21oi_1``
     - 1
     - 715
     - 1,135
   * - ``sg13g2_a22oi_1``
     - 1
     - 1,484
     - 2,126
   * - ``sg13g2_o21ai_1``
     - 2
     - 1,563
     - 1,553
   * - ``sg13g2_mux2_1``
     - 1
     - 1
     - 8
   * - ``sg13g2_xnor2_1``
     - 1
     - 928
     - 1,593
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 1,776 (``sg13g2_dfrbpq_1``, swapped for scan)
     - 3,925 (``sg13g2_dfrbpq_1``, swapped for scan)

The netlists hold few 2:1 multiplexers (1 and 8), all ``sg13g2_mux2_1``, which is therefore the group's mux. The
exclusive-OR kind is ``sg13g2_xnor2_1``, used about twice as often as ``sg13g2_xor2_1`` (928 against 418, and 1,593
against 847). The AND-OR-invert kind gets both its most used cells, ``sg13g2_a22oi_1`` and ``sg13g2_a21oi_1``. A
group's 29 logic inputs and its flip-flop's D are tied low by four ``sg13g2_tielo``, each driving at most 8 pins,
sign-off's fanout limit. A group has no ``sg13g2_tiehi``: a spare NAND, NOR or inverter with its inputs low gives a
constant 1 where a fix needs one.

The spare flip-flop takes the level's clock at the net that feeds the ungated registers' tree (``clk_core``), its
reset from the net that reaches most reset pins through buffers (the reset synchronizer's output behind the test
mode bypass), its scan enable from the net behind the ``scan_en`` port buffer, and its D from a tie cell. With D low
and ``scan_en`` at 0 it holds 0 after reset. It joins a scan chain like every other flip-flop, which keeps the
partition's chains at 451 to 453 flip-flops and the top's own at 993 and 994, under the 1,200 limit.

Pass and search time
--------------------

Each partition retires one point a cycle: 8 lanes x 2 blocks x 4 rates x 16 bins = 1,024 points, so a pass takes
1,024 cycles. A search of D delays runs D/8 passes. A 16,384-delay search takes 2,048 passes, or about 2.1 million
cycles. A 128-delay search of 16 passes takes 15 x 1,024 = 15,360 cycles plus about 300 cycles of fill, about 1,100
for the last pass's second block, screen and merge, and about 450 for the last detection's despread, or about 16,700
to 17,200 cycles in all.
