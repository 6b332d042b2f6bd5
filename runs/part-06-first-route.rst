First routed partition
======================

part-06 took the partition from placement to GDS for the first time: clock tree, timing repair with the constraints
read again after the tree, global route, antenna repair, detailed route, fill cells and GDS. Its partition views
(LEF and three Liberty corners) fed the top's first routed runs. The whole run took about a minute and a half of
layout time.

Clock tree
----------

The first tree, built with sink clusters of 8, a skew bound of 0.25 ns and a slew aim of 0.24 ns, reported:

.. code-block:: text

    [INFO CTS-0901]  Latency 876.9 - 1102.4 ps, skew 225.5 ps, largest slew at a register 222.6 ps, wire 41088 um
    [WARNING CTS-0928] By the timer the registers of clk_core lie 362.1 ps apart, over all ways and edges, derates included.

The flow's latency report put the SRAM clock pins at 0.43 ns against the registers' 1.20 ns, which looked like an
early SRAM clock. Timed at the slow corner alone the SRAM pins arrive at 0.83 to 1.00 ns and the registers at 0.88
to 1.19 ns: the 0.43 ns was the fast corner's minimum set beside the slow corner's maximum. A tree built with
``-no_insertion_delay`` instead spread the registers over 0.74 to 1.66 ns and was dropped. The SRAMs therefore
keep the stock balance, as the plan asks.

Repair after the tree took setup from -0.776 ns to +0.617 ns and hold to the 0.1 ns margin with 146 hold buffers,
almost all on the SRAM inputs (the worst was ``u_segment_buffer.u_mem/B_ADDR[0]`` at -0.395 ns). 73 trunk nets got
the double width and spacing rule, and 237 leaf nets kept the default.

Routing
-------

Global routing ended with 2 gcell edges over capacity by one track each, beside the grid SRAMs' read registers,
and 29 antenna violations, which the repair cleared. Detailed routing went from 256 violations to none in 5 passes.

Sign-off
--------

The first whole sign-off run (``signoff run signoff/acq_part.toml``) passed timing, layout, DRC and LVS and failed
on its configuration and the RTL's unread bits:

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1131 s
    PASS  lvs          10 of 10 items passed, 383 s
    ERROR bench        the bench does not build: ... Cannot find file containing module: 'RM_IHPSG13_1P_512x64_c2_bm_bist'
    FAIL  structure    fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": ss_data[11] ...
    ERROR record       runs/signoff.csv has no row for acq_part: run once with --record, and commit it

The partition is tested inside the top's bench, which holds the snapshot SRAM, so the partition's configuration now
names that macro too. The ten unread bits are the sign copies of ``ss_data``: each 16-bit half of a segment sum
is sign-extended from 11 bits and the partition reads bits 10:0; they are listed with that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-05 (placed)
     - part-06 (routed, sign-off)
   * - Setup slack, slow
     - +0.489 ns (ideal clocks)
     - +0.633 ns
   * - Hold slack
     - -0.397 ns (ideal clocks)
     - +0.002 ns (fast corner)
   * - Clock latency, slow
     - 
     - 1.04 ns
   * - Clock skew
     - 
     - 0.147 ns
   * - Clock-pin slew, typical
     - 
     - 140.7 ps (limit 150)
   * - Cell area
     - 222,395 um2
     - 230,358 um2

The second whole run, with the configuration mended, was stopped after 11 minutes: the partition's RTL had changed
since its synthesis, and its ``rtl`` check failed on 362 of 1,697 registers. The partition was then built again
from the new RTL (part-07). Power, drop, the bench on netlists and mutants were not judged in either run.
