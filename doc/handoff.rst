Hand-off views
==============

Chip integration takes ``acq_top`` as a hard block. ``make handoff RUN=NAME`` writes the views of both levels
from their final databases into ``build/handoff``, one folder, with a manifest that gives each file's run, commit
and checksum. You name the run yourself (``make handoff RUN=top-25``), and the target stops without a name.

Each level's views come from its own layout, the top's from ``build/flow/acq_top``. Release 2.2's top views, those
of its metal-only ECO, are written by ``make handoff`` at that release's commit b65d8d7 (``runs/release-2.2.rst``).

The target depends on ``make part`` and ``make top``, whose steps are redone only when the content
of their inputs changed, so on an unchanged checkout it writes the views alone. The top's LEF and Liberty, and each level's
netlists and SPEF, are steps under the same rule. Copying, the manifest and the check of the views run every time.
Once the layouts exist, the target takes about 2 minutes, and under a minute when nothing changed. Give it the
thread count that built the layouts (``THREADS``, 8 unless given), since each step's key holds it: with another
count the target builds both levels again.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``acq_top.gds``, ``acq_part.gds``
     - final layout, merged with the standard cells and SRAMs, and at the top with the partition
     - the stock flow's GDS step (``6_final.gds``)
   * - ``acq_top.lef``, ``acq_part.lef``
     - abstract with the pins as placed, the supply pins on the top straps (TopMetal2 at the top, TopMetal1 at the
       partition), and an obstruction over the whole outline on every layer that the block uses; at the top,
       TopMetal2 is obstructed over the box of the block's own TopMetal2 shapes alone, so that the margin stays
       free for the chip's continuations of the supply straps
     - ``flow/abstract.py``, narrowed by ``flow/handoff.py``
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C
     - ``flow/abstract.py``
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - final netlist without and with supply pins
     - ``flow/handoff.tcl``
   * - ``LEVEL.spef``
     - parasitics of the routed layout, one file for every corner (see below)
     - ``flow/handoff.tcl``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``derate.tcl``, ``limits.tcl``
     - constraints by mode, and the derates and limits that they source
     - copied from ``constraints/``
   * - ``LEVEL_MODE_CORNER_signoff.sdc``
     - the constraints as sign-off timed the final layout, one file for each mode and corner, with the port
       budgets resolved to numbers and the derates and limits included
     - sign-off's timing session (``build/signoff/LEVEL/timing``)
   * - ``pin_order.rst``
     - pass-through pin order
     - ``scripts/pin_order.py``
   * - ``acq_top_spare_map.csv``, ``acq_part_spare_map.csv``
     - every spare cell of the level's final layout: instance, cell, placement origin in um and group (Layout,
       section Spare cells and metal-only ECOs)
     - ``scripts/spare_map.py`` (``make spare-maps``)
   * - ``MANIFEST.csv``
     - file, level, view, corner, run, ``git describe``, commit, source, note and SHA-256 of every other file
     - ``flow/handoff.py``

The commit in the manifest is the checkout's when the views were written, with ``-dirty`` from ``git describe``
when the checkout had uncommitted changes. Because every step is keyed on its inputs' content, the databases match
that checkout even where they were built at an earlier commit. A GDS file carries the time at which it was
written, so its checksum changes whenever the GDS step runs again, even on an equal layout.

Timing views
------------

Each corner is written in a session of its own, from the level's functional SDC on the routed database with its
built tree and extracted wires. The SDC is read with ``abstract_view`` set, which leaves out the input drivers, and
with ``flow_scan_free`` set, so ``scan_en`` and ``test_mode`` have setup and hold arcs instead of a constant. Every
other input has setup and hold arcs against its clock, every output a clock-to-output arc, and ``clk_core`` (and
``clk_fe`` at the top) carries its insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. The reset
ports have no arcs, because each reaches only its own two-flop synchronizers.

The views time the wires with the technology LEF's cut resistances (20 ohms a cut), as the SPEF and sign-off do.
The platform's RC script sets 2 ohms a via, which made the top's clock-to-output 0.04 to 0.35 ns short at the slow
corner (top rebuilt from the inputs of run top-24).

Parasitics
----------

The platform has one RC rule file for the extractor (``rcx_patterns.rules``), with a single corner, so each level
has one SPEF, which serves the slow, typical and fast corners alike. It is extracted with the cut resistances of
the technology LEF, as sign-off extracts. No SPEF at a corner's own RC can be produced from this kit.

Constraints
-----------

The SDCs are the files in ``constraints/``. They time the ports from the registers' mean clock arrival through
``at_mean_arrival``, which they source from the sign-off command's ``/opt/signoff/sdc.tcl``. That file is not part
of the hand-off. Set the Tcl variable ``clock_tree_built`` to 1 before you read an SDC on the routed layout, as
sign-off does, or the budgets count from the clock's edge. ``limits.tcl`` reads the limits of the kit's
standard-cell Liberty that the session has loaded, and only tightens them.

Where you have no sign-off command, use the ``*_signoff.sdc`` files. Sign-off writes them from its own timing
session of the final layout, one for each mode and corner, with every budget resolved to a number against a
reference pin at the registers' mean clock arrival. ``make handoff`` therefore needs a finished ``make signoff``
of the same layouts, and stops when the sign-off report judged another DEF.

Pass-through pin order
----------------------

``scripts/pin_order.py`` reads the top's final DEF and writes the order of ``pt_in_data``, ``pt_out_data`` and the
valid pins. It fails unless bit 0 is westmost, the bits run from west to east, each output stands at the same x as
its input, and pins that share an x lie on different layers. ``make pin-order`` writes it to
``build/flow/acq_top/pin_order.rst``, and ``doc/pin_order.rst`` is its committed copy, which sign-off holds equal
to the rebuilt file (``[[rebuilt]]`` in ``signoff/acq_top.toml``). ``make signoff`` writes it too. When the pins
move, copy the new file to ``doc/`` and commit it. The file names no run, because sign-off compares the two files
byte for byte and a run name in it would fail every later rebuild. The manifest names the run of each hand-off.

Checking the views
------------------

``make handoff`` ends with ``scripts/check_views.py``, which fails the target on a bad view.

.. list-table::
   :header-rows: 1

   * - View
     - Held to
   * - LEF
     - the DEF's outline and every pin's layer and shape, and an obstruction on every layer that the DEF wires, on
       Metal1 where standard cells are placed, and at the top on every layer of the partition's LEF; every centre
       point of the DEF's wires and special wires lies under an obstruction of its layer
   * - Liberty
     - its corner's name, voltage and temperature, setup and hold arcs on every input that the netlist reads,
       a clock-to-output arc on every output, and clock-to-output slow > typical > fast on every output
   * - netlists, SPEF
     - the level's module or design, and supply ports only in ``LEVEL_pg.v``
   * - GDS
     - the level as its one top cell, and at the top a merged partition
   * - manifest
     - the folder's files and their checksums, and a run and commit on every row

On the layouts of release 2.1 (runs part-25 and top-55, ``make handoff RUN=top-55`` in the clean checkout that
signed them off), all 29 items pass and the manifest lists 37 files, the two spare cell maps among them, as the
items passed on release 2.0's (top-45), release 1.1's (runs part-17 and top-32) and release 1.2's (eco-03).
``tests/test_check_views.py`` damages copies of the views (a LEF without its TopMetal2 obstruction, a LEF whose
TopMetal2 obstruction stops short of the block's straps, a fast view with the slow clock-to-output, a typical view
without hold arcs, a file changed after the manifest) and expects the check to fail on each; its 6 tests passed on
the views of top-32, of eco-03 and of release 2.1 (top-55); it was not run on release 2.0's. It needs
``build/handoff`` and runs outside CI (``python3 -m pytest tests/test_check_views.py``, about a minute).
