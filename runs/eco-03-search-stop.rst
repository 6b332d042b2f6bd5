Search stop ECO on the routed top
=================================

Runs eco-01 to eco-03 add the search stop (``COMMAND`` bit 1) to the routed top of release 1.1 by the scripted
stage ``flow/search_stop_eco.tcl`` (Layout, section Search stop ECO). eco-03 is release 1.2's top. Its start is the
release top's final database as ``make top`` rebuilds it in this build: that DEF and netlist are byte for byte those
that a build of commit 67e46e5 (release 1.1) gives on this machine, and the partition's DEF and its
three Liberty views are too.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco-01
     - first ECO build: the new registers hang on the nearest leaf clock nets, up to 8 sinks
     - quick sign-off (frozen, slack, electrical, clocks, goals): clock-pin slew 177.6 ps against 150 at
       ``stop_held``, whose ``sg13g2_buf_1`` leaf went from 4 to 8 sinks
   * - eco-02
     - leaves of at most 6 sinks, the fewest sinks first, within 160 um (within 80 um the stage stopped: no leaf
       with room)
     - clock-pin slew 241.3 ps at ``stop_pending`` on a leaf whose buffer stood about 100 um away (11 pins over);
       equiv and rtl failed on 465 registers: the type bit's logic net, which the script handed to the new logic
       with all its loads, also feeds two gates of the other bits' logic
   * - eco-03
     - a leaf buffer of its own (``sg13g2_buf_2``) for the four control registers, the nearest leaf with room for the
       sequencer's one; only the first buffer of the type bit's tree moves to the new logic
     - whole sign-off: SIGNOFF OPEN, every check passes but equiv's register item, on the pending list (see below)

eco-01's database was not kept; eco-02 and eco-03 were built in the build folder of release 1.2, with 8 threads.
``make eco`` takes under a minute on a built top: the ECO stage 14 s, the fill, final report and GDS 25 s.

Change
------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-03
     - Bound
   * - Cells added
     - 72: 59 logic cells, 5 scan flip-flops and 1 leaf clock buffer from the script; 1 hold buffer and 6 slew
       repair buffers from the level's ECO step
     - 120 (goal)
   * - Cells moved, removed
     - 0, 0
     - 0 (goals)
   * - Nets rerouted
     - 343 (the script destroyed the wires of 142)
     - 400 (goal)
   * - Scan chains
     - ``pass_cut`` at position 943 of chain 0 (982 flip-flops), ``stop``, ``stop_pending``, ``stop_held`` and
       ``stop_ended`` at 153 to 156 of chain 1 (985); chains 2 and 3 keep 981
     - 1,200
   * - Antenna
     - the ECO step's repair put 2 jumpers on 3 nets; sign-off's antenna check passes
     -
   * - Trunk step
     - 0 nets edited; 2,962 trunk segments at the rule's width, none nearer than its spacing (own check)
     -

The plan's estimate was 60 to 120 cells and one chain (981 + n); the new registers went into the chains of the
registers that they join, which are chains 0 and 1.

Timing before and after
-----------------------

Sign-off's slack check, with the partition timed by its Liberty views. "Before" is the release top as rebuilt here,
timed by the same command and configuration (``--only slack``), whose figures equal release 1.1's (top-32).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, slow
     - +0.5249 ns
     - +0.5254 ns
     - +0.3259 ns
     - +0.3259 ns
   * - ``func``, fast
     - +2.5872 ns
     - +2.5863 ns
     - +0.0855 ns
     - +0.0855 ns
   * - ``shift``, slow
     - +6.2055 ns
     - +6.2053 ns
     - +0.3259 ns
     - +0.3259 ns
   * - ``shift``, fast
     - +8.4581 ns
     - +8.4569 ns
     - +0.0856 ns
     - +0.0856 ns

The worst paths stay those of the release. Through the new logic alone (OpenSTA on sign-off's netlist, parasitics
and effective SDC of ``func``, an own session and not a sign-off figure), setup is at least +3.27 ns at the slow
corner (into ``rpt_data[28]``) and hold at least +0.26 ns at the fast one (into ``pass_cut``); the new registers'
scan inputs hold by +0.18 ns. Sign-off's clock figures: skew 0.302 ns at the top's own registers (0.294 ns before),
worst clock-pin slew 139.4 ps at the typical corner, mean insertion 2.142 ns at the slow corner.

Sign-off
--------

``signoff run signoff/acq_top_eco.toml -j 8 --record`` took 46 minutes, 44 of them the design-rule check with the
kit's extra rules, after the partition's sign-off (part-19), whose report its LVS check needs. A first whole run of
the same database, started before the partition's, stopped with an LVS error for that reason and was ended in its
design-rule check; its other checks gave the same results.

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 172 s
    PASS  slack        48 of 48 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 277 s
    PASS  frozen       5 of 5 items passed, 315 s
    OPEN  equiv        5 of 6 items passed, 867 s
            fail registers: 1 of 3929 registers' next states differ from the synthesised netlist: u_front.u_report.rpt_data[28] [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 876 s
    PASS  rtl          7 of 7 items passed, 888 s
    PASS  lvs          11 of 11 items passed, 1175 s
    PASS  mutants      2 of 2 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 2644 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN acq_top_eco (not signed off): 31 passed; open: equiv; not applicable: faults, record

The equiv check's register item fails on one register, ``u_front.u_report.rpt_data[28]``, and leaves five
registers of ``u_search.u_filter`` undecided. Its next state in the ECO differs from the resynthesis of the patched
RTL only where ``read_pointer`` is 15. The FIFO has 15 entries and ``read_pointer`` wraps at 14, so no state from
reset has 15, and there ``entry[read_pointer]`` reads an entry that does not exist: an X of the RTL, which release
1.1's synthesis, kept by the ECO, and the resynthesis resolve differently for bit 28, whose logic the change
touches. Sign-off's rtl check, which takes an X of the RTL as either value, proves the ECO equal to the patched RTL.
The item stands on the pending list as a row of the tool, and ``scripts/own_eco_equiv.py`` stands in: it proves
the two cones of ``rpt_data[28]`` equal wherever ``read_pointer`` is not 15, finds them different without that
assumption, and proves from reset that ``read_pointer`` never exceeds 14. It compares one cone, taking leaves of
the same name as equal. With ``--no-assumption`` the same script proves the five undecided registers' cones equal
on every assignment (``make own-checks-eco``).

Verification of the change
--------------------------

- The patched model passes its 101 tests and its 12 cases, the stop case among them.
- Sign-off's bench passes 16 of 16 on the patched RTL, the stop run of eleven scenarios among them, and its gatesim
  check passes 24 of 24 on the patched RTL's synthesized netlist and the ECO's final netlist. Mutants: the draw
  of sign-off's mutant check keeps the release's survivors (top 21, 93 and 103) and put one mutant into the new
  logic, which the stop run caught. ``scripts/own_stop_mutants.py`` tried 30 mutants of the new logic: 28 caught,
  2 argued equivalent (the reset values of ``stop`` and ``stop_pending``). Three of the 28 are caught only by the
  search unit bench's exact-cycle stops, which sign-off and CI do not run; ``make own-checks`` runs them.
- The own checks on the ECO's layout: see Own checks, section Results on the ECO.

What is not checked
-------------------

- The stop run aims each STOP with a fill measured on the RTL (``STOP_FILL``, 6 cycles); a probe showed the exact
  fill is 7 cycles, which the run's 3-cycle precision and 6-cycle margin absorb, so no scenario changes side.
- The hand-picked mutants leave the ``report_has_free`` wiring in ``acq_top`` and ``fe_capture`` untried; the
  release's unit benches of ``top_front`` and ``top_report`` were not updated for the new ports and not run.
- The equivalence stand-in covers one register's cone, and the two equivalent mutants are argued, not proved.
