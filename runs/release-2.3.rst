Release 2.3
===========

Release 2.3 is commit 809d805. It takes release 2.2's cut-count rule into the RTL and repairs two faults of the
front end's handling of ``rst_fe_n``, and both levels are laid out from RTL again. The partition's RTL is unchanged
and its layout is byte for byte release 2.1's (part-25). The top is a new layout with release 1.1's outline, pins,
pass-through pin order, macro placement and power grid.

``make signoff`` ran on a clean checkout of 809d805, in a folder beside the project's with ``build/`` linked to an
empty folder, with 8 threads and 8 sign-off jobs: runs part-28 and top-60. It exited 0 after 2,252 s. Both sign-off
runs gave SIGNOFF PASS and every own check passed, so release 2.3 is signed off.

.. code-block:: text

    SIGNOFF PASS acq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, faults, record
    PASS  bench        16 of 16 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 1018 s
    PASS  drc          3 of 3 items passed, 1151 s
    figures: setup_slack_ns=0.268955 hold_slack_ns=0.071252 power_mw=43.474 bench_search_cycles=17133

The faults
----------

A search request whose window is already held freezes the ring at its word 3, and a waiting search freezes it at
the sample word that completes word W (Epsomite-ACQ interface and behaviour, section Start rule). In release 2.2
``fe_capture`` decided the freeze only once ``search_waiting`` was up, two cycles after the request took effect, and
only while ``stream_live`` was high, and a low ``stream_live`` restarted capture whenever capture was open. A stream
reset that ``clk_core`` saw in the first to third cycle after word 3, or in the cycle after the sample word that
completes word W, therefore emptied the held window and blocked the freeze. The search then waited for a new window
and, with an idle stream, never ended.

The stream FIFO's read side (``read_pointer``, ``read_gray``, ``read_valid``) and the write pointer's
synchronizers in ``clk_core`` were cleared asynchronously by the stream reset, which asserts as soon as ``rst_fe_n``
falls. ``read_valid`` is the parser's ``word_valid``, whose cone reaches parser, capture and halfband registers that
only ``rst_core_n`` clears, so those registers could take a fall between two edges.

The repair
----------

- ``fe_capture`` freezes on ``search_waiting`` and the held-word count alone. A stream reset seen while a request is
  on its way to ``search_waiting`` is owed, and it restarts capture only if the request finds fewer than W words.
- The FIFO's read side and the write pointer's synchronizers take only the core reset asynchronously, and the read
  side is emptied at ``clk_core`` edges while ``stream_live`` is low. The parser discards a word at the head while
  ``stream_live`` is low, so a word read in the cycle before the flush is never parsed or counted.
- The ``clk_core`` copy of the stream reset leaves the port lists of ``top_front`` and ``top_resets``.

The locked bench passes on the repaired RTL (16 items, 17,133 search cycles). Three new unit bench tests fail on the
front end before the repair and pass after it in both simulators (``tb/README.rst``, section Stream resets at the
freeze point): ``top_front_freeze_request`` (reset first seen in cycles 0 to 3 after word 3 with the window held),
``top_front_freeze_word`` (cycles 0 and 1 after the sample word that completes word W, a 1 ns reset, and a sweep of
``rst_fe_n`` over a ``clk_core`` period) and ``fe_stream_read_edges`` (``read_valid`` changes only at rising edges).

The layout runs
---------------

The first layout of the repaired RTL (top-57, commit 8c812ff) passed sign-off with setup +0.068 ns, and the flat
timing check failed on one path:

.. code-block:: text

    FAIL func/slow setup: WNS -0.022 ns, TNS -0.022 ns
    Startpoint: rpt_ready (input port clocked by clk_core)
    Endpoint: u_front.u_report.rpt_data[19]$_DFFE_PP0P_
       4.20    6.92 ^ input external delay
          10.10   data arrival time
          -0.02   slack (VIOLATED)

The port's budget counts from a register at the mean clock arrival. With the partitions' registers in the flat
hierarchy that register sits at 2.72 ns, against 2.63 ns at the top with the partition views, and the path carries
3.18 ns of logic from ``rpt_ready`` through the report FIFO's read selection, with weak fanout buffers on it. The
routed top's setup repair did not see the path: the flow picks its reference register over both corners at once,
and it read the path more than 0.25 ns better than sign-off does at the slow corner.

``flow/eco.tcl`` now reads the constraints again on the routed top before the setup repair where
``ECO_SETUP_MARGIN`` is set, and the top sets the margin. A first trial at 0.25 ns without reading them again gave
+0.063 ns at sign-off on the same path. At 0.25 ns with them read again (top-58) the flow still saw the path above its
margin and resized 21 cells elsewhere. At 0.45 ns (top-59) it resized 39 cells, the path among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-55 (release 2.1)
     - top-57
     - top-58
     - top-59 and top-60
   * - Sign-off setup slack, slow corner
     - +0.507 ns
     - +0.068 ns
     - +0.080 ns
     - +0.269 ns
   * - Sign-off hold slack, worst corner
     - +0.082 ns
     - +0.079 ns
     - +0.080 ns
     - +0.071 ns
   * - Flat setup slack, slow corner
     - met
     - -0.022 ns
     - not run
     - +0.187 ns
   * - Flat skew over the hierarchy, slow corner
     - 0.477 ns
     - 0.524 ns
     - not run
     - 0.504 ns
   * - Insertion through the hierarchy, slow corner
     - 3.052 ns
     - 3.003 ns
     - not run
     - 2.987 ns
   * - Placed cells
     - 28,400
     - 28,946
     - 28,944
     - 29,104

The partition's repair keeps its margin of 0.05 ns, and its DEF stayed identical in every run.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part`` (part-28)
     - ``acq_top`` (top-60)
   * - Setup slack, slow corner with OCV, aging and uncertainty
     - +0.374 ns
     - +0.269 ns
   * - Hold slack, worst corner
     - +0.038 ns
     - +0.071 ns
   * - Clock-pin slew, typical
     - 108 ps
     - 130 ps
   * - Clock skew at the level's registers
     - 0.164 ns
     - 0.249 ns
   * - Mean insertion at the level's registers, slow
     - 1.47 ns
     - 2.47 ns
   * - Static IR drop
     - 0.037%
     - 0.050%
   * - Power, workload, typical corner
     - 7.37 mW
     - 43.47 mW
   * - Cells, synthesized (own logic) and placed
     - 12,121 and 15,841
     - 19,799 and 29,104
   * - Utilization
     - 57.3%
     - 85.2%, macros included
   * - Mutants
     - 27 of 30, 20 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.78%, 98.87%

Own checks
----------

Every own check passed on part-28 and top-60: scan chains (77 items; top chains of 998 to 1,000 flip-flops,
partition chains of 452 to 453), scan shift (126), reset tree (14), four-state reset on the RTL (10) and the
netlists (8), flat timing (40; setup +0.187 ns, skew 0.504 ns slow and 0.235 ns fast, insertion 2.987 ns through the
hierarchy and 1.986 ns at most in a partition), clock trunks (10), floorplan figures (11), full search (4;
2,097,901 cycles), stop mutants (31; 28 of 30 caught, 2 argued equivalent), drop-in (9) and both spare maps (34
groups and 137.9 um in the partition, 66 groups and 134.4 um at the top, against 150 um).

Not done and weaknesses
-----------------------

- The flow still reads a port budget's reference register over both corners, so its view of port paths differs
  from sign-off's. The margin of 0.45 ns covers it at the top for this layout. It was found from one path, not
  derived.
- The top's setup slack is +0.269 ns, against release 2.1's +0.507 ns, and the flat skew 0.504 ns against 0.6 ns.
- The owed restart happens up to two cycles after the stream reset is seen. No sample word enters in between,
  because the stream is held, but a ring word still in the decimator's pipeline is written before the restart.
- After a stream reset the write pointer's asynchronous jump to 0 crosses into synchronizers that only the core
  reset clears. A word taken because of that jump reaches the parser only in a cycle with ``stream_live`` low, where
  it is discarded. This is argued, not simulated with metastability. When ``rst_fe_n`` is shorter than a few
  ``clk_core`` cycles, the read pointer's flush can reach ``clk_fe`` after the receiver's release, which can hold
  ``fe_ready`` low for one more ``clk_fe`` cycle.
- The unit bench tests read internal nets and run on the RTL only. Resets in cycles 2 and 3 after the word that
  completes word W, and more than one clock phase a trial, are not covered.
- The ECO's scripts, patches and configuration stay in the tree and run only at b65d8d7.
