Constraints
===========

The constraints of ``acq_top`` and ``acq_part`` stand in ``constraints/``, one SDC for each level and mode. Every SDC
sources ``derate.tcl`` and ``limits.tcl``, and times its ports from the mean clock arrival at the registers through
sign-off's ``at_mean_arrival`` helper, so the same files serve synthesis, layout and sign-off.

.. list-table::
   :header-rows: 1

   * - File
     - Level and mode
   * - ``acq_top_func.sdc``, ``acq_top_shift.sdc``
     - top, functional and scan shift
   * - ``acq_part_func.sdc``, ``acq_part_shift.sdc``
     - partition, functional and scan shift
   * - ``derate.tcl``
     - OCV and aging derates, sourced by every SDC
   * - ``limits.tcl``
     - transition and fanout limits, read from the kit's Liberty and only tightened

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 8.333 ns
     - 40 ns
     - 0.25 ns
     - 0.05 ns
   * - ``clk_fe`` (top only)
     - 32.552 ns, asynchronous to ``clk_core``
     - 40 ns, from the same tester clock as ``clk_core``
     - 1.0 ns
     - 0.05 ns

In ``func`` the SDC holds ``scan_en`` and ``test_mode`` at 0, and in ``shift`` at 1. The layout flow reads the
functional SDC with the Tcl variable ``flow_scan_free`` set: both pins are then left free and take the
partition's input budget, so that placement and repair also see the shift paths and mend their hold. Sign-off
never sets the variable.

Constraints after the clock tree
--------------------------------

Before the clock tree, ``at_mean_arrival`` gives only ``-clock``, so a port's budget counts from the clock's
edge. Once the tree is built, the layout flow sets ``clock_tree_built`` and reads the SDC again, before any
timing repair: every port delay then takes a ``-reference_pin`` at the register whose arrival lies nearest the
mean, at every corner, as sign-off times it. The later steps of the flow keep these constraints. The partition's
timing views are written the same way from its routed database, on extracted wires and with its built tree.

Derates and limits
------------------

A later ``set_timing_derate`` replaces an earlier one, so ``derate.tcl`` sets the combined factors once: cells 1.09
late and 0.95 early, nets 1.05 late and 0.95 early. The late cell factor is the 5% OCV that sign-off asks plus the
4% aging derate, and it also covers the 4% aging on capture-clock cells for hold.

``limits.tcl`` reads ``default_max_transition`` and ``default_max_fanout`` from every standard-cell Liberty that
the session has loaded, and applies the tighter of each pair: 0.9 ns on data, 0.35 ns on clock paths and a fanout
of 8. The kit gives 2.507 ns and 8. A session whose timer gives no file name for a library (synthesis) finds the
file by the library's name under ``$PDK_ROOT``. If no standard-cell library is loaded, the script stops with an
error.

Top port budgets
----------------

The budgets are locked in the top's limits. All ports are driven by ``sg13g2_buf_4`` and load 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` input and output delay
     - ``shift``
   * - ``fe_data``, ``fe_valid``, ``fe_ready``
     - ``clk_fe``
     - 15 ns
     - 10 ns
   * - ``pt_in_*``, ``pt_out_*``
     - ``clk_core``
     - 3.3 ns
     - 10 ns
   * - ``rpt_data``, ``rpt_valid``, ``rpt_ready``
     - ``clk_core``
     - 4.2 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 3.0 ns
     - 10 ns
   * - ``rst_core_n``, ``rst_fe_n``
     - none in ``func``
     - bound of 4.0 ns, no hold check
     - 10 ns on their own clock

The scan ports are live in ``func`` too, since ``scan_en`` only selects each flip-flop's multiplexer. A partition's
chain end leaves it at most 3.83 ns after the clock and then crosses about 1.5 mm of the spine, so the tester's
side of ``scan_in`` and ``scan_out`` gets 3.0 ns.

Partition port budgets
----------------------

Every partition input and output is registered at the partition boundary, and the top drives and takes every
partition port from a register of its own. Each side of a crossing therefore holds one register-to-pin stretch of
wire and buffers, and the budget splits the cycle so that both get most of it. The outside (the top's register,
its wire across the spine and the partition's pin) gets 4.5 ns, since its wires are the longer ones, and the
partition gets the rest:

    8.333 ns - 4.5 ns - 0.25 ns of uncertainty = 3.58 ns

from its pin to the first register, or from its last register to the pin. The minimum delays are 0, so hold is
checked against a register on the other side that is clocked at the same time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - ``func`` delay, max and min
     - ``shift``
   * - ``ss_data``, ``ss_addr``, ``ss_valid``, ``pass_start``, ``pass_first``, ``pass_last``
     - in
     - 4.5 ns, 0
     - 10 ns, 0
   * - ``cfg_rate_base``, ``cfg_rate_step``, ``cfg_part_id``
     - in
     - 4.5 ns, 0
     - 10 ns, 0
   * - ``cand_data``, ``cand_valid``
     - out
     - 4.5 ns, 0
     - 10 ns, 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.5 ns, 0
     - 10 ns, 0
   * - ``rst_core_n``
     - in
     - bound of 4.0 ns, no hold check
     - 10 ns, 0

The partition's sign-off configuration holds its SDCs to these budgets, with the same driver and load as the top's
ports. The partition's LEF and Liberty views for the top are written from an SDC without the driving cell, since
the top drives the pins itself.

Exceptions
----------

Each exception stands in the SDC with its reason beside it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - every SDC
     - the mode's own values: 0 in functional operation, 1 while the tester shifts
   * - ``set_max_delay -ignore_clock_latency 4.0`` and ``set_false_path -hold`` from the resets
     - ``func`` of both levels
     - the resets are asynchronous and reach only their two-flop synchronizers in this mode
   * - ``set_max_delay -ignore_clock_latency 4.0`` from ``rst_core_n`` to ``u_part_*/rst_core_n`` (20 ns in
       ``shift``)
     - both top SDCs
     - each partition synchronizes the reset itself and bounds it inside; this bounds the top's part up to the
       partition's pin, which carries no check in the partition's view
   * - ``set_false_path -from [get_ports rst_core_n]``
     - ``flow/abstract.tcl``, only while the partition's views are written
     - keeps the reset's bound out of the timing view, where it would stand as an unclocked check at the top
   * - ``set_max_delay -ignore_clock_latency 8.0`` and ``set_false_path -hold`` between ``clk_fe`` and ``clk_core``
     - ``acq_top_func.sdc``
     - every path between the clocks ends in a two-flop synchronizer (the FIFO's Gray pointers, the resets'
       release) or is FIFO data that stays stable from the write pointer's crossing until the read pointer passes
       it; the bound is one ``clk_core`` period

In ``shift`` the resets take an ordinary budget, because ``test_mode`` passes them straight to the registers and
the tester drives them in step with the scan clock. The two clocks are timed together there, and chain 0 crosses
from ``clk_fe`` to ``clk_core`` through a lockup latch.
