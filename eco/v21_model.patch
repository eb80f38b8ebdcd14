--- a/model/bhs_model.py
+++ b/model/bhs_model.py
@@ -186,10 +186,13 @@
             | (sequence & 0xFFF) << 52)
 
 
-def pack_stimulus(tick, valid, data):
+def pack_stimulus(tick, valid, data, ready=None):
     fields = data.astype(np.int64) & 0x3FF
     word = (fields[:, 0] | fields[:, 1] << 10 | fields[:, 2] << 20 | fields[:, 3] << 30)
-    return word | valid.astype(np.int64) << 40 | tick.astype(np.int64) << 41
+    word = word | valid.astype(np.int64) << 40 | tick.astype(np.int64) << 41
+    if ready is not None:
+        word = word | (~np.asarray(ready, dtype=bool)).astype(np.int64) << 42
+    return word
 
 
 # header pattern
@@ -917,6 +920,8 @@
             self.capture_miss_count = (self.capture_miss_count + 1) & 0xFFFF
             self.irq_status |= IRQ_CAPTURE_MISSED
         descriptor = descriptor_word(dwell.beam, phase, captured, half, metric, last - dwell.hop, sequence)
+        # The design decides in cycle last + 6. A descriptor taken in that cycle has already left the list
+        # here, so a detection is dropped only when four are held and none leaves.
         queued = len(self.fifo) < FIFO_DEPTH
         self.irq_status |= IRQ_DETECTION
         if queued:
@@ -931,7 +936,8 @@
 
     # run
 
-    def run(self, tick, valid, samples, ready_low=(0, 0), writes=(), delays=None, drain=400, tail=3000):
+    def run(self, tick, valid, samples, ready_low=(0, 0), writes=(), delays=None, drain=400, tail=3000,
+            ready=None):
         cycles = len(tick)
         total = cycles + drain + tail
         self.total = total
@@ -1018,8 +1024,10 @@
                 self.capture[self.writer_half, address] = self.corrected[cycle + PAD]
                 self.capture_known[self.writer_half, address] = True
 
-            ready = not (ready_low[0] <= cycle < ready_low[1])
-            if self.fifo and ready:
+            taken = not (ready_low[0] <= cycle < ready_low[1])
+            if ready is not None and cycle < len(ready):
+                taken = taken and bool(ready[cycle])
+            if self.fifo and taken:
                 self.delivered.append(self.fifo.pop(0))
 
         self._check_quiet(cycles + drain)
@@ -1067,12 +1075,12 @@
             | (int(y[2]) & 0xFFF) << 24 | (int(y[3]) & 0xFFF) << 36)
 
 
-def simulate(config, tick, valid, samples, ready_low=(0, 0), writes=(), delays=None, drain=400):
+def simulate(config, tick, valid, samples, ready_low=(0, 0), writes=(), delays=None, drain=400, ready=None):
     model = Model()
     for address, data in config:
         if not model.write(address, data):
             raise ModelError(f"configuration write to {address:#06x} refused")
-    return model.run(tick, valid, samples, ready_low, writes, delays, drain)
+    return model.run(tick, valid, samples, ready_low, writes, delays, drain, ready=ready)
 
 
 # self-test
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -128,6 +128,8 @@
     delay_sets: list = dataclasses.field(default_factory=list)
     drop_run: int = -1
     least_drops: int = 0
+    ready: np.ndarray = None
+    counts: tuple = (0, 0, 0, 0)
 
 
 def base_config(beams, plan, sf_length=0, loop_config=0x19222):
@@ -448,6 +450,54 @@
                 checks=register_checks() + beam_checks(1) + beam_checks(2))
 
 
+def fifo_case():
+    rng = np.random.default_rng(77)
+    spacing = 200
+    headers = 22
+    length = spacing * headers + 300
+    beams = {1: make_beam(rng, 1, 350.0, -450, 1060)}
+    plan = [bhs.plan_entry(120, length, 1, last=True)]
+    config = base_config(beams, plan)
+    cycles = FIRST_TICK + 120 + length + 400
+    stimulus = Stimulus(cycles, rng)
+    stimulus.tick[FIRST_TICK] = True
+    [(hop, end, _, offset)] = preliminary_windows(config, cycles, stimulus.tick)
+    lit = hop + offset
+    stimulus.illuminate(beams[1], lit, end, [spacing * number for number in range(headers)])
+    stimulus.quiet(end + 30, cycles)
+
+    # The FIFO takes or drops a detection in cycle t + 6, t being its last header cycle, and a descriptor
+    # leaving in that cycle is the one that desc_ready takes there.
+    decisions = [last + bhs.DECISION_DELAY - 1 for last, _ in stimulus.headers]
+    ready = np.ones(cycles, dtype=bool)
+    ready[lit:decisions[-1] + 150] = False
+
+    # Four descriptors are held from detection 4 on. One leaves with detection 4, none with 5, one in the
+    # cycle after 6 and one in the cycle before 8, so 7 and 8 find three held, and one leaves with 9.
+    ready[decisions[4]] = True
+    ready[decisions[6] + 1] = True
+    ready[decisions[8] - 1] = True
+    ready[decisions[9]] = True
+
+    # steady back-pressure, one descriptor taken every two detections, then every three
+    ready[decisions[10]:decisions[16]:2 * spacing] = True
+    ready[decisions[16]:decisions[-1] + 1:3 * spacing] = True
+
+    leaving = [bool(ready[cycle]) for cycle in decisions]
+    kept_full = sum(leaving[4:])
+    result = bhs.simulate(config, stimulus.tick, stimulus.valid, stimulus.samples(), ready=ready)
+    dropped = [detection for detection in result.detections if not detection.queued]
+    if len(result.detections) != headers or any(leaving[detection.sequence] for detection in dropped):
+        raise SystemExit("v21_fifo: a detection missing, or dropped while a descriptor left")
+
+    # FIFO_OVERFLOW is cleared after every drop but the last, which the final read sees
+    writes = [(decisions[detection.sequence] + 120, bhs.ADDRESS_IRQ_STATUS, bhs.IRQ_FIFO_OVERFLOW)
+              for detection in dropped[:-1]]
+    return Case(name="v21_fifo", cycles=cycles, config=config, stimulus=stimulus, ready=ready, writes=writes,
+                counts=(len(result.detections), len(dropped), kept_full, 0),
+                checks=register_checks() + beam_checks(1))
+
+
 def loop_case():
     rng = np.random.default_rng(55)
     superframes = 6
@@ -589,7 +639,7 @@
     results = []
     for delays in delay_sets:
         result = bhs.simulate(case.config, stimulus.tick, stimulus.valid, samples, case.ready_low,
-                              case.writes, delays)
+                              case.writes, delays, ready=case.ready)
         results.append(result)
     reference = results[0]
     for result in results:
@@ -626,8 +676,8 @@
     openings = [d.opening for d in reference.dwells if d.hop < case.cycles]
     marks = list(case.marks)
     params = [case.cycles, len(case.config), len(reference.descriptors), len(hops), len(case.writes),
-              len(expected), case.ready_low[0], case.ready_low[1]] + marks + [0, 0, 0, 0]
-    stim = bhs.pack_stimulus(stimulus.tick, stimulus.valid, samples)
+              len(expected), case.ready_low[0], case.ready_low[1]] + marks + list(case.counts)
+    stim = bhs.pack_stimulus(stimulus.tick, stimulus.valid, samples, case.ready)
     files = {
         "params.hex": hex_lines(params, 8),
         "config.hex": hex_lines([address << 32 | data for address, data in case.config], 12),
@@ -679,6 +729,7 @@
     "desc_hold": desc_hold_case,
     "loop": loop_case,
     "writeback": writeback_case,
+    "v21_fifo": fifo_case,
 }
 
 
