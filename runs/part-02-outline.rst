Partition outline from the first synthesis
==========================================

The first run of the partition's RTL used the planned outline of 1,300 x 1,081 um. It placed with 0.14 ns of setup
slack at the slow corner, but the design filled only 47.0% of the core at the start, against the 52% that the
requirements set.

.. code-block:: text

    synthesize: [FLOW-040] 12041 cells, 1707 of them registers, area 634362.3
    check_floorplan: FAIL starting utilization: 47.0% of the core after synthesis, target 52%

The synthesized netlist holds 182,400 um2 of standard cells beside the three SRAMs (451,950 um2), so 52% needs a
core of 1,219,900 um2. Keeping the plan's 1.2:1 shape and margins gives a die of 1,235.04 x 1,026.06 um with a
core of 1,214.88 x 1,001.70 um (265 rows), which the SRAM column (787 um tall) still fits with 215 um of logic
above it. The top follows: two partitions and the 919 um spine give 3,429.6 x 2,121.0 um (1.62:1).

.. list-table::
   :header-rows: 1

   * - Run
     - Die
     - Start
     - Placed
     - Setup WNS
   * - part-02
     - 1,300.32 x 1,080.66 um
     - 47.0%
     - 50.0%
     - +0.142 ns
   * - part-03
     - 1,235.04 x 1,026.06 um
     - 52.1%
     - 55.4%
     - -0.305 ns

The smaller outline cost timing in part-03; the cause was the pin channels, not the size (see
``part-04-pin-fences.rst``). Timing here is at placement with ideal clocks and estimated wires; no clock tree,
routing or extraction was run.
