Clock trunks by ECO on the routed top
=====================================

Release 1.0 (top-29) left 4.6 um of the top's clock trunk wire off the rule in three segments, beyond the pin
access stubs that the plan allows. Runs top-30 and top-31 took them up on the routed database.

Cause
-----

All three segments lie where a trunk passes a supply via stack: the core grid joins each Metal1 rail to every
TopMetal1 strap by a stack of 4 um via arrays on Metal2 to Metal5, one every 3.78 um along each strap.

.. code-block:: text

    clknet_0__00355_        Metal2 1.26 um  a Metal4 run at x = 1,991.04 drops to Metal2 across the rail at
                                            y = 1,062.18, beside the stack at x = 1,993.76
    clknet_2_0__f__00348_   Metal5 0.82 um  a wrong-way jog at x = 1,966.08 beside the stack at x = 1,968.5,
                                            tapered where the wide jog would stand 0.29 um from it
    clknet_leaf_0_clk_core  Metal4 2.52 um  tapered, 7.3 um from partition_clock_delay9082/A

Destroying the three nets' wires and routing them again alone, as the first nets, drew the same Metal2 dive and new
tapers of 0.82 um on Metal5 (experiment on the top-29 database, not a flow run). The router's own rule check,
however, found no violation with the wide wire put in the dive's and the tapers' place: the router had kept a
margin that the rules do not need in two places, and in the third the wide jog did break the trunk rule's spacing.

Fix
---

``flow/trunk_eco.tcl`` runs as the last step of ``eco.tcl``, after every repair round, at both levels. For each
trunk net it rewrites the routed wire:

- a tapered piece on Metal4 or Metal5 that lies more than 2.0 um from every pin of its net and is longer than a via's
  landing pad (0.29 um) gets the rule's width;
- a piece on a lower layer whose two ends climb by vias to rule wire on Metal4, away from pins, moves onto Metal4
  at the rule's width, and the dive's vias and landing patches go;
- a wrong-way jog whose wide piece comes nearer than the rule's spacing to something moves along its layer by whole
  tracks, nearest first, and the two runs that it joins grow or shrink with it, as long as neither passes the via
  or branch where it ends.

The router's check holds a wire to the LEF spacing (0.21 um, 0.24 um beside wide metal), not to the rule's
0.42 um, so each edit is first drawn with a probe, a patch 0.21 um wider all round than each new piece. An edit is
kept only if the probe meets no other net, pin or obstruction and the wire without the probe adds no violation and
no open to the design; otherwise the net keeps its routed wire and the step says so. In a trial with the plain
router check in place of the probe, the jog would have been widened 0.29 um from the VDD via stack, and the
project's trunk check, which now measures spacing too (below), failed that layout.

.. code-block:: text

    trunk eco: clknet_leaf_0_clk_core: 2.52 um widened to the rule, 0.00 um lifted onto Metal4
    trunk eco: clknet_0__00355_: 0.00 um widened to the rule, 1.26 um lifted onto Metal4
    trunk eco: clknet_2_0__f__00348_: a jog moved to 0.48 um from its place comes too near to other wires
    trunk eco: clknet_2_0__f__00348_: 0.81 um widened to the rule, 0.00 um lifted onto Metal4, a jog moved by -0.48 um
    trunk eco: 3 nets edited; violations and opens 0 before, 0 after

The partition's ECO finds nothing to edit, and its DEF is unchanged. The top's DEF differs from top-29 in those
three nets' wires alone.

Spacing
-------

The clock-trunk check read widths, layers and each net's rule, not the spacing that the router kept.
``scripts/own_trunk_spacing.py`` now measures, in each routed DEF, the gap from every trunk segment at the rule's
width to the nearest shape of another net, supply wire or via, pin or obstruction on its layer, and
``own_clock_trunks.py`` fails any segment nearer than 0.42 um beyond the pin access zone:

.. code-block:: text

    PASS acq_part trunk spacing: 0 of 874 trunk segments nearer than the rule's spacing to another net or cell
    PASS acq_top trunk spacing: 0 of 2929 trunk segments nearer than the rule's spacing to another net or cell

On a copy of the DEF in which the lifted Metal4 piece stands 0.28 um further east, and the jog is widened in
place, it failed:

.. code-block:: text

    FAIL acq_top trunk spacing: 3 of 2931 trunk segments nearer than the rule's spacing to another net or cell;
         nearest [('clknet_2_0__f__00348_', 'Metal5', 'net:VDD', '0.290'),
                  ('clknet_2_0__f__00348_', 'Metal5', 'net:VDD', '0.290'),
                  ('clknet_0__00355_', 'Metal4', 'net:VSS', '0.295')]

Result
------

.. code-block:: text

    acq_top: clock wire length by role, layer and width (top-30)
      role   layer       width um   length um   nets
      trunk  Metal2         0.200        53.7     97
      trunk  Metal3         0.200       124.5    180
      trunk  Metal4         0.200       188.3    179
      trunk  Metal4         0.400     31427.0    296
      trunk  Metal5         0.200         7.0     11
      trunk  Metal5         0.400     30021.2    317
    PASS acq_top trunk layers and width: 0 trunk segments off the rule
    trunks: acq_top: 826 pin access stubs, 373.2 um on 271 nets, longest 2.64 um; 3 joints at vias, 0.33 um

Every narrow or lower-layer piece of trunk wire left is a stub within 2.0 um of its pin and at most 3.0 um long,
or a joint of at most 0.29 um at a via, as ``acq_top_stubs.tsv`` lists.

Trial: repeaters kept from repair (top-31)
------------------------------------------

The setup and design repairs after the tree had taken 13 of the 188 pass-through repeaters out and downsized 47.
top-31 set ``dont_touch`` on the repeaters once placed. On the flow's own extracted wires its setup slack was
+0.661 ns and its hold slack +0.108 ns, against +0.600 and +0.112 ns in top-30, but the changed routes gave a trunk a 5.04 um taper
between two data nets of ``u_front.u_report``, which the ECO cannot widen without moving those nets, and one data
pin stayed above 85% of the slew limit after three repair rounds. The change was taken back: the release keeps
the layout of top-30, and the repeaters stay free, as listed among the open items. The trunk step itself is thus
no cure for every layout: it mends tapers and dives that have room beside them, not those that data wires crowd.

Not checked in these runs: the whole sign-off, which the release run of this commit makes.
