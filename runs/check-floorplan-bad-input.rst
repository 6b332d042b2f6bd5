Floorplan check on a bad input
==============================

``scripts/check_floorplan.py`` was run on a copy of part-04's placed DEF with two faults put in by hand: the
segment buffer's orientation changed from MX (``FS``) to R0 (``N``), and the pin ``cand_valid`` moved to the west
edge. It failed on both, and passed on the unchanged DEF.

.. code-block:: text

    FAIL pin channel u_segment_buffer.u_mem: 40 um on the south side, macros in it ['u_accumulator.g_grid[0].u_grid.u_mem'], fenced [], 0 cells at the pins
    FAIL pin side: 124 pins on ['east', 'west'], lowest at y = 799.3 um, north half from 513.0
    FAIL segment buffer pins face the logic: its pins face south
    18 passed, 3 failed

On the unchanged DEF the same command printed ``21 passed, 0 failed``. The chain checks were not given a bad
input in this run.
