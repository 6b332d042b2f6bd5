Full search of 2,048 passes
===========================

The requirements give about 2.1 million cycles for a search of 16,384 delays, and no sign-off run had searched
more than 257 passes. ``make full-search`` was run at commit 5dd3a95 on the RTL, in the simulator (four-state,
with the kit's cell and memory models), on the case ``full_search``: a search with ``SEARCH_PASSES`` written as
2,048 and then one with 4,095, which the specification clamps to 2,048, each over a window of 1,536 ring words
that wraps the ring at word 1,200. It passed.

.. code-block:: text

    full_search: acq_tb: done word on rpt_data 2097901 clk_core cycles after the search request
    full_search: FIGURE full_search_cycles 2097901
    full_search: acq_tb: done word on rpt_data 2097901 clk_core cycles after the search request
    PASS bench verdict: the simulator exited 0, last verdict BENCH PASS
    PASS report words: 27 report words received, 27 expected
    PASS search time: 2097901 clk_core cycles for 2048 passes, required about 2100000 (1995000 to 2205000)
    PASS pass time: 2097901 clk_core cycles, 1773 more than 2047 passes of 1024, at most 2098168 (2040 more)
    full_search: search 1 took 2097901 clk_core cycles
    FIGURE full_search_cycles 2097901
    4 passed, 0 failed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Measured
   * - Search time of 2,048 passes, SEARCH_PASSES 2,048
     - about 2.1 million cycles, and at most 2,098,168 by the specification's pass time
     - 2,097,901 cycles (0.1% under 2.1 million)
   * - Search time of 2,048 passes, SEARCH_PASSES 4,095
     - the same search
     - 2,097,901 cycles
   * - Report words, both searches
     - the model's 27 words
     - 27 equal, in order
   * - Simulated time
     -
     - 38.5 ms
   * - Run time, build included
     - a few minutes
     - 169 s

The figure minus the workload run's 17,133 cycles for 16 passes is 2,080,768 cycles, exactly 2,032 x 1,024, so
every pass takes 1,024 cycles and the fixed part of a search stays at 1,773 cycles (fill, the last pass's block 1,
screen, merge and despread), as the interface specification's search time foresees. The detections of both
searches lie above delay 12,288, so delay bits 12 and 13 are set in each. The search with SEARCH_PASSES 2,048
reports delay 16,370 from the next to last pass and 16,383 from the last, with the upper delay neighbour flagged
missing (``1FFFE088``). The clamped search reports delay 16,376, lane 0 of the last pass.

The run took 169 s on a machine with a load average of about 12 from other work. Earlier runs of the same case
and bench took 138 to 167 s. Verilator, built as the sign-off bench builds it, gave the same figure and words in
98 s of simulation after a 21 s build.

Bad inputs
----------

The same check was run once on a copy of the case with one expected word changed, and the bench was run twice
more on copies of the RTL with the clamp of ``SEARCH_PASSES`` changed by hand in ``search_control.sv`` (not
committed). Each failed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - Expected word 10 (counted from 0) changed from ``1FFFE088`` to ``1FFFE080``
     - ``FAIL bench verdict: ... report word 10 is 1fffe088, expected 1fffe080``; make exits 2 after 161 s
   * - No clamp above 2,048
     - the second search needs 2,560 ring words and never starts: ``watchdog: nothing moved for 2292801 clk_core
       cycles (16 of 27 report words, 109092 stream words)``
   * - Values above 2,048 cut to their low 11 bits (4,095 taken as 2,047)
     - the last pass is not searched, and pass 2,046 reports delay 16,375 with the upper neighbour missing:
       ``report word 21 is 1ffdd8c8, expected 1ffe18c0`` and four more words differ
   * - The bench's time bound set to 10,000 us (``--timeout-us 10000``)
     - the bench stops in the first search with ``watchdog: run longer than 10000 us``, and the check fails all
       three items, among them ``FAIL search time: no FIGURE full_search_cycles line``

What was not checked
--------------------

- The run is on the RTL only, not on a synthesized or routed netlist.
- The samples carry no noise, so the passes without a burst see a constant input, and the screen picks the same
  lane in each of them. Only 4,095 is written as a value above 2,048.
- The figure is judged within 5% of 2.1 million, the script's reading of "about", and against a bound derived
  from the specification's pass time and its goal for 16 passes, which names no bound for 2,048. The second
  search's time is printed but not judged.
- The sign-off bench does not run this case, because it takes minutes.
