--- a/model/engine.py
+++ b/model/engine.py
@@ -210,6 +210,7 @@ class Engine:
                 detections_dropped += 1
         self.fifo.push_done()
         search.done = done_word(detections_dropped, search.samples_dropped, self.parser.cut_packets, search.stopped)
+        self.parser.restart_count()
         search.state = "done"
         self.reports.append(search.done)
         self.searches.append(search)
--- a/model/registers.py
+++ b/model/registers.py
@@ -71,6 +71,10 @@ class PacketParser:
     def count_cut(self):
         self.cut_packets = min(CUT_PACKETS_MAX, self.cut_packets + 1)
 
+    # Restart at the done word; a core reset also clears the count
+    def restart_count(self):
+        self.cut_packets = 0
+
     # Return (address, value) when word 3 completes a write
     def push(self, word):
         payload = word & 0xFF
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -281,11 +281,12 @@ Pass  Delay  Delay offset  Rate  Bin  Doppler offset  Doppler (Hz)  Peak power
 reset_fe
 --------
 
-rst_fe_n alone: in the middle of a packet (cut, counted), with its tail sent in the first cycle after the release (discarded), in mid-traffic (capture restarts), and during a running search (not affected, the cut packet counted in its done word). A header inside a packet cuts it too, and a packet interleaved with samples is taken.
+rst_fe_n alone: in the middle of a packet (cut, counted), with its tail sent in the first cycle after the release (discarded), in mid-traffic (capture restarts), and during a running search (not affected, the cut packet counted in its done word). A header inside a packet cuts it too, and a packet interleaved with samples is taken. A second search, stopped while it waits, counts only the cuts after the first done word.
 
-Settings: SEARCH_PASSES 2, THRESHOLD 0x200, noise sigma 24. The stream holds 18228 actions, 18223 of them stream words.
+Settings: SEARCH_PASSES 2, THRESHOLD 0x200, noise sigma 24. The stream holds 18244 actions, 18237 of them stream words.
 
 - Burst at delay 12.4, -0.5 bins, ID 78FA9B2BA7AD. THRESHOLD stays 0x200 and RATE_STEP 0, because both writes to them are cut. The done word counts 3 cut packets.
+- After the first done word, a front-end reset cuts a packet, the request's header cuts another, and the header of a STOP that ends the waiting search a third. The second done word counts these 3 cut packets only.
 
 Search 0 (2 passes) gives done word ``F0000003`` (0 detections dropped, 0 sample words dropped, 3 cut packets).
 
@@ -295,6 +296,8 @@ Pass  Delay  Delay offset  Rate  Bin  Doppler offset  Doppler (Hz)  Peak power
 1     12     +36           0     +0   -88             -3.4          11743622    ``78FA9B2BA7AD``  0
 ====  =====  ============  ====  ===  ==============  ============  ==========  ================  =========
 
+Search 1 (2 passes, stopped while waiting) gives done word ``E0000003`` (0 detections dropped, 0 sample words dropped, 3 cut packets).
+
 reset_core
 ----------
 
--- a/tests/cases/reset_fe/expect.hex
+++ b/tests/cases/reset_fe/expect.hex
@@ -5,4 +5,5 @@
 4078FA9B
 502BA7AD
 F0000003
+E0000003
 00000000
--- a/tests/cases/reset_fe/stream.hex
+++ b/tests/cases/reset_fe/stream.hex
@@ -18226,4 +18226,20 @@
 0807F
 0807F
 10000
+08082
+0807F
+20004
+08082
+0807F
+08088
+08000
+08000
+08001
+08082
+0807F
+08088
+08000
+08000
+08002
+10000
 F0000
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -562,7 +562,8 @@ def case_reset_fe():
     case = CaseBuilder("reset_fe", "rst_fe_n alone: in the middle of a packet (cut, counted), with its tail sent in "
                        "the first cycle after the release (discarded), in mid-traffic (capture restarts), and "
                        "during a running search (not affected, the cut packet counted in its done word). A header "
-                       "inside a packet cuts it too, and a packet interleaved with samples is taken.")
+                       "inside a packet cuts it too, and a packet interleaved with samples is taken. A second "
+                       "search, stopped while it waits, counts only the cuts after the first done word.")
     rng = np.random.default_rng(7007)
 
     # Interleaved packet and a plain write
@@ -595,10 +596,23 @@ def case_reset_fe():
     case.reset_front_end()
     case.send(cut[2:])
     case.wait_done()
+
+    # Cuts between the searches, with the request and with the stop of a waiting search
+    case.send(cut[:2])
+    case.reset_front_end()
+    case.send(cut[:2])
+    case.request()
+    case.send(cut[:2])
+    case.stop()
+    case.wait_done()
     case.end()
     case.notes.append(f"Burst at delay 12.4, -0.5 bins, ID {burst.id_word:012X}. THRESHOLD stays 0x200 and "
                       "RATE_STEP 0, because both writes to them are cut. The done word counts 3 cut packets.")
+    case.notes.append("After the first done word, a front-end reset cuts a packet, the request's header cuts "
+                      "another, and the header of a STOP that ends the waiting search a third. The second done word "
+                      "counts these 3 cut packets only.")
     case.expect([Wanted((11, 13), (-1, 0), id_word=burst.id_word)], cut_packets=3)
+    case.expect([], cut_packets=3, stopped=True)
     case.settings_note = "SEARCH_PASSES 2, THRESHOLD 0x200, noise sigma 24"
     return case
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -869,6 +869,54 @@ def test_scenarios_and_checkpoints(stop_window):
         Engine().run(names + [(CHECKPOINT, 1), (END, 0)])
 
 
+
+# Cut-packet count per search
+def cuts(count, name="RATE_STEP"):
+    header = packet(name, 0)[:1]
+    return header * count + packet(name, 0)
+
+
+def stopped_waiting():
+    return packet("COMMAND", 0x1) + packet("COMMAND", 0x2) + [(WAIT_DONE, 0)]
+
+
+def test_each_done_word_counts_its_own_cuts():
+    reports = Engine().run(cuts(2) + stopped_waiting() + cuts(3) + stopped_waiting() + stopped_waiting() + [(END, 0)])
+    assert reports == [0xE0000002, 0xE0000003, 0xE0000000]
+
+
+def test_cuts_while_waiting_and_between_searches():
+    actions = cuts(1) + packet("RATE_STEP", 0)[:2] + packet("COMMAND", 0x1) + cuts(2) + packet("COMMAND", 0x2)
+    actions += [(WAIT_DONE, 0), (END, 0)]
+    assert Engine().run(actions) == [0xE0000004]
+
+
+def test_count_restarts_after_a_full_search(stop_window, full_search):
+    actions = packet("SEARCH_PASSES", 4) + packet("THRESHOLD", 0x200) + stop_window + packet("COMMAND", 0x1)
+    actions += cuts(2) + [(WAIT_DONE, 0)] + cuts(1) + stopped_waiting() + [(END, 0)]
+    reports = Engine().run(actions)
+    assert reports[:-2] == full_search[:-1]
+    assert reports[-2:] == [0xF0000002, 0xE0000001]
+
+
+def test_count_saturates_within_a_search_and_restarts_at_0():
+    reports = Engine().run(cuts(300) + stopped_waiting() + cuts(4) + stopped_waiting() + [(END, 0)])
+    assert reports == [0xE00000FF, 0xE0000004]
+
+
+def test_front_end_reset_keeps_the_count_and_cuts_an_open_packet():
+    actions = cuts(2) + packet("RATE_STEP", 0)[:3] + [(RESET_FRONT_END, 4), (RESET_FRONT_END, 4)]
+    actions += stopped_waiting() + [(END, 0)]
+    assert Engine().run(actions) == [0xE0000003]
+
+
+def test_core_reset_clears_the_count_and_abandons_the_cuts_of_its_search():
+    actions = cuts(2) + packet("COMMAND", 0x1) + cuts(3) + [(RESET_CORE, 16)] + cuts(1) + stopped_waiting()
+    engine = Engine()
+    assert engine.run(actions + [(END, 0)]) == [0xE0000001]
+    assert [search.state for search in engine.searches] == ["abandoned", "done"]
+
+
 # Committed cases
 @pytest.mark.parametrize("name", CASE_NAMES)
 def test_case_matches_model(name):
