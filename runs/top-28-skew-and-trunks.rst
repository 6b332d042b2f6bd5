Skew across the hierarchy and clock trunks
==========================================

Runs part-13 to part-15 and top-25 to top-28 took up the two own checks that failed in the clean rebuild of
top-24: the skew over every ``clk_core`` register and SRAM clock pin of the hierarchy (0.619 ns against 0.6 ns)
and the clock-trunk report (1,305 um of partition trunk wire off Metal4 and Metal5, and at the top 9.6 um off those layers and 12.9 um narrow). Each run was
judged by sign-off's slack, electrical and clocks checks, flat timing on the flow's parasitics, and the trunk
report.

Skew
----

In top-24 the top's own registers arrived between 2.39 and 2.65 ns at the slow corner, the partitions' registers
between 2.26 and 2.46 ns, and the partitions' SRAM clock pins between 2.03 and 2.12 ns:

.. code-block:: text

    top       3562 sinks  min 2.388  max 2.653 u_search.u_despreader.u_decision.next_multiplicand[18]
    u_part_se 1777 sinks  min 2.260  max 2.457
    u_part_se    6 SRAM   min 2.034  max 2.116 u_part_se/u_segment_buffer.u_mem/A_CLK

The top's spread was 0.27 ns, not the 0.6 ns that the earlier record supposed. The cause was inside the partition:
the tree builder hangs the SRAMs on a tree of their own, which reached them 0.15 to 0.23 ns before the earliest
register, while the plan asks for SRAM clocks balanced with their registers. ``sram_clock_delay.tcl`` now puts an
``sg13g2_buf_4`` in front of each SRAM clock pin that leads the earliest register by more than 0.05 ns. One round
was enough:

.. code-block:: text

    sram clock delay: round 0, u_segment_buffer.u_mem/A_CLK at 1.181 ns, earliest register at 1.363 ns
    sram clock delay: round 1, u_segment_buffer.u_mem/A_CLK at 1.405 ns, earliest register at 1.371 ns
    sram clock delay: 6 sg13g2_buf_4 cells in front of 6 SRAM clock pins

The buffers cost the SRAM read paths their delay: the partition's setup slack fell from +0.644 to +0.414 ns. Its
hold slack into the SRAMs fell to +0.012 ns at the fast corner (part-13), where the flow had aimed at 0.1 ns on
estimated wires, so the partition now runs the top's ECO on the routed database as well: +0.050 ns in part-15.

Clock trunks
------------

The partition's 1,128 um of TopMetal1 belonged to one trunk into a clock gate, which the global router's clock
layer range leaves out. Both levels now hold every trunk to Metal4 and Metal5 by net. That left 128.5 um of narrow
Metal4 in part-13, where the router ran from the Metal3 clock pin down the die's edge at the default width as a
taper of the pin. The clock pins of both levels are now drawn on Metal5 at 0.4 um, and the partition gets an
``sg13g2_buf_8`` beside its pin, so that the trunk starts at that buffer (part-14: no trunk wire off the rule).

At the top the pass-through repeaters (below) and the new partition views changed the routes from run to run, and
the router tapered trunks beside pins by different amounts: 0 um off the rule in top-25, 19.1 um in top-26. The
detailed router now routes the trunks before the other nets (top-27, and top-28 with the same layout):

.. code-block:: text

    FAIL acq_top trunk layers and width: 3 trunk segments off the rule, {'Metal2 0.20': 1.3, 'Metal4 0.20': 2.5,
         'Metal5 0.20': 0.8} um
    clknet_0__00355_        Metal2 1.26 um  between two Metal4 runs, beside the supply via stack at (1993.76, 1062.18)
    clknet_leaf_0_clk_core  Metal4 2.52 um  tapered, 7.3 um from partition_clock_delay9082/A in the pass-through corridor
    clknet_2_0__f__00348_   Metal5 0.82 um  tapered, 2.6 um from clkbuf_leaf_1__00348_/A

The report now lists every stub at a pin by net, pin, layer and length (826 stubs, 373 um, at the top of top-28),
and the plan bounds a stub to 2.0 um from its pin and 3.0 um of length. The three segments above stay open in
``signoff/pending``.

Pass-through
------------

A trial build on a partition with trunks held by net had left one wire of the top at 0.98 ns of slew. The
pass-through's three spans run about 700 um each, driven by a small port buffer or a stage flip-flop.
``pass_through_repeaters.tcl`` now splits every span longer than 400 um after the tree (184 ``sg13g2_buf_4`` in
top-25, 188 in top-28). The setup and design repairs that follow may take a repeater out or resize it: the final
layout of top-28 keeps 175 of the 188 (128 ``sg13g2_buf_4``, 5 ``sg13g2_buf_2`` and 42 ``sg13g2_buf_1``), so a few
spans are about 700 um long again. Sign-off's worst data transition was 0.658 ns against 0.9 ns in the release run
of the same layout (top-29), and no slew pin failed from top-25 on.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (sign-off)
     - Hold (sign-off)
     - Flat skew, slow
     - Insertion, hierarchy
     - Trunk wire off the rule
   * - top-24 (part-12)
     - +0.574 ns
     - +0.067 ns
     - 0.619 ns
     - 2.65 ns
     - part 1,305 um, top 22.5 um
   * - top-25 (part-14)
     - +0.116 ns
     - +0.069 ns
     - 0.409 ns
     - 3.04 ns
     - part 0, top 0 (4 joints)
   * - top-26 (part-15)
     - +0.502 ns
     - +0.085 ns
     - 0.382 ns
     - 2.65 ns
     - part 0, top 19.1 um
   * - top-27, top-28 (part-15)
     - +0.525 ns
     - +0.086 ns
     - 0.326 ns
     - 2.28 ns
     - part 0, top 4.6 um

Flat skew and insertion are on the flow's parasitics; the sign-off figures are from ``--only
slack,electrical,clocks``. top-25's setup slack is a functional-mode path from ``scan_in[0]`` through its ECO delay
cell. top-26 failed electrical: a setup repair had taken out the buffer behind ``rpt_ready``, so the ECO now
buffers again any input that meets logic bare.

Not checked in these runs: drc, lvs, antenna, ir and the netlist simulations, which the clean rebuild runs.
