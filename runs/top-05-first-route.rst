First routed top
================

top-05 took the top from placement to routing for the first time, on the views of the first routed partition
(part-06). Before global routing the flow put 496 ``sg13g2_antennanp`` diodes at the partitions' pins and at the
gates that their outputs drive, since the partition's abstract has no antenna figures.

Global route
------------

The global route overflowed in the spine, beside the snapshot SRAMs:

.. code-block:: text

    Metal2          131623         76605           58.20%             0 / 10 / 10686
    Metal4          391321        188742           48.23%             0 /  3 / 3847
    TopMetal1        32579         14360           44.08%             0 /  1 / 1222
    Total          1444417        458255           31.73%            11 / 14 / 15998
    [INFO GRT-9011] Tightest area (1958.4, 1440.0) (1987.2, 1468.8) um: 141% of what detailed routing can fill

The overflow, binned by 100 um, lies in the columns west (x = 1,200 to 1,300 um) and east (x = 1,900 to 2,200 um)
of the SRAM stack, at the height of ``u_snap2`` and just below it, and the nets most often named there are
``u_snap*.read_data``, the ring writer's ``write_word`` and the pass-through stages. Over an SRAM only Metal5 and
the top metals are free, so every net between the logic below the stack and the pin channels of ``u_snap0`` and
``u_snap1`` must pass the stack in those columns. The same design routed globally with 15% reserved on every layer
in place of 65% on Metal2 still overflowed on 2,084 gcell edges, all within the layers' raw capacity, so the
reserve was kept. Detailed routing finished the signal nets with no violation after 10 passes.

Detailed route and GDS
----------------------

The detailed route ended with 15 violations, all on the VDD grid at x = 2,072 um, the east edge of the SRAM stack:

.. code-block:: text

    violation type: Cut Spacing      srcs: net:VDD   (2072.4100, 1496.3900) on Layer TopVia1
    violation type: Metal Spacing    srcs: net:VDD   (2071.7600, 1534.9900) on Layer Metal5
    violation type: Minimum Cut      srcs: net:VDD   (2072.3100, 1496.6700) on Layer TopVia1

A VDD TopMetal1 strap (x = 2,069.36 to 2,073.36 um) straddled the SRAMs' east edge (2,069.28 um). It took both the
via stacks of the standard-cell rails, which start at 2,071.68 um, and the vias of the SRAM grid's Metal5 straps,
and the two sets of cuts broke the spacing and minimum-cut rules. The TopMetal1 offset moved from 10.0 to 8.0 um,
which ends that strap before the rails start; the detailed routes from top-09 on show no violation on the grid.

The first GDS merge stopped, since the top named no GDS for the partition:

.. code-block:: text

    [ERROR] LEF Cell 'acq_part' has no matching GDS/OAS cell. Cell will be empty.

The partition's GDS is now in the top's ``ADDITIONAL_GDS``, and top-06 (the same layout) reached GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Detailed route
     - Setup (flow)
     - Hold (flow)
   * - top-05
     - first route
     - 15,998
     - 15 on VDD
     - +0.500 ns
     - +0.017 ns
   * - top-06
     - partition GDS merged
     - 15,998
     - 15 on VDD
     - +0.500 ns
     - +0.017 ns
