Release 1.0
===========

Release 1.0 is commit 0c2daf2. ``make signoff`` and then ``make handoff RUN=top-29`` were run from a fresh clone of
that commit with an empty build folder, on 8 threads. The runs are part-16 and top-29. Their layouts are byte for
byte those of part-15 and top-28 in the development build.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Both levels from RTL to GDS
     - 9 minutes
     - no router violation at either level
   * - Sign-off of ``acq_part``
     - 20 minutes
     - SIGNOFF PASS, 29 checks
   * - Sign-off of ``acq_top``
     - 25 minutes
     - SIGNOFF PASS, 31 checks, the die-area goal included
   * - Own checks
     - 9 minutes
     - 5 of 6 scripts pass; the clock-trunk check fails
   * - ``make handoff``
     - 2 minutes
     - 35 files in the manifest, every view check passes

``make signoff`` took 63 minutes in all and exited with 2, because the clock-trunk check failed.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS acq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        48 of 48 items passed, 197 s
    PASS  clocks       16 of 16 items passed, 283 s
    PASS  gatesim      22 of 22 items passed, 809 s
    PASS  lvs          11 of 11 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 1464 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, faults, record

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
   * - Coverage, mutants
     - 100% lines and branches, 26 of 30
     - 99.9% lines, 99.1% branches, 29 of 30

Own checks
----------

.. code-block:: text

    own_clock_trunks.py       7 passed, 1 failed
      FAIL acq_top trunk layers and width: 3 trunk segments off the rule, {'Metal2 0.20': 1.3, 'Metal4 0.20': 2.5,
           'Metal5 0.20': 0.8} um
    own_flat_timing.py        40 passed, 0 failed
      func/slow  setup 0.431  hold 0.290   skew 0.369 ns, insertion 2.414 ns through the hierarchy
      func/fast  setup 2.599  hold 0.056   skew 0.135 ns
    own_floorplan_figures.py  11 passed, 0 failed (drop 0.019% + 0.059% VDD, 0.032% + 0.032% VSS)
    own_full_search.py        4 passed, 0 failed (FIGURE full_search_cycles 2097901)
    own_reset_x.py            6 passed, 0 failed
    own_scan_shift.py         126 passed, 0 failed (partition chains of 445, 445, 445 and 442; top chains of 981)

Flat timing took sign-off's netlists and parasitics of both corners. The clock-trunk miss is the one item in
``signoff/pending``; ``runs/top-28-skew-and-trunks.rst`` gives its three segments and their causes.

Hand-off
--------

``make handoff RUN=top-29`` wrote 35 files into ``build/handoff``: for each level the GDS, the LEF abstract,
Liberty at the slow, typical and fast corners, the netlist with and without supply pins, one SPEF, the SDC of each
mode and sign-off's effective SDC of each mode and corner; and the derate and limits scripts and the pass-through
pin order. Its view check passed every item, among them all 294 top pins in the LEF at their DEF shapes,
obstructions on Metal1 to TopMetal2, and clock-to-output falling from slow to typical to fast on every output.

Extra rules in a whole run
--------------------------

The release run's top sign-off ran the kit's main design-rule deck alone. After the extra decks had passed on the
same GDS in a check of their own (``runs/top-drc-extra.rst``), the whole sign-off of the top was run once more on
the release checkout's build with ``decks.extra_rules = true`` and ``patience = 2``, the setting of the later
commits: SIGNOFF PASS with 32 checks in 54 minutes, the design-rule check 3,246 s of it.

What this run did not check
---------------------------

- The top's design-rule check ran the kit's main deck alone; the extra rules ran on this GDS afterwards (above).
- Sign-off's equivalence and RTL checks hold ``scan_en`` and ``test_mode`` at 0, and 308 of the top's 13,103
  compare points rest on 20,000 random cycles, not a proof.
- Sign-off's routing check holds the trunks to the LEF's spacing, not to their rule's double spacing, and the
  project's trunk check reads widths and layers and the rule on each net, not the spacing that the router kept.
- The clk_core reset crossing at the top is listed with a reason and not verified by sign-off.
- The full search ran on the RTL only.
