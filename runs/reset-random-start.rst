Random start before the first reset
===================================

One sign-off run of the partition's configuration failed its netlist simulations. Every run of the top-level bench
failed from the third random start, on the synthesized and on the final partition netlist, and passed from the
other two starts and from all ones:

.. code-block:: text

    FAIL  gatesim      0 of 22 items passed, 792 s
          fail synth/test=workload: fails from seed3: BENCH FAIL at 4 ns: pt_out_valid is high while rst_core_n is asserted
          fail final/test=workload: fails from seed3: BENCH FAIL at 4 ns: pt_out_valid is high while rst_core_n is asserted

The next sign-off run passed all 22 items. The sign-off command's random starts do not change between runs (the
``.cmd`` file beside each log repeats ``+verilator+seed+1`` to ``3``), so the pass came from the bench. Between the
two runs commit aedf3b7 moved the bench's checks from 1 ns after the first reset assertion to three ``clk_fe``
edges after it.

Cause
-----

The pass-through, the report sender and the stream receiver take their reset from ``core_rst_n`` and
``stream_fe_rst_n``, the outputs of two-flop reset synchronizers. The registers behind ``pt_out_valid``,
``rpt_valid`` and ``fe_ready`` have asynchronous resets (``always_ff @(posedge clk or negedge rst_n)``). In a two-state simulation from a random start, the second
stage of the ``clk_core`` synchronizer can start at 0 while ``rst_core_n`` is still high. ``core_rst_n`` is then low
from the first instant, and when the bench asserts ``rst_core_n`` at 1 ns it stays low, so it has no falling edge.
A simulated register with an asynchronous reset acts on the edge of its reset, not on its level, so
``pt_out_valid`` keeps its random 1 until the first rising edge of ``clk_core`` at 4.17 ns. The old bench judged
that edge and sampled the value before it. A copy of the old bench that prints the synchronizer and the valid
register shows the sequence from start 3:

.. code-block:: text

    probe 0.000 rst_core_n=1 test_mode=0 stage1=1 stage2=0 core_rst_n=0 out_valid=1
    probe 1.500 rst_core_n=0 test_mode=0 stage1=0 stage2=0 core_rst_n=0 out_valid=1
    probe 4.100 rst_core_n=0 core_rst_n=0 out_valid=1
    BENCH FAIL at 4 ns: pt_out_valid is high while rst_core_n is asserted

From start 2 the synchronizer starts at 1, ``core_rst_n`` falls at 1.001 ns and ``pt_out_valid`` clears at once.
The same happens to ``rpt_valid`` (start 6) and to ``fe_ready`` at the first ``clk_fe`` edge (start 9).

The design meets the specification here. A flip-flop of the kit with its reset pin low holds its reset value
whatever its clock does, so in silicon every output is at its reset value from the assertion on, and the
synchronizer's own asynchronous reset brings ``core_rst_n`` low at once. Only the simulation needs a clock edge when
the reset net has no edge. The gates that open in reset in the pass-through and the configuration registers are
not the cause: ``out_valid`` and ``stage1_valid`` are never gated.

Fix
---

No RTL changed. The bench's fix was already in place: its port checks start three ``clk_fe`` edges after the first
assertion, which covers the first edge of the ``clk_fe`` synchronizer and more than ten ``clk_core`` edges. This
record adds the reason to the bench's comment and to the bench description, and ``scripts/random_starts.py``, which
builds the bench on a netlist or the RTL with cell models from the kit's Liberty and runs every bench run from
N random starts and all ones. Every check of the bench is unchanged.

Results
-------

``scripts/random_starts.py LEVEL --netlist KIND --starts 10``: the 11 bench runs from seeds 1 to 10 and from all
ones, 121 simulations a row. The bench with the old timing is the current bench with commit aedf3b7 reversed, so
that its checks start 1 ns after the first assertion. Both RTL rows run the same RTL, with the file lists of the
two configurations.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Netlist
     - Bench
     - Passed
     - Failed
   * - ``acq_part``
     - synthesized partition
     - old timing
     - 66
     - 55
   * - ``acq_top``
     - synthesized top
     - old timing
     - 77
     - 44
   * - ``acq_part``
     - synthesized partition
     - current
     - 121
     - 0
   * - ``acq_part``
     - final partition (``6_final.v``)
     - current
     - 121
     - 0
   * - ``acq_top``
     - synthesized top
     - current
     - 121
     - 0
   * - ``acq_top``
     - final top (``6_final.v``)
     - current
     - 121
     - 0
   * - ``acq_part``
     - RTL
     - current
     - 121
     - 0
   * - ``acq_top``
     - RTL
     - current
     - 121
     - 0

With the old timing, the same starts fail in every run: starts 3, 4, 5, 6 and 9 of the partition's netlist
(``pt_out_valid`` or ``rpt_valid`` at 4 ns, ``fe_ready`` at the first ``clk_fe`` edge), and starts 2, 4, 6 and 8
of the top's netlist (``rpt_valid`` or ``pt_out_valid``). The start from all ones passes, since every synchronizer
then starts released and sees a falling reset edge. The netlists are the build's at commit fce463d, the same files
as the clean rebuild gave for part-12 and top-24.

The sign-off command's own netlist simulations, run again with ``--only gatesim`` on both configurations at this
record's commit, passed:

.. code-block:: text

    acq_part: PASS  gatesim      22 of 22 items passed, 432 s
    acq_top:  PASS  gatesim      22 of 22 items passed, 529 s

Not checked
-----------

- All simulations are without cell delays, as sign-off's are.
- The cell models that Yosys writes from Liberty keep ``Q`` and ``Q_N`` of a flip-flop in two registers, which a
  random start can set apart until the first clock or reset edge. No run showed an effect of that.
- No run starts with ``rst_core_n`` low from the first instant, which gives no synchronizer a reset edge. The
  same wait for clock edges should cover it, but that is untested.
