Top clock tree and trunks of release 2.1 (top-49 to top-54)
============================================================

Release 2.0's top (top-45) failed the own trunk check on 13.8 um of trunk wire at single width beside the east
partitions' clock pins, where each pin's three delay buffers stood next to the trunk's last buffers. Its
``clk_core`` registers also arrived 0.94 ns later than release 1.1's (top-32). These runs found where the insertion
came from, brought it back, and moved the partitions' delay away from their pins. Each trial rebuilt the top from
placement on the partition of release 2.0, whose rebuilt DEF is byte for byte that of part-23.

Tree level by level
-------------------

``scripts/clock_tree_levels.py`` walks ``clk_core`` from its port through every buffer, inverter and clock gate of
a routed top and times each pin at the slow corner on the flow's extracted wires. Its first levels in both releases:

.. list-table::
   :header-rows: 1

   * - Level
     - top-32 (release 1.1): cell, x um, wire um, arrival ns
     - top-45 (release 2.0): cell, x um, wire um, arrival ns
   * - 0, at the port
     - ``inv_4``, 29, 696, 0.020
     - ``inv_4``, 70, 861, 0.029
   * - 1
     - ``inv_16``, 719, 1,031, 0.211
     - ``inv_4``, 915, 935, 0.227
   * - 2
     - ``inv_8``, 1,743, 65, 0.336
     - ``inv_2``, 1,828, 261, 0.511
   * - 3, the first branch: partitions and the top's own registers
     - ``inv_16`` and ``inv_1``, 0.445
     - ``inv_16`` and ``inv_1``, 0.878
   * - partition clock pins
     - one ``buf_4`` a pin, 0.699 to 0.700
     - three ``buf_4`` a pin, 1.498 to 1.501
   * - top registers (levels 11 to 13 and 12 to 14)
     - 3,758, mean 2.245, 2.065 to 2.390
     - 3,814, mean 3.188, 2.887 to 3.342

The 0.94 ns of extra mean insertion splits into two parts.

- 0.43 ns lies in the three cells from the port to the first branch, which every sink waits on. The tree builder
  sized them for balance alone and, in release 2.0, chose ``inv_4``, ``inv_4`` and ``inv_2`` for wires of 861,
  935 and 261 um. The same cells re-sized to ``inv_16`` on top-45's placed database moved every sink 0.37 ns
  earlier, partitions and registers alike (tree step alone, estimated wires: top registers 2.782 to 2.409 ns,
  partition pins 0.938 to 0.605 ns).
- 0.51 ns lies below the branch, on the top's side. The builder times the top's registers against a partition's
  registers, its clock pin plus the view's latest register delay, and that delay grew from 1.39 to 1.57 ns
  (``max_clock_tree_path`` of the partition's slow view at the least slew) with the partition's spare flip-flops
  and reset tree. The rest followed the sinks and the wires. On top-45's placement, taking the 51 spare
  flip-flops off the tree step made the top's registers 0.32 ns earlier, but on the placement with 66 groups it
  made them 0.07 ns later, so the spares are no steady cause. The stop's five registers are too few to matter, and
  the snapshot SRAM clock delay acts on the SRAM pins alone.

The partitions' delay cells follow the difference between the two branches, not the insertion itself: the top's
branch, routed, ends 2.16 ns below the first branch in top-45 against 1.71 ns in top-32, while a partition's
registers lie about 1.47 ns behind its pin. That difference took three cells a pin.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change, on top of the one above
     - Trunk check
     - Top registers, mean / max ns
     - Partition pins ns
     - Setup / hold ns, sign-off
   * - top-45
     - release 2.0
     - 13.8 um off the rule
     - 3.188 / 3.342
     - 1.50
     - +0.325 / +0.081
   * - top-49
     - spare tiles of 165 um; spare flip-flops joined to the nearest leaves after the tree step; one delay chain
       (``buf_4``, ``buf_16``) at the centroid of the four pins instead of a chain at each; two free sites beside
       every cell on a trunk net
     - 18.1 um (the ``clk_core`` port net)
     - 3.079 / 3.604
     - 1.20 to 1.25
     - not run
   * - top-50
     - the chain ``buf_4``, ``buf_4``, ``buf_16``
     - passes
     - 3.095 / 3.617
     - 1.36 to 1.41
     - not run
   * - top-51
     - spare flip-flops on the tree as built again
     - 21.2 um (port net, 3.12 um of Metal3 at a leaf buffer)
     - 3.143 / 3.278
     - 1.42 to 1.45
     - not run
   * - top-52
     - the cells from each clock port to its first branch at ``inv_16``
     - 18.1 um (port net)
     - 2.593 / 2.723
     - 0.92 to 0.97
     - +0.392 / +0.060, one data slew miss
   * - top-53
     - a clock buffer beside each clock pin
     - 3.1 um (Metal3 at a leaf buffer)
     - 2.615 / 2.753
     - 0.99 to 1.02
     - +0.523 / +0.081, one data slew miss
   * - top-54
     - trunk cells off the supply via columns; detoured nets routed again in the routed ECO
     - passes, 10 of 10
     - 2.653 / 2.789
     - 0.99 to 1.03
     - +0.507 / +0.082

The spare flip-flops joined after the tree (top-49, top-50) hung on leaves up to 668 um away, and those leaves'
registers came 0.3 ns late, so the spares went back onto the tree as built. In top-46, top-49, top-51 and top-52
the router ran the ``clk_core`` pin's net 18 um up the die's edge on narrow Metal4 to a root cell that stood above
the pin; a ``sg13g2_buf_8`` level with the pin, as the partition has, keeps that net 14 um long and straight
(top-53).

Top-53's last piece, 3.12 um of Metal3 into ``clkbuf_leaf_20_clk_core``, lay where the cell's input pin stood
under a column of supply vias (rail to TopMetal1, 4 um wide on Metal1 to Metal5). The trunk could not drop onto
the pin within the rule's spacing and reached it from beside the column. Of the 891 cells on trunk nets, 272 had a
trunk pin under such a column; each now steps aside by whole sites until the pin centre stands the rule's spacing
and width clear of it (``flow/trunk_room.tcl``), once after the padding and again after the repairs (79 cells).

Both data slew misses were nets that the incremental global router had led far round congestion in the routed
ECO: 182 um of pin extent routed over 2,165 um up to the TopMetal layers (top-53). The flow's extraction gave it
0.41 ns, with 290 ohm; sign-off read 3,012 ohm and 1.18 ns. Top-45 had 22 such nets, none near its limit. In
top-54 the routed ECO found 29 nets routed more than three times their extent and 300 um beyond, routed them again
once every other net stood, and none went round a second time, so no net was split.

.. code-block:: text

    post cts: 891 cells on trunk nets padded by 2 sites a side
    post cts: 272 trunk cells moved off supply via columns
    post cts: 79 trunk cells moved off supply via columns after repair
    eco: 29 nets routed again
    PASS acq_top trunk layers and width: 0 trunk segments off the rule, {} um; longest []

Top-54 with its own checks, run before any sign-off parasitics existed (partition of part-23): flat skew 0.487 ns
slow and 0.317 ns fast, insertion 2.930 ns through the hierarchy and at most 1.939 ns in a partition, the spare
map's farthest cell 126.8 um from its group (66 groups), 77 chain items and 11 floorplan figures pass. The partitions now need one chain of three cells in the
spine (0.55 ns from the first branch to the pins) where release 2.0 had twelve cells at the pins. On sign-off's
parasitics (top-55, the same DEF) the flat skew is 0.477 and 0.308 ns and the insertion 3.052 ns. The insertion
at the top's registers is 0.45 ns above release 1.1's (sign-off's mean, 2.60 against 2.14 ns), the part that the
partition's grown view and the sinks ask.

Not done: the tree builder's own sizing below the branch (its ``inv_1`` and ``buf_2`` stages in the top's branch)
is kept, since it sets the balance against the partitions; the spare flip-flops stay in the balanced tree.
