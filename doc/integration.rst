Epsomite-ACQ integration notes
==============================

``acq_top`` reaches the chip as a hard block. It is a routed layout that holds the top's own logic, three snapshot SRAMs
and four instances of the partition ``acq_part``, with signal pins on all four edges and its supply pins as TopMetal2
straps across the whole block. This page tells you how to place the block, feed it, clock it, reset it, time its ports
and shift its scan chains. The behaviour at the ports is specified in Epsomite-ACQ interface and behaviour, and the
reasons behind the floorplan are in Epsomite-ACQ implementation plan.

The layout and the figures on this page come from runs part-12 and top-24, a ``make signoff`` from a clean checkout
of commit fce463d in which both levels gave SIGNOFF PASS (run record Sign-off from a clean checkout). Each table
names the run or the check that gave its figures. Figures marked as measured here were taken on the same layout
with OpenSTA, as described in Measurements at the end. They will all be replaced by the figures of the release run.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 3,429.6 x 2,121.0 um (7,274,181.6 um2), origin at the lower left corner
   * - Aspect ratio
     - 1.62:1, wider than tall
   * - Core (rows)
     - 3,389.28 x 2,082.78 um, from (20.16, 18.9) to (3,409.44, 2,101.68) um
   * - Margin inside the outline
     - 20.16 um west and east, 18.9 um south, 19.32 um north
   * - Partitions
     - ``u_part_sw`` and ``u_part_se`` from y = 19.74 to 1,045.8 um, ``u_part_nw`` and ``u_part_ne`` from
       y = 1,075.2 to 2,101.26 um, at x = 20.16 to 1,255.2 um (west) and 2,174.4 to 3,409.44 um (east)
   * - Snapshot SRAMs
     - three, standing upright in the spine from y = 1,315.44 um to the core's north edge, at x = 1,343.52 to
       2,038.86 um

All figures are from the sign-off and the final DEF of run top-24. Every pin position on this page assumes the
block is placed unrotated, so that the stream enters on the west edge and the reports leave on the east edge, as
the specification requires.

The outline follows the architecture's floorplan: two partitions on each side of a spine, a channel at mid-height of
each partition column, and a margin of about 20 um all round. The first estimate of that floorplan was
3,560 x 2,230 um. Its sizes were then derived again from the first synthesis, 20 + 1,235 + 919 + 1,235 + 20 um
wide and 20 + 1,026 + 29.4 + 1,026 + 20 um high (Epsomite-ACQ implementation plan, section Floorplan). The outline
at RTL freeze is locked as a sign-off goal of at most 7,274,200 um2 of die area, so a later build cannot grow it
without failing sign-off.

Layers
------

The partitions use Metal1 to TopMetal1. The top routes on Metal2 to TopMetal2, and TopMetal1 and TopMetal2 carry
its supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use at the top
     - Top's signal wire (top-24)
   * - Metal1
     - cell rails, 0.44 um
     - none
   * - Metal2
     - signals, pins on the north and south edges
     - 692,453 um
   * - Metal3
     - signals, pins on the west and east edges
     - 621,466 um
   * - Metal4
     - signals, pins on the north and south edges, the SRAMs' supply stripes
     - 1,100,978 um
   * - Metal5
     - signals, pins on the west and east edges
     - 584,612 um
   * - TopMetal1
     - signals, upright supply straps over the spine and the channels
     - 68,282 um
   * - TopMetal2
     - supply straps and supply pins across the block, signals over the spine
     - 12,016 um

The wire lengths are those of sign-off's routing check and count the top's own wires, not those inside the
partitions. The top's TopMetal2 signal wires lie over the spine and the east partitions' inner edge, from
x = 1,307.9 to 2,388.6 um and y = 314.1 to 2,090.0 um (final DEF of top-24).

Signal pins
-----------

Every signal pin is a rectangle at the outline, 0.72 x 0.2 um on the west and east edges and 0.2 x 0.72 um on the
north and south edges. Pins come in pairs that share one position on two layers. On the west and east edges the
first pin of a pair is on Metal3 and the second on Metal5, and on the north and south edges the first is on Metal2
and the second on Metal4. Positions below are pin centres in the block's coordinates, taken from the final DEF of
run top-24.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
     - Position (um)
   * - Front-end stream
     - ``fe_valid`` with ``fe_ready``, then ``fe_data[0]`` to ``fe_data[15]`` in pairs of bits
     - west
     - Metal3, Metal5
     - y = 1,050.0 to 1,068.48
   * - Clocks and resets
     - ``clk_fe`` with ``rst_fe_n``, ``clk_core`` with ``rst_core_n``
     - west
     - clocks on Metal3, resets on Metal5
     - y = 1,047.9 (``clk_fe``, ``rst_fe_n``) and 1,071.0 (``clk_core``, ``rst_core_n``)
   * - Reports
     - ``rpt_valid`` with ``rpt_ready``, then ``rpt_data[0]`` to ``rpt_data[31]`` in pairs of bits
     - east
     - Metal3, Metal5
     - y = 1,047.9 to 1,071.84
   * - Pass-through in
     - ``pt_in_data[0]`` to ``pt_in_data[95]`` in pairs of bits, then ``pt_in_valid``
     - north
     - Metal2, Metal4 (``pt_in_valid`` on Metal2)
     - x = 2,113.44 to 2,159.52, bit 0 westmost
   * - Pass-through out
     - ``pt_out_data[0]`` to ``pt_out_data[95]``, then ``pt_out_valid``
     - south
     - as ``pt_in``
     - x = 2,113.44 to 2,159.52, each bit at the x of its ``pt_in`` bit
   * - Test controls
     - ``scan_en`` with ``test_mode``
     - south
     - ``scan_en`` on Metal2, ``test_mode`` on Metal4
     - x = 2,063.04
   * - Scan inputs
     - ``scan_in[0]`` to ``scan_in[19]`` in pairs
     - south
     - Metal2, Metal4
     - x = 2,064.96 to 2,082.24
   * - Scan outputs
     - ``scan_out[0]`` to ``scan_out[19]`` in pairs
     - south
     - Metal2, Metal4
     - x = 2,084.16 to 2,101.44

The west and east pins sit in the mouth of the channel between the partitions of each column, so their wires reach the
spine without crossing a partition. The pass-through pins lie within the middle third of the north and south edges
(x = 1,143.2 to 2,286.4 um), and the scan and test pins sit just west of ``pt_out``. The full order of the
pass-through pins is given in the table under Pass-through below.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are level TopMetal2 straps that run across the whole
core, in pairs of ``VSS`` below ``VDD``.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - y of the first strap (lower and upper edge)
     - y of the last strap
     - x extent
   * - ``VSS``
     - 41
     - 4.0 um
     - 50.4 um
     - 42.5 to 46.5 um
     - 2,058.5 to 2,062.5 um
     - 20.16 to 3,409.44 um
   * - ``VDD``
     - 41
     - 4.0 um
     - 50.4 um
     - 54.5 to 58.5 um
     - 2,070.5 to 2,074.5 um
     - 20.16 to 3,409.44 um

The figures are those of the final DEF of run top-24. The two straps of a pair stand 8.0 um apart. The power grid
script of the top (``flow/acq_top/pdn.tcl``) sets their offset so that one pair runs over each channel, here
``VSS`` at y = 1,050.5 um and ``VDD`` at y = 1,062.5 um, and feeds the channel's rails from above. Below the
TopMetal2 straps, upright TopMetal1 straps of 4.0 um at the same pitch (``VSS`` centred at x = 28.16 um,
``VDD`` at x = 53.36 um) feed the spine and the channels, and the partitions' own TopMetal1 straps are joined to the
TopMetal2 straps where they cross.

TopMetal2 is the kit's top metal, so nothing can reach the straps from above. Your grid meets them at their ends:

- Continue every strap on TopMetal2 at its own y and width, out of both the west and the east ends, across the
  margin between the strap's end and the outline, to your ring or to your own straps.
- Run your own level TopMetal2 straps beside the block at the block's pitch and offset, so that each lines up with
  one of its straps at the y given in the table above plus a whole number of pitches.
- Never run an upright TopMetal2 strap across the block, since it would short the two nets.

Feed every strap at both ends. The static drop figures below take each strap as an ideal source along its whole
length, so the drop along the straps falls to your grid.

.. list-table::
   :header-rows: 1

   * - Rail
     - ``acq_part`` (part-12)
     - ``acq_top`` (top-24)
     - Both levels
     - Limit
   * - ``VDD``
     - 0.027% (0.327 mV)
     - 0.089% (1.07 mV)
     - 0.116%
     - 2%, shared as 1.0% a level
   * - ``VSS``
     - 0.026% (0.316 mV)
     - 0.056% (0.668 mV)
     - 0.082%
     - 2%, shared as 1.0% a level

These are sign-off's static drop figures at the workload's power at the typical corner, 40.9 mW for the whole block,
in which each partition draws 6.98 mW. The top's analysis feeds its 41 TopMetal2 straps of each net, and the
partition's feeds its 24 TopMetal1 pin shapes of each net. The specification's limit of 2% a rail is shared between
the levels because their drops add, and the block uses what the column Both levels gives. If your own limit of 2%
counts from your supply to every cell, your grid, the straps included, may then drop 1.88% on ``VDD`` and 1.92% on
``VSS`` at this power.

As an estimate of the drop along the straps, the block's workload current of 34 mA spread evenly over 41 straps
gives 0.83 mA a strap. A strap of 3,389 x 4 um has about 12.3 ohm at the 0.0145 ohm a square that sign-off's
analysis takes for TopMetal2. Fed at both ends it drops about 1.3 mV (0.11%) at its middle, and fed at one end only
about 5 mV (0.4%) at its far end. This is a hand calculation, not a measurement, and the real current is not even
along the strap.

Clocks
------

``clk_core`` (120 MHz) clocks everything except the stream receiver and the write side of the stream FIFO, which run
on ``clk_fe`` (30.72 MHz). The two are asynchronous in functional operation, so you may drive them from unrelated
sources. Both enter on the west edge. Every input, the clock pins included, is timed with an ``sg13g2_buf_4``
driving the pin, so place your clock driver close to the pin and keep the slew there within the specification's
0.35 ns for clocks.

The block's port budgets count from the mean arrival of the clock at the block's own registers of that clock (see
Port budgets). To see those budgets as written, build your tree so that the clock reaches your registers that talk
to the block at the same time as it reaches the block's registers. The block's clock pins must then be reached
earlier than your registers by the mean insertion below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion at the top's registers (sign-off)
     - Late insertion over all sinks, earliest to latest (measured here)
     - Sinks
   * - ``clk_core``
     - slow, 1.08 V, 125 C
     - 2.362 ns
     - 2.034 to 2.653 ns
     - 10,920
   * - ``clk_core``
     - typical, 1.20 V, 25 C
     - 1.479 ns
     - 1.263 to 1.673 ns
     - 10,920
   * - ``clk_core``
     - fast, 1.32 V, -40 C
     - 0.982 ns
     - 0.844 to 1.122 ns
     - 10,920
   * - ``clk_fe``
     - slow
     - 2.112 ns
     - 2.245 to 2.266 ns
     - 166
   * - ``clk_fe``
     - typical
     - 1.343 ns
     - 1.422 to 1.451 ns
     - 166
   * - ``clk_fe``
     - fast
     - 0.920 ns
     - 0.968 to 1.006 ns
     - 166

All figures are from run top-24, with the constraints' derates. The mean is sign-off's figure, which takes each
register's arrival midway between its early and late arrival, over the top's own rising-edge registers without the
SRAMs. The
range is the late arrival at every register and SRAM clock pin of the whole hierarchy, the partitions included. The
``clk_core`` sinks are 3,764 pins of the top and 7,156 in the partitions. The port registers stand within 0.120 ns
of the mean on ``clk_core`` and 0.006 ns on ``clk_fe`` at the slow corner (sign-off's clocks check), so the mean
serves for every port. Inside the block, buffers at the ``clk_fe`` pin delay that clock so that its registers are
clocked close to those of ``clk_core``.

The skew inside the block is given below.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
     - Source
   * - The partition's registers (part-12)
     - 0.184 ns
     -
     -
     - sign-off clocks check
   * - The top's own registers (top-24)
     - 0.294 ns
     -
     -
     - sign-off clocks check
   * - Every ``clk_core`` register and SRAM clock pin of the hierarchy (top-24)
     - 0.619 ns
     - 0.410 ns
     - 0.278 ns
     - flat timing check at the slow and fast corners, measured here at the typical one
   * - Every ``clk_fe`` register (top-24)
     - 0.022 ns
     - 0.029 ns
     - 0.038 ns
     - measured here

The skew over the whole hierarchy exceeds the specification's 0.6 ns at the slow corner and stands under Open items.
Setup and hold inside the block are met with this skew in both modes at every corner.

Resets
------

``rst_core_n`` and ``rst_fe_n`` are active low. Each is asserted asynchronously and released through a two-flop
synchronizer in its own clock, so you may drive them from any source without synchronizing them, as long as they are
free of glitches. The partitions synchronize ``rst_core_n`` themselves. In functional operation each reset is
bounded from its pin to its synchronizers, with no hold check (see Port budgets).

To reset the block:

#. Assert both resets. Assertion needs no clock.
#. Run both clocks with the resets low for at least eight ``clk_fe`` cycles (about 260 ns). This is what the
   four-state reset simulation verifies, and it also clears the pass-through and configuration registers, which in
   simulation take their reset on a clock edge (see Open items).
#. Release the resets in either order. The reset simulation releases ``rst_fe_n`` first.

After the release of ``rst_core_n`` the block's ``clk_core`` logic leaves reset on the second rising edge of
``clk_core``, and the pass-through takes its first word on the third edge. ``fe_ready`` rises only when both
domains are out of reset and their synchronizers have released. The first pass of a search never starts
earlier than eight ``clk_core`` cycles after the release of ``rst_core_n``.

The table below gives what a reset of one domain alone does at the ports (Epsomite-ACQ interface and behaviour,
section Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Front-end stream
     - Reports
     - Pass-through
   * - ``rst_core_n`` alone
     - ``fe_ready`` low, the stream FIFO emptied on both sides
     - ``rpt_valid`` low, the report FIFO emptied, a search abandoned without a done word
     - both stages cleared, ``pt_out_valid`` and ``pt_out_data`` at 0, ``pt_in`` words not taken
   * - ``rst_fe_n`` alone
     - ``fe_ready`` low, the stream FIFO emptied, a packet in progress cut and counted
     - not affected, a running search goes on
     - not affected

A reset of ``rst_core_n`` also returns the configuration registers to their reset values. A reset of ``rst_fe_n``
restarts capture unless the ring is frozen by a search. In scan shift (``test_mode`` at 1) the synchronizers pass
both resets straight through, and the tester drives them in step with the scan clocks.

Port budgets
------------

The constraints of the block are ``constraints/acq_top_func.sdc`` for functional operation and
``constraints/acq_top_shift.sdc`` for scan shift. Each port's budget is the delay on your side of the pin. It is
counted from the clock edge at the block's reference register, the register whose arrival lies nearest the mean of
its clock (see Clocks). The minimum delay is 0 for every port, so your inputs to the block must not change before
that edge, and your registers that capture the block's outputs must need no hold time beyond it. Outputs are loaded
with 10 fF in the constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional, input and output delay
     - Scan shift
   * - ``fe_data``, ``fe_valid``, ``fe_ready``
     - ``clk_fe``
     - 15 ns
     - 10 ns
   * - ``pt_in_data``, ``pt_in_valid``, ``pt_out_data``, ``pt_out_valid``
     - ``clk_core``
     - 3.3 ns
     - 10 ns
   * - ``rpt_data``, ``rpt_valid``, ``rpt_ready``
     - ``clk_core``
     - 4.2 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 3.0 ns
     - 10 ns
   * - ``rst_core_n``, ``rst_fe_n``
     - none in functional operation
     - bound of 4.0 ns, no hold check
     - 10 ns on the reset's own clock

The scan ports carry a budget in functional operation too, since ``scan_en`` only selects each flip-flop's input and
the chains stay connected. The reasons for each budget are in Constraints, section Top port budgets.

The block meets every budget with the following worst slack, measured here on the layout of run top-24 with the
partitions timed by their Liberty views, as sign-off times them. Setup is worst at the slow corner and hold at the
fast one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional setup
     - Functional hold
     - Closest path
   * - ``fe_data``, ``fe_valid`` in
     - 14.65 ns
     - 0.186 ns
     - ``fe_data[14]`` into the receiver (hold)
   * - ``fe_ready`` out
     - 15.20 ns
     - 0.372 ns
     - ``fe_ready`` from its register (hold)
   * - ``pt_in`` in
     - 2.87 ns
     - 0.067 ns
     - ``pt_in_data[34]`` into stage 1 (hold)
   * - ``pt_out`` out
     - 2.68 ns
     - 0.304 ns
     - ``pt_out_data[89]`` from stage 2 (hold)
   * - ``rpt_ready`` in
     - 0.651 ns
     - 0.250 ns
     - ``rpt_ready`` into the report data register (setup)
   * - ``rpt_data``, ``rpt_valid`` out
     - 0.768 ns
     - 0.458 ns
     - ``rpt_data[2]`` (setup)
   * - ``scan_in`` in
     - 0.630 ns
     - 0.107 ns
     - ``scan_in[0]`` into chain 0 (setup)
   * - ``scan_out`` out
     - 2.54 ns
     - 0.331 ns
     - ``scan_out[9]`` from ``u_part_ne`` (setup)

In scan shift every port has more than 25 ns of setup slack and the same hold slack as above. The hold margin at
``pt_in`` is the smallest of the block, so your launching register for ``pt_in`` must not be clocked earlier than
the block's reference register, and the wire from it must keep its minimum delay at or above 0.

Pass-through
------------

The pass-through carries the neighbour's 96-bit bus and its valid from the north edge to the south edge in exactly
two ``clk_core`` register stages, so ``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid``
of two cycles earlier. The stage registers lie a third of the block's height from the north edge and a third from
the south edge, so each of the three spans is about 707 um. Of the 8.333 ns period, the 3.3 ns budget on each side and
0.25 ns of uncertainty leave 4.78 ns inside the block for the span from ``pt_in`` to stage 1 and for the span from
stage 2 to ``pt_out``. The data registers of each stage load only when that stage's valid input is 1, so
``pt_out_data`` holds the last valid word while ``pt_out_valid`` is 0. The valid registers are never gated.

The table of the pass-through's pin order below is generated by ``scripts/pin_order.py``.

.. include:: pin_order.rst

Scan
----

The block has 20 scan chains. Chains 0 to 3 are the top's own, and chains 4 to 19 are the partitions' four each, in
the order ``u_part_nw``, ``u_part_ne``, ``u_part_sw``, ``u_part_se``. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Every chain holds an even number of inverters, so shifted data is never inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flip-flops
   * - 0, 1, 2, 3
     - top
     - 981, 980, 981, 982
   * - 4 to 7, 8 to 11, 12 to 15, 16 to 19
     - ``u_part_nw``, ``u_part_ne``, ``u_part_sw``, ``u_part_se``
     - 443, 445, 442, 447 in each partition

The lengths are those traced and shifted by the scan shift check of run top-24, in which every chain of both levels
shifted 4,800 random bits intact. The longest chain sets the shift of one pattern, 39.3 us at 25 MHz.
Chain 0 starts with the ``clk_fe`` flip-flops and passes to ``clk_core`` through a lockup latch.

To shift, set ``test_mode`` and ``scan_en`` to 1 and drive ``clk_core`` and ``clk_fe`` at 25 MHz (40 ns) from one
source, in phase at the block's pins. In functional operation both controls must be 0. Scan shift times the two
clocks together. Measured here on run top-24, the hold slack of the paths between them is 0.100 ns from ``clk_fe``
to ``clk_core`` and 0.186 ns from ``clk_core`` to ``clk_fe`` at the fast corner, so ``clk_core`` may reach its pin
at most 0.100 ns after ``clk_fe``, and ``clk_fe`` at most 0.186 ns after ``clk_core``.

Blockages and keep-outs
-----------------------

The block uses every routing layer from Metal1 to TopMetal2 over its whole outline, including signal wires on
TopMetal2 over the spine and supply straps on TopMetal2 across the core. Treat the outline as blocked on every layer
from Metal1 to TopMetal2, and route nothing of your own over it. Inside the outline you connect only to the signal
pins at the edge and to the ends of the supply straps.

The margin between the core and the outline holds no cells. The block's wires enter it only near its pins, beside the
west and east pins, on the north edge between x = 2,101.4 and 2,159.5 um, and on the south edge between
x = 1,599.8 and 2,167.7 um, where scan wires run along the edge up to TopMetal1 (final DEF
of top-24). Elsewhere the margin is empty, so your cells and wires may abut the outline. The partition's own view,
which the top was built with, obstructs Metal1 to TopMetal1 over the partition in the same way.

Open items
----------

These items stand open at commit fce463d.

- The skew over every ``clk_core`` register and SRAM clock pin of the hierarchy exceeds the specification's 0.6 ns
  at the slow corner (see Clocks), between a partition's segment buffer clock and a despreader register of the top.
  Slack is met with it.
- The clock trunks are not all on Metal4 and Metal5 at double width and spacing. The partition has 1,305 um of trunk
  wire on other layers, 1,128 um of it on TopMetal1 on one trunk into a clock gate. The top has 9.6 um on other
  layers and 12.9 um of narrow wire at the ways into clock pins (clock trunk check, top-24).
- The top's design-rule check ran the kit's main deck alone. The extra rules passed on the partition and on an
  earlier top layout, but were not run on the final top. Sign-off did not check metal density, so your chip's
  density check and fill must cover the block.
- The pass-through and configuration registers take their reset on a clock edge in simulation, so from a random
  power-up state ``pt_out_valid`` can be high until the first ``clk_core`` edge in reset. The reset sequence above
  covers it.
- The equivalence check holds ``scan_en`` and ``test_mode`` at 0, so the shift paths and the test-mode reset bypass
  are not proved. The testbench never searches more than 257 passes.
- ``FFT_POINTS`` is built at 16 points only.
- At commit fce463d, ``make top`` and ``make signoff`` write no LEF or Liberty view of ``acq_top``. Until they do,
  take the pins, straps and obstructions from this page and the final DEF. The supply straps end inside the margin
  of the west and east edges, so the view must leave your strap continuations room to reach them.
- The constraints read the sign-off command's helper for the mean clock arrival from its installation, so they do
  not load on a machine without that command. There, set each port delay against the mean insertion given under
  Clocks.
- The die-area goal was locked after run top-24. The outline of run top-24 is within it, and the release run is the
  first whose sign-off judges it.

Measurements
------------

The figures marked as measured here were taken with OpenSTA on the netlists and the parasitics that sign-off of run
top-24 extracted for each corner, with the kit's standard-cell and SRAM Liberty of that corner and the top's
constraints read with the clock tree built and clocks propagated. Insertion and skew come from the arrival at every
register and SRAM clock pin, with the partitions' netlists linked and their parasitics read under each instance. The
mean insertion agreed with sign-off's figures to the picosecond. Port slack and the hold between the clocks in scan
shift come from the top's netlist with the partitions' Liberty views, as sign-off times it, and the worst output
setup and hold and the worst input hold agreed with sign-off's within 2 ps. Pin and strap positions were read from
the final DEF.
