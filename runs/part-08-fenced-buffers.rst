Buffers outside the SRAM pin channels
=====================================

Each SRAM's pin channel is an exclusive fence that holds the registers which take its read data and the tie cells
of its unused inputs (``part-04-pin-fences.rst``). The placer legalizes every cell that joins no group outside all
fences, so cells added after placement for the SRAM's own pins went far away.

Clock buffers (part-07)
-----------------------

After the new partition RTL was built, hold failed by 0.38 ns at the slow corner on the address of
``u_accumulator.g_grid[0]``, and its clock pins broke the clock slew limit:

.. code-block:: text

    u_accumulator.g_grid[0].u_grid.u_mem/B_CLK    0.35    0.77   -0.42 (VIOLATED)
    A_CLK pin (367.5, 313.9) net clknet_leaf_5_clk_core driver clkbuf_leaf_5_clk_core at (438.2, 11.3)

The leaf buffer that the tree built for the SRAM's clock pins stood 300 um south, below the next SRAM, since the
channel in front of the pins was fenced. ``flow/fence_buffers.tcl`` now moves every buffer, inverter and delay cell
whose loads all lie in or beside one fence into that fence, next to its loads, and adds it to the fence's group.
It runs after the tree (22 clock buffers in part-08), after each timing repair, and after the repair on global
routes.

Hold buffers and slew (part-08 to part-11)
------------------------------------------

With the clock buffers moved, sign-off failed on the SRAM address slew instead:

.. code-block:: text

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_accumulator.g_grid[0].u_grid.u_mem/B_ADDR[4] 0.7182 ns (at most 0.5952)
    B_ADDR[4] net net5131 driver hold5154 sg13g2_dlygate4sd1_1 at (348.5, 11.3)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

The hold buffers for the SRAM's inputs had gone the same way. Moving them into the fence (part-09) left the wire
from their source register longer, and that broke the 0.9 ns data slew limit (1.17 ns), so the step at global
route now repairs slew and timing again after the moves, and moves nothing after that (part-10). Sign-off at the
slow corner's maximum RC still read 0.988 ns on six pins, because the repair judges global routes, which read
lighter than the extracted wires. A repair margin of 35% on slew and 20% on capacitance passed (part-11).
``flow/port_buffers.tcl`` puts a buffer behind every input port that meets logic, after the scan chains are
stitched (4 ports in the partition).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst slew (flow)
     - Sign-off electrical
     - Hold (sign-off)
   * - part-07
     - new RTL
     - 0.77 ns clock
     - not run
     - 
   * - part-08
     - clock buffers into the fences, slew aim 0.20 ns
     - 
     - SRAM address 0.718 ns, scan_in[2] bare
     - +0.034 ns
   * - part-09
     - every buffer into the fences
     - 1.17 ns
     - not run
     - 
   * - part-10
     - repair after the moves, slew margin 20%
     - 0.92 ns
     - 6 pins, 0.988 ns
     - 
   * - part-11
     - slew margin 35%, capacitance margin 20%
     - 
     - passed
     - passed

The moved cells stay in their fences' groups, so later legalization keeps them there.
