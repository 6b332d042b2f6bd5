Epsomite-ACQ integration notes
==============================

``acq_top`` reaches the chip as a hard block. It is a routed layout that holds the top's own logic, three snapshot SRAMs
and four instances of the partition ``acq_part``, with signal pins on all four edges and its supply pins as TopMetal2
straps across the whole block. This page tells you how to place the block, feed it, clock it, reset it, time its ports
and shift its scan chains. The behaviour at the ports is specified in Epsomite-ACQ interface and behaviour, and the
reasons behind the floorplan are in Epsomite-ACQ implementation plan.

The layout is that of release 2.3: runs part-28 and top-60. The partition's layout is release 2.1's, byte for byte
(part-25), so its views are unchanged. The top was laid out again from RTL, with a new placement, clock tree and
routing. Release 2.3 has the search stop of release 1.2 in ``COMMAND`` bit 1 (STOP), which ends a running search
after the pass whose pulse comes next and a waiting one at once, with a done word of type 0xE (Epsomite-ACQ
interface and behaviour, section Stopping a search). Software that never sets bit 1 sees release 1.1's behaviour,
apart from the changes in the table below. Both levels keep release 1.1's outline, pins, pass-through pin order,
macro placement and power grid, so your floorplan needs no change (sections Changes in release 2.3, Changes from
release 2.0 and Changes from release 1.1). Most figures on this page were taken on release 1.0, runs part-16 and
top-29 (commit 0c2daf2), and hold for release 2.3 where it keeps them. Each table names the run or the check that
gave its figures. Figures marked as measured here were taken on release 2.3's layout (top-60) with
``scripts/own_integration_figures.py``, as described in Measurements at the end.

Changes in release 2.3
----------------------

Release 2.3 builds both levels from RTL, with release 2.2's cut count in the RTL instead of a metal-only ECO. Your
floorplan, supply, clocks, scan and constraints need no change. The only change of behaviour at the ports is the
outcome of a stream reset just after a search's freezing word.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.3 against release 2.2
     - Check
   * - Done word, bits 7:0
     - unchanged: cut packets of the search that the done word ends, from the cycle of the previous done word on,
       that cycle included (Epsomite-ACQ interface and behaviour, section Reports), now built from RTL; release 2.1
       counted from the release of ``rst_core_n``
     - the bench's cut-count run
   * - Stream reset after a freezing word
     - a reset of ``rst_fe_n`` that ``clk_core`` sees after the freezing word (a search request's word 3 when the
       window is already held, or the sample word that completes word W) no longer restarts capture, so the search
       runs on the held window (Epsomite-ACQ interface and behaviour, sections Clocks and resets and Start rule)
     - the front-end unit benches (``top_front_tb``)
   * - Stream FIFO, read side
     - takes only the core reset asynchronously and is flushed at ``clk_core`` edges while the stream is in reset,
       so no ``clk_core`` register sees ``rst_fe_n`` between edges
     - the front-end unit benches (``fe_stream_tb``, ``top_front_tb``)
   * - Ports, registers and pins
     - unchanged
     - sign-off's design check
   * - Outline, pins, pass-through pin order, macro placement, power grid
     - unchanged
     - ``make drop-in``, 9 items pass
   * - Placement, clock tree and routing of the top
     - new; the setup repair of the routed top aims 0.45 ns above zero
     - sign-off of top-60, SIGNOFF PASS with 31 checks
   * - ``clk_core`` insertion at the slow corner
     - mean 2.468 ns at the top's registers, against 2.596 ns; the Liberty views carry it, so each port's
       clock-to-output and setup times move by about that much
     - sign-off's clocks check
   * - Port slack
     - see Port budgets; every budget is met, ``rpt_ready`` with the smallest setup slack, 0.269 ns
     - sign-off's slack check

Changes from release 2.0
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1 against release 2.0
     - Check
   * - Outline, pins, pass-through pin order, macro placement, power grid, ports, function
     - unchanged
     - ``make drop-in``, 9 items pass; sign-off's design check
   * - ``clk_core`` insertion at the slow corner
     - mean 2.596 ns at the top's registers, against 3.028 ns; the Liberty views carry it, so each port's
       clock-to-output and setup times move by about that much
     - sign-off's clocks check
   * - Spare cells at the top
     - 66 groups (1,188 cells), against 51 (918), each within 126.8 um of every standard cell
     - ``make spare-maps``
   * - Port slack
     - see Port budgets; every budget is met
     - sign-off's slack check

Changes from release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 against release 1.1
     - Check
   * - Outline, pins, pass-through pin order, macro placement, power grid
     - unchanged
     - ``make drop-in``: both levels' LEFs and final DEFs against tables of release 1.1, 9 items pass
   * - Ports
     - unchanged; ``COMMAND`` bit 1 is a new function behind the existing configuration packets
     - sign-off's design check
   * - Spare cells
     - 34 groups (612 cells) in each partition and 51 groups (918 cells) in the top, for metal-only fixes; their
       leakage is in the power figures
     - ``make spare-maps``, whose maps come with the hand-off views
   * - ``scan_out`` after reset
     - known (0 or 1) from the assertion of ``rst_core_n`` on, where 13 of the 20 bits were unknown until the first
       shift
     - four-state reset check of the final netlists
   * - ``clk_core`` insertion at the slow corner
     - mean 3.028 ns at the top's registers, against 2.142 ns; the Liberty views carry it
     - sign-off's clocks check
   * - Port slack
     - see Port budgets; every budget is met
     - sign-off's slack check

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

All figures are from the sign-off and the final DEF of run top-29. Every pin position on this page assumes the
block is placed unrotated, so that the stream enters on the west edge and the reports leave on the east edge, as
the specification requires.

The outline follows the architecture's floorplan: two partitions on each side of a spine, a channel at mid-height of
each partition column, and a margin of about 20 um all round. The first estimate of that floorplan was
3,560 x 2,230 um. Its sizes were then derived again from the first synthesis, 20 + 1,235 + 919 + 1,235 + 20 um
wide and 20 + 1,026 + 29.4 + 1,026 + 20 um high (Epsomite-ACQ implementation plan, section Floorplan). The outline
at RTL freeze is locked as a sign-off goal of at most 7,274,200 um2 of die area, so a later build cannot grow it
without failing sign-off. Sign-off's goals check of run top-29 judged it and passed, at 7,274,181.6 um2.

Layers
------

The partitions use Metal1 to TopMetal1. The top routes on Metal2 to TopMetal2, and TopMetal1 and TopMetal2 carry
its supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use at the top
     - Top's signal wire (top-29)
   * - Metal1
     - cell rails, 0.44 um
     - none
   * - Metal2
     - signals, pins on the north and south edges
     - 669,535 um
   * - Metal3
     - signals, pins on the west and east edges
     - 614,456 um
   * - Metal4
     - signals, pins on the north and south edges, the SRAMs' supply stripes
     - 1,019,865 um
   * - Metal5
     - signals, pins on the west and east edges
     - 603,040 um
   * - TopMetal1
     - signals, upright supply straps over the spine and the channels
     - 59,624 um
   * - TopMetal2
     - supply straps and supply pins across the block, and signals
     - 16,789 um

The wire lengths are those of sign-off's routing check and count the top's own wires, not those inside the
partitions. Release 2.3's top, routed again, has 3.170 m of wire at sign-off (top-60) against release 2.1's 3.017 m,
and its split by layer was not measured again. Its TopMetal2 signal wires lie from x = 1,333.0 to 3,045.3 um and
y = 302.0 to 1,878.0 um (final DEF of top-60), so they reach beyond the spine into the east half of the block.

Signal pins
-----------

Every signal pin is a rectangle at the outline, 0.72 x 0.2 um on the west and east edges and 0.2 x 0.72 um on the
north and south edges. Pins come in pairs that share one position on two layers. On the west and east edges the
first pin of a pair is on Metal3 and the second on Metal5, and on the north and south edges the first is on Metal2
and the second on Metal4. The two clock pins are the exception. Each is 0.8 x 0.4 um on Metal5 alone, so that a
clock trunk of double width leaves the pin on its own layer. Positions below are pin centres in the block's
coordinates, taken from the final DEF of run top-29.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
     - Position (um)
   * - Clocks
     - ``clk_fe``, then ``clk_core``
     - west
     - Metal5
     - y = 1,047.9 (``clk_fe``) and 1,050.0 (``clk_core``)
   * - Front-end stream and resets
     - ``rst_fe_n`` with ``fe_valid``, ``fe_ready`` with ``fe_data[0]``, then ``fe_data[1]`` to ``fe_data[15]``
       in pairs of bits, the last with ``rst_core_n``
     - west
     - Metal3, Metal5
     - y = 1,052.1 to 1,071.0, one pair every 2.1 um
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

The figures are those of the final DEF of run top-29. The two straps of a pair stand 8.0 um apart. The power grid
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
     - ``acq_part`` (part-16)
     - ``acq_top`` (top-29)
     - Both levels
     - Limit
   * - ``VDD``
     - 0.019% (0.227 mV)
     - 0.059% (0.709 mV)
     - 0.078%
     - 2%, shared as 1.0% a level
   * - ``VSS``
     - 0.032% (0.380 mV)
     - 0.032% (0.381 mV)
     - 0.063%
     - 2%, shared as 1.0% a level

These are sign-off's static drop figures at the workload's power at the typical corner, 41.3 mW for the whole block,
in which each partition counts with the 7.105 mW of its own workload run (part-16). The top's analysis feeds its 41
TopMetal2 straps of each net, and the partition's feeds its 24 TopMetal1 pin shapes of each net. The specification's
limit of 2% a rail is shared between the levels because their drops add, and the block uses what the column Both
levels gives. If your own limit of 2% counts from your supply to every cell, your grid, the straps included, may
then drop 1.92% on ``VDD`` and 1.94% on ``VSS`` at this power.

As an estimate of the drop along the straps, the block's workload current of 34.4 mA spread evenly over 41 straps
gives 0.84 mA a strap. A strap of 3,389 x 4 um has about 12.3 ohm at the 0.0145 ohm a square that sign-off's
analysis takes for TopMetal2. Fed at both ends it drops about 1.3 mV (0.11%) at its middle, and fed at one end only
about 5.2 mV (0.43%) at its far end. This is a hand calculation, not a measurement, and the real current is not even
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
     - 2.468 ns
     - 2.483 to 2.987 ns
     - 11,101
   * - ``clk_core``
     - typical, 1.20 V, 25 C
     - 1.578 ns
     - 1.604 to 1.933 ns
     - 11,101
   * - ``clk_core``
     - fast, 1.32 V, -40 C
     - 1.078 ns
     - 1.100 to 1.336 ns
     - 11,101
   * - ``clk_fe``
     - slow
     - 2.412 ns
     - 2.549 to 2.597 ns
     - 166
   * - ``clk_fe``
     - typical
     - 1.533 ns
     - 1.610 to 1.653 ns
     - 166
   * - ``clk_fe``
     - fast
     - 1.054 ns
     - 1.101 to 1.140 ns
     - 166

All figures are from run top-60, with the constraints' derates. The mean is sign-off's figure, which takes each
register's arrival midway between its early and late arrival, over the top's own rising-edge registers without the
SRAMs. The range is the late arrival at every register and SRAM clock pin of the whole hierarchy, the partitions
included. The ``clk_core`` sinks are 3,833 pins of the top (3,830 registers, 66 spare flip-flops among them, and
3 SRAMs) and 7,268 in the partitions (1,811 registers and 6 SRAM clock pins in each). The port registers stand
within 0.133 ns of the mean on ``clk_core`` at the slow corner (sign-off's clocks check), so the mean serves for
every port. The insertion through the hierarchy is at most 2.987 ns at the slow corner, and 1.986 ns inside a
partition from the last buffer of the chain that drives the four partition clock pins, against the
specification's 5.1 and 3.0 ns (flat timing check); that chain stands in the middle of the spine, so the figure
includes the top's trunk from there to each pin. Inside the block, buffers at the ``clk_fe`` pin delay that clock
so that its registers are clocked close to those of ``clk_core``, and a chain of three buffers in front of the
partitions' clock pins does the same for the partitions. The cells from the clock pin to the tree's first branch
take the strongest inverter, and the tree balances the top's registers against the partitions' latest registers.

The skew inside the block is given below.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
     - Source
   * - The partition's registers (part-25)
     - 0.164 ns
     -
     -
     - sign-off clocks check
   * - The top's own registers (top-60)
     - 0.249 ns
     -
     -
     - sign-off clocks check
   * - Every ``clk_core`` register and SRAM clock pin of the hierarchy (top-60)
     - 0.504 ns
     - 0.329 ns
     - 0.235 ns
     - flat timing check at the slow and fast corners, measured here at the typical one
   * - Every ``clk_fe`` register (top-60)
     - 0.047 ns
     - 0.043 ns
     - 0.039 ns
     - measured here

The skew over the whole hierarchy is within the specification's 0.6 ns at every corner. Inside each partition a
buffer in front of every SRAM clock pin delays it, and the partitions' SRAM clocks arrive at 2.709 to 2.987 ns
against 2.618 to 2.954 ns for their registers at the slow corner, the latest of the hierarchy. The top's three
snapshot SRAMs arrive at 2.569 to 2.628 ns against 2.483 ns for the top's earliest register (measured here). The
hierarchy's skew runs from that register, ``u_snap2.read_data[60]``, to the clock of ``u_part_nw``'s grid SRAM 1.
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
   four-state reset simulation verifies.
#. Release the resets in either order. The reset simulation releases ``rst_fe_n`` first.

While a reset is asserted, the outputs that it reaches hold the values given in the table below, from the
assertion on and whether the clocks run or not, because the registers behind ``pt_out_valid``, ``rpt_valid`` and
``fe_ready`` and the reset synchronizers all reset asynchronously. A two-state simulation from a random power-up
state can show these outputs at a random value until the first clock edge, since a simulated register acts on the
edge of its reset and a synchronizer that starts with its output low gives no edge. The chip holds the reset
values throughout (run record Random start before the first reset).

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
restarts capture unless the ring is frozen, which it is from a search's freezing word on (Epsomite-ACQ interface
and behaviour, section Start rule). In scan shift (``test_mode`` at 1) the synchronizers pass both resets straight
through, and the tester drives them in step with the scan clocks.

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

The block meets every budget with the following worst slack, measured here on the layout of run top-60 with the
partitions timed by their Liberty views, as sign-off times them. Setup is worst at the slow corner and hold at the
fast one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional setup
     - Functional hold
     - Path of the smaller slack
   * - ``fe_data``, ``fe_valid`` in
     - 14.30 ns
     - 0.120 ns
     - ``fe_data[14]`` into the receiver (hold)
   * - ``fe_ready`` out
     - 14.91 ns
     - 0.523 ns
     - ``fe_ready`` from its register (hold)
   * - ``pt_in`` in
     - 2.88 ns
     - 0.116 ns
     - ``pt_in_data[73]`` into stage 1 (hold)
   * - ``pt_out`` out
     - 2.38 ns
     - 0.241 ns
     - ``pt_out_data[95]`` from stage 2 (hold)
   * - ``rpt_ready`` in
     - 0.269 ns
     - 0.373 ns
     - ``rpt_ready`` into the clock gate of report FIFO entry 9 (setup)
   * - ``rpt_data``, ``rpt_valid`` out
     - 0.940 ns
     - 0.486 ns
     - ``rpt_data[27]`` (hold)
   * - ``scan_in`` in
     - 1.56 ns
     - 0.086 ns
     - ``scan_in[17]`` into a partition's chain (hold)
   * - ``scan_out`` out
     - 2.04 ns
     - 0.241 ns
     - ``scan_out[2]`` from the top's chain 2 (hold)

The worst setup path of ``scan_in`` ends at chain 0's first flip-flop through ``scan_in[0]``. The setup margin at
``rpt_ready`` is the smallest of the block, so your register that drives ``rpt_ready`` must keep to its 4.2 ns
budget. In scan shift every port of the table has more than 26 ns of setup slack and the same hold slack as above,
except ``scan_in``, whose hold slack is 0.071 ns (see Scan). The hold margins at ``scan_in`` and ``pt_in`` are the
smallest of the block, so your launching registers for them must not be clocked earlier than the block's reference
register, and the wires from them must keep their minimum delay at or above 0.

Pass-through
------------

The pass-through carries the neighbour's 96-bit bus and its valid from the north edge to the south edge in exactly
two ``clk_core`` register stages, so ``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid``
of two cycles earlier. The stage registers lie a third of the block's height from the north edge and a third from
the south edge, so each of the three spans is about 707 um. Repeaters split the longer spans. In run top-29 the flow
placed 188 ``sg13g2_buf_4`` on the 188 spans longer than 400 um after the clock tree, and timing repair later
removed 13 of them and made 47 smaller, so the final layout holds 175, 128 of them ``sg13g2_buf_4``. The worst data
transition of the block at sign-off of top-29 was 0.658 ns at the slow corner, within the specification's 0.9 ns.
Of the 8.333 ns period, the 3.3 ns budget on each side and 0.25 ns of uncertainty leave 4.78 ns inside the block for
the span from ``pt_in`` to stage 1 and for the span from stage 2 to ``pt_out``. The data registers of each stage
load only when that stage's valid input is 1, so ``pt_out_data`` holds the last valid word while ``pt_out_valid``
is 0. The valid registers are never gated.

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
     - 998, 999, 999, 1,000
   * - 4 to 7, 8 to 11, 12 to 15, 16 to 19
     - ``u_part_nw``, ``u_part_ne``, ``u_part_sw``, ``u_part_se``
     - 453, 453, 453, 452 in each partition

The lengths are those traced and shifted by the scan shift check of release 2.3 (part-28 and top-60), in which every
chain of both levels shifted 4,800 bits with none wrong. The spare flip-flops lie on the chains too, one a group.
The longest chain sets the shift of one pattern, 40.0 us at 25 MHz. Chain 0 starts with the ``clk_fe`` flip-flops
and passes to ``clk_core`` through a lockup latch.

In functional operation each ``scan_out`` bit is the output of its chain's last flip-flop. Every chain ends on a
flip-flop whose asynchronous reset comes from ``rst_core_n`` through its level's reset synchronizer, so while
``scan_en`` and ``test_mode`` are 0, ``scan_out`` is known (0 or 1) from the assertion of ``rst_core_n`` on.
The four-state reset simulation of release 2.3's final netlists found no unknown ``scan_out`` bit from the first
assertion on, and the chain check found the reset of every chain's last flip-flop driven by logic. The value is
that flip-flop's functional state and means nothing outside test mode, so leave ``scan_out`` unread there.
Releases 1.1 and 1.2 left 13 of the 20 bits unknown after reset until the first shift.

To shift, set ``test_mode`` and ``scan_en`` to 1 and drive ``clk_core`` and ``clk_fe`` at 25 MHz (40 ns) from one
source, in phase at the block's pins. In functional operation both controls must be 0. Scan shift times the two
clocks together. Measured here on run top-60, the hold slack of the paths between them is 0.141 ns from ``clk_fe``
to ``clk_core`` and 0.071 ns from ``clk_core`` to ``clk_fe`` at the fast corner (0.443 and 0.292 ns at the slow
one), so ``clk_core`` may reach its pin at most 0.141 ns after ``clk_fe``, and ``clk_fe`` at most 0.071 ns after
``clk_core``. The worst path from ``clk_fe`` runs from the stream FIFO's Gray write pointer into its synchronizer.
The worst path from ``clk_core`` runs from ``scan_in[0]`` into chain 0's first flip-flop, a stream FIFO entry on
``clk_fe``.

Blockages and keep-outs
-----------------------

The block uses every routing layer from Metal1 to TopMetal2 over its whole outline, including signal wires on
TopMetal2 (see Layers) and supply straps on TopMetal2 across the core. Treat the outline as blocked on every layer
from Metal1 to TopMetal2, and route nothing of your own over it. Inside the outline you connect only to the signal
pins at the edge and to the ends of the supply straps. The LEF leaves TopMetal2 free in the margin, where the block
has no TopMetal2, so that your continuations of the straps cross no obstruction.

The margin between the core and the outline holds no cells. The block's wires enter it only near its pins: on the
west edge between y = 1,047.9 and 1,071.0 um, on the east edge between y = 1,047.9 and 1,071.8 um, on the north
edge between x = 2,101.0 and 2,160.0 um, and on the south edge between x = 1,474.1 and 2,167.2 um, where wires on
Metal2 to TopMetal1 run along the edge (wire centre lines in the final DEF of top-60). Elsewhere the margin is
empty, so your cells and wires may abut the outline. The partition's own view, which the top was built with,
obstructs Metal1 to TopMetal1 over the partition in the same way.

Open items
----------

These items stand open at release 2.3.

- Sign-off did not check metal density at either level, so your chip's density check and fill must cover the
  block. Both levels' design-rule checks ran the kit's main and extra decks (862 rules).
- The equivalence check holds ``scan_en`` and ``test_mode`` at 0, so the shift paths and the test-mode reset bypass
  are not proved. The scan shift check simulates every chain instead. The full search of 2,048 passes
  (``make full-search``, 2,097,901 ``clk_core`` cycles) runs on the RTL alone and outside sign-off (run record
  Full search of 2,048 passes).
- ``FFT_POINTS`` is built at 16 points only.
- ``make handoff`` writes the LEF of ``acq_top``, its Liberty at the slow, typical and fast corners, the netlists,
  the SPEF and sign-off's effective SDC of each mode and corner (Hand-off views), and its check of the views passed
  on the layouts of release 2.3 (``make handoff RUN=top-60``, 37 files). The SPEF has one RC corner, which serves all three
  timing corners, because the kit has a single extraction rule set (Hand-off views, section Parasitics).
- The LEF obstructs every layer from Metal1 to TopMetal1 over the whole outline, the margin included, and
  TopMetal2 over the box of the block's own TopMetal2 shapes, from (20.16, 42.5) to (3,409.44, 2,074.5) um, so the
  margin is free on TopMetal2 for your strap continuations (see Supply). Release 1.0's LEF obstructed TopMetal2 over
  the whole outline too.
- The constraints in ``constraints/`` read the sign-off command's helper for the mean clock arrival from its
  installation, so they load only where that command is installed. Elsewhere use sign-off's effective SDC of each
  mode and corner, which ``make handoff`` writes and which need no helper (Hand-off views, section Constraints).

Measurements
------------

The figures marked as measured here come from ``scripts/own_integration_figures.py`` (``python3
scripts/own_integration_figures.py``, about a minute after the top's sign-off, and part of ``make own-checks``).
It times the top's final netlist in OpenSTA, one corner a session, with the parasitics and the effective SDC that
the top's sign-off wrote for each mode and corner, the kit's standard-cell Liberty of that corner and the SRAM
Liberty that sign-off reads with it (the fast corner's SRAM files are characterized at -55 C), and clocks
propagated. Insertion and skew come from the arrival at every register and SRAM clock pin, with the partitions'
netlists linked and their parasitics, which the script extracts from the partition's final layout with sign-off's
rules, read under each instance. Port slack and the hold between the clocks in scan shift come from the top's
netlist with the partition's Liberty views, as sign-off times it. The script fails unless the mean insertion agrees
with sign-off's within 2 ps and each session's worst slack within 1 ps. The wires in the margin, the TopMetal2 box
and the chain lengths are read from the final DEF. On release 2.3 it passed in the clean run's own checks (top-60)
and gave the figures on this page. Pin and strap positions, which ``make drop-in`` holds to release 1.1's, and the
pass-through repeaters were not measured again.
