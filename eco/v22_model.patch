--- a/model/bhs_model.py
+++ b/model/bhs_model.py
@@ -24,6 +24,8 @@
 PASS_WRITE_DELAY = 106
 PASS_FREE_DELAY = 107
 FETCH_CYCLES = 8
+# a plan commit refused by fetch reads in this many cycles in a row takes the port in the next
+PLAN_REFUSALS = 4
 # an entry 0 fetched when its tick acts must not open before this count
 TICK_FETCH_OPENING = 8
 TICK_ACT_DELAY = 2
@@ -318,6 +320,7 @@
     shadow: dict = None
     tick_fetched: bool = False
     test_from: int = 0
+    late: bool = False
 
 
 @dataclasses.dataclass
@@ -438,6 +441,8 @@
         self.commit_queue = []
         self.beam_port_busy = False
         self.plan_port_busy = [False, False]
+        self.plan_refusals = 0
+        self.late_bank = -1
         self.cycle = -1
 
     # software side
@@ -710,8 +715,12 @@
             return None
         self._next_fetch(cycle)
         for fetch in self.held:
-            if cycle == fetch.first:
+            if cycle == fetch.first and not fetch.late:
                 self._read_plan(fetch, cycle)
+                # behind a commit that takes the port, the read and all after it come one cycle later
+                if fetch.bank == self.late_bank:
+                    fetch.first += 1
+                    fetch.late = True
             if fetch.read_cycle < 0 and cycle == fetch.first + 3:
                 fetch.read_cycle = cycle + 1 if cycle in self.pass_events else cycle
             if fetch.read_cycle == cycle:
@@ -997,9 +1006,17 @@
                 else:
                     self._pass_write(retention, cycle)
 
+            forced = None
+            if self.plan_refusals == PLAN_REFUSALS:
+                forced = self.commit_queue.pop(0)
+                self.plan_refusals = 0
+                self.late_bank = forced[1]
+                self._perform(forced)
+
             dwell = self._predictor(cycle)
+            self.late_bank = -1
 
-            if self.commit_queue:
+            if self.commit_queue and forced is None:
                 request = self.commit_queue[0]
                 if request[0] == "plan":
                     busy = self.plan_port_busy[request[1]]
@@ -1007,7 +1024,10 @@
                     busy = self.beam_port_busy
                 if not busy:
                     self.commit_queue.pop(0)
+                    self.plan_refusals = 0
                     self._perform(request)
+                elif request[0] == "plan":
+                    self.plan_refusals += 1
 
             if dwell is not None:
                 if cycle >= cycles:
