SRAM read registers fenced at the pins
======================================

In part-03 each SRAM's 40 um pin channel lay under a placement blockage of 40% density, meant to let the read
registers and the tie cells of the unused inputs sit at the pins while keeping other logic out. Global placement
put them there, but detailed placement treated the partial blockage as a full one and moved every cell out of the
channels to the first free rows east of the SRAM column.

.. code-block:: text

    part-03, 3_5_place_dp.log:  average displacement 22.3 u   max displacement 763.0 u   delta HPWL 29 %
    u_accumulator.g_grid[1].u_grid.read_data[1]  moved from (30.3, 42.9) to (703.7, 121.0)
    u_accumulator.g_grid[1].u_grid.u_mem/B_DOUT[0]  max capacitance 0.06, 0.14, -0.08 (VIOLATED)

The worst path then ran from a grid SRAM's read register, 660 um from the SRAM pin it samples, through a 1.57 ns
slew into the accumulator's 32-bit adder: ``write_data <= stage_index[2][9] ? stored + {1'b0, power} : ...`` in
``rtl/part_accumulator.sv``, with ``stored`` taken from ``read_data`` of ``acq_tp_mem``. The adder itself takes
about 5.8 ns, so the path fits only when its register sits at the SRAM and its output is buffered.

The floorplan script now finds, by query, the registers that each SRAM's outputs feed and the tie cells on its
inputs, and fences them (an exclusive region) in that SRAM's pin channel. Other logic stays out of the channel
through the fence itself, and the partial blockages are gone.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel keep-out
     - Average displacement
     - Setup WNS
     - TNS
     - Hold WNS
   * - part-03
     - 40% partial blockage
     - 22.3 um
     - -0.305 ns
     - -0.761 ns
     - -0.456 ns
   * - part-04
     - fence of the read registers and tie cells
     - 3.0 um
     - +0.489 ns
     - 0
     - -0.397 ns

Hold is negative before the clock tree, as expected at the SRAM inputs; repair after the tree, with
HOLD_SLACK_MARGIN of 0.1 ns, is not run yet. The top's channels between partitions use soft blockages instead, so
that later repeaters and clock buffers can still be legalized there.
