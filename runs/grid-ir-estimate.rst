Power grid drop at placement
============================

The grids of both levels were checked at placement for static drop, before any clock tree, with vectorless power:
20% activity on every net and input, the typical corner, and every supply strap of the level's pins taken as a
source (``analyze_power_grid -source_type STRAPS``). The limit is 1.0% a level.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD drop
     - VSS drop
   * - acq_part (part-04)
     - 25.8 mW, 55% in the SRAMs
     - 0.55%
     - 0.93%
   * - acq_top (top-03)
     - 40.4 mW, partitions not counted
     - 0.34%
     - 0.34%

The partition's worst point (11 mV on VSS) sits at the FFT's clock gate, ``u_fft_gate.u_cell``, which before the
tree drives every register behind it from one cell; the next worst cell drops 7.8 mV. The grids were kept as
they are: TopMetal1 straps 4 um wide at 50.4 um in the partition, Metal5 straps 2 um wide at 20 um over each SRAM,
and TopMetal2 straps 4 um wide at 50.4 um over the top.

These are estimates. The real figure needs the workload's activity, the clock tree, the partitions' own currents at
the top, and feeding at the level's real sources (the top's TopMetal2 pins for a partition); none of that was run.
