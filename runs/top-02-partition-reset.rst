Partition reset in the top's timing view
========================================

The first top run with the finished search unit (top-02) placed, but the placement step's own check stopped it in
the functional mode:

.. code-block:: text

    Warning: There are 4 unconstrained endpoints.
      u_part_ne/rst_core_n
      u_part_nw/rst_core_n
      u_part_se/rst_core_n
      u_part_sw/rst_core_n
    place check: FAIL 4 unconstrained endpoints.

The partition bounds its asynchronous ``rst_core_n`` inside with ``set_max_delay`` up to its synchronizer, and
the timing model written from that turned the bound into a ``setup_rising`` check of about 2.9 ns on the pin. At
the top the reset port has no input delay, so that check stood unclocked, and a ``set_max_delay`` up to the pins
was cut short by it (required 1.08 ns instead of 4.0).

The partition's views are now written with ``set_false_path -from [get_ports rst_core_n]`` after its SDC, so the
pin carries no check, and the top's functional SDC bounds the reset to the four pins at 4.0 ns (20 ns in shift).
The partition's own sign-off still holds its inside bound. Between top-02 and top-03 the search unit's RTL also
changed (its longest paths were registered), so the slack moved for both reasons.

.. list-table::
   :header-rows: 1

   * - Run
     - View of ``rst_core_n``
     - Setup WNS
     - TNS
     - Placement checks
   * - top-02
     - setup check against ``clk_core``
     - -0.696 ns
     - -1.392 ns
     - func: 4 unconstrained endpoints
   * - top-03
     - no check
     - +0.079 ns
     - 0
     - func and shift: 0 faults

In top-03 the worst path runs inside the merge unit, from ``u_search.u_merge.cand_word[65]`` to
``u_search.u_merge.peak[19]`` (0.08 ns). Timing is at placement, with ideal clocks and the partition's views from
its placed database, which hold no clock tree; the top's slack is an estimate until both levels have their trees.
