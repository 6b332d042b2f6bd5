Sign-off from a clean checkout
==============================

``make signoff`` was run twice from a fresh clone with an empty build folder: at commit bc67b22 (top-21) and at
commit fce463d (top-24). The partition's layout, its DEF byte for byte, and its sign-off figures were the same in
both and as in part-11 (run part-12). Each run builds both levels from RTL to GDS, runs ``signoff run --record`` on
the partition and then on the top, and then every own check.

top-21, commit bc67b22
----------------------

The partition gave SIGNOFF PASS. The top failed one check:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 1041 s
            fail rule/NW.b1: 210 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1737.50, 1708.56) in acq_top, (2039.90, 1708.56) in acq_top, (2039.90, 1935.36) in acq_top and 207 more
    SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The markers stand 1 um outside the pin sides of the upright SRAMs, where fill and cells stood 2.1 um from the
SRAM. Flat timing also missed hold in scan shift at the fast corner by 0.009 ns, from ``scan_in[0]`` into chain 0's
first clk_fe flip-flop, and gave a skew of 0.521 ns. The fixes: a side halo of 5 um at the upright SRAMs, a delay
cell behind ``scan_in[0]`` in the ECO, and, after a trial build (top-22) whose flat skew reached 0.709 ns, a skew
bound of 0.15 ns for the top's tree (top-23: 0.591 ns on the flow's parasitics).

top-24, commit fce463d
----------------------

The whole command took 57 minutes and ended with the own checks' failures listed below; both sign-off runs passed.

.. code-block:: text

    SIGNOFF PASS acq_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  slack        48 of 48 items passed, 187 s
    PASS  electrical   19 of 19 items passed, 182 s
    PASS  clocks       16 of 16 items passed, 335 s
    PASS  lvs          11 of 11 items passed, 1434 s
    PASS  drc          3 of 3 items passed, 1561 s
    SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's figures: setup +0.574 ns (slow), hold +0.067 ns (fast), clock-pin slew 128.7 ps at the typical corner,
insertion 2.36 ns and skew 0.294 ns over its own registers, drop 0.09%, 40.9 mW, 27,487 cells placed and 84.9%
utilization. Its design-rule check ran the main deck alone (``decks.extra_rules = false``).

Own checks of the same run:

.. code-block:: text

    FAIL acq_part trunk layers: 61 trunk segments off Metal4/Metal5, {'Metal2': 27.8, 'Metal3': 149.2, 'TopMetal1': 1128.5} um, on 34 nets
    FAIL acq_top trunk layers: 9 trunk segments off Metal4/Metal5, {'Metal3': 9.6} um, on 9 nets
    FAIL acq_top trunk width: 6 segments on Metal4/Metal5 narrower than twice the layer's width, 12.9 of 60078.0 um
    FAIL func/slow skew: 0.619 ns between u_part_se/u_segment_buffer.u_mem/A_CLK (2.034) and u_search.u_despreader.u_decision.next_multiplicand[18]$_DFF_P_/CLK (2.653), limit 0.6 ns
    mode/corner     setup WNS  setup TNS   hold WNS   hold TNS
    func/slow           0.574      0.000      0.065      0.000
    func/fast           2.629      0.000      0.022      0.000
    shift/slow         18.308      0.000      0.065      0.000
    shift/fast         18.748      0.000      0.022      0.000
    PASS VDD drop of both levels: 0.027% + 0.089% = 0.116%, limit 2.0%
    PASS VSS drop of both levels: 0.026% + 0.056% = 0.082%, limit 2.0%

The floorplan figures (11 items), the four-state reset simulation (6) and scan shift (126) passed.
