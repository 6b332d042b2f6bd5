Respin builds of release 2.0
============================

Release 2.0 takes the search stop into the RTL, removes the out-of-range reads, adds spare cells to both levels,
builds the partition's core reset as a designed tree and ends every scan chain on a flip-flop with reset. These
builds brought the changes together in the developers' build folder, each a ``make part top`` of the commit named,
with 8 threads (6 for part-20 and top-36), and each was judged by sign-off's slack, electrical and clocks checks
alone (``signoff run --only``, each with its own ``--out``), the spare cell maps and the flat timing check. Each
failure below decided the next change.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - top-35
     - 6da006c
     - the search stop in the RTL, nothing else
     - flow setup +0.53 ns, hold +0.11 ns; the built pin order equals ``doc/pin_order.rst``
   * - part-20, top-36
     - 30142af
     - the reset tree, the chain ends and the out-of-range fixes
     - partition electrical FAIL: six SRAM pins over their slew limit at the slow corner, worst
       ``u_accumulator.g_grid[0].u_grid.u_mem/B_BM[4]`` at 1.041 ns against 0.5952 ns
   * - part-21, top-37
     - 028e7c2
     - the spare cells, and tie cells of SRAM pins moved into the pin channels
     - partition electrical and slack pass (+0.387 ns, +0.047 ns), top pass (+0.114 ns, +0.076 ns); the top's
       spare cell map FAIL: four repair buffers 252 to 419 um from the nearest group
   * - part-22, top-38
     - 135255f
     - every tile with free rows gets a group
     - both spare maps pass (137.9 and 148.8 um); top slack FAIL: hold in scan shift at the slow corner, -0.016 ns
       from ``u_front.u_fifo.g_entry[4].stored[7]`` (``clk_fe``) to ``u_front.u_fifo.read_data[7]`` (``clk_core``)
   * - top-39
     - e24174b
     - ``clk_fe`` follows ``clk_core`` to within 0.05 ns
     - slack pass (+0.201 ns, +0.092 ns), electrical pass; flat timing FAIL: skew 0.604 ns at the slow corner
   * - top-40
     - be19910
     - three delay buffers in front of each partition's clock pin
     - slack, electrical and clocks pass (+0.175 ns, +0.087 ns); flat timing FAIL: skew 0.613 ns, now from
       ``u_snap2.u_mem/A_CLK``
   * - top-41
     - 9d8c6ae
     - the SRAM clock delay at the top, as in the partition
     - stopped in the tree step: the step found the earliest register at 1.320 ns and delayed no SRAM clock
   * - top-42
     - 2197090
     - the SRAM clock delay takes ``clk_core``'s registers alone
     - stopped in the tree step: the earliest was a partition's clock pin at 1.320 ns, and no SRAM clock moved
   * - top-43
     - 90ec1d0
     - macros' clock pins left out of the registers
     - built; the step delayed no SRAM clock, since on estimated wires ``u_snap2``'s clock led the earliest
       register by 0.044 ns only, under the 0.05 ns that it allows
   * - top-44
     - 6cef841
     - each snapshot SRAM clock trails the earliest register by 0.05 ns at the tree step (five buffers)
     - slack, electrical and clocks pass (setup +0.325 ns, hold +0.081 ns); flat skew 0.410 ns; both spare maps,
       the drop-in check (9 items) and the chain check (77 items) pass
   * - part-23, top-45
     - 3e1831f
     - ``make signoff`` on a clean checkout, the DEFs byte for byte those of part-22 and top-44
     - SIGNOFF PASS at both levels (see ``runs/release-2.0.rst``); the own trunk check FAIL at the top: 13.8 um of
       trunk at single width in 6 segments of ``clknet_3_0_0_clk_core`` and ``clknet_5_0_0_clk_core``
   * - top-46
     - 3f29092
     - trial: the partition clock delay buffers in a column beside each pin, away from the block's middle height
     - the taper beside the east partitions went; trunk check FAIL on 18.5 um, 18.06 um of it narrow Metal4 on the
       ``clk_core`` port net
   * - top-47
     - 8dd32e6
     - trial: the ``clk_fe`` balance buffers in a column too, stepping away from the ``clk_core`` pin
     - trunk check FAIL on 29.1 um (the ``clk_core`` port net again, and 11 um of ``clknet_leaf_0_clk_core``); both
       trials were reverted (276bb30)
   * - top-48
     - d35eebc
     - two delay buffers in front of each partition's clock pin instead of three
     - trunk check FAIL on one 0.40 um piece of ``clknet_2_0__f__00352_``; slack, electrical and clocks pass (setup
       +0.087 ns, hold +0.079 ns), flat skew 0.381 ns, spare maps, drop-in, chains, scan shift and the netlist
       reset check pass; a clean clone of d35eebc rebuilt the same DEFs. Its top's whole sign-off in the
       developers' build stopped at LVS (below), and the trial was reverted (6275e99)

SRAM tie pins (part-20)
-----------------------

The grid memory's tied inputs (``B_BM``, ``B_BIST_BM``) are driven by tie cells, which the pin channel's fence keeps
beside the pins. The repair at global route made new tie cells for some of them, which joined no fence and were
legalized into row 0, about 300 um away; the routed ECO then put repair buffers behind them, whose wires ran 1.1 to
1.4 mm over TopMetal1. Sign-off read 1.041 ns at ``B_BM[4]`` where the flow, which gives a tie cell's own net no
slew, saw no miss. ``fence_buffers.tcl`` now moves tie cells like buffers into the fence of their loads (368 cells
at the tree step, 149 at global route and 98 in the routed ECO of part-21), and part-21 passed electrical at
19 of 19 items.

Spare groups in empty tiles (top-37)
------------------------------------

The first spare step gave no group to a tile that held no placed cell after global placement. Repair and tree
buffers are placed later, and four of them landed in such tiles at the spine's south edge, up to 419.1 um
(``load_slew7785``) from a group. Every tile with at least 5% of free rows now gets a group: 34 instead of 33 in
the partition and 51 instead of 45 at the top. The maps of part-22 and top-38 pass, at 137.9 and 148.8 um.

Hold between the clocks in scan shift (top-38)
----------------------------------------------

In scan shift both clocks come from one source, and the paths between them are timed for hold. The clock balance
step delays ``clk_fe`` at its port until its registers' mean arrival comes within 0.1 ns of ``clk_core``'s. With the
top's larger tree it stopped 0.080 ns early (2.535 against 2.615 ns), and sign-off found two paths into
``clk_core`` short of hold:

.. code-block:: text

    fail hold/shift/slow_1p08V_125C: -0.015753 ns (at least 0), u_front.u_fifo.g_entry[4].stored[7]$_DFF_P_/Q to
        u_front.u_fifo.read_data[7]$_DFFE_PP_/D; 2 of 8481 endpoints miss, by 0.01997 ns in all

No path from ``clk_core`` to ``clk_fe`` was among the 15 worst hold paths of that mode, which reached 1.178 ns, so
the step now balances to within 0.05 ns. One more buffer put ``clk_fe`` at 2.659 ns, and top-39 met hold at
+0.092 ns.

Flat skew (top-39 and top-40)
-----------------------------

The top's tree grew with the search stop's registers and the spare flip-flops: its registers' mean arrival at the
slow corner went from 2.031 ns in release 1.1 to 2.615 ns, while each partition kept one delay buffer in front of
its clock pin. Flat timing then read 0.604 ns of skew, the partitions' registers arriving at 2.61 ns on average and
the top's at about 3.0 ns, the latest being the report FIFO's entries behind their clock gates (3.117 ns). Three
buffers in front of each partition's clock pin moved the partitions to 2.87 to 3.08 ns in top-40, but the skew
read 0.613 ns: the earliest pin was now ``u_snap2.u_mem/A_CLK`` at 2.536 ns, 0.21 ns ahead of the top's earliest
register, since the top had no SRAM clock delay.

The SRAM clock delay step of the partition was turned on at the top too, and top-41 showed that it found the
earliest register at 1.320 ns, so that no SRAM clock led it and no buffer went in. With ``clk_core``'s registers
alone, top-42 named that register: the clock pin of ``u_part_sw``, whose view keeps the partition's own insertion
inside, so that the top sees its pin early. With the macros' pins left out, top-43 found the earliest register at
2.727 ns and ``u_snap2``'s clock at 2.683 ns, a lead of 0.044 ns on estimated wires where the routed layout had
shown 0.21 ns, and the step again added nothing. The top now delays each snapshot SRAM clock until it trails the
earliest register by 0.05 ns at the tree step (``SRAM_CLOCK_LEAD = -0.05``), which took five buffers in four rounds
in top-44. Flat timing on top-44, with parasitics extracted by the flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Skew, slow corner
     - Earliest pin
     - Latest pin
   * - top-39
     - 0.604 ns
     - ``u_snap2.u_mem/A_CLK``, 2.513 ns
     - ``u_front.u_report.g_entry[3].stored[21]``, 3.117 ns
   * - top-40
     - 0.613 ns
     - ``u_snap2.u_mem/A_CLK``, 2.536 ns
     - ``u_front.u_report.g_entry[2].stored[21]``, 3.149 ns
   * - top-44
     - 0.410 ns
     - ``spare_g10_3_sdfrbpq_1_0``, 2.777 ns
     - ``u_front.u_report.g_entry[5].stored[20]``, 3.187 ns

The insertion through the hierarchy is 3.187 ns at most, against 5.1 ns, and the fast corner's skew 0.188 ns.
The estimate at the tree step and the routed layout disagree on the SRAM clocks by up to 0.17 ns, so the step's
margin rests on this layout; the sign-off run of release 2.0 measures it again.

Clock trunks (top-45 to top-48)
-------------------------------

The own trunk check of the clean run found 13.8 um of trunk wire at single width beside the east partitions'
clock pins, where ``clkbuf_4_0_0_clk_core`` (2,165.8, 1,031.9 um) and ``clkbuf_6_4_0_clk_core`` (2,168.2, 1,043.3 um)
stand next to the three delay buffers of each pin (2,164 to 2,168 um, 1,020 to 1,028 um). The trunk ECO found no
room for the rule's width there:

.. code-block:: text

    trunk eco: clknet_3_0_0_clk_core: 7.08 um widened to the rule, 0.00 um lifted onto Metal4 would not keep the
        rule's spacing; wire kept as routed
    trunk eco: clknet_5_0_0_clk_core: 6.72 um widened to the rule, 0.00 um lifted onto Metal4 would not keep the
        rule's spacing; wire kept as routed

Three trials followed, each on the cause that the last one showed. Standing the delay buffers in a column beside
each pin (top-46) cleared that corner, but the router then left 18.06 um of the ``clk_core`` port net on narrow
Metal4, beside the 13 ``clk_fe`` balance buffers that the legalizer had stacked round the ``clk_core`` pin. Standing
those in a column too (top-47) did not clear it and tapered 11 um of a leaf trunk. Two delay buffers a pin instead
of three (top-48), which the flat skew allows (0.381 ns), leave one piece of 0.40 um on Metal5, longer than the
0.29 um joint that the check allows. Its top's whole sign-off in the developers' build passed every check that
ended but LVS, which found no passed sign-off of the partition there, and was stopped after 85 minutes in DRC's
extra decks:

.. code-block:: text

    ERROR lvs          11 of 12 items passed, 1341 s
        error inside/acq_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds
        and sign that off first

The partition's sign-off in that build (part-22) had run without ``--record`` and failed its record check on the
figures of release 1.1, so it did not count as clean. There was no time left to sign the partition off there and
run the top again, so the release keeps the clean run's database (3e1831f), whose miss of 13.8 um stands in
``signoff/pending``; top-48's change is the next step against it. Release 2.1 went another way: it found the
cause in the tree's root and in the delay cells' place, and kept the rule at both levels (``runs/top-49-clock-tree.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Off the rule
     - Setup, sign-off
     - Hold, sign-off
     - Flat skew, slow, flow's extraction
   * - top-45 (3e1831f)
     - 13.8 um in 6 segments
     - +0.325 ns
     - +0.081 ns
     - 0.410 ns
   * - top-46
     - 18.5 um
     - not run
     - not run
     - not run
   * - top-47
     - 29.1 um
     - not run
     - not run
     - not run
   * - top-48 (d35eebc)
     - 0.40 um in 1 segment
     - +0.087 ns
     - +0.079 ns
     - 0.381 ns
