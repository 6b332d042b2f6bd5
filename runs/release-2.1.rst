Release 2.1
===========

Release 2.1 is commit 56a6ac5. It keeps release 2.0's RTL and signs off its respin: the top's clock tree is built
again so that its trunks keep the rule, and the bench gains a run at the partition's own ports. Both levels keep
release 1.1's outline, pins, pass-through pin order, macro placement and power grid, and the partition's layout is
release 2.0's, byte for byte. ``make signoff`` ran on a clean checkout of the release commit, in a folder beside the
project's with ``build/`` linked to an empty folder, with 8 threads and 8 sign-off jobs: runs part-25 and top-55.

Both levels gave SIGNOFF PASS, and every own check passed, the clock trunk check at both levels included, so
release 2.1 is signed off. The partition's DEF is byte for byte part-23's, and the top's is byte for byte that of
the developers' trial top-54.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Time
     - Result
   * - Both levels from RTL to GDS, clean checkout of 56a6ac5
     - part-25, top-55
     - 5 minutes for both levels
     - no router violation
   * - Sign-off of ``acq_part``
     - part-25
     - 18 minutes
     - SIGNOFF PASS, 29 checks
   * - Sign-off of ``acq_top``
     - top-55
     - 45 minutes
     - SIGNOFF PASS, 31 checks; DRC with the extra decks 2,743 s; LVS clean
   * - Own checks
     - part-25, top-55
     - 39 minutes, most of them the stop logic mutants
     - all pass; ``make signoff`` exits 0 after 109 minutes in all
   * - ``make handoff RUN=top-55`` in the clean checkout
     - part-25, top-55
     - 1 minute
     - 37 files in the manifest, the two spare cell maps among them; every view check passes (29 items); the
       view check's own tests (``tests/test_check_views.py``) pass 6 of 6 on them

.. code-block:: text

    SIGNOFF PASS acq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, faults, record
    PASS acq_part trunk layers and width: 0 trunk segments off the rule, {} um; longest []
    PASS acq_top trunk layers and width: 0 trunk segments off the rule, {} um; longest []
    trunks: acq_part: 244 pin access stubs, 150.1 um on 69 nets, longest 2.31 um; 0 joints at vias, 0.00 um
    trunks: acq_top: 845 pin access stubs, 371.8 um on 294 nets, longest 2.52 um; 5 joints at vias, 0.67 um

A whole sign-off of the trial top-54 in the developers' build, after the partition's sign-off with its record there,
passed every check that ended; it was stopped in DRC's extra decks when the clean run began, so that only one
sign-off ran at a time.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part`` 2.0 (part-23)
     - ``acq_part`` 2.1 (part-25)
     - ``acq_top`` 2.0 (top-45)
     - ``acq_top`` 2.1 (top-55)
   * - Setup slack, slow corner
     - +0.374 ns
     - +0.374 ns
     - +0.325 ns
     - +0.507 ns
   * - Hold slack, worst corner
     - +0.038 ns
     - +0.038 ns
     - +0.081 ns
     - +0.082 ns
   * - Mean insertion at the level's registers, slow corner (sign-off)
     - 1.47 ns
     - 1.47 ns
     - 3.03 ns
     - 2.60 ns
   * - Skew at the level's registers, slow corner (sign-off)
     - 0.164 ns
     - 0.164 ns
     - 0.408 ns
     - 0.275 ns
   * - Insertion through the hierarchy, flat, slow
     -
     -
     - 3.387 ns
     - 3.052 ns
   * - Skew over the hierarchy, flat, slow and fast
     -
     -
     - 0.437 and 0.177 ns
     - 0.477 and 0.308 ns
   * - Partition delay cells
     -
     -
     - 12 (three ``sg13g2_buf_4`` at each pin)
     - 3 (one chain in the spine)
   * - Clock trunk wire off the rule
     - 0
     - 0
     - 13.8 um in 6 segments
     - 0
   * - Spare groups, farthest cell
     - 34, 137.9 um
     - 34, 137.9 um
     - 51, 149.1 um
     - 66, 126.8 um
   * - Placed cells, utilization
     - 15,841, 57.3%
     - 15,841, 57.3%
     - 28,583, 85.1%
     - 28,400, 85.1%
   * - Power, workload, typical corner
     - 7.37 mW
     - 7.37 mW
     - 43.3 mW
     - 43.3 mW
   * - IR drop, VDD
     - 0.037%
     - 0.037%
     - 0.083%
     - 0.057%

Setup and hold stay within 0.1 ns and 0.02 ns of release 2.0's at both levels, as the release asked; the top's
setup gained 0.18 ns with the earlier registers. The flat skew grew from 0.437 to 0.477 ns: it now runs from
``u_snap1``'s clock (2.576 ns) to a partition grid SRAM's (3.052 ns), and the SRAM clock delay at the top added no
buffer, since the snapshot SRAMs no longer lead the top's earliest register on the tree step's estimate.

Changes from release 2.0
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason
   * - The cells from each clock port to its tree's first branch take ``sg13g2_inv_16`` (``sg13g2_buf_16`` for a
       buffer)
     - ``flow/clock_root.tcl``, ``CLOCK_ROOT_CELLS`` (top)
     - they held every sink 0.43 ns later than release 1.1's (``runs/top-49-clock-tree.rst``)
   * - One delay chain (``sg13g2_buf_4``, ``sg13g2_buf_4``, ``sg13g2_buf_16``) in front of the four partition
       clock pins, at their centroid in the spine, instead of three ``sg13g2_buf_4`` at each pin
     - ``flow/partition_clock_delay.tcl``, ``PARTITION_CLOCK_DELAY``
     - the twelve cells at the pins crowded the trunk's last buffers, where the router narrowed 13.8 um of trunk
   * - A ``sg13g2_buf_8`` beside each of the top's clock pins
     - ``CLOCK_PORT_BUFFER`` (top)
     - the router ran ``clk_core`` 18 um up the die's edge on narrow Metal4 to a root cell above the pin
   * - Two free sites beside every cell on a trunk net; a cell whose trunk pin lies under a column of supply vias
       steps aside
     - ``flow/trunk_room.tcl``, ``TRUNK_PADDING_SITES`` (top)
     - a trunk could not drop onto such a pin within the rule's spacing (3.12 um of Metal3, top-53)
   * - The routed ECO routes again each net led more than three times its pins' extent round congestion
     - ``flow/eco.tcl``, ``ECO_REROUTE_DETOURS`` (top)
     - sign-off read ten times the flow's resistance on such a net, and 1.18 ns of slew (top-53)
   * - Spare tiles of at most 165 um at the top (200 um before)
     - ``SPARE_PITCH`` (top), doc/plan.rst, Spare cells
     - the farthest cell lay 149.1 um from its group against 150 um
   * - A partition run at the partition's own ports, ``+test=partition``, in the partition's bench list; the
       pass-through run stops a waiting search after its test-mode core reset; the partition's unit bench holds
       the gated registers to the rising edge of ``clk_core``, and CI runs it
     - ``tb/acq_tb.sv``, ``designs/acq_part.json``, ``tb/unit/part_partition_tb.sv``, ``scripts/ci.sh``
     - sign-off's surviving mutants (tb/README.rst, Known survivors)
   * - ``scripts/clock_tree_levels.py``: the top's clock tree level by level
     - ``scripts/``
     - the record of the tree's cause

The partition's flow scripts changed for the top alone; the partition's rebuilt DEF, GDS contents and views are
those of release 2.0.

Mutant survivors
----------------

Sign-off draws the same 30 mutants as in release 2.0. The partition run at the partition's own ports catches
partition 11, whose synchronizer stays in its functional path while ``test_mode`` is 1: the two sums sampled at the
first two edges after a test-mode release are lost, and the first record of that search differs. The partition
run also drives the widest segment sums that the ports allow and checks every record against a model of the
partition in the bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 2.0
     - Release 2.1
     - Survivors
   * - ``acq_part``
     - 26 of 30, control 20 of 20
     - 27 of 30, control 20 of 20
     - 12, 17, 26
   * - ``acq_top``
     - 29 of 30, control 18 of 20
     - 29 of 30, control 18 of 20
     - 21, 93, 103

The six left are listed in tb/README.rst (Known survivors) with the stimulus that was tried. Partition 17 holds
bit 31 of a grid word at 0, and no legal input sets that bit: with 11-bit segment sums a cell stays below
1.08 x 10^9, and the partition run puts 1,069,551,616 into cells and passes with the mutant (it fails with bit 29
held instead). Partition 26 and top 103 change no output in any mode. Partition 12 and top 21 load the same values
half a cycle early; a check of the gated registers at the falling edge sees them, but sign-off's design check
rejects references into the design, and its mutant runs keep no register names, so that check runs in the
partition's unit bench (CI) and fails there with partition 12 applied by hand. Top 93 is the partition's fault at
the top, where its ports show no partition's state.

What stays open
---------------

- Six of sign-off's mutants survive, each listed with the stimulus that was tried.
- The partitions' delay chain is a fixed list chosen by the trials; the flat timing check judges it on every build.
- The routed ECO routes again the nets that the router led far round congestion, because sign-off reads about ten
  times the flow's extracted resistance on them; the cause of that difference was not found.
- The open items of release 2.0 that this release did not touch: the stop run's fill of 6 against a probed 7,
  ``FFT_POINTS`` of 16 only, equivalence with ``scan_en`` and ``test_mode`` held at 0, the reset tree's trunk sized
  against the router's crosstalk estimate, one RC corner, and the partition's hold of +0.038 ns.
