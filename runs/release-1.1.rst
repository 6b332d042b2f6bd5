Release 1.1
===========

Release 1.1 is commit 67e46e5. It adds to release 1.0 the ECO step that puts the top's last clock trunk wire on the
trunk rule (``flow/trunk_eco.tcl``, ``runs/top-30-trunk-eco.rst``) and the spacing measure of the clock-trunk check.
``make signoff`` was run from a fresh clone of that commit with an empty build folder, on 8 threads. The runs are
part-17 and top-32. part-17's layout is byte for byte that of release 1.0 (part-16), since the partition's ECO finds
no trunk wire to mend; top-32's is that of top-30 in the development build, and differs from top-29 in the wires of
three clock trunk nets alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Both levels from RTL to GDS
     - 6 minutes
     - no router violation at either level; the top's ECO edited 3 trunk nets
   * - Sign-off of ``acq_part``
     - 20 minutes
     - SIGNOFF PASS, 29 checks
   * - Sign-off of ``acq_top``
     - 52 minutes
     - SIGNOFF PASS, 31 checks, with the kit's extra design rules (862 rules, 3,140 s)
   * - Own checks
     - 10 minutes
     - all 6 scripts pass
   * - ``make handoff RUN=top-32``
     - 2 minutes
     - 35 files in the manifest, every view check passes

``make signoff`` took 88 minutes in all and exited with 0. ``make handoff`` was run afterwards in the same clone,
brought forward to commit 7db6728, whose changes after 67e46e5 are the hand-off LEF's TopMetal2 obstruction, its
check and documents; they touch no flow step, and the build's stages were all up to date.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS acq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        48 of 48 items passed, 187 s
    PASS  clocks       16 of 16 items passed, 323 s
    PASS  gatesim      22 of 22 items passed, 880 s
    PASS  lvs          11 of 11 items passed, 1314 s
    PASS  drc          3 of 3 items passed, 3140 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, faults, record

Every figure of ``runs/signoff.csv`` is that of release 1.0 but the top's setup slack, +0.524915 ns against
+0.524838 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part``
     - ``acq_top``
   * - Setup slack, slow
     - +0.431 ns
     - +0.525 ns
   * - Hold slack, worst corner (fast)
     - +0.050 ns
     - +0.086 ns
   * - Clock-pin slew, typical
     - 112.7 ps
     - 139.4 ps
   * - Mean insertion and skew, slow
     - 1.32 ns, 0.184 ns
     - 2.14 ns, 0.294 ns over the top's own registers
   * - Static drop, worst rail
     - 0.032%
     - 0.059%
   * - Power, workload, typical
     - 7.10 mW
     - 41.3 mW
   * - Cells placed, utilization
     - 15,184, 56.8%
     - 27,007, 84.8% with the partitions and SRAMs

Own checks
----------

.. code-block:: text

    own_clock_trunks.py       10 passed, 0 failed
      PASS acq_part trunk layers and width: 0 trunk segments off the rule
      PASS acq_part trunk spacing: 0 of 874 trunk segments nearer than the rule's spacing to another net or cell
      PASS acq_top trunk layers and width: 0 trunk segments off the rule
      PASS acq_top trunk spacing: 0 of 2929 trunk segments nearer than the rule's spacing to another net or cell
      trunks: acq_top: 826 pin access stubs, 373.2 um on 271 nets, longest 2.64 um; 3 joints at vias, 0.33 um
    own_flat_timing.py        40 passed, 0 failed
      func/slow  setup 0.431  hold 0.290   skew 0.369 ns, insertion 2.414 ns through the hierarchy
      func/fast  setup 2.599  hold 0.056   skew 0.135 ns
    own_floorplan_figures.py  11 passed, 0 failed (drop 0.019% + 0.059% VDD, 0.032% + 0.032% VSS)
    own_full_search.py        4 passed, 0 failed (FIGURE full_search_cycles 2097901)
    own_reset_x.py            6 passed, 0 failed
    own_scan_shift.py         126 passed, 0 failed (partition chains of 445, 445, 445 and 442; top chains of 981)

``signoff/pending`` holds no row.

Hand-off
--------

``make handoff RUN=top-32`` wrote the 35 files of release 1.0's manifest. The top's LEF now obstructs TopMetal2
over the box of the block's own TopMetal2 shapes, (20.16, 42.5) to (3,409.44, 2,074.5) um, so that the margin
stays free for the chip's continuations of the supply straps; every other layer is obstructed over the whole
outline as before. The view check passed every item, among them the new one that every centre point of the DEF's
wires lies under its layer's obstruction (947,079 points on 7 layers at the top), and
``python3 -m pytest tests/test_check_views.py`` passed its 6 tests on this folder, among them the damaged LEF whose
TopMetal2 obstruction stops short of the straps.

What this run did not check
---------------------------

- Sign-off's equivalence and RTL checks hold ``scan_en`` and ``test_mode`` at 0, and 308 of the top's 13,103
  compare points rest on 20,000 random cycles, not a proof.
- Sign-off's routing check holds the trunks to the LEF's spacing; the project's trunk check now measures the rule's
  spacing, on shapes taken as rectangles.
- The clk_core reset crossing at the top is listed with a reason and not verified by sign-off.
- The full search ran on the RTL only.
- Metal density was not checked at either level.
