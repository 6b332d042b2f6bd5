The kit's extra design rules on the release top
==============================================

The top's sign-off ran the kit's main design-rule deck alone from top-20 on, because the extra decks had not
finished within an hour on the upright-SRAM layout. They were run once to completion on the GDS of the release run
(top-29, commit 0c2daf2), with ``signoff run --only drc`` on a copy of ``signoff/acq_top.toml`` that differed only
in ``decks.extra_rules = true``, ``patience = 6`` and its own ``--out``, at four processes.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2591 s
            note: black boxes, not checked inside: acq_part (passed in the release run's partition report)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires  0 shapes of the database are missing from the GDS
    gds/cells  0 cells differ between the GDS and the database
    deck       ran 862 KLayout rules

No deck found a marker.

.. list-table::
   :header-rows: 1

   * - Deck
     - Time
     - Markers
   * - extra0
     - 1,712 s
     - 0
   * - extra1
     - 842 s
     - 0
   * - extra2
     - 744 s
     - 0
   * - extra3
     - 696 s
     - 0
   * - extra4
     - 1,009 s
     - 0
   * - extra5
     - 633 s
     - 0
   * - main deck in tiles (front, back, wells)
     - 384 to 466 s a tile set
     - 0

The whole check took 43 minutes, the first eleven of them holding the GDS to the database. An earlier attempt on
top-24's layout, started while two layout runs and two benches ran beside it, had four of the extra decks still
running after 86 minutes and was stopped; that figure measured the loaded machine, not the decks.

Decision
--------

At 43 minutes on four processes, with the longest deck at 29 minutes, the extra rules cost less than the hour
that the top-24 attempt suggested. A release should check every rule of the kit, so ``signoff/acq_top.toml`` now
sets ``decks.extra_rules = true`` and ``patience = 2``. A whole sign-off of the release layout with that setting,
at eight processes and with every other check running beside it, passed:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3246 s
    SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, faults

It took 54 minutes, against 25 for the release run's top sign-off with the main deck alone, so ``make signoff``
now takes about an hour and a half.

Not checked: the kit's density rules, which need fill.
