--- a/model/engine.py
+++ b/model/engine.py
@@ -1,11 +1,11 @@
 # Stream actions to report words
 
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 from .capture import Capture, sample_fields
-from .registers import PacketParser, Registers, is_packet_word
+from .registers import COMMAND, REQUEST, STOP, PacketParser, Registers, is_packet_word
 from .reports import ReportFifo, done_word
-from .search import run_search
+from .search import SearchResult, run_search
 
 SEND = 0x0
 WAIT_DONE = 0x1
@@ -15,8 +15,21 @@
 HOLD_READY = 0x5
 RELEASE_READY = 0x6
 REPEAT = 0x7
+AIM = 0x8
+LAND = 0x9
+SCENARIO = 0xA
+CHECKPOINT = 0xB
 END = 0xF
 
+# Targets of op 9 other than a pass
+PASS_LIMIT = 0x800
+WAITING = 0xFFFE
+NATURAL_END = 0xFFFF
+
+# A stop that takes effect up to this cycle of pass k makes pass k the last
+PASS_CYCLES = 1024
+LAST_STOP_CYCLE = 269
+
 
 class CaseError(Exception):
     pass
@@ -34,6 +47,23 @@
     done: int = None
     request_action: int = 0
     start_action: int = None
+    window: list = None
+    stop: str = None
+    stop_pass: int = None
+
+    # Passes that the search runs, after any stop
+    @property
+    def passes_run(self):
+        if self.window is None:
+            return 0
+        if self.stop_pass is None:
+            return self.settings.passes
+        return self.stop_pass + 1
+
+    # A stop that shortened the search or ended it while it waited
+    @property
+    def stopped(self):
+        return self.stop == "waiting" or self.passes_run < self.settings.passes
 
 
 class Engine:
@@ -49,6 +79,10 @@
         self.done_pending = 0
         self.action_index = 0
         self.last_word = None
+        self.aim = 0
+        self.landing = None
+        self.scenario = ""
+        self.scenarios = []
 
     @property
     def frozen(self):
@@ -56,6 +90,8 @@
 
     def run(self, actions):
         for self.action_index, (op, data) in enumerate(actions):
+            if op not in (SEND, REPEAT, RESET_FRONT_END, LAND):
+                self.landing = None
             if op == SEND:
                 self.send(data)
             elif op == WAIT_DONE:
@@ -72,6 +108,14 @@
                 self.release_ready()
             elif op == REPEAT:
                 self.repeat(data)
+            elif op == AIM:
+                self.set_aim(data)
+            elif op == LAND:
+                self.land(data)
+            elif op == SCENARIO:
+                self.name_scenario(data)
+            elif op == CHECKPOINT:
+                self.checkpoint(data)
             elif op == END:
                 break
             else:
@@ -95,6 +139,9 @@
         if self.frozen:
             self.search.samples_dropped += 1
             return
+        if self.search is not None and self.search.state == "stopping":
+            raise CaseError(f"action {self.action_index}: sample word while a stopped search waits for a report "
+                            "entry, which the model does not order against its end")
         completed = self.capture.push(*sample_fields(word), self.registers["REQUANT_LEVEL"])
         if completed and self.search is not None:
             self.try_start()
@@ -108,6 +155,16 @@
 
     def register_write(self, address, value):
         requested = self.registers.write(address, value)
+        stopping = address == COMMAND and bool(value & STOP)
+        if self.landing is not None and requested:
+            self.check_landed_request()
+        if stopping and self.search is not None:
+            self.take_stop()
+            if requested:
+                self.log(f"action {self.action_index}: search request ignored, search {self.search.state}")
+            return
+        if stopping:
+            self.log(f"action {self.action_index}: stop ignored, no search")
         if not requested:
             return
         if self.search is not None:
@@ -119,6 +176,8 @@
 
     # Start when enough words are held, freezing the ring at once
     def try_start(self):
+        if self.search.state != "waiting":
+            return
         needed = self.search.settings.words_needed
         if self.capture.ring.held < needed:
             return
@@ -129,11 +188,18 @@
         self.search.start_action = self.action_index
         self.search.ready_held = self.fifo.held_low
         self.log(f"action {self.action_index}: search starts, window of {needed} words")
-        self.search.result = run_search(self.capture.ring.window(needed), self.search.settings)
+        self.search.window = self.capture.ring.window(needed)
 
-    # Admit the detections, write the done word, restart capture
+        # Run the passes at the end, once any stop has fixed their count
+        self.search.result = SearchResult(settings=self.search.settings, window_words=self.search.window)
+
+    # Run the passes, admit the detections, write the done word, restart capture
     def finish(self):
         search = self.search
+        if search.window is None:
+            search.result = SearchResult(settings=search.settings, window_words=[])
+        else:
+            search.result = run_search(search.window, replace(search.settings, passes=search.passes_run))
         detections_dropped = 0
         for detection in search.result.detections:
             if self.fifo.admit_detection():
@@ -143,7 +209,7 @@
                 search.dropped.append(detection)
                 detections_dropped += 1
         self.fifo.push_done()
-        search.done = done_word(detections_dropped, search.samples_dropped, self.parser.cut_packets)
+        search.done = done_word(detections_dropped, search.samples_dropped, self.parser.cut_packets, search.stopped)
         search.state = "done"
         self.reports.append(search.done)
         self.searches.append(search)
@@ -197,11 +263,91 @@
             self.done_pending += 1
 
     # A search that started with rpt_ready held low has ended by the release
+    # A waiting search stopped while the report FIFO was full ends as soon as the release frees an entry.
     def release_ready(self):
         if self.frozen and self.search.ready_held:
             self.finish()
             self.done_pending += 1
         self.fifo.release()
+        if self.search is not None and self.search.state == "stopping":
+            self.finish()
+            self.done_pending += 1
+
+    # Cycle of the pass at which the next landing aims
+    def set_aim(self, cycle):
+        if cycle >= PASS_CYCLES:
+            raise CaseError(f"action {self.action_index}: aims at cycle {cycle}, beyond a pass")
+        self.aim = cycle
+
+    # Writes completed from here to the next op other than 0, 2 or 7 take effect at the landing
+    def land(self, target):
+        search = self.search
+        if target == WAITING:
+            if search is None or search.state != "waiting" or self.fifo.free() < 1:
+                raise CaseError(f"action {self.action_index}: a landing on a waiting search needs one that waits "
+                                "with a free report entry")
+            self.landing = WAITING
+            return
+        if target >= PASS_LIMIT and target != NATURAL_END:
+            raise CaseError(f"action {self.action_index}: lands on pass {target}, beyond 2,047")
+        if search is None or search.state != "running":
+            raise CaseError(f"action {self.action_index}: a landing in a pass needs a running search")
+        if search.start_action != search.request_action:
+            raise CaseError(f"action {self.action_index}: a landing in a pass needs a search that started at its "
+                            "request, because the bench counts pass cycles from the request")
+        self.landing = (target, self.aim)
+
+    # A request can land only where the search surely still runs
+    def check_landed_request(self):
+        search = self.search
+        if self.landing == WAITING or search is None or search.state != "running":
+            return
+        target, _ = self.landing
+        last = search.settings.passes - 1 if search.stop_pass is None else search.stop_pass
+        if target == NATURAL_END or target > last:
+            raise CaseError(f"action {self.action_index}: a request lands where the search may have ended")
+
+    # Judge a stop against the state of the search
+    def take_stop(self):
+        search = self.search
+        if search.stop is not None:
+            self.log(f"action {self.action_index}: second stop ignored")
+            return
+        if search.state == "waiting":
+            search.stop = "waiting"
+            if self.fifo.free() < 1:
+                search.state = "stopping"
+                self.log(f"action {self.action_index}: stop while waiting, done word held until a report entry frees")
+                return
+            self.log(f"action {self.action_index}: stop while waiting, search ends without a pass")
+            self.finish()
+            self.done_pending += 1
+            return
+        if self.landing is None or self.landing == WAITING:
+            raise CaseError(f"action {self.action_index}: a stop in a running search needs op 9 to say where it "
+                            "lands")
+        target, cycle = self.landing
+        last = search.settings.passes - 1
+        if target == NATURAL_END or target > last or (target == last and cycle > LAST_STOP_CYCLE):
+            self.log(f"action {self.action_index}: stop ignored, after the pulse of the last pass")
+            return
+        search.stop = "running"
+        search.stop_pass = target if cycle <= LAST_STOP_CYCLE else target + 1
+        self.log(f"action {self.action_index}: stop in cycle {cycle} of pass {target}, pass {search.stop_pass} is "
+                 "the last")
+
+    # Name of the next scenario, two characters an action
+    def name_scenario(self, characters):
+        self.scenario += "".join(chr(code) for code in (characters >> 8, characters & 0xFF) if code)
+
+    # End of a scenario: the report words so far
+    def checkpoint(self, count):
+        if len(self.reports) != count:
+            raise CaseError(f"action {self.action_index}: scenario {self.scenario} ends at {count} report words, the "
+                            f"model gives {len(self.reports)}")
+        self.scenarios.append((self.scenario, count))
+        self.log(f"action {self.action_index}: scenario {self.scenario} ends with {count} report words")
+        self.scenario = ""
 
 
 def read_actions(path):
--- a/model/registers.py
+++ b/model/registers.py
@@ -22,12 +22,16 @@
     RATE_BASE: ("RATE_BASE", 16, 0),
     RATE_STEP: ("RATE_STEP", 16, 0),
     REQUANT_LEVEL: ("REQUANT_LEVEL", 16, 2048),
-    COMMAND: ("COMMAND", 1, 0),
+    COMMAND: ("COMMAND", 2, 0),
 }
 ADDRESS_OF = {name: address for address, (name, _, _) in REGISTER_MAP.items()}
 
 CUT_PACKETS_MAX = 255
 
+# COMMAND bits
+REQUEST = 0x1
+STOP = 0x2
+
 
 def packet_words(address, value):
     value &= (1 << 21) - 1
@@ -122,7 +126,7 @@
         _, width, _ = REGISTER_MAP[address]
         value &= (1 << width) - 1
         if address == COMMAND:
-            return bool(value & 1)
+            return bool(value & REQUEST)
         self.values[address] = value
         return False
 
--- a/model/reports.py
+++ b/model/reports.py
@@ -4,6 +4,8 @@
 DETECTION_WORDS = 5
 DETECTIONS_DROPPED_MAX = 255
 SAMPLES_DROPPED_MAX = 4095
+DONE = 0xF
+DONE_STOPPED = 0xE
 
 
 def field(value, width):
@@ -20,8 +22,9 @@
     return [first, second, third, fourth, fifth]
 
 
-def done_word(detections_dropped, samples_dropped, cut_packets):
-    word = (0xF << 28) | (min(detections_dropped, DETECTIONS_DROPPED_MAX) << 20)
+# Done word; a search that a stop shortened, or ended while it waited, has its own type
+def done_word(detections_dropped, samples_dropped, cut_packets, stopped=False):
+    word = ((DONE_STOPPED if stopped else DONE) << 28) | (min(detections_dropped, DETECTIONS_DROPPED_MAX) << 20)
     word |= min(samples_dropped, SAMPLES_DROPPED_MAX) << 8
     return word | min(cut_packets, 255)
 
--- a/model/trace.py
+++ b/model/trace.py
@@ -8,6 +8,10 @@
     lines = [f"search {number}: {search.state}, passes {settings.passes}, threshold {settings.threshold}, "
              f"pilot seed {settings.pilot_seed:#06x}, ID seed {settings.id_seed:#06x}, "
              f"rate base {settings.rate_base}, rate step {settings.rate_step}"]
+    if search.stop == "waiting":
+        lines.append("  stopped while waiting")
+    elif search.stop_pass is not None:
+        lines.append(f"  stopped, pass {search.stop_pass} is the last")
     if search.result is None:
         return lines
     for pass_result in search.result.passes:
