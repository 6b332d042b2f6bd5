Upright snapshot SRAMs
======================

Runs top-17 to top-19 replace the architecture's stack of snapshot SRAMs with three upright SRAMs whose pin
channels open south to the logic.

Cause
-----

In run top-16 the three snapshot SRAMs stood stacked in the spine's north half, pins facing south. The pin
channels of ``u_snap0`` and ``u_snap1`` lay between two SRAMs, and the nets into them (read data, write data and
addresses, about 140 nets each) ran round the stack or over it on TopMetal1. The placer's estimates took them
straight across the SRAMs, so no repair put a buffer on the real route, and the channels' fences took none.
Sign-off found 156 slew pins up to 2.0 ns against 0.9, two capacitance pins (315.6 fF against 300) and 275.6 ps of
clock-pin slew at the typical corner against 150, all at those channels.

Change
------

``flow/floorplan.py`` turns the SRAMs by 90 degrees. ``u_snap0`` (R270) faces west and stands back to back with
``u_snap1`` (R90), which faces east like ``u_snap2``; the pin channels are 88, 111 and 60 um wide and open south,
and Metal5 is free over the SRAMs. Turned, an SRAM's Metal4 supply stripes run level, so the SRAM grid of
``flow/acq_top/pdn.tcl`` joins them to the upright TopMetal1 straps by via stacks, and the floorplan places each
SRAM so that a VDD strap crosses its ``VDD!`` stripes (the 38.8 um beside its pins) and no strap straddles its
sides.

Results
-------

Quick sign-off runs (``--only slack,electrical,clocks``) on each layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slack items
     - Slew pins, slow
     - Capacitance pins
     - Clock-pin slew
   * - top-16
     - stacked SRAMs
     - 48 of 48
     - 156 (2.0 ns)
     - 2
     - 275.6 ps
   * - top-17
     - upright SRAMs
     - 48 of 48
     - 2 (0.961 ns, scan inputs)
     - 0
     - pass
   * - top-18
     - ECO repair at the flow's margins (35%, 20%)
     - 46 of 48 (hold -0.001 ns, fast)
     - 1 (0.969 ns)
     - 0
     - pass
   * - top-19
     - ECO extracts with the LEF's cut resistances and repeats its repair
     - 48 of 48
     - 0
     - 0
     - pass

The last slew pin of top-18 was a 1,700 um scan wire that the flow read at 0.49 ns and sign-off at 0.97 ns. The
platform's RC script sets every via to 2 ohms, against the technology LEF's 20 ohms a cut, and the wire's
resistance read 960 ohms in the flow against 2,922 ohms in sign-off's extraction. With the LEF's cut resistances the
flow reads 0.87 ns there, so ``flow/eco.tcl`` now takes them, and repeats repair and routing while the extracted
wires miss a limit (one round in top-19).

Flat timing over the hierarchy (``scripts/own_flat_timing.py`` on top-19) gave a skew of 0.552 ns at the slow
corner (0.721 ns in top-16), within the 0.6 ns limit, and passed 40 of 40 items.

``scripts/check_floorplan.py`` asks for an upright SRAM whose pin channel holds no macro and opens south. On
top-16's stacked layout it fails as intended:

.. code-block:: text

    FAIL snapshot SRAM u_snap0.u_mem: at (1285.0, 1908.9), pins face south, 0 macros in or below its 40 um pin channel, corridor from x = 2099.4
    FAIL snapshot SRAM u_snap1.u_mem: at (1285.0, 1674.5), pins face south, 0 macros in or below its 40 um pin channel, corridor from x = 2099.4
    FAIL snapshot SRAM u_snap2.u_mem: at (1285.0, 1440.2), pins face south, 0 macros in or below its 40 um pin channel, corridor from x = 2099.4
