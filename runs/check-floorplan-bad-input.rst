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

On the unchanged DEF the same command printed ``21 passed, 0 failed``.

The chain checks trace each chain through the placed netlist, from ``scan_in`` through the SCD pins, lockup
latches and repair buffers to ``scan_out``. In a second copy of the DEF, the buffer that drives ``scan_out[3]`` was
moved onto the output of the reset synchronizer's first stage, which lies near the end of chain 3:

.. code-block:: text

    FAIL chains reach scan_out: 4 chains traced from scan_in, broken: ['3']
    FAIL every scan flip-flop chained: 1707 scan flip-flops, 1700 in chains, 1700 distinct
    FAIL chain ends: 1 chains end on a first stage ['u_reset_sync.stage1$_DFF_PN0_']
    18 passed, 3 failed

The placement step's own checks (``flow/place_checks.tcl``) were run once on the placed partition with a copy of the
functional SDC that adds a delay on a port that does not exist. They failed as intended:

.. code-block:: text

    [WARNING STA-0366] port 'no_such_port' not found.
    place check: FAIL constraint matches nothing: [WARNING STA-0366] port 'no_such_port' not found.
    place check: bad: 1 faults

Their first run on part-04 also failed on a real fault: the scan-out buffers and the lockup latch that the stitch
script adds had no supply connections. The stitch script now runs ``global_connect`` at its end, and both modes
then showed 0 faults.
