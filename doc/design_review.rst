Design review
=============

The plan and the requirements were given to reviewers who had no part in the plan. They worked cases through it and
recomputed its budgets, and each fault below was shown with a failing case. The plan and the specification were then
changed. Rows 13 to 18 come from a second reading of the plan. The last column names the test or run that covers the
row, and says so where that test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``rst_fe_n`` pulses after the header and one payload word of a packet. The FIFO is flushed but the parser
       stays mid-packet and takes the next sample words as settings.
     - high
     - A reset of either domain, as seen in ``clk_core``, returns the parser to idle and counts the cut packet.
     - bench runs ``reset_fe`` and ``reset_core`` (pass)
   * - 2
     - A 128-delay search starts with 8,325 samples captured: delay 0 falls at word offset 5 and the last pass reads
       a word that was never written.
     - high
     - The ring counts words written since the last capture restart; a search waits for enough words and freezes at a
       word boundary, so every pass reads 513 written words.
     - bench run ``early_start`` (pass); ``scripts/own_reset_x.py`` (pass on the RTL)
   * - 3
     - A strong burst at delay 8k + 7.3 is reported by pass k and again by pass k + 1 with an upward parabola.
     - high
     - The merge declares only a local maximum in delay; the interpolator clamps to half a cell and gives zero where
       the curvature is not negative.
     - bench run ``boundary`` (pass); ``test_merge_order_and_rules`` and ``test_interpolator`` in
       ``tests/test_model.py``
   * - 4
     - The despreader ignores the unknown carrier phase: at 180 degrees every ID bit is inverted.
     - high
     - Each bit is decided on Re(ID x conj(pilot)) over the same samples.
     - bench run ``phases`` (pass); ``test_despreader_phase_reference``
   * - 5
     - Records held for a whole pass make two despreads drain after the search, about 17,600 cycles for 128 delays.
     - medium
     - The lane-0 cell of the next pass is latched from its write-back, so only the last pass's despread drains.
     - bench run ``workload``: ``FIGURE search_cycles 17133`` against the goal of 17,400
   * - 6
     - SRAM clocks advanced by 0.5 ns leave 0.1 ns of skew for five trees, and SRAM inputs need up to 1.4 ns of hold.
     - high
     - SRAM clocks are balanced with their registers by a buffer in front of each SRAM clock pin that leads the
       earliest register; hold delay cells on every SRAM input, and an ECO on extracted wires.
     - ``scripts/own_flat_timing.py`` (skew over all ``clk_core`` registers and SRAM clock pins); sign-off
       hold at both corners. Top-24 gave 0.619 ns of flat skew, with the SRAMs 0.15 to 0.23 ns ahead of their
       registers. With the SRAM clocks delayed into their registers' window, the release runs (top-29 and top-32) give a flat
       skew of 0.369 ns at the slow corner and 0.135 ns at the fast one, and sign-off hold of +0.086 ns at the top
       and +0.050 ns in the partition (pass)
   * - 7
     - Only TopMetal1 and TopMetal2 cross the snapshot SRAMs, whose supply pins are vertical Metal4: the macros are
       unconnected.
     - medium
     - Metal5 straps across the partition's SRAMs; at the top, whose snapshot SRAMs stand turned so that their
       Metal4 stripes run level, via stacks from the stripes to the upright TopMetal1 straps, which the floorplan
       aligns with each SRAM's ``VDD!`` stripes; a TopMetal2 pair over each channel.
     - the flow's supply check after placement, in CI; sign-off grid, ir and lvs
   * - 8
     - Partitions fill the die to its edges, so the west and east edges have only the channel mouths for 44 and 54
       pins and no room for the ring.
     - medium
     - A 20 um margin all round; scan ports on the spine's south edge; 22 west and 34 east pins.
     - ``scripts/check_floorplan.py`` on the placed top (37 of 37 items pass)
   * - 9
     - ``FFT_POINTS`` = 8 gives 512-cycle passes while the matched filter still needs 513 reads; 32 does not fit.
     - medium
     - Pass length is the larger of 64 x N and 1,024; the floorplan holds N = 8 and 16.
     - open: the RTL implements N = 16 only, which is nearest the planned sizes; N = 8 is neither built nor
       synthesized, and every run up to release 1.1 (top-32) is of N = 16
   * - 10
     - With the report FIFO nearly full, a three-word detection writes one word and drops two, and the done word is
       lost.
     - medium
     - A detection is admitted whole or not at all, and only while one entry stays free for the done word.
     - bench run ``backpressure``
   * - 11
     - Separate aging and OCV derate commands replace each other, so one of them drops out.
     - low
     - One derate script sets the combined factors.
     - sign-off's sdc check (``constraints/derate.tcl`` sets the combined factors once); passed at both levels in
       runs part-12 and top-24
   * - 12
     - Gating the pass-through valid flip-flops with the data would hold ``pt_out_valid`` at 1.
     - low
     - Only the 96 data bits of each stage are gated.
     - bench run ``passthrough`` (pass)
   * - 13
     - A 16,384-delay search waits for 1,537 words in a 1,536-word ring and never starts.
     - high
     - A search of P passes waits for ceil(P/2) + 512 words: 1,536 for P = 2,048, and every read is still of a
       written word.
     - ``test_words_needed`` at P = 1, 16, 2,047 and 2,048; bench run ``early_start`` at P = 16 (pass); the
       long bench run ``full_search`` (``make full-search``) searches 2,048 passes twice, the second written as
       4,095, with detections at delays above 8,192 and in the last pass (pass, 2,097,901 cycles)
   * - 14
     - Dechirping each block from segment 0 puts the power of a burst with a Doppler rate into different bins in the
       two blocks.
     - high
     - The segment index of the dechirp runs from 0 to 31 across both blocks.
     - ``test_dechirp_phase_runs_over_both_blocks`` and ``test_doppler_and_rate_found_with_the_id``; bench run
       ``workload`` (bursts with a rate, pass)
   * - 15
     - After a reset in mid-packet, the rest of the packet is parsed as a new packet.
     - high
     - Bit 7 of the Q byte is a start flag set only in the header; an idle parser discards words without it.
     - bench run ``reset_fe``, with the tail sent in the first cycle after release (pass)
   * - 16
     - A noisy burst between lane 7 of pass k and lane 0 of pass k + 1 peaks in different bins in the two passes
       and is reported twice.
     - medium
     - A lane-0 detection is suppressed when the previous pass declared one on lane 7.
     - ``test_suppression_after_lane7_on_a_grid``; bench run ``boundary`` (pass)
   * - 17
     - A burst with equal power on two adjacent lanes is lost: the screen keeps the lower lane, which is not greater
       than its upper neighbour.
     - medium
     - On equal power the screen and the merge keep the higher lane.
     - ``test_screen_tie_rule``; bench run ``boundary`` (pass)
   * - 18
     - A ``rst_fe_n`` reset during capture leaves an unmarked gap inside the search window.
     - medium
     - A ``clk_fe`` reset seen in ``clk_core`` while the ring is not frozen restarts capture, so a waiting search
       keeps waiting.
     - bench run ``fe_reset_capture`` (pass)

Search stop
-----------

The plan of the search stop, first made as an ECO on release 1.1, was reviewed in the same way before the change
was made, with the RTL that it touches. Four faults were shown with failing cases and the plan was fixed; the fifth
row was a risk of the ECO's layout step. The change is described in Epsomite-ACQ interface and behaviour, section
Stopping a search. Release 2.0 has the stop in the RTL, and the rows name the tests that cover them there: the
bench's ``stop`` run plays eleven scenarios on the RTL and, in sign-off's gatesim check, on the synthesized and the
final netlist; the model's tests are in ``tests/test_model.py``; the unit benches are in ``tb/unit``. The runs are
recorded in ``runs/release-2.0.rst``, and the ECO's in ``runs/eco-03-search-stop.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A search ends with ``rpt_ready`` low and the report FIFO full. A new request waits, since the start rule needs a
       free entry. A stop that writes its done word at once overwrites the oldest unread word, and the host reads a
       done word ahead of the previous search's reports and then again.
     - high
     - A stopped waiting search ends only in a cycle with a free report entry, the condition of its first pass.
     - bench run ``stop``, scenario "stop in the last pass, then stop while waiting with the report FIFO full"
       (every earlier word in order, one 0xE done word); model test
       ``test_stop_while_waiting_holds_its_done_word_for_a_free_entry`` (pass)
   * - S2
     - Reloading the pass count copy at the stop also loads ``THRESHOLD``, both seeds and both rates, which share its
       clock gate: settings written in pass 3 and a stop in pass 5 change the code, the threshold, the despreader's
       seed and the partitions' rates in mid-search.
     - high
     - The new last pass is a flag of the sequencer's own, and the end of the search compares the records with the
       sequencer's pass count. The copies and their gate are unchanged.
     - bench run ``stop``, scenario "settings during a search, front-end reset, 0x3 in the first cycle after it"
       (results equal the model's search of the shortened count with the old settings); model test
       ``test_settings_during_a_search_then_a_stop_keep_the_old_settings``; sign-off's equiv and rtl checks of the
       final netlist against the RTL (pass)
   * - S3
     - A write of 0x3 while idle starts nothing in the search control, but capture holds the stream for the request,
       so ``fe_ready`` stays low until ``rst_core_n``. A host that writes all ones gets no done word.
     - medium
     - Both bits while idle make a request and the stop is ignored, since the block is idle when the stop is
       registered. The stop is decoded apart from ``search_request``.
     - bench run ``stop``, scenarios "request 0x3 while idle", "all ones while idle, stop at the natural end" (full
       searches, 0xF done words) and 0x3 written while running; model tests
       ``test_request_with_stop_while_idle_is_a_full_search`` and
       ``test_0x3_while_running_stops_and_its_request_is_ignored``; ``tb/unit/top_front_tb.sv``, a write of both
       bits gives the request and the stop in one cycle, bit 1 alone the stop alone (pass)
   * - S4
     - New flip-flops copied from the patched RTL's synthesis are plain flops, since scan comes later in the flow. A
       stuck-at fault on the stop register, which ends every search at once, would ship untestable.
     - medium
     - In release 1.2 the ECO added its five registers as scan flip-flops stitched into the top's chains. In release
       2.0 they are RTL registers, which the flow swaps to scan flip-flops and stitches like every other.
     - ``scripts/own_scan_chains.py`` on release 2.0's layouts (every flip-flop on one chain) and its test with one
       plain flop (``tests/test_scan_chains.py``); scan shift through all twenty chains (pass)
   * - S5
     - risk: the level's routed ECO step legalizes the whole design, and its setup repair once removed a start cell
       (run top-26), which would break the frozen placement.
     - risk
     - In release 1.2 every cell of the release was locked before the new cells were placed. Release 2.0 is laid out
       again, so the placement is new, and what the chip sees is held instead: outline, pins, pin order, macro
       placement and power grid equal release 1.1's.
     - release 1.2: sign-off's frozen check of the ECO (pass); release 2.0: ``make drop-in``
       (``scripts/own_drop_in.py``) against release 1.1's tables (pass)
   * - S6
     - ``top_report`` reads ``entry[read_pointer]`` from 15 entries with a 4-bit pointer, so at pointer 15 the RTL
       holds an X. The pointer wraps at 14 in operation, but equivalence compares next states over all states, and
       release 1.1's synthesis and the patched RTL's resynthesis resolved the X differently (``rpt_data[28]``, the
       open item of release 1.2's sign-off).
     - medium
     - The read is a written-out case over the 15 entries with a default of 0, and the specification states the
       outcome: a read at pointer 15 gives 0x00000000, a write there is dropped, and either pointer then goes to
       entry 0. The snapshot ring's read at addresses 1,536 to 2,047 gives 0 in the same way.
     - ``tb/unit/top_report_tb.sv`` test ``top_report_out_of_range`` (fails on release 1.2's RTL, passes on 2.0's);
       sign-off's equiv check, every one of the top's 3,929 registers proved (run top-45, pass)
