Layout
======

Both levels go from the synthesized netlist to GDS through the stock OpenROAD flow scripts, with the project's
settings in ``flow/common.mk`` and ``flow/LEVEL/config.mk`` and its hooks in ``flow/``. The partition is laid out
first. Its routed database gives the LEF and Liberty views that the top reads as a macro, and its GDS is merged into
the top's.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Cells placed
     - Cell area
     - Utilization
     - Sign-off
   * - ``acq_part``
     - 1,235.04 x 1,026.06 um
     - 15,157
     - 237,683 um2
     - 56.7%
     - PASS
   * - ``acq_top``
     - 3,429.6 x 2,121.0 um
     - 27,919
     - 483,636 um2
     - 85.0% (cells, SRAMs and partitions over the core)
     - OPEN, misses in ``signoff/pending``

.. image:: images/acq_part_layout.png
   :alt: Routed partition, SRAM column on the west edge, pins at the north end of the east edge

.. image:: images/acq_top_layout.png
   :alt: Routed top, four partitions around the spine, snapshot SRAMs in the spine's north half

Both pictures are drawn from the final DEF with the supply nets hidden. ``make doc-images`` copies them here from
the build.

Running the flow
----------------

Every step is a make target of its own, run under ``flow/stage.py``, which hashes the step's inputs (the flow's
variables that the step reads, the project files that they name, and the step's own scripts) and skips the step
when nothing changed. Each step saves its database under ``build/flow/LEVEL/orfs/results``, so a change reruns only
the steps from the first one that reads it.

.. list-table::
   :header-rows: 1

   * - Target
     - Steps
     - Project scripts
   * - ``make part-place``, ``make top-place``
     - synthesis, floorplan, power grid, placement
     - see the plan
   * - ``make part-cts``, ``make top-cts``
     - clock tree, constraints read again, port buffers, setup and hold repair, trunk rule
     - ``post_cts.tcl``, ``fence_buffers.tcl``, ``port_buffers.tcl``, ``clock_trunks.tcl``
   * - ``make part-grt``, ``make top-grt``
     - diodes at the partitions (top), global route, repair on global routes, antenna repair
     - ``global_route.tcl``, ``antennas.tcl``, ``fence_diodes.tcl``, ``acq_top/global_route.tcl``,
       ``acq_top/partition_antennas.tcl``
   * - ``make part-route``, ``make top-route``
     - detailed route, ECO on the routed database (top), fill cells, final report, GDS, DEF, timing report and
       pictures
     - ``eco.tcl``, ``views.py``, ``report.tcl``, ``image.tcl``
   * - ``make part``
     - all of the above, and the partition's LEF and Liberty views
     - ``abstract.py``, ``abstract.tcl``
   * - ``make signoff``
     - both levels to GDS, the sign-off command on the partition and then on the top, and every
       ``scripts/own_*.py`` check
     -

Judge a change at global route before you route it in detail: ``make part-grt`` or ``make top-grt`` stops there,
and the step's log gives the overflow and the timing on global routes. The flow uses 8 threads (``THREADS`` in the
Makefile).

Clock tree
----------

The tree is built with sink clusters of at most 8, since the kit's fanout limit of 8 binds clock nets too, a skew
bound of 0.25 ns, which leaves 0.05 ns of each level's 0.3 ns for routing, and a slew aim of 0.20 ns at the slow
corner, which keeps the clock pins near 100 ps at the typical corner, under sign-off's 150 ps. The SRAM clock pins
are sinks of the same tree as the registers and arrive with them (0.83 to 1.00 ns against 0.88 to 1.19 ns at the
slow corner in the first partition), so no SRAM gets an early clock.

The port budgets count from the registers' mean clock arrival, which exists only once the tree is built, so
``post_cts.tcl`` reads the constraints again after the tree and only then repairs setup and hold. Hold repair keeps
a margin of 0.1 ns, mainly for the SRAM inputs, whose hold times reach 1.4 ns at the slow corner.

``clock_trunks.tcl`` then gives every trunk the rule ``clock_trunk``: twice the width and twice the spacing of
Metal4 and Metal5. A trunk is a clock net that reaches no clock pin of a register or macro, which is the
requirement's "from the root down to the last level above the leaf buffers". The global router keeps these nets on
Metal4 and Metal5 (``set_routing_layers -clock``); only the vias down to the buffers' pins leave them. The tree's
own non-default rules are off, so the trunk rule is the only one.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion, slow (sign-off)
     - Skew (sign-off)
     - Clock-pin slew, typical
   * - ``acq_part``
     - 1.32 ns mean
     - 0.184 ns
     - 103 ps
   * - ``acq_top``
     - 2.08 ns mean
     - 0.395 ns
     - 275.6 ps (open)

At the top the partitions' clock pins are sinks whose own insertion comes from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of their Liberty view (1.1 to 1.4 ns at the slow corner), so the tree reaches a
partition pin that much earlier than the top's own registers. Sign-off's skew and insertion figures count only the
top's own registers. Across both levels (``scripts/own_flat_timing.py``) the insertion is at most 2.41 ns from the
``clk_core`` port and 1.59 ns inside a partition, within 5.1 and 3.0 ns, but the skew is 0.721 ns at the slow
corner against 0.6 ns: the read registers of ``u_snap0`` are clocked at 2.41 ns, while the partitions' SRAM clock
pins arrive at 1.69 ns. At the top, clk_fe is delayed at its port by six buffers (``balance_clocks.tcl``), so that
its registers arrive with clk_core's; scan shift times the two clocks together.

SRAM pin channels
-----------------

Each SRAM's pin channel is an exclusive fence for the registers that take its read data and the tie cells of its
unused inputs. The placer legalizes every cell that joins no group outside all fences, so a clock buffer, hold
buffer or repair buffer made for an SRAM's own pins would land outside the channel, up to 300 um away.
``fence_buffers.tcl`` moves each buffer, inverter or delay cell whose loads all lie in or beside one channel into
that channel, next to its loads, and makes it a member of the channel's group; it runs after the tree, after each
repair before global routing, and once at global route, which then repairs slew and timing again and moves nothing
more. ``fence_diodes.tcl`` does the same for the diodes of SRAM pins. At the top, whose channels lie between SRAMs,
the driver of a moved clock buffer becomes a strength-8 cell (``FENCE_CLOCK_DRIVER``).

Routed wires read slower than the global routes that the repairs judge, so slew is repaired 35% and capacitance
20% under their limits (``SLEW_MARGIN``, ``CAP_MARGIN``). ``port_buffers.tcl`` puts a buffer behind every input
port that still meets logic after scan stitching.

Routing
-------

``global_route.tcl`` reserves 65% of Metal2, 50% of Metal3 and 15% of the layers above, since pin access crowds
the lower layers. The partition routes on Metal2 to TopMetal1 and the top on Metal2 to TopMetal2. After global
routing, ``antennas.tcl`` repairs antennas with a 30% margin below the allowed ratios, because wires lengthen
between global and detailed routing, and the stock flow repairs again after detailed routing.

The partition's abstract carries no antenna figures, so at the top ``partition_antennas.tcl`` puts an
``sg13g2_antennanp`` diode beside every partition input and beside every gate that a partition output drives,
before global routing (496 diodes).

At the top, ``eco.tcl`` runs on the routed database before the fill: it extracts the routed wires, repairs slew,
capacitance and hold on them, routes the touched nets again, and then repairs the antennas at the SRAM pins. Fill is
``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone, since decap cells break rule M1.b. The TopMetal1 straps of the top
start 8.0 um from the core's edge, so that none straddles the east edge of the snapshot SRAMs, where a rail via
stack and an SRAM strap via on the same strap broke the cut rules.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route overflow
     - Detailed route
     - Setup slack, slow (sign-off)
     - Hold slack (sign-off)
   * - ``acq_part``
     - 4 gcell edges over by one track, 1 after repair
     - 0 violations
     - +0.644 ns
     - +0.022 ns (fast corner)
   * - ``acq_top``
     - 9,984 tracks on crowded gcell edges
     - 0 violations
     - +0.066 ns
     - +0.034 ns

Top congestion
~~~~~~~~~~~~~~

The top's global route overflows in the spine beside the snapshot SRAMs. Over an SRAM only Metal5 and the top
metals are free, so every net from the logic south of the SRAM stack to the pin channels of ``u_snap0`` and
``u_snap1`` (read data, write data and addresses, about 140 nets each), and the pass-through's 97 bits from the
north edge, must pass the stack in the two columns beside it: 26 um on the west and 103 um on the east, where the
pass-through corridor lies. At the row of ``u_snap2`` the global router counted 673 nets across that line against
481 tracks when the logic was spread at a placement density of 0.45; at 0.60 the logic stays nearer the SRAMs, and
the detailed router finishes the routes, mostly on TopMetal1 over the SRAMs. The same geometry gives the top its
slew, capacitance and antenna misses: the nets into the two enclosed channels run round the stack or over it on
TopMetal1, and no buffer can stand on the way. Snapshot SRAMs turned by 90 degrees and set side by side, each with
its pins on a vertical channel that opens to the logic, would remove these misses; that changes the plan's
floorplan and is not done.

Partition views
---------------

``make part`` writes ``acq_part.lef`` and ``acq_part_slow.lib``, ``acq_part_typ.lib`` and ``acq_part_fast.lib``
from the routed database into ``build/flow/acq_part/abstract``. Each corner is written in a session of its own,
because with several corners loaded every view takes the slow corner's clock-to-output. Each reads the partition's
functional SDC with ``abstract_view`` set, which leaves out ``set_driving_cell``, since the top drives the pins
itself, and times the partition with its built tree on extracted wires. The partition's GDS is merged into the
top's from ``build/flow/acq_part/orfs/results``.

Sign-off
--------

``make signoff`` builds both levels and runs ``signoff run`` on the partition and then on the top, one whole run
at a time, and then the project's own checks (``scripts/own_*.py``). The partition passes (SIGNOFF PASS, 28
checks). The top is open (SIGNOFF OPEN, 28 checks passed): its electrical and clock slew misses at the snapshot
SRAMs stand in ``signoff/pending`` with their figures and cause, as does the flat skew of 0.721 ns from
``scripts/own_flat_timing.py``. The other own checks passed: floorplan figures (11), scan shift (126) and the
four-state reset simulation (6).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part``
     - ``acq_top``
   * - Setup slack, slow, ``func``
     - +0.644 ns
     - +0.066 ns
   * - Hold slack, worst corner
     - +0.022 ns
     - +0.034 ns
   * - Power (workload, typical)
     - 6.98 mW
     - 41.5 mW
   * - Static drop
     - 0.03% (limit 1.0%)
     - 0.11% (limit 1.0%)
   * - DRC, LVS
     - clean
     - clean
   * - Search cycles (bench)
     - 17,133
     - 17,133
