Routed parasitics of the top: flow against sign-off
===================================================

Release 2.1's routed top (top-55, the DEF of top-54) was extracted and estimated net by net in every way that the
flow's routed stages use, and the figures were compared with sign-off's SPEF of the same layout. The run behind
each figure below is ``scripts/parasitics_compare.py``. It was run with ``OPENROAD_EXE`` as ``tools/tools.mk`` sets
it, on release 2.1's results folder and sign-off folder, at 4 threads, and it took about 5 minutes. Resistance is
taken from the driver to the farthest load in each SPEF, and capacitance is the net's total, without pins.

Cause
-----

Both sides extract with the same rules, because the platform's ``rcx_patterns.rules`` is the kit's
``IHP_rcx_patterns.rules``, byte for byte. They differ in the resistance of each via. The platform's
``setRC.tcl``, which every stage of the flow loads, sets Via1 to Via4 at 2 ohms, TopVia1 at 0.4 and TopVia2 at 0.22
with ``set_layer_rc -via``. That command also writes the values into the database's cut layers, so a database
saved by the flow holds them too (Via1 reads 2.0 ohms, where the technology LEF gives 20). The router's extraction
takes a via's resistance from its cut layer. OpenROAD's extraction, which sign-off runs, takes it from the LEF's
via definitions (``RESISTANCE 20.00`` on each) and does not move with the cut layers. On sign-off's database it
gives the same figures with the platform's values and with the LEF's. Only dividing the via definitions'
resistance by ten, in a session by hand, brings ``net11132`` from 2,199 down to 471 ohms. Sign-off also sets the
LEF's values on the cut layers (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohms) before it extracts.

``flow/cut_resistances.tcl`` puts the LEF's values back, and the routed ECO calls it before each extraction. Its
figures agree with sign-off's to 1%. The final report step (the stock ``6_report``, which writes ``6_final.spef``)
and the final views' report (``flow/report.tcl``, which gives the run table's figures) extract right after the
platform script, so they read every via at a tenth of its value.

On this kit most of a long net's resistance sits in its vias. The detailed router builds many long nets from
short changes of layer. ``net11132`` has 605 um of wire and 96 vias. By hand, its wire is 266 ohms (the rules give
0.44 ohm/um on Metal2 to Metal5) and its vias are 1,920 ohms, 88% of the 2,186 ohms in total. Sign-off reads 2,199
ohms. With 2 ohms a via the flow reads 452. Over all 27,369 nets with resistance, the final report's resistance is
5.5 times under sign-off's at the median. The ratio comes near 10 where vias make up nearly all of a net's
resistance. The top-53 net (182 um of pin extent routed 2,165 um up to the TopMetal layers, 290 against 3,012
ohms) is a case of this.

Capacitance agrees. The router's extraction is within 5% of sign-off's on the long nets and reads 6% more at the
median over all nets. Sign-off's three SPEF files are one extraction. They differ only in the ``C_UNIT`` line:
1.12 pF at the slow corner, 1 at the typical and 0.88 at the fast. ``R_UNIT`` is 1 ohm in all three. The slow
corner's factor is the 12% that ``flow/eco.tcl`` allows for by counting slew against a limit 15% under the
project's (run top-22: 0.81 ns in the flow against 0.908 ns at sign-off, 1.12 times).

Nets
----

Each cell gives resistance in ohms and capacitance in fF, against sign-off's typical file. The two extraction
columns of the flow are new extractions of the final database, made as the final report and the ECO make them.
The nets are the longest routed-to-extent ratios, the longest routes, the largest resistances at sign-off and two plain nets. Of
the routes, ``net8464`` and ``net9019`` run three times as far as their global-route guides.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins, extent, routed, guide (um)
     - Placement estimate
     - Global-route estimate
     - Final report, platform vias
     - ECO extraction, LEF vias
     - Sign-off
   * - net10988
     - 4, 76, 373, 209
     - 149 / 13.3
     - 149 / 13.3
     - 199 / 80.8
     - 595 / 80.8
     - 602 / 79.6
   * - net10261
     - 2, 158, 701, 778
     - 331 / 27.4
     - 570 / 88.5
     - 336 / 116.9
     - 588 / 116.9
     - 589 / 117.8
   * - net10266
     - 2, 192, 849, 986
     - 401 / 33.3
     - 990 / 124.6
     - 401 / 154.6
     - 653 / 154.6
     - 655 / 157.3
   * - net5221
     - 2, 258, 1,059, 1,145
     - 537 / 44.7
     - 1,088 / 152.9
     - 516 / 168.0
     - 984 / 168.0
     - 990 / 169.0
   * - net5187
     - 2, 287, 1,154, 1,274
     - 598 / 49.7
     - 1,196 / 161.5
     - 570 / 186.6
     - 1,146 / 186.6
     - 1,151 / 188.3
   * - net8464
     - 2, 274, 1,093, 346
     - 571 / 47.5
     - 636 / 55.9
     - 531 / 179.4
     - 999 / 179.4
     - 1,004 / 182.0
   * - net9019
     - 2, 335, 1,161, 360
     - 698 / 58.1
     - 795 / 67.0
     - 576 / 198.0
     - 1,188 / 198.0
     - 1,197 / 200.7
   * - u_search.u_control.stop_held
     - 3, 224, 890, 1,030
     - 467 / 38.8
     - 1,172 / 133.6
     - 426 / 141.8
     - 786 / 141.8
     - 790 / 143.2
   * - net8206
     - 2, 1,059, 2,074, 2,218
     - 2,197 / 183.2
     - 1,750 / 282.5
     - 1,022 / 334.7
     - 2,030 / 334.7
     - 2,038 / 343.9
   * - net8668
     - 2, 795, 1,761, 1,922
     - 1,650 / 137.5
     - 1,206 / 215.7
     - 643 / 241.3
     - 1,269 / 241.3
     - 1,278 / 230.6
   * - net8200
     - 2, 832, 1,545, 1,742
     - 1,727 / 144.0
     - 1,836 / 249.2
     - 387 / 240.1
     - 1,014 / 240.1
     - 1,024 / 221.4
   * - net8931
     - 2, 455, 1,598, 1,721
     - 945 / 78.7
     - 1,061 / 170.6
     - 687 / 249.6
     - 1,371 / 249.6
     - 1,379 / 244.1
   * - net8565
     - 2, 1,103, 1,281, 1,296
     - 2,289 / 190.9
     - 1,543 / 225.2
     - 747 / 236.4
     - 2,440 / 236.4
     - 2,454 / 241.6
   * - net8205
     - 2, 784, 1,533, 1,656
     - 1,628 / 135.7
     - 2,123 / 234.2
     - 826 / 230.3
     - 2,230 / 230.3
     - 2,245 / 230.2
   * - net11132
     - 2, 416, 605, 511
     - 866 / 72.1
     - 1,041 / 94.9
     - 452 / 124.1
     - 2,180 / 124.1
     - 2,199 / 121.8
   * - net8453
     - 2, 470, 680, 554
     - 977 / 81.4
     - 819 / 110.5
     - 482 / 150.7
     - 2,174 / 150.7
     - 2,193 / 149.6
   * - net10770
     - 2, 303, 489, 360
     - 630 / 52.4
     - 703 / 66.5
     - 403 / 107.1
     - 2,131 / 107.1
     - 2,149 / 105.3
   * - net3982
     - 2, 328, 340, 382
     - 682 / 56.7
     - 628 / 65.0
     - 169 / 61.2
     - 349 / 61.2
     - 351 / 64.0
   * - net7684
     - 2, 379, 380, 418
     - 788 / 65.6
     - 270 / 68.5
     - 187 / 67.5
     - 367 / 67.5
     - 368 / 70.1

Over the whole layout, sign-off's figure divided by each method's, as median and 5th to 95th percentile:

.. list-table::
   :header-rows: 1

   * - Method, in the router on the flow's ``6_final.odb``
     - Resistance
     - Capacitance
   * - ``estimate_parasitics -placement``
     - 2.09 (0.49 to 7.73)
     - 1.04 (0.63 to 1.71)
   * - ``estimate_parasitics -global_routing``
     - 2.13 (0.72 to 5.82)
     - 0.91 (0.58 to 1.33)
   * - the same, after ``set_layer_rc -via`` with the LEF's values
     - 1.00 (0.51 to 1.56)
     - 0.99 (0.64 to 1.35)
   * - ``extract_parasitics`` after the platform script (final report)
     - 5.46 (2.01 to 8.49)
     - 0.94 (0.76 to 1.04)
   * - ``extract_parasitics`` after ``lef_cut_resistances`` (routed ECO)
     - 1.01 (1.00 to 1.01)
     - 0.94 (0.76 to 1.04)

OpenROAD's extraction on sign-off's database gave 1.00 for both figures on every net, whether the cut layers held
the platform's values or the LEF's.

The script also sums each net's resistance by hand from the DEF: wire length by layer times the rules'
resistance at minimum width, plus each via at its cut layer's value. All 19 nets came within 1% of the summed
resistance of both extractions (for example ``net8453``: 680 um and 94 vias, 2,179 ohms by hand with the LEF's vias
against 2,193 at sign-off, and 487 with the platform's against 482 in the final report). No net of the sample uses a
via array.

The script's output shows the cut values of the flow's final database and of sign-off's as read, and the hand sum
of ``net11132``:

.. code-block:: text

    compare: cuts as read: Cont=22.0 Via1=2.0 Via2=2.0 Via3=2.0 Via4=2.0 TopVia1=0.4 TopVia2=0.22
    compare: cuts as read: Cont=22.0 Via1=20.0 Via2=20.0 Via3=20.0 Via4=20.0 TopVia1=4.0 TopVia2=2.2
    net11132 Metal2:284,Metal3:134,Metal4:122,Metal5:64 Via1:2,Via2:48,Via3:24,Via4:22 wire 266 total 2186/458 sign-off 2199 flow final 452

Timing seen by each stage
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics before its timing
     - Cut values in force
   * - Placement and clock tree (stock scripts, ``flow/post_cts.tcl`` and the other tree hooks)
     - ``estimate_parasitics -placement``
     - platform
   * - 5_1 global route (stock ``global_route.tcl``, ``flow/antennas.tcl``)
     - ``estimate_parasitics -global_routing``
     - platform
   * - 5_2 detailed route (stock ``detail_route.tcl``)
     - none. It reports no timing.
     - none
   * - 5_3 routed ECO (``flow/eco.tcl``)
     - ``extract_parasitics``, ``write_spef``, ``read_spef`` before repairs and after each round. Nets edited in
       between are timed on placement estimates.
     - LEF
   * - 6_report (stock ``final_report.tcl``), ``6_final.spef``
     - ``extract_parasitics`` with ``RCX_RULES``
     - platform
   * - Final views (``flow/report.tcl``), ``build/flow/acq_top/6_final.spef``
     - ``extract_parasitics`` with the platform's rules. The file is identical to the one above on every net
       compared.
     - platform
   * - Sign-off, ``parasitics/``
     - OpenROAD ``extract_parasitics`` with the kit's rules on its own database from ``6_final.def``, with the cut
       values set as above
     - LEF

No routed stage times on global-route estimates. The routed ECO's timing has two gaps. The first is a net that a
repair or an insertion edits within an incremental session, which is timed on a placement estimate until the next
extraction. The second is a net whose wires change after the last extraction, which keeps that extraction's
figures. Its closing ``eco: after`` report comes after the detour reroute and the trunk ECO and extracts nothing
again, so the 29 nets routed again there are reported with their old wires (``net11132``: 1,571 ohms and 262 fF in
the ECO's last SPEF, 2,199 ohms and 122 fF as routed).

Two further checks on release 2.1's top were done in the router. They were run by hand in sessions with the
commands named here and were not repeated by the script. On sign-off's worst data slew pin,
``u_front.u_report.g_entry[9].stored[19]$_DFF_P_/SCD`` (0.658 ns in sign-off's ``max_slew.rpt``), the router's
timer on ``6_final.odb`` with the functional SDC read 0.551 ns with the final report's extraction and 0.577 ns with
the LEF's vias. With sign-off's slow SPEF read in, it read 0.657 ns. On ``5_2_route.odb`` a ``sg13g2_buf_4`` was
inserted 647 um ahead of the scan input at the end of ``net8565``, inside ``global_route -start_incremental`` and
``-end_incremental``. The slew at that input was then taken at each step:

.. list-table::
   :header-rows: 1

   * - Step
     - New net's capacitance
     - Slew at the scan input
   * - After the edit, and after ``global_route -end_incremental`` (same as ``estimate_parasitics -placement``)
     - 129 fF
     - 0.269 ns
   * - ``estimate_parasitics -global_routing``
     - 85 fF
     - 0.158 ns
   * - ``detailed_route``, before any extraction
     - 85 fF (kept)
     - 0.158 ns
   * - ``extract_parasitics`` with the platform's vias (351 ohms)
     - 108 fF
     - 0.188 ns
   * - ``extract_parasitics`` with the LEF's vias (963 ohms)
     - 108 fF
     - 0.214 ns

For the ECO
-----------

Judge the new wires of a metal-only ECO only after ``detailed_route``. In the same session, after every
``source setRC.tcl``, set the LEF's cut values and extract:

.. code-block:: tcl

    foreach {via kilohms} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
      set_layer_rc -via $via -resistance $kilohms
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

``lef_cut_resistances $::env(TECH_LEF)`` from ``flow/cut_resistances.tcl`` sets the same values in the database.
The ``set_layer_rc`` form also sets them for estimates. With it the extraction gave 2,180 ohms on ``net11132``, 2,440
on ``net8565`` and 349 on ``net3982`` (sign-off: 2,199, 2,454 and 351). That is resistance within 1% of sign-off's
on every net of the layout, and capacitance within 5% on the long nets. Extract again after the last step that
moves wires. Against sign-off's slow corner the capacitance stays 12% low, because no command of the flow's tool
scales an extraction (``adjust_rc`` is not available there). Keep the ECO's 15% slew margin for that reason. No
estimate comes near: the global-route estimate with the LEF's vias is right at the median, but it reads up to 5.7
times under sign-off on the nets that the detailed router led up and down through many vias (``net9019``: 271
against 1,197 ohms).

Open
----

- Top-53's net read 3,012 against 290 ohms, 10.4 times. The via values alone give at most 10 times, so part of
  that figure stays unexplained. Top-53's database was not kept, and no net of release 2.1 uses a via array or
  comes above 9.7 times.
- On short nets the router's extraction reads 6% more capacitance than sign-off's at the median. This was not
  traced.
- Why the detailed router leads some nets through so many layer changes was not looked into. ``net8453`` has 68
  Via2 cuts in 680 um, and these nets are the ones with the largest resistance. Two of them (``net11132`` and
  ``net10770``) are among the 29 that the ECO routed again, while ``net8565`` already ran this way before the
  ECO (the same capacitance and slew on ``5_2_route.odb``).
- The final report step and ``flow/report.tcl`` still extract with the platform's vias. So do the own checks that
  read ``6_final.spef`` (the default of ``scripts/own_reset_tree.py``), and so did the top-49 tree table, which
  was timed on the flow's extraction. The comments in ``flow/eco.tcl`` and ``doc/layout.rst`` ascribe the tenfold
  resistance to the ECO's extraction. On release 2.1 the ECO's extraction agrees with sign-off's, and the final
  report's reads low. None of these files was changed, since the release builds from them.
- The hand-off SPEF (``flow/handoff.tcl``) and the partition's views (``flow/abstract.tcl``) call
  ``lef_cut_resistances``. That was read from the scripts and not measured.
- With sign-off's slow SPEF read in, the router's timer put ``u_part_ne/clk_core`` at the 0.35 ns clock slew
  limit, while sign-off passed. This was not looked into.
- No flow stage and no sign-off was run for this record.
