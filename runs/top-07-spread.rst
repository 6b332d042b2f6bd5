Top logic spread at a lower density
===================================

top-05's layout showed the top's logic packed just south of the snapshot SRAMs, with the southern third of the
spine almost empty, so top-07 lowered the top's placement density from 0.60 to 0.45 to spread it and relieve the
global route. The TopMetal1 offset of 8.0 um was new in the same run.

The spread logic cut the overflow in the middle of the spine, but global routing now failed:

.. code-block:: text

    Total          1448457        526954           36.38%            12 / 17 / 14451
    [INFO GRT-9011] Tightest area (2001.6, 1440.0) (2030.4, 1468.8) um: 260% of what detailed routing can fill
    [WARNING GRT-1285] 673 nets must cross the edge of the area from (0.0, 0.0) to (3429.6, 1447.2) um, but at
    these settings the router counts 481 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The line y = 1,447 um is the bottom of ``u_snap2``. With more of the logic further south, more nets had to pass the
SRAM stack in the two columns beside it, which hold 481 tracks. The spread helps only where the logic is dense, not
at that row, so the density went back to 0.60 (top-08), where the logic stays near the SRAMs and the detailed router
finishes. Widening the columns beside the SRAMs, or turning the SRAMs so that their pins face a column, is the
remaining cure; it changes the floorplan of the plan and was not tried.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement density
     - Global route overflow
     - Result
   * - top-06
     - 0.60
     - 15,998
     - routed, GDS
   * - top-07
     - 0.45
     - 14,451
     - GRT-0116, not routed
