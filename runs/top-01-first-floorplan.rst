First top floorplan
===================

The top was first placed while its search unit was still being written, with a stand-in of that unit's ports and a
few registers, and with the views of the partition from part-02 (1,300 x 1,081 um). The run checked the floorplan
script, the power grid, the scan stitch across two clocks and the pass-through fences; its timing says little about
the finished top.

Its first try stopped in global placement:

.. code-block:: text

    [ERROR GPL-0301] Utilization 140.992 % exceeds 100% in region pass_stage1.

Each pass-through stage holds 96 data flip-flops, the valid flip-flop and the clock gate, about 6,300 um2 once they
are scan flip-flops, and the fence was 75 x 60 um (4,500 um2). The fences were made 150 um tall (11,250 um2, 56%
full). The run then placed:

.. code-block:: text

    floorplan: stage1: 98 cells fenced at y = 1409.9 to 1561.1 um
    floorplan: stage2: 98 cells fenced at y = 665.3 to 816.5 um
    scan stitch: 3882 flip-flops in 4 chains, 166 on the head clock, 1 lockup latches

.. list-table::
   :header-rows: 1

   * - Run
     - Stage fences
     - Result
   * - top-01, first try
     - 75 x 60 um
     - GPL-0301, no placement
   * - top-01
     - 75 x 150 um
     - placed; setup WNS -1.445 ns, TNS -6.604 ns, on the stand-in

The chain file showed the 166 ``clk_fe`` flip-flops at the head of chain 0, then the lockup latch, and every
synchronizer's first stage directly before its second. The stand-in is not part of the project and its timing was
not analysed.
