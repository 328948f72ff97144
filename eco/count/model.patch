--- a/model/str_model.py
+++ b/model/str_model.py
@@ -10,7 +10,16 @@
 A report whose overrun flag is certain keeps only word 0 [31:10], with the
 flag set. Its peak, error and energy, and the slot's timing state after that
 loop update, are unknown, so the slot's later outcomes raise TimingError
-unless a stop certainly discards its next symbol.
+unless a stop certainly discards its next symbol. Until that update the lane
+holds the slot's next symbol back. Symbols that the model has already served
+after the flagged one are therefore withdrawn, and samples that certainly
+come before the update only add to the slot's count.
+
+The lane counts a slot's samples past its symbol start up to 8,191. A sample
+that finds the count there marks it lost, and every later report of the
+packet carries the overrun flag. The model follows a lost count only after
+an overrun, up to a stop that reaches the slot before the update. That stop
+pads the next symbol.
 
 Whether a refused start is queued or dropped depends on when the merge pops
 the event queue, which the model cannot know in general. It knows it in two
@@ -51,6 +60,7 @@
 RATE_MAX = 0x2FFFFF
 OFFSET_MIN = 4
 OVERRUN_AHEAD = 2556
+AHEAD_MAX = 8191
 KP_RESET = 1
 KI_RESET = 13
 
@@ -279,6 +289,10 @@
         self.end_upper = end_upper
         self.report = None
         self.loop = None
+        self.symbol = None
+        self.order = None
+        self.engine_before = None
+        self.request_upper = None
 
 
 class Slot:
@@ -318,6 +332,8 @@
         self.last_end_upper = -math.inf
         self.history = []
         self.unknown = False
+        self.lost = False
+        self.pending = []
 
     def last_needed(self):
         return ((self.frac + HALF_SAMPLE + (self.points - 1) * self.rate) >> FRAC_BITS) + 2
@@ -337,6 +353,13 @@
                     raise TimingError(f"slot {self.number} overrun flag depends on timing at cycle {cycle}")
                 self.overrun(service)
 
+        # The lane's count runs from the start of the oldest symbol whose update may be pending
+        self.pending = [service for service in self.pending if service.end_upper >= cycle]
+        if self.pending and not self.lost and self.written + 1 - self.pending[0].ring_start > AHEAD_MAX:
+            if not (self.unknown and self.pending[0] is self.last_service and self.before_update(cycle)):
+                raise TimingError(f"slot {self.number} may lose its sample count at cycle {cycle}")
+            self.lost = True
+
         self.ring_i[self.writer] = i
         self.ring_q[self.writer] = q
         self.writer = (self.writer + 1) % RING_SAMPLES
@@ -344,15 +367,19 @@
         self.ahead += 1
 
         if self.unknown:
-            if self.written > self.lowest_last:
+            if self.written > self.lowest_last and not self.before_update(cycle):
                 raise TimingError(f"slot {self.number} may complete a symbol from an unknown state at cycle {cycle}")
             return
         while self.complete():
             self.serve(cycle)
 
+    def before_update(self, cycle):
+        """A beat sent at cycle certainly reaches the slot before the update of its last service."""
+        return cycle + PORT_CYCLES <= self.last_service.end_lower
+
     def overrun(self, service):
         if service is not self.last_service:
-            raise TimingError(f"slot {self.number} served a symbol from the state that an overrun leaves unknown")
+            self.withdraw(service)
         self.top.reports[service.report] = overrun_report(self.top.reports[service.report])
 
         # Lowest on-time and last sample of the next symbol, as absolute sample counts. Both grow
@@ -366,6 +393,29 @@
         self.lowest_on_time = (position + span) >> FRAC_BITS
         self.lowest_last = ((position + HALF_SAMPLE + span) >> FRAC_BITS) + 2
 
+    def withdraw(self, service):
+        """Take back the symbols served after the flagged one, as the lane raises them only after its update."""
+        later = self.services
+        first = later[0]
+        lane = self.lane
+        if lane.latest[1 - self.number % 2] > first.order:
+            raise TimingError(f"slot {self.number} withdraws symbols that a service of the other slot follows")
+
+        for withdrawn in later:
+            self.top.reports[withdrawn.report] = None
+            self.top.pending_updates.remove(withdrawn.end_upper)
+        self.symbol, self.start, self.frac, self.rate, ring_start = self.history[-len(later)]
+        self.ahead = self.written - ring_start
+        del self.history[-len(later):]
+        self.pending = [kept for kept in self.pending if kept not in later]
+        self.services = []
+
+        lane.engine_lower, lane.engine_upper = first.engine_before
+        lane.latest[self.number % 2] = service.order
+        self.last_service = service
+        self.last_end_lower = service.end_lower
+        self.last_end_upper = service.end_upper
+
     def serve(self, cycle):
         top = self.top
         self.history.append((self.symbol, self.start, self.frac, self.rate, self.written - self.ahead))
@@ -391,9 +441,13 @@
         self.symbol = (self.symbol + 1) % 1024
 
     def stop(self, cycle):
-        if self.unknown:
+        service = self.last_service
+        if self.unknown and self.lost and service.request_upper < cycle and self.before_update(cycle):
+            self.pad_lost()
+        elif self.unknown:
             if self.written > self.lowest_on_time:
                 raise TimingError(f"slot {self.number} stopped in an unknown state that may pad its symbol")
+            self.judge_ahead(cycle)
             self.outcomes.append(("discarded", self.symbol))
         elif self.ahead > self.last_on_time():
             # The lane judges the stop on the state it holds, so the update
@@ -405,11 +459,29 @@
                 self.write(0, 0, cycle)
             self.outcomes.append(("padded", symbol))
         else:
+            self.judge_ahead(cycle)
             self.outcomes.append(("discarded", self.symbol))
         self.active = False
         self.idle_lower = max(cycle + 1, self.last_end_lower)
         self.idle_upper = max(cycle, self.last_end_upper) + BUSY_CLEAR_CYCLES
 
+    def judge_ahead(self, cycle):
+        # The lane judges a stop on the symbol after the last one it has asked for, and a symbol
+        # that is complete there is served as the last one. So the model may be at most one
+        # served symbol ahead of the lane's last request.
+        self.pending = [service for service in self.pending if service.end_upper >= cycle]
+        if len(self.pending) > 1 and cycle <= self.pending[-2].request_upper:
+            raise TimingError(f"slot {self.number} stopped while the lane may be symbols behind")
+
+    def pad_lost(self):
+        # The stop is judged after the pending update, which leaves ahead at 8191 less the step,
+        # 3 x 1024 + 1 at most. That is above the highest on-time index the rate range allows,
+        # 3 x 1023, so the next symbol is served as the last one, and the lost count flags it.
+        self.lane.schedule(self, self.last_service.end_lower, self.last_service.end_upper + PORT_CYCLES)
+        self.top.emit(overrun_report(symbol_report(self.number, self.sf_code, self.symbol, 0, 0, 0)))
+        self.last_service.report = len(self.top.reports) - 1
+        self.outcomes.append(("padded", self.symbol))
+
     def busy(self, cycle):
         if self.active or cycle < self.idle_lower:
             return True
@@ -425,19 +497,31 @@
         self.slots = [Slot(top, self, 2 * number), Slot(top, self, 2 * number + 1)]
         self.engine_lower = -math.inf
         self.engine_upper = -math.inf
+        self.scheduled = 0
+        self.latest = [-1, -1]
 
-    def schedule(self, slot, cycle):
+    def schedule(self, slot, cycle, latest=None):
+        """Schedule a service whose request comes from cycle up to latest, or PORT_CYCLES after cycle."""
+        latest = cycle + PORT_CYCLES if latest is None else latest
+        engine_before = (self.engine_lower, self.engine_upper)
         start_lower = max(cycle, self.engine_lower)
-        start_upper = max(cycle + PORT_CYCLES, self.engine_upper)
+        start_upper = max(latest, self.engine_upper)
         longest = max(service_upper(other.sf) for other in self.slots if other.sf is not None)
-        if start_upper > cycle + PORT_CYCLES + 2 * longest:
+        if start_upper > latest + 2 * longest:
             raise TimingError(f"lane {self.number} may not keep up with its slots at cycle {cycle}")
         self.engine_lower = start_lower + service_lower(slot.sf)
         self.engine_upper = start_upper + service_upper(slot.sf)
         service = Service(slot.number, slot.written - slot.ahead, start_lower, start_upper,
                           start_lower + late_pass_lower(slot.sf), start_upper + late_pass_upper(slot.sf),
                           self.engine_lower, self.engine_upper)
+        service.symbol = slot.symbol
+        service.order = self.scheduled
+        service.engine_before = engine_before
+        service.request_upper = max(latest, slot.last_end_upper + PORT_CYCLES)
+        self.scheduled += 1
+        self.latest[slot.number % 2] = service.order
         slot.services.append(service)
+        slot.pending.append(service)
         slot.last_service = service
         slot.last_end_lower = service.end_lower
         slot.last_end_upper = service.end_upper
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -269,9 +269,12 @@
 
         self.close(current)
 
-        # Later samples can set a report's overrun flag, so the reports are collected at the end
+        # Later samples can set a report's overrun flag or withdraw it, so the reports are collected at the end
         for segment in self.segments:
-            segment.reports = [self.top.reports[position] for position in segment.positions]
+            kept = [(self.top.reports[position], mark) for position, mark in zip(segment.positions, segment.marks)
+                    if self.top.reports[position] is not None]
+            segment.reports = [report for report, _ in kept]
+            segment.marks = [mark for _, mark in kept]
 
         for trigger in self.triggers:
             if trigger[0] is not None:
@@ -741,8 +744,19 @@
     return run
 
 
+# Samples past a symbol start that the lane can count
+COUNT_SPAN = model.AHEAD_MAX + 1
+
+
+def last_word_samples(packet):
+    """Samples from ring index 0 up to the end of the ring word that holds the last tap of symbol 0."""
+    frac = packet.fraction << 4
+    last = ((frac + model.HALF_SAMPLE + (packet.points - 1) * packet.rate) >> model.FRAC_BITS) + 2
+    return 5 * ((packet.offset + last) // 5 + 1)
+
+
 def overrun_service():
-    run = Run("overrun_service", 23, "Samples that overwrite the ring while the slot's own symbol is served.")
+    run = Run("overrun_service", 23, "Ring overwritten under a waiting or served symbol, and lost sample counts.")
 
     # Stop once the symbol's overrun flag is certain and its service has taken this many more samples,
     # early enough that the next symbol is certainly discarded.
@@ -764,6 +778,42 @@
     stream = run.channel(9, 1, 400100)
     packet = stream.packet(3, 10, 2, 10, delta=0.0, rate=0x200000)
     stop_when_flagged(packet, 3600)
+
+    # Drawn from a second generator, so that the earlier segments stay as they were
+    shared = run.rng
+    run.rng = np.random.default_rng(123)
+
+    # Slot 4 waits behind slot 5's SF10 service while its channel sends in every cycle
+    run.segment("count_loss", 410000)
+    stream = run.channel(13, 1, 410100)
+    served = stream.packet(5, 10, 1, 0, offset=8.25, timing_error=0.0, delta=0.0, rate=0x200000)
+    stream.end = stream.time(last_word_samples(served))
+    served.stop = "discarded"
+    following = run.channel(14, 1, stream.end + 10, stream.end + 9010)
+    waiting = following.packet(4, 7, 36, 0, offset=20.25, timing_error=0.0, delta=0.0, rate=0x200000)
+    waiting.stop = "padded"
+    run.config(following.end + 10, [model.stop_beat(4), model.stop_beat(5)])
+
+    # Slot 7 loses its count while its own SF10 symbol is served. The stop waits another ring's
+    # worth of samples, so that a count which wrapped instead would still be negative after the update.
+    run.segment("count_in_service", 450000)
+    stream = run.channel(15, 1, 450100, 462100)
+    packet = stream.packet(7, 10, 6, 0, offset=12.25, timing_error=0.0, delta=0.0, rate=0x200000)
+    packet.stop = "padded"
+
+    def ready(top, cycle):
+        slot = top.slots[7]
+        if not (slot.active and slot.lost):
+            return False
+        return slot.written - slot.last_service.ring_start >= COUNT_SPAN + model.RING_SAMPLES
+    run.trigger(ready, [model.stop_beat(7)], run.ender(packet), "stop of slot 7")
+
+    # New packets on both slots, which must report exactly
+    run.segment("count_restart", 520000)
+    for slot, channel, begin in ((4, 16, 520100), (7, 17, 520150)):
+        packet = run.channel(channel, 20, begin).packet(slot, 7, 4, 10)
+        run.stop_when_padded(packet)
+    run.rng = shared
     return run
 
 
@@ -949,9 +999,35 @@
 samples. The model writes them as 0. Every other report, and the overrun
 flag of every report, is compared exactly.
 
+The lane counts at most 8,191 samples past a symbol start. In count_loss,
+slot 5 gets an SF10 symbol on channel 13, one sample per cycle up to the
+ring word that holds its last tap (2,060 samples), and nothing after that.
+Slot 4 then gets 9,000 SF7 samples on channel 14 in consecutive cycles
+while its symbol 0 waits behind the service of slot 5. Its symbol starts at
+ring index 20, so sample 8,212 finds the count at 8,191 and the count is
+lost, thousands of cycles before the grant. Both slots are stopped 10
+cycles after the last sample, before the update of slot 4's symbol 0. Slot
+5 reports its symbol exactly and discards the next one. Slot 4 reports
+symbol 0 with the flag, and the update leaves its count far above any
+on-time index, so symbol 1 is served as the last one and flagged as well.
+
+In count_in_service, slot 7 gets SF10 samples on channel 15 in every cycle
+through the service of its own symbol 0, which is flagged as in
+every_cycle. Sample 8,204 loses the count (the symbol starts at ring index
+12), and the stop follows 2,560 samples later, still before the update. A
+count that wrapped past 8,191 instead of stopping would still be negative
+after that update and the next symbol would be discarded. With the lost
+count, symbol 1 is served as the last one and flagged.
+
+In count_restart, slots 4 and 7 start new SF7 packets with one sample
+every 20 cycles. The start clears the lost count, so these reports are
+compared exactly and none may carry the flag.
+
 The testbench sends ``every_cycle`` right after the last beat of
 ``real_rate``, while lane 0 may still serve slot 0. The two segments use
-lanes 0 and 1, so they do not meet before the report merge.
+lanes 0 and 1, so they do not meet before the report merge. The later
+segments use lanes 2 and 3, and each of them is sent once the reports of
+the one before have drained.
 """,
     "reset_cross": """
 The run first plays ``reset_start/main`` as ``reset_start`` does. The
