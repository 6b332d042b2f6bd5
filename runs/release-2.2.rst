Release 2.2
===========

Release 2.2 is commit b65d8d7. It is release 2.1's top with one metal-only ECO on release 2.1's spare cells: the
done word's bits 7:0 count the cut packets of their own search and saturate at 255 within it (Epsomite-ACQ interface
and behaviour, section Reports), where release 2.1 counted them from the release of ``rst_core_n``. Every cell, fill
included, keeps its master, place and orientation, and only metal and via layers change. ``rtl/`` stays release
2.1's; the RTL, model, case and bench changes are ``eco/*.patch``, which ``make eco-sources`` applies to a copy in
``build/eco/src``. The ECO's layout is ``flow/cut_count_eco.tcl`` (flow variant ``eco``) on a copy of release 2.1's
final top database; its trials are in ``runs/eco2-cut-count.rst``.

``make signoff`` ran on a clean checkout of b65d8d7, in a folder beside the project's with ``build/`` linked to an
empty folder, with 8 threads and 8 sign-off jobs: runs part-26 (partition), top-56 (release 2.1's top, rebuilt) and
eco2-28 (the ECO's top). It exited 0 after 4,753 s. All three sign-off runs gave SIGNOFF PASS and every own check
passed on release 2.1's top and on the ECO's top, so release 2.2 is signed off.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Time
     - Result
   * - Both levels from RTL to GDS, release 2.1's layout, and the ECO on a copy of its top
     - part-26, top-56, eco2-28
     - a few minutes
     - no router violation; the ECO adds, removes, moves and resizes no cell
   * - Sign-off of ``acq_part``
     - part-26
     - 470 s
     - SIGNOFF PASS, 29 checks
   * - Sign-off of release 2.1's ``acq_top``
     - top-56
     - 1,103 s
     - SIGNOFF PASS, 31 checks; DRC with the extra decks and LVS clean
   * - Sign-off of the ECO's top, ``signoff/acq_top_eco.toml``
     - eco2-28
     - 1,113 s
     - SIGNOFF PASS, 32 checks (frozen and goals included); DRC with the extra decks and LVS clean
   * - Own checks on release 2.1's layouts and on the ECO's top
     - top-56, eco2-28
     - most of the rest, the two stop mutant runs (731 s and 1,385 s with 4 jobs) the longest
     - all pass
   * - ``make handoff RUN=eco2-28`` in the clean checkout
     - eco2-28
     - about a minute
     - 37 files in the manifest, the top's views from the ECO; every view check passes; the view check's own tests
       (``tests/test_check_views.py``) pass 6 of 6 on them

.. code-block:: text

    SIGNOFF PASS acq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, faults, record
    SIGNOFF PASS acq_top_eco: 32 passed; not applicable: faults, record
    PASS  frozen       11 of 11 items passed        (base_layers, placement, clock_tree, pins, pin_order, outline,
                                                     ports, TopMetal1, TopVia1, TopMetal2, TopVia2: 0 changes)
    PASS  goals        7 of 7 items passed          (cells added, removed, moved, resized 0 of at most 0;
                                                     nets_rerouted 423 of at most 500; 17,133 search cycles)
    PASS  equiv        6 of 6 items passed          (3929 of 3929 registers' next states proved equal to the
                                                     patched RTL's synthesis)
    make signoff exit 0 after 4753 s

The build's final DEFs have the SHA-256 sums 1150a4218c21339d (partition), 55271df93de9adb8 (release 2.1's top)
and be9e8ca6ebbf20fb (the ECO's top). ``make part top`` on a checkout of release 2.1's commit 56a6ac5, with an
empty build folder and 8 threads, gives the same partition and top DEFs byte for byte (163 s). The ECO's DEF is that
of the developers' trial eco2-27, which an earlier clean run of commit 432dfa3 gave byte for byte too. Commit b65d8d7 changes no flow input against 432dfa3 (the stop mutant script and the hand-off page only).

432dfa3's clean run gave the same three SIGNOFF PASS lines, but its ECO stop mutant check failed: the script resolved
its ``--source`` folder through the ``build/`` link to a path outside the project. b65d8d7 fixes the script, and its
clean run above passes it; this is why the release commit is b65d8d7.

Spares used
-----------

19 spares in three groups of release 2.1's spare map (``make spare-maps``; the hand-off's ``acq_top_spare_map.csv``
marks them ``used``):

.. list-table::
   :header-rows: 1

   * - Group (its spares near, um)
     - Spares
     - Use
   * - g4_2 (about 1,620, 718)
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_buf_2``
     - the cut: the enable's term without its saturation, on a header term of its own, behind the buf_2 for the
       way to the count
   * - g5_4 (about 1,930, 918)
     - ``sg13g2_mux2_1``, two ``sg13g2_inv_1``, two ``sg13g2_nor2_1``, two ``sg13g2_nand2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_a22oi_1``
     - count bits: the mux2 clears one bit, inverter and NOR pairs clear others, bit 0 takes the a22oi of
       (next, not done) and (cut, done) and a nand2 as its inverter, and the nand2 and a21oi stand in where a group
       had no second NOR
   * - g6_4 (about 1,935, 1,081)
     - ``sg13g2_mux2_1``, two ``sg13g2_inv_1``, two ``sg13g2_nor2_1``
     - the other count bits
   * - all
     - 19 of 1,188 spares; 1,169 stay free
     - the farthest standard cell stays 126.8 um from its group

47 nets changed: 19 new, 8 old next-state nets, 11 nets that gain a load and 9 tie nets that the used inputs left.
The router routed 423 nets again in all (sign-off's ``nets_rerouted``), the neighbours that it moved to make room;
1,196 nets, every clock net and every net with wire on the TopMetal layers, were held wire for wire.

Masks
-----

``scripts/gds_xor.py`` XORs the ECO's GDS against release 2.1's, layer by layer, over the top cell's shapes and
instances and each of its 362 cells (``build/flow/acq_top_eco/gds_xor.csv``, eco2-28):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - XOR area (um2)
     - Top shapes that differ
     - Top instances that differ
   * - Metal1
     - 8/0
     - 0.000
     - 0
     - 188 (via stacks that moved, with no area of their own on Metal1)
   * - Metal2
     - 10/0
     - 528.045
     - 1,837
     - 1,372
   * - Via1
     - 19/0
     - 3.601
     - 0
     - 188
   * - Via2
     - 29/0
     - 41.709
     - 0
     - 1,184
   * - Metal3
     - 30/0
     - 712.905
     - 1,663
     - 1,484
   * - Via3
     - 49/0
     - 10.830
     - 0
     - 300
   * - Metal4
     - 50/0
     - 198.905
     - 1,070
     - 463
   * - Via4
     - 66/0
     - 5.884
     - 0
     - 163
   * - Metal5
     - 67/0
     - 94.713
     - 199
     - 163

Masks that change: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3 and Via4 (eight). Metal1, TopVia1, TopMetal1,
TopVia2, TopMetal2 and every base layer show no difference; no cell below the top differs. Every difference lies in
(1273.8, 224.6) to (2172.1, 2072.8) um. The change itself is routed on Metal2 and Metal3; Metal4, Via3, Metal5 and
Via4 change because free nets near the change that the router moved had wire there and are kept to the layers that
they reached. Holding every upper-layer wire as it was did not route (trials eco2-15 to eco2-19, 17 to 50 violations
after 30 passes), so eight masks is the shortest list that the trials reached.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.1 (top-56)
     - Release 2.2 (eco2-28)
     - Allowed change
   * - Setup, slow corner
     - +0.50691 ns
     - +0.5069 ns
     - 0.05 ns
   * - Setup, fast corner
     - +2.5382 ns
     - +2.5381 ns
     - 0.05 ns
   * - Hold, slow corner
     - +0.33204 ns
     - +0.33203 ns
     - 0.02 ns
   * - Hold, fast corner (worst)
     - +0.081836 ns
     - +0.081896 ns
     - 0.02 ns
   * - Worst data slew, slow corner (limit 0.9 ns)
     - 0.658 ns (a report FIFO entry's scan input)
     - 0.745 ns at ``u_front.u_parser.cut_count[1]``'s D, a changed net
     -
   * - Flat timing through the hierarchy: skew slow and fast, insertion
     - 0.477 and 0.308 ns; 3.052 ns
     - 0.476 and 0.308 ns; 3.053 ns
     -
   * - Power, workload, typical corner
     - 43.30 mW
     - 43.30 mW
     -
   * - IR drop VDD, VSS
     - 0.057%, 0.051%
     - 0.058%, 0.051%
     -

The worst setup and hold paths are release 2.1's own; no count path is the worst at any corner. The changed nets
meet the 0.9 ns slew limit, the worst of them at 0.745 ns. The flow's timing in the ECO, on the routed wires
extracted with the LEF's via resistance, came within 0.3 ns of sign-off on the count's paths (eco2-27).

Own checks on the ECO's top
---------------------------

From ``make own-checks-eco`` inside ``make signoff`` (eco2-28): scan chains 77 items (20 chains, 3,995 flip-flops of
the top and 16 partition chains), scan shift 126 (a single 1 through every chain at its traced length), four-state
reset on the patched RTL 10 and on the ECO's netlist 8 (``scan_out`` known), flat timing 40, clock trunks 10 (0 of
3,815 top trunk segments off Metal4 and Metal5 at double width, release 2.1's 845 pin stubs of 371.8 um), floorplan
figures 11, the full search 4 (2,097,901 cycles on the patched RTL), stop mutants 31 (28 of 30 caught on the patched
copy, 2 argued equivalent), integration figures (exit 0), drop-in 9 (against release 1.1's tables), spare map PASS
with 19 spares in use, and the layer XOR PASS. The same scripts passed on release 2.1's top (top-56).

Parasitics: flow against sign-off
---------------------------------

``runs/parasitics-flow-vs-signoff.rst``: the flow's final report and ``flow/report.tcl`` read the platform's RC
script, which sets every via at 2 ohm, a tenth of the LEF's cut resistance, and the router's extraction and the views
take it from there. On release 2.1's top that put long nets' resistance about 5.5 times under sign-off's. The ECO's
extraction sets the LEF's cut values first and agrees with sign-off to 1% on the ECO's nets, which is why the ECO's
timing could be judged in the flow. The final report step keeps the platform's values (open below).

Mutants
-------

Sign-off's draw on the ECO's top: 29 of 30 caught and 18 of 20 control mutants, with the top's survivors 21, 93 and
103 as in release 2.1 (tb/README.rst, Known survivors); coverage 99.78% of lines and 98.86% of branches on the
patched RTL. Release 2.1's top (top-56) gives the same counts, and the partition (part-26) 27 of 30 and 20 of 20, with
survivors 12, 17 and 26. The own stop mutant
check: 28 of 30 caught and 2 argued equivalent, on release 2.1's RTL and on the patched copy.

Open
----

- The ceiling of 500 nets routed again is derived from the trials (47 changed nets and up to 453 neighbours, a fifth
  over the most that a trial moved, 376 in eco2-27), not from a rule.
- Eight masks change, Metal4, Metal5, Via3 and Via4 among them, because the router moved free neighbours that had
  wire there; holding every upper-layer wire did not route.
- The flow's final report step and ``flow/report.tcl`` still extract with the platform's 2-ohm vias, so
  ``6_final.spef`` and the run table's flow figures read long nets' resistance low; only the ECO's own timing uses
  the LEF's values.
- The bench's sweeps across the done word's cycle run with a search that is stopped while it waits; a search that
  ends on its own is covered by the cut-count run's other scenarios, but not swept cycle by cycle.
- The bench's ``+long_cuts`` variant (four test-mode core resets before the checked search, for top mutant 93) is run
  by hand, not in CI or sign-off.
- Sign-off's mutant survivors: top 21, 93, 103; partition 12, 17, 26.
- Release 2.0's open items that neither 2.1 nor 2.2 touched: STOP_FILL 6 against a probed 7, FFT_POINTS 16 only,
  equivalence with ``scan_en`` and ``test_mode`` at 0, the full search on RTL only, the reset tree's trunk sized
  against the router's crosstalk estimate, one RC corner, partition hold +0.038 ns.
