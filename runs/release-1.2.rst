Release 1.2
===========

Release 1.2 is commit 4659e3a. It adds the search stop, ``COMMAND`` bit 1, as a functional ECO on the routed
top of release 1.1 (``runs/eco-03-search-stop.rst``); the partition and the release top's databases are unchanged.
The build folder that made it began empty: every database and report below was built
there from the project's files, at the commits named, with 8 threads. The flow inputs of each run are those of the
release commit; the later commits before it change documents and own checks only.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Time
     - Result
   * - Both levels from RTL to GDS, and the ECO
     - part-19, top-34, eco-03
     - 6 minutes (370 s in a clean clone)
     - no router violation; the release's DEFs, netlists and partition views byte for byte those of a build of
       commit 67e46e5 (release 1.1)
   * - Sign-off of ``acq_part``
     - part-19
     - 17 minutes
     - SIGNOFF PASS, 29 checks
   * - Sign-off of the ECO's top (``signoff/acq_top_eco.toml``)
     - eco-03
     - 46 minutes
     - SIGNOFF OPEN, 31 checks passed, equiv open (``signoff/pending``, a row of the tool)
   * - Sign-off of release 1.1's top (``signoff/acq_top.toml``)
     - top-34
     - 47 minutes
     - SIGNOFF PASS, 31 checks
   * - Own checks on the ECO's layout (``make own-checks-eco``)
     - eco-03
     - about 40 minutes, 21 of them the stop logic mutants
     - all pass
   * - Own checks on the release's layouts (``make own-checks-release``)
     - part-19, top-34
     - 11 minutes
     - all pass
   * - ``make handoff RUN=eco-03``
     - eco-03
     - 3 minutes
     - 35 files in the manifest, every view check passes
   * - CI (``.ci/run`` on a clean clone, empty ``HOME``)
     -
     - 1,111 s at commit 3f35f8e and 1,265 s at commit d699d37, with other runs on the machine
     - 15 steps pass

The sign-off runs were made one at a time: part-19 first, since the top's LVS check needs the partition's report (a
first run of the ECO's top, started before it, stopped with an LVS error for that reason and was ended). A clean
clone's whole ``make signoff`` of the release commit, as releases 1.0 and 1.1 had, was not run. In a clean clone of
commit 84bde6d, whose flow inputs are the release commit's, the partition's and the ECO's sign-off were run again
after ``make part top eco``: SIGNOFF PASS (28 checks) and SIGNOFF OPEN (30 checks passed, equiv open), in 20 and 45
minutes, with every figure of ``runs/signoff.csv`` the same; the lock check had nothing to compare there, since the
clone stands outside the project's folder. That clone's ``make part top eco`` was made at commit c7c355d, and gave
the same DEFs of both levels and of the ECO, the ECO's netlist, the patched RTL's resynthesis and the partition's
views byte for byte, in 370 s.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS acq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  equiv        5 of 6 items passed, 867 s
            fail registers: 1 of 3929 registers' next states differ from the synthesised netlist: u_front.u_report.rpt_data[28] [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 888 s
    PASS  drc          3 of 3 items passed, 2644 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN acq_top_eco (not signed off): 31 passed; open: equiv; not applicable: faults, record
    PASS  drc          3 of 3 items passed, 2769 s
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, faults, record

The partition's and the release top's figures in ``runs/signoff.csv`` are those of release 1.1 (part-17, top-32)
to the last digit; the ECO's are new rows (``acq_top_eco``).

Open item
---------

The ECO's top is not signed off, and its open item has two causes. The first is an out-of-range read in the RTL:
``top_report`` reads ``entry[read_pointer]`` from an array of 15 entries with a 4-bit pointer, so the RTL holds an
X where the pointer is 15. The pointer never reaches 15 in operation, since it wraps at 14, but equivalence compares
next states over all states, and release 1.1's synthesis, which the ECO keeps, and the patched RTL's resynthesis
resolve that X differently (``rpt_data[28]``). The second is that comparing release 1.1's gates with another
synthesis leaves points undecided: five ``u_search.u_filter.held_part`` registers, whose cones the stand-in then
proved equal on every assignment. An ECO can remove neither, and release 2.0, a respin of the base layers, removes
the read at its source (``runs/release-2.0.rst``).
