run,level,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
part-01,acq_part,flow stub,detailed placement,-0.228,-0.502,-0.291,not routed,not routed,124230,flow bring-up on a stub of the ports and SRAMs; die 1300 x 1081
top-01,acq_top,RTL of the day with a stand-in for the unfinished search unit; partition views of part-02,detailed placement,-1.445,-6.604,-0.580,not routed,not routed,475698,first top floorplan; stage fences of 60 um overflowed (GPL-0301) and were widened to 150 um
part-02,acq_part,RTL,detailed placement,0.142,0.000,-0.329,not routed,not routed,223378,die 1300 x 1081; 47.0% utilization at the start against 52%
part-03,acq_part,RTL,detailed placement,-0.305,-0.761,-0.456,not routed,not routed,222442,die 1235 x 1026 for 52%; pin channels under 40% partial blockages
part-04,acq_part,RTL,detailed placement,0.489,0.000,-0.397,not routed,not routed,222395,pin channels fenced for the read registers and tie cells
part-05,acq_part,RTL,detailed placement,0.489,0.000,-0.397,not routed,not routed,222395,clean rebuild from an empty build folder; figures equal to part-04
top-02,acq_top,RTL,detailed placement,-0.696,-1.392,-0.631,not routed,not routed,434313,partition view with a setup check on rst_core_n; 4 unconstrained endpoints at the partitions' reset pins
top-03,acq_top,RTL,detailed placement,0.079,0.000,-0.598,not routed,not routed,439970,partition view without the reset check; both modes clean; newer search RTL than top-02
top-04,acq_top,RTL,detailed placement,0.065,0.000,-0.621,not routed,not routed,441008,scan pins moved beside pt_out; search RTL of the day; floorplan check 37 of 37; worst path rpt_ready to u_front.u_report.rpt_data (0.06 ns)
part-06,acq_part,RTL,GDS and sign-off,0.633,0.000,0.002,2 gcell edges,0,230358,first routed partition; sign-off passed timing and decks; bench failed for a missing macro entry and 10 unread sign bits
part-07,acq_part,RTL,GDS,0.149,0.000,-0.382,3 gcell edges,0,,new partition RTL; SRAM leaf clock buffers legalized 300 um away outside the pin-channel fences (clock slew 0.77 ns at B_CLK); flow figures
part-08,acq_part,RTL,GDS and sign-off,0.576,0.000,0.034,3 gcell edges,0,235504,clock buffers moved into the fences and slew aim 0.20 ns; sign-off failed electrical (hold buffers far from SRAM B_ADDR: 0.718 ns against 0.595; scan_in[2] unbuffered) and gatesim
part-09,acq_part,RTL,GDS,0.574,0.000,0.012,,0,,every buffer that drives only fenced cells moved into the fence; moved buffers' input wires then broke the data slew limit (1.17 ns); flow figures
part-10,acq_part,RTL,GDS,0.696,0.000,0.038,,0,,repair after the moves at global route with a slew margin of 20%; sign-off electrical still 6 pins over (0.988 ns against 0.9) at the slow corner's maximum RC
part-11,acq_part,RTL,GDS and sign-off,0.644,0.000,0.022,1 gcell edge,0,237683,slew margin 35% and capacitance margin 20%; SIGNOFF PASS (28 checks); clock skew 0.184 ns; clock-pin slew 103 ps; 6.98 mW
top-05,acq_top,RTL,detailed route,0.500,0.000,0.017,15998,15,469608,first routed top on part-06 views; 496 diodes at the partitions; 15 router violations on VDD where a TopMetal1 strap straddled the SRAMs east edge; GDS merge lacked the partition GDS
top-06,acq_top,RTL,GDS,0.500,0.000,0.017,15998,15,469608,top-05 with the partition GDS merged; flow figures
top-07,acq_top,RTL,global route,,,,14451,,,placement density 0.45: 673 nets across the row of u_snap2 against 481 tracks; GRT-0116
top-08,acq_top,RTL,detailed route,,,,,,,TopMetal1 offset 8.0 um and density 0.60 on part-07 views; stopped in detailed route once the partition changed; no violation on the grid at that point
top-09,acq_top,RTL,GDS,-0.801,-2.228,-0.393,16035,0,,part-08 views; repair buffers into the snapshot SRAMs' pin channels legalized outside the fences (slews up to 3.35 ns); flow figures
top-10,acq_top,RTL,GDS,-0.425,-20.810,-0.563,9608,0,,part-11 views; buffers moved into every fence including the pass-through stages; the spans lost their repeaters; flow figures
top-11,acq_top,RTL,GDS and sign-off,-0.156,,-1.123,10558,0,476436,"buffers moved into the SRAM channels only and moved clock buffers fed by strength-8 drivers; sign-off failed slack, clocks (442 ps), electrical (127 slew pins), antenna (14 nets), crossings (configuration); DRC and LVS clean"
top-12,acq_top,RTL,global route,,,,,,,a strength-8 buffer at every SRAM clock pin; GRT-0232 in the repair at global route
top-13,acq_top,RTL,GDS and partial sign-off,,,,11675,0,,ECO on the routed database; functional slack met; 77 slew pins (2.64 ns); shift hold -1.22 ns from clk_fe to clk_core; removal of rst_fe_n -0.59 ns
top-14,acq_top,RTL,GDS and partial sign-off,-0.067,,-0.047,,0,,clk_fe delayed at its port by 10 buffers to follow clk_core; delay cell behind rst_fe_n; ECO moves its hold buffers into the channels; 167 slew pins (2.0 ns); 5 antenna nets; clock-pin slew 341 ps
top-15,acq_top,RTL,GDS and sign-off,-0.002,,-0.052,9984,0,483529,"main build of top-14's settings; 6 buffers ahead of clk_fe; sign-off failed slack (one setup endpoint and three shift-mode hold endpoints), clocks (267.5 ps) and electrical (157 slew pins); antenna and crossings passed; DRC and LVS clean; 41.5 mW"
top-16,acq_top,RTL,GDS and sign-off,0.066,0.000,0.034,9984,0,483636,ECO adds delay cells in front of the write pointer's first synchronizer stages and a last setup repair; rebuilt from the fill step; SIGNOFF OPEN: slack 48 of 48; open electrical (156 slew pins) and clocks (275.6 ps); flat skew 0.721 ns
top-17,acq_top,RTL,GDS and quick sign-off,0.210,0.000,0.020,16111,0,,snapshot SRAMs upright with pin channels open to the logic; quick sign-off (slack; electrical; clocks): slack 48 of 48; capacitance and clock-pin slew pass; 2 scan-input slew pins (0.961 ns)
top-18,acq_top,RTL,GDS and quick sign-off,0.220,0.000,0.110,16111,0,,ECO repair with the flow's margins (35% slew; 20% capacitance): 1 slew pin left (0.969 ns; a 1700 um scan wire that the flow read at 0.49 ns) and one hold endpoint at -0.001 ns (fast)
top-19,acq_top,RTL,GDS and quick sign-off,0.180,0.000,0.110,16111,0,,ECO extracts with the technology LEF's cut resistances and repeats its repair until the wires pass (one round); quick sign-off: slack 48 of 48; electrical and clocks pass; flat skew 0.552 ns
top-20,acq_top,RTL,GDS and sign-off (stopped),0.180,0.000,0.110,16111,0,,whole sign-off run of top-19's layout; stopped after 75 minutes with four of the kit's extra design-rule decks still running; every other check passed except lvs; which found no signed-off run of the rebuilt partition GDS (its file changed with a new stream)
top-21,acq_top,RTL,make signoff from a clean checkout,0.304,0.000,0.008,,0,,commit bc67b22 in 45 minutes: acq_part SIGNOFF PASS; acq_top SIGNOFF FAIL on drc only (rule NW.b1 at 210 places beside the upright SRAMs' sides); sign-off setup +0.304 ns and hold +0.008 ns; flat timing 39 of 40 (shift hold -0.009 ns at scan_in[0]; skew 0.521 ns); trunks 4 segments (2.4 um) off layer at the top
top-22,acq_top,RTL,GDS and quick sign-off,,,,,0,,side halo of 5 um at the upright SRAMs and a delay cell behind scan_in[0]: slack; electrical and clocks pass; flat hold met but skew 0.709 ns (top registers 2.07 to 2.70 ns at the slow corner)
top-23,acq_top,RTL,GDS and flat timing,0.646,0.000,0.025,,0,,the top's tree bound at 0.15 ns: flat skew 0.591 ns; all 40 flat timing items pass
part-12,acq_part,RTL,make signoff from a clean checkout,0.644,0.000,0.022,1 gcell edge,0,237683,part of top-21 and top-24: DEF identical to part-11; SIGNOFF PASS (28 checks) in both
top-24,acq_top,RTL,make signoff from a clean checkout,0.574,0.000,0.067,14201,0,474233,commit fce463d: SIGNOFF PASS (30 checks; main design-rule deck alone); own checks: flat timing 38 of 40 (skew 0.619 ns at the slow corner); trunks 9.6 um off layer and 12.9 um narrow at the top and 1305 um off layer in the partition; floorplan figures; reset and scan shift pass
part-13,acq_part,RTL,GDS and quick sign-off,0.414,0.000,0.012,,0,,SRAM clock pins delayed by one sg13g2_buf_4 each into the registers' window (lead 0.15 to 0.23 ns before); trunks held to Metal4/Metal5 by net; clock pin on Metal5 at 0.4 um; slack; electrical and clocks pass; trunks: 128.5 um of narrow Metal4 from the clock pin down the die's edge
part-14,acq_part,RTL,GDS and quick sign-off,0.431,0.000,0.032,,0,,strength-8 buffer beside the clock pin; slack; electrical and clocks pass; trunks: no wire off the rule (254 pin access stubs; 143.9 um)
top-25,acq_top,RTL,GDS and quick sign-off,0.116,0.000,0.069,,0,,on part-14; repeaters split the pass-through spans to 400 um (184 sg13g2_buf_4); slack; electrical and clocks pass (worst setup scan_in[0] in the functional mode); flat skew 0.409 ns on the flow's parasitics; trunks pass with 4 joints of 0.13 um at vias
part-15,acq_part,RTL,GDS and quick sign-off,0.431,0.000,0.050,,0,,ECO on the routed database; views with the technology LEF's cut resistances; slack; electrical and clocks pass
top-26,acq_top,RTL,GDS and quick sign-off,0.502,0.000,0.085,,0,,on part-15; electrical failed (rpt_ready met its logic with no buffer after setup repair removed it); flat skew 0.382 ns; trunks failed on 19.1 um of tapered Metal4/Metal5 beside a partition clock buffer in the pass-through corridor and a clock gate
top-27,acq_top,RTL,GDS and quick sign-off,0.525,0.000,0.086,,0,,on part-15; the detailed router routes the clock trunks first; the ECO buffers again the inputs whose buffer a setup repair took out; slack; electrical and clocks pass; flat timing 40 of 40 (skew 0.326 ns; insertion 2.28 ns); trunks: 3 segments (4.6 um) off the rule
top-28,acq_top,RTL,GDS,0.525,0.000,0.086,,0,,port buffers leave diodes alone; DEF identical to top-27
part-16,acq_part,RTL,make signoff from a clean checkout,0.431,0.000,0.050,,0,238751,release 1.0 (commit 0c2daf2): DEF identical to part-15; SIGNOFF PASS (29 checks); 7.10 mW; drop 0.032%
top-29,acq_top,RTL,make signoff from a clean checkout,0.525,0.000,0.086,,0,468629,release 1.0 (commit 0c2daf2) in 63 minutes: DEF identical to top-28; SIGNOFF PASS (31 checks; main design-rule deck alone); own checks: flat timing 40 of 40 (skew 0.369 ns); trunks 3 segments (4.6 um) off the rule; floorplan figures; full search (2;097;901 cycles); reset and scan shift pass; make handoff built 35 files
top-30,acq_top,RTL,GDS,0.600,0.000,0.112,,0,468629,on part-16; ECO step trunk_eco.tcl at the end of eco.tcl: 2.52 um and 0.81 um of tapered trunk widened; 1.26 um of Metal2 dive lifted onto Metal4; one Metal5 jog moved by 0.48 um; slack and hold are the flow's own figures on extracted wires; trunks: 0 segments off the rule and 0 of 2;929 nearer than the rule's spacing; DEF differs from top-29 in those three nets alone
top-31,acq_top,RTL,GDS,0.661,0.000,0.108,,0,471114,trial on top-30: dont_touch on the 188 pass-through repeaters; the trunk ECO could not widen a 5.04 um taper between two data nets and one data pin stayed over 85% of the slew limit; taken back
part-17,acq_part,RTL,make signoff from a clean checkout,0.431,0.000,0.050,,0,238751,release 1.1 (commit 67e46e5): the ECO's trunk step finds nothing to mend; DEF identical to part-16; SIGNOFF PASS (29 checks); trunks: 0 of 874 segments nearer than the rule's spacing
top-32,acq_top,RTL,make signoff from a clean checkout,0.525,0.000,0.086,,0,468629,release 1.1 (commit 67e46e5) in 88 minutes: DEF identical to top-30; SIGNOFF PASS (31 checks; extra design rules included; drc 3;140 s); own checks all pass: flat timing 40 of 40 (skew 0.369 ns); trunks 10 of 10 (0 segments off the rule; 0 of 2;929 nearer than the rule's spacing); floorplan figures; full search (2;097;901 cycles); reset and scan shift; make handoff RUN=top-32 built 35 files at commit 7db6728
part-18,acq_part,RTL,GDS,0.431,0.000,0.050,,0,238751,rebuild from the fill stage at commit 85455c9 (the trunk step's rule check moved into tools/): DEF identical to part-17; slack is part-17's sign-off figure
top-33,acq_top,RTL,GDS,0.525,0.000,0.086,,0,468629,rebuild from the fill stage at commit 85455c9 (the trunk step's rule check moved into tools/): DEF identical to top-32; GDS differs in time stamps alone; slack is top-32's sign-off figure
eco-01,acq_top,patched RTL,ECO and quick sign-off,0.525,0.000,0.086,,0,,search stop ECO on the release 1.1 top (database not kept): 64 cells by the script; frozen and slack pass; clocks failed: 177.6 ps clock-pin slew at stop_held on a sg13g2_buf_1 leaf taken from 4 to 8 sinks
eco-02,acq_top,patched RTL,ECO and quick sign-off,0.525,0.000,0.086,,0,,leaves of at most 6 sinks within 160 um: clocks failed at 241.3 ps (stop_pending on a leaf 100 um away); equiv and rtl failed on 465 registers since the type bit's logic net also feeds other bits' logic
part-19,acq_part,RTL,sign-off,0.431,0.000,0.050,,0,238751,sign-off of the partition as make part rebuilds it (DEF and views byte for byte those of a build of 67e46e5): SIGNOFF PASS (29 checks); figures equal part-17's
eco-03,acq_top,patched RTL,ECO and sign-off,0.525,0.000,0.086,,0,469605,release 1.2's top: own leaf buffer for the control registers; only the first buffer of the type bit's tree moves; 72 cells added; 0 moved or removed; 343 nets rerouted; SIGNOFF OPEN (31 passed; equiv open: rpt_data[28] differs from the resynthesis only at the unreachable read_pointer 15)
top-34,acq_top,RTL,sign-off,0.525,0.000,0.086,,0,468629,release 1.1's top as make top rebuilds it (DEF and netlist byte for byte those of a build of 67e46e5) with the configuration split into acq_top_common.toml: SIGNOFF PASS (31 checks; drc 2;769 s with the extra rules); figures equal top-32's
top-35,acq_top,RTL with the search stop,GDS,0.53,0.000,0.11,,0,,flow's final report at commit 6da006c: the search stop in the RTL; built pin order equals doc/pin_order.rst
part-20,acq_part,RTL,GDS and quick sign-off,0.440,0.000,0.069,,0,,commit 30142af (reset tree; chain ends; out-of-range fixes): sign-off electrical FAIL on six SRAM tie pins (B_BM[4] 1.041 ns against 0.5952) behind repair buffers of tie cells legalized 300 um away
part-21,acq_part,RTL,GDS and quick sign-off,0.387,0.000,0.047,,0,,commit 028e7c2 (spare cells; tie cells moved into the SRAM pin channels): electrical and slack pass
top-37,acq_top,RTL,GDS and quick sign-off,0.114,0.000,0.076,,0,,commit 028e7c2: slack and electrical pass; spare map FAIL (repair buffers 252 to 419 um from a group in tiles that got none)
part-22,acq_part,RTL,sign-off,0.374,0.000,0.038,,0,245870,commit 135255f (every tile with free rows gets a group): whole sign-off without --record: 29 checks pass and record fails on the figures of release 1.1 (cell area and power); the partition's DEF is release 2.0's (unchanged through 6cef841)
top-38,acq_top,RTL,GDS and quick sign-off,0.205,0.000,-0.016,,0,,commit 135255f: spare maps pass (148.8 um); slack FAIL: hold in scan shift at the slow corner from clk_fe into clk_core (u_front.u_fifo.read_data[7])
top-39,acq_top,RTL,GDS and quick sign-off,0.201,0.000,0.092,,0,,commit e24174b (clk_fe balanced to within 0.05 ns): slack and electrical pass; flat skew FAIL 0.604 ns (partitions 0.39 ns ahead of the top's registers)
top-40,acq_top,RTL,GDS and quick sign-off,0.175,0.000,0.087,,0,,commit be19910 (three delay buffers at each partition clock pin): slack; electrical and clocks pass; flat skew FAIL 0.613 ns (u_snap2's clock 0.21 ns ahead)
top-41,acq_top,RTL,tree,,,,,,,commit 9d8c6ae (SRAM clock delay at the top): stopped; the step took a register at 1.320 ns for the earliest and delayed nothing
top-42,acq_top,RTL,tree,,,,,,,commit 2197090 (clk_core registers alone): stopped; the earliest was a partition's clock pin at 1.320 ns
top-43,acq_top,RTL,GDS,,,,,,,commit 90ec1d0 (macro pins left out): on estimated wires u_snap2 led by 0.044 ns only and the step delayed nothing; not judged
top-44,acq_top,RTL,GDS and quick sign-off,0.325,0.000,0.081,,0,,commit 6cef841 (SRAM clocks trail the earliest register by 0.05 ns): slack; electrical and clocks pass; flat skew 0.410 ns; spare maps; drop-in and chain checks pass; release 2.0's databases
top-46,acq_top,RTL,GDS and trunk check,,,,,0,,trial at commit 3f29092: the partition clock delay buffers in a column beside each pin; the taper beside the east partitions went; trunk check FAIL on 18.5 um (18.06 um of narrow Metal4 on the clk_core port net)
top-47,acq_top,RTL,GDS and trunk check,,,,,0,,trial at commit 8dd32e6: also the clk_fe balance buffers in a column away from the clk_core pin; trunk check FAIL on 29.1 um (the clk_core port net and 11 um of clknet_leaf_0_clk_core); both trials reverted at 276bb30
part-23,acq_part,RTL,make signoff from a clean checkout,0.374,0.000,0.038,,0,245870,release 2.0 (commit 3e1831f): DEF identical to part-22; SIGNOFF PASS (29 checks; extra design rules included); reset tree 14 of 14; spare map 34 groups
top-45,acq_top,RTL,make signoff from a clean checkout,0.325,0.000,0.081,,0,489315,release 2.0 (commit 3e1831f) in 118 minutes: DEF identical to top-44; SIGNOFF PASS (31 checks; drc 3;067 s with the extra rules); own checks all pass but clock trunks (13.8 um off the rule in 6 segments); flat skew 0.437 ns; spare map 51 groups
top-48,acq_top,RTL,sign-off in the developers' build,0.087,0.000,0.079,,,,trial at commit d35eebc (two delay buffers a partition pin): trunk check 0.40 um off the rule; every sign-off check that ended passed but lvs (ERROR: no passed partition report in that build); drc stopped unfinished; reverted at 6275e99
part-24,acq_part,RTL,GDS and sign-off in the developers build,0.374,0.000,0.038,,0,245866,partition rebuilt from the tree step with the flow of 0555c05 (tree and ECO scripts changed for the top); DEF byte for byte part-23's; SIGNOFF PASS (29 checks) with --record
top-49,acq_top,RTL,GDS and trunk check,,,,,0,,trial at commit e231337 with the delay chain buf_4 buf_16: spares joined to leaves after the tree (farthest 668 um); trunk check FAIL on 18.1 um of the clk_core port net; top registers 3.079 ns mean
top-50,acq_top,RTL,GDS and trunk check,,,,,0,,trial at commit e231337: trunk check passes; top registers 3.095 ns mean and 3.617 ns max (registers on the spares' far leaves 0.3 ns late); not judged further
top-51,acq_top,RTL,GDS and trunk check,,,,,0,,trial at commit 2292cb0 without CLOCK_ROOT_CELLS: spares back on the tree; trunk check FAIL on 21.2 um (port net and 3.12 um of Metal3 at clkbuf_leaf_20); 3.143 ns mean
top-52,acq_top,RTL,GDS and quick sign-off,0.392,0.000,0.060,,0,,trial at commit 2292cb0: root cells at inv_16; top registers 2.593 ns mean; electrical FAIL (load_slew11955/A 1.556 ns on a detoured net); trunk check FAIL on 18.1 um (port net)
top-53,acq_top,RTL,GDS and quick sign-off,0.523,0.000,0.081,,0,,trial at commit 6c7c9d3: clock buffer beside each clock pin; electrical FAIL (a scan input at 1.183 ns on a net routed 2165 um for 182 um); trunk check FAIL on 3.1 um of Metal3 under a supply via column
top-54,acq_top,RTL,GDS and sign-off in the developers build,0.507,0.000,0.082,,0,,commit 0555c05 (after part-24 signed off with its record there; stopped in DRC when the clean run began): trunk cells off the supply via columns and detoured nets routed again; trunk check 10 of 10; slack electrical and clocks pass; flat skew 0.487 ns; spare map 126.8 um (66 groups)
part-25,acq_part,RTL,make signoff from a clean checkout,0.374,0.000,0.038,,0,245866,release 2.1 (commit 56a6ac5): DEF identical to part-23; SIGNOFF PASS (29 checks; extra design rules included); 12 bench runs; mutants 27 of 30 (partition 11 now caught); spare map 34 groups
top-55,acq_top,RTL,make signoff from a clean checkout,0.507,0.000,0.082,,0,488808,release 2.1 (commit 56a6ac5): DEF identical to top-54; SIGNOFF PASS (31 checks; drc 2;743 s with the extra rules); every own check passes; trunk check 10 of 10; flat skew 0.477 ns; insertion 2.60 ns mean; spare map 66 groups 126.8 um
eco2-03,acq_top,top-55 database with the cut-count ECO,ECO route and GDS,,,,,0,,first metal-only trial: 18 spares; 257 nets changed wiring (clock trunks among them); 11 layers differ with TopMetal1 and TopVia1
eco2-05,acq_top,top-55 database with the cut-count ECO,ECO detailed route,,,,,,,every other net near the change held as special wiring: DRT-0073 no access point for a spare mux2 output and three inverters
eco2-14,acq_top,top-55 database with the cut-count ECO,ECO route and GDS,,,,,0,,o21ai and a22oi as stand-ins: flow timing -0.106 ns on count bit 5 with 0.95 ns slew
eco2-19,acq_top,top-55 database with the cut-count ECO,ECO detailed route (stopped),,,,,,,every net above Metal3 held with its own wire detached: 17 to 50 violations after 30 passes; stopped
eco2-20,acq_top,top-55 database with the cut-count ECO,ECO route and quick sign-off,,,,,0,,clock and TopMetal nets held near the change: 272 nets; 8 masks; electrical FAIL (fanout 9 on the header term's inverter)
eco2-22,acq_top,top-55 database with the cut-count ECO,ECO route and quick sign-off,0.423,0.000,0.082,,0,,header term rebuilt from its nor2b's inputs: electrical passes; setup on count bit 3 (nand2 and a21oi 147 um away)
eco2-24,acq_top,top-55 database with the cut-count ECO,ECO route and quick sign-off,0.507,0.000,0.082,,0,,mux2 that clears a bit as the single-cell kind: release 2.1's own worst paths; 269 nets; TopMetal1 changed on a free net
eco2-27,acq_top,top-55 database with the cut-count ECO,ECO route and quick sign-off,0.507,0.000,0.082,,0,,every clock and TopMetal net held and free nets kept to their layers: 19 spares; 47 changed nets; 423 nets routed again; 8 masks (Metal2 to Metal5 and Via1 to Via4); trunk check 10 of 10
part-26,acq_part,RTL,make signoff from a clean checkout,0.374,0.000,0.038,,0,245866,release 2.2 (commit b65d8d7): DEF identical to part-25; SIGNOFF PASS (29 checks); mutants 27 of 30
top-56,acq_top,RTL,make signoff from a clean checkout,0.507,0.000,0.082,,0,488808,release 2.2 (commit b65d8d7): release 2.1's top; DEF identical to top-55 (a build of 56a6ac5 gives the same); SIGNOFF PASS (31 checks); every own check passes
eco2-28,acq_top,top-56 database with the cut-count ECO,make signoff from a clean checkout,0.507,0.000,0.082,,0,488808,release 2.2 (commit b65d8d7): DEF identical to eco2-27; SIGNOFF PASS (32 checks; frozen 11 of 11; goals 7 of 7; equiv 3929 registers); 19 spares; 423 nets routed again; 8 masks; every own check passes; make signoff exit 0 after 4753 s
part-27,acq_part,RTL,make signoff from a clean checkout,0.374,0.000,0.038,,0,245866,release 2.3 candidate (commit 8c812ff) in a checkout without the lock folder beside it: DEF identical to part-26; SIGNOFF PASS (28 checks; lock not applicable there)
top-57,acq_top,RTL with the cut count and the front-end reset repair,make signoff from a clean checkout,0.068,0.000,0.079,,0,493370,release 2.3 candidate (commit 8c812ff): first layout of the repaired RTL; SIGNOFF PASS (30 checks; lock not applicable there); own flat timing FAIL: rpt_ready to rpt_data[19] -0.022 ns against the hierarchy's mean clock arrival; every other own check passes
top-58,acq_top,RTL as top-57,routed ECO with a setup margin of 0.25 ns and quick sign-off,0.080,0.000,0.080,,0,,constraints read again on the routed top before the setup repair: the flow still saw rpt_ready's path above its margin; 21 cells resized
top-59,acq_top,RTL as top-57,routed ECO with a setup margin of 0.45 ns and quick sign-off,0.269,0.000,0.071,,0,495580,39 cells resized; slack electrical clocks routing antenna parasitics and equiv pass; own flat timing passes (setup +0.187 ns; skew 0.504 ns)
part-28,acq_part,RTL,make signoff from a clean checkout,0.374,0.000,0.038,,0,245866,release 2.3 (commit 809d805): DEF identical to part-27; SIGNOFF PASS (29 checks)
top-60,acq_top,RTL with the cut count and the front-end reset repair,make signoff from a clean checkout,0.269,0.000,0.071,,0,495580,release 2.3 (commit 809d805): DEF identical to top-59; SIGNOFF PASS (31 checks; drc with the extra rules); mutants 29 of 30 and 18 of 20
