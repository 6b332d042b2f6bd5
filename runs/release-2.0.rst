Release 2.0
===========

Release 2.0 is commit 3e1831f, a respin of both levels' base layers. It takes the search stop of release 1.2 into
the RTL, removes the reads of array entries that do not exist, adds spare cells to both levels, builds the
partition's core reset as a designed buffer tree and ends every scan chain on a flip-flop with reset. Both levels
keep release 1.1's outline, pins, pass-through pin order, macro placement and power grid. ``make signoff`` ran on
a clean checkout of the release commit, in a folder beside the project's with ``build/`` linked to an empty folder,
with 8 threads and 8 sign-off jobs: runs part-23 and top-45. Both levels gave SIGNOFF PASS, and every own check
passed but the clock trunk check at the top (13.8 um of trunk at single width), so the release is not signed off
(``signoff/pending``). Three trials against that miss followed and were reverted (``runs/respin-2.0-builds.rst``).
The developers' build of the same commit (part-22, top-44) gave the same DEFs byte for byte.

Reasons for the RTL changes after freeze
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The search stop in ``top_config``, ``search_control``, ``search_pass_sequencer``, ``acq_search``,
       ``top_front``, ``top_report`` and ``acq_top``, as release 1.2's patch wrote it
     - the released ECO of release 1.2 (``runs/eco-03-search-stop.rst``), whose interposed module leaves the design
   * - The report FIFO's read as a case over its 15 entries with a default of 0
     - release 1.2's equivalence report: ``rpt_data[28]`` differed between two syntheses where the RTL read
       ``entry[15]``, an entry that does not exist
   * - The snapshot ring's read at addresses 1,536 to 2,047 gives 0
     - the search that the report FIFO's fault started (below)

The partition's core reset tree and the chain ends are layout changes, made for the findings of release 1.1's
review (the reset a chain of repair buffers, 13 of 20 ``scan_out`` bits unknown after reset).

Out-of-range reads
------------------

Synthesis warned about the report FIFO's read (``this read of entry can pass the end of [14:0]`` at
``top_report.sv``), and two syntheses resolved it differently. Every RTL file was then searched for reads of
entries or bits that do not exist:

- Verilator's lint with ``-Wall`` at ``acq_top`` (42 files) and ``acq_part`` (13 files), with and without the
  benches' waiver files: no SELRANGE, WIDTH or CASEINCOMPLETE warning before or after the change. Verilator does not
  flag a variable index past an array's end.
- Yosys with ``read_slang`` on every RTL file: no error or warning. After ``proc; opt -full``, every cell input tied
  to x or z, every variable select, ROM and memory was listed. On release 1.2's RTL the listing found the 32 X
  inputs of the report FIFO's read; on release 2.0's RTL it finds none. The x bits left in ``part_rotator.sv`` and
  ``search_despreader.sv`` are don't-cares that Yosys puts on register bits that only hold their value.
- The project's synthesis of both levels, on release 1.2's and release 2.0's RTL: the out-of-range warning appears
  only on release 1.2's report FIFO, and no other range or X warning at either level.
- The simulators' messages in the unit benches (``top_run_units.sh``, ``search_run.sh``, ``part_run.sh``), the top
  bench in sign-off and two top bench runs in four states: no range or X warning.

Found and fixed: the report FIFO's read (a case over entries 0 to 14, default 0x00000000, pointer steps with
``>=``), and the snapshot ring's read, where addresses 1,536 to 2,047 selected a bank 3 that does not exist and
returned memory 2's last output, unknown in four states before memory 2 is first read; bank 3 now reads 0, and
writes there were already dropped. Both states can only be reached by a scan load. Left as they are, since their
index is provably in range: two-entry selects with a 1-bit index (``part_accumulator``, ``part_screen``), 8-entry
selects with a 3-bit index (``fe_fifo``, ``search_matched_filter``), ``search_merge``'s selects of 4 entries and of
32-bit slices of a 128-bit word, ``part_fft``'s case over all 16 values, the sine and phase tables (indices 0 to
64, all listed), the memory wrappers (9-bit addresses on 512 words), every case statement (13, each with a default)
and the ring address counters, which wrap at 1,535. The specification states both outcomes (Epsomite-ACQ interface
and behaviour, sections Reports and Snapshot ring), and the unit test ``top_report_out_of_range`` checks the FIFO's:
it failed on release 1.2's RTL (an unknown word in four states, a random one in two) and passes on release 2.0's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Time
     - Result
   * - Both levels from RTL to GDS, clean checkout of 3e1831f
     - part-23, top-45
     - 15 minutes, with CI on the machine
     - no router violation
   * - Sign-off of ``acq_part``
     - part-23
     - 21 minutes
     - SIGNOFF PASS, 29 checks
   * - Sign-off of ``acq_top``, 3e1831f
     - top-45
     - 47 minutes
     - SIGNOFF PASS, 31 checks; DRC with the extra decks 3,067 s
   * - Own checks, 3e1831f
     - part-23, top-45
     - 34 minutes, 24 of them the stop logic mutants; ``make signoff`` took 118 minutes in all
     - all pass but the clock trunk check at the top (9 of 10 items: 13.8 um off the rule); ``make signoff`` exits 2
   * - ``make handoff RUN=top-45`` in the clean checkout
     - part-23, top-45
     - 2 minutes
     - 37 files in the manifest, the two spare cell maps among them; every view check passes (29 items)
   * - Trial top-48 (commit d35eebc): the top's sign-off in the developers' build
     - top-48
     - stopped after 85 minutes, in DRC's extra decks
     - every check that ended passed but LVS, which found no passed sign-off of the partition in that build (its
       sign-off there, part-22, ran without ``--record`` and failed its record check); DRC did not end; not
       repeated

.. code-block:: text

    SIGNOFF PASS acq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, faults, record
    FAIL acq_top trunk layers and width: 6 trunk segments off the rule, {'Metal4 0.20': 6.7, 'Metal5 0.20': 7.1} um

Equivalence of the top now proves every register: ``registers 3929 of 3929 registers' next states proved equal to
the synthesised netlist`` in top-45, where release 1.2's ECO had ``rpt_data[28]`` differ and five registers
undecided. The rtl check proved 3,663 of 3,929 registers' next states equal to the RTL and found no difference in
64 random runs of 20,000 cycles. Coverage at the top is 99.8% of lines and 98.9% of branches; the lines left
uncovered include the two new defaults of the out-of-range reads (``top_report.sv:155``, ``top_snapshot.sv:50``),
which only a scan load reaches and the unit bench covers by a force (``top_report_out_of_range``). Mutants: 29 of 30 and 18 of 20 at the top,
26 of 30 and 20 of 20 in the partition, with the same survivors as release 1.1 (a clock gate's clock inverted, a
reset synchronizer's bypass stuck, an SRAM read bit stuck at 0, the screen's ``best_last`` inverted); they still
want better tests.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_part`` 1.1 (part-17)
     - ``acq_part`` 2.0 (part-23)
     - ``acq_top`` 1.1 (top-32)
     - ``acq_top`` 2.0 (top-45)
   * - Setup slack, slow corner
     - +0.431 ns
     - +0.374 ns
     - +0.525 ns
     - +0.325 ns
   * - Hold slack, worst corner
     - +0.050 ns
     - +0.038 ns
     - +0.086 ns
     - +0.081 ns
   * - Placed utilization
     - 56.5%
     - 57.1%
     - 84.6%
     - 84.8%
   * - Cell area
     - 238,751 um2
     - 245,870 um2
     - 468,629 um2
     - 489,315 um2
   * - Power, workload, typical corner
     - 7.10 mW
     - 7.37 mW
     - 41.3 mW
     - 43.3 mW
   * - Mean insertion, slow corner
     - 1.32 ns
     - 1.47 ns
     - 2.14 ns
     - 3.03 ns

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Logic cells
     - Tie cells
     - Flip-flops
     - Spare area
     - Largest distance to a group
   * - ``acq_part``
     - 34
     - 442
     - 136
     - 34
     - 7,208 um2, 0.59% of the core
     - 137.9 um
   * - ``acq_top``
     - 51
     - 663
     - 204
     - 51
     - 10,812 um2, 0.15% of the core
     - 148.9 um

The spares add 612 cells to each partition (3.9% of its 15,841) and 918 to the top (3.2% of its 28,583). Placed
utilization rose from 56.5% to 57.1% in the partition and from 84.6% to 84.8% at the top, with the search stop's
logic and the reset tree included. The spares are real cells of the final netlists, so sign-off's power counts
their leakage; the partition's leakage is 0.004 mW and the top's 0.007 mW of the workload's total.

Core reset tree
---------------

The partition's core reset reaches 137 ``RESET_B`` pins (103 of the logic and the 34 spare flip-flops) through 24
buffers, every sink five buffers deep, at most 8 loads a net. ``scripts/own_reset_tree.py`` on part-23's layout:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Recovery
     - Removal
     - Worst slew on the tree
     - Insertion at the sinks
   * - func, slow
     - +5.913 ns
     - +1.336 ns
     - 0.286 ns
     - 0.997 to 1.181 ns
   * - func, fast
     - +7.191 ns
     - +0.527 ns
     - 0.129 ns
     - 0.423 to 0.500 ns
   * - shift, slow
     - +27.628 ns
     - +1.146 ns
     - 0.286 ns
     -
   * - shift, fast
     - +28.871 ns
     - +0.454 ns
     - 0.129 ns
     -

Release 1.1's chain of repair buffers gave +5.441 and +7.005 ns of recovery and +0.887 and +0.323 ns of removal at
the slow and fast corners, with sinks 1 to 8 buffers deep and 1.488 ns of insertion spread at the slow corner.
Insertion in shift mode is not measured, since the timer gives the root no rising arrival at the fast corner there.

Scan chain ends
---------------

Every chain ends on a flip-flop whose reset is driven by logic. The stitch moved the nearest such unit to each
chain's end: in the partition ``cand_data[2]`` (34 flip-flops back), two spare flip-flops (1 and 71 back) and
``u_reset_sync.stage2`` (7 back); at the top ``u_search.u_control.threshold[8]`` (2 back) and, already last,
``u_search.u_filter.sum_data[15]``, ``u_front.u_ring_writer.write_addr[0]`` and ``u_passthrough.out_data[70]``.
The four-state reset check of the final netlists found no ``scan_out`` bit
unknown after reset at either level, where release 1.1 had 13 of the top's 20.

