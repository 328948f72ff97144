--- a/model/str_model.py
+++ b/model/str_model.py
@@ -3,9 +3,14 @@
 The model follows the beat stream rather than cycle timing. A slot's symbol
 is served at the beat that completes it. Where an outcome would depend on
 when the lane actually serves a symbol (a start to a slot that may be busy,
-a gains change under a pending service, a ring word that may be overwritten
-before it is read), the model raises TimingError, using generous bounds on
-the service time, so the case generator can steer clear of it.
+a gains change under a pending service, an overrun flag), the model raises
+TimingError, using generous bounds on the service time, so the case
+generator can steer clear of it.
+
+A report whose overrun flag is certain keeps only word 0 [31:10], with the
+flag set. Its peak, error and energy, and the slot's timing state after that
+loop update, are unknown, so the slot's later outcomes raise TimingError
+unless a stop certainly discards its next symbol.
 
 Whether a refused start is queued or dropped depends on when the merge pops
 the event queue, which the model cannot know in general. It knows it in two
@@ -103,6 +108,12 @@
     return 3 * sf * (1 << sf) // 2
 
 
+def late_pass_lower(sf):
+    """The on-time and early passes each load N points, one a cycle, before their butterflies."""
+    points = 1 << sf
+    return 2 * (points + sf * points // 2)
+
+
 # Arithmetic
 
 def sign_extend(value, bits):
@@ -212,6 +223,10 @@
     return (1 << 30) | (slot << 27) | (reason << 25) | (channel << 20) | (sf_code << 18) | (drops << 14)
 
 
+def overrun_report(report):
+    return (report & 0xFFFFFC00) | (1 << 24)
+
+
 def decode_report(report):
     word0 = report & 0xFFFFFFFF
     word1 = report >> 32
@@ -253,14 +268,17 @@
 # Lane
 
 class Service:
-    def __init__(self, slot, ring_start, start_lower, start_upper, late_upper, end_lower, end_upper):
+    def __init__(self, slot, ring_start, start_lower, start_upper, late_lower, late_upper, end_lower, end_upper):
         self.slot = slot
         self.ring_start = ring_start
         self.start_lower = start_lower
         self.start_upper = start_upper
+        self.late_lower = late_lower
         self.late_upper = late_upper
         self.end_lower = end_lower
         self.end_upper = end_upper
+        self.report = None
+        self.loop = None
 
 
 class Slot:
@@ -299,6 +317,7 @@
         self.last_end_lower = -math.inf
         self.last_end_upper = -math.inf
         self.history = []
+        self.unknown = False
 
     def last_needed(self):
         return ((self.frac + HALF_SAMPLE + (self.points - 1) * self.rate) >> FRAC_BITS) + 2
@@ -310,20 +329,43 @@
         return self.ahead > self.last_needed()
 
     def write(self, i, q, cycle):
-        # The ring start of every pending service must stay readable until
-        # its late pass has begun.
+        # The lane flags a service if ahead passes OVERRUN_AHEAD before its late pass is launched.
         while self.services and self.services[0].ring_start + OVERRUN_AHEAD <= self.written:
             service = self.services.pop(0)
             if cycle <= service.late_upper:
-                raise TimingError(f"slot {self.number} symbol ring may be overwritten at cycle {cycle}")
+                if cycle + PORT_CYCLES > service.late_lower:
+                    raise TimingError(f"slot {self.number} overrun flag depends on timing at cycle {cycle}")
+                self.overrun(service)
+
         self.ring_i[self.writer] = i
         self.ring_q[self.writer] = q
         self.writer = (self.writer + 1) % RING_SAMPLES
         self.written += 1
         self.ahead += 1
+
+        if self.unknown:
+            if self.written > self.lowest_last:
+                raise TimingError(f"slot {self.number} may complete a symbol from an unknown state at cycle {cycle}")
+            return
         while self.complete():
             self.serve(cycle)
 
+    def overrun(self, service):
+        if service is not self.last_service:
+            raise TimingError(f"slot {self.number} served a symbol from the state that an overrun leaves unknown")
+        self.top.reports[service.report] = overrun_report(self.top.reports[service.report])
+
+        # Lowest on-time and last sample of the next symbol, as absolute sample counts. Both grow
+        # with the error, so the error of -1024 gives them.
+        frac, rate, kp, ki = service.loop
+        error = -1024
+        new_rate = min(max(rate + ((error << 10) >> ki), RATE_MIN), RATE_MAX)
+        position = (service.ring_start << FRAC_BITS) + frac + (rate << self.sf) + ((error << 10) >> kp)
+        span = (self.points - 1) * new_rate
+        self.unknown = True
+        self.lowest_on_time = (position + span) >> FRAC_BITS
+        self.lowest_last = ((position + HALF_SAMPLE + span) >> FRAC_BITS) + 2
+
     def serve(self, cycle):
         top = self.top
         self.history.append((self.symbol, self.start, self.frac, self.rate, self.written - self.ahead))
@@ -336,6 +378,8 @@
         error = discriminator(int(early[peak]), int(late[peak]))
 
         top.emit(symbol_report(self.number, self.sf_code, self.symbol, peak, error, int(on_time[peak]), top.width))
+        self.last_service.report = len(top.reports) - 1
+        self.last_service.loop = (self.frac, self.rate, top.kp, top.ki)
 
         rate = min(max(self.rate + ((error << 10) >> top.ki), RATE_MIN), RATE_MAX)
         advance = self.frac + (self.rate << self.sf) + ((error << 10) >> top.kp)
@@ -347,7 +391,11 @@
         self.symbol = (self.symbol + 1) % 1024
 
     def stop(self, cycle):
-        if self.ahead > self.last_on_time():
+        if self.unknown:
+            if self.written > self.lowest_on_time:
+                raise TimingError(f"slot {self.number} stopped in an unknown state that may pad its symbol")
+            self.outcomes.append(("discarded", self.symbol))
+        elif self.ahead > self.last_on_time():
             # The lane judges the stop on the state it holds, so the update
             # of the previous symbol must be certain to have happened.
             if cycle <= self.last_end_upper:
@@ -387,7 +435,8 @@
         self.engine_lower = start_lower + service_lower(slot.sf)
         self.engine_upper = start_upper + service_upper(slot.sf)
         service = Service(slot.number, slot.written - slot.ahead, start_lower, start_upper,
-                          start_upper + late_pass_upper(slot.sf), self.engine_lower, self.engine_upper)
+                          start_lower + late_pass_lower(slot.sf), start_upper + late_pass_upper(slot.sf),
+                          self.engine_lower, self.engine_upper)
         slot.services.append(service)
         slot.last_service = service
         slot.last_end_lower = service.end_lower
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -142,6 +142,7 @@
         self.cut = cut
         self.beats = []
         self.reports = []
+        self.positions = []
         self.marks = []
         self.first_cycle = None
         self.last_cycle = None
@@ -256,7 +257,7 @@
             if feed and current.feed:
                 before = len(self.top.reports)
                 self.top.beat(data, cycle)
-                current.reports.extend(self.top.reports[before:])
+                current.positions.extend(range(before, len(self.top.reports)))
                 current.marks.extend([(len(current.beats), cycle)] * (len(self.top.reports) - before))
                 for trigger in self.triggers:
                     condition, beats, then, _ = trigger
@@ -268,6 +269,10 @@
 
         self.close(current)
 
+        # Later samples can set a report's overrun flag, so the reports are collected at the end
+        for segment in self.segments:
+            segment.reports = [self.top.reports[position] for position in segment.positions]
+
         for trigger in self.triggers:
             if trigger[0] is not None:
                 raise RuntimeError(f"{self.name}: {trigger[3]} never fired")
@@ -293,7 +298,7 @@
             return
         before = len(self.top.reports)
         self.top.events.release()
-        segment.reports.extend(self.top.reports[before:])
+        segment.positions.extend(range(before, len(self.top.reports)))
         segment.marks.extend([(len(segment.beats), segment.last_cycle)] * (len(self.top.reports) - before))
 
     def write(self, folder):
@@ -736,8 +741,34 @@
     return run
 
 
+def overrun_service():
+    run = Run("overrun_service", 23, "Samples that overwrite the ring while the slot's own symbol is served.")
+
+    # Stop once the symbol's overrun flag is certain and its service has taken this many more samples,
+    # early enough that the next symbol is certainly discarded.
+    def stop_when_flagged(packet, ahead):
+        def ready(top, cycle):
+            slot = top.slots[packet.slot]
+            return slot.active and slot.unknown and slot.written - slot.last_service.ring_start >= ahead
+        packet.stop = "discarded"
+        run.trigger(ready, [model.stop_beat(packet.slot)], run.ender(packet), f"stop of slot {packet.slot}")
+
+    run.segment("real_rate", 0)
+    set_gains(run, 10)
+    rate = 0x279000
+    stream = run.channel(3, 115.2, 100)
+    packet = stream.packet(0, 10, 2, 10, delta=rate / (1 << 21) - 1.0, rate=rate)
+    stop_when_flagged(packet, 2700)
+
+    run.segment("every_cycle", 400000)
+    stream = run.channel(9, 1, 400100)
+    packet = stream.packet(3, 10, 2, 10, delta=0.0, rate=0x200000)
+    stop_when_flagged(packet, 3600)
+    return run
+
+
 RUNS = [workload, loop_latency, stop_start, mode_change, reset_dsp, reset_sys, reset_change,
-        backpressure, config, busy_race, reset_start, reset_cross]
+        backpressure, config, busy_race, reset_start, reset_cross, overrun_service]
 
 
 # README text
@@ -758,7 +789,7 @@
 should therefore queue the expected reports of every segment it has sent
 before comparing. Reports are sorted into one queue per slot and one for
 event reports, as the test plan says. Outside backpressure the drop count
-of symbol reports is 0, and the overrun flag is 0 everywhere.
+of symbol reports is 0, and the overrun flag is 0 outside overrun_service.
 
 A segment whose Sent column says that ``rpt_ready`` is held low starts
 with the report path empty, and its reports are drained after its last
@@ -780,14 +811,15 @@
 which are also the reset values. Segments that follow a reset keep the
 reset gains.
 
-Samples go out faster than real time, one per channel every 20 to 40
-cycles. The generator checks every symbol against a lane that takes up to
-1.3 times 3 x (N + 40 + SF x (N/2 + 12)) cycles per service, plus 32
-cycles from the port to the ring, with N = 2^SF. Within that bound no ring
-sample is overwritten before it is read, and every start and stop has one
-outcome. A slower lane needs wider spacing. The first beat of a segment
-that follows a reset or a mode change comes at least 100 cycles after the
-segment starts, unless a note says otherwise.
+Outside overrun_service, samples go out faster than real time, one per
+channel every 20 to 40 cycles. The generator checks every symbol against a
+lane that takes up to 1.3 times 3 x (N + 40 + SF x (N/2 + 12)) cycles per
+service, plus 32 cycles from the port to the ring, with N = 2^SF. Within
+that bound every overrun flag, start and stop has one outcome, and outside
+overrun_service no ring sample is overwritten before it is read. A slower
+lane needs wider spacing. The first beat of a segment that follows a reset
+or a mode change comes at least 100 cycles after the segment starts, unless
+a note says otherwise.
 
 A segment that ends in a reset stops in mid-traffic. Its expected reports
 are the full list, and for each slot the reports that arrive must be a
@@ -903,6 +935,24 @@
 ``main`` in the first ``clk_dsp`` cycle after release and reads from the
 first ``clk_sys`` cycle. Every slot must then report exactly as the model.
 """,
+    "overrun_service": """
+``rpt_ready`` is held high. Slot 0 gets one sample every 115.2 cycles on
+average, the real rate, and slot 3 one every cycle. The SF10 symbol 0 of
+each slot is still being served when later samples overwrite the ring words
+that its early and late passes read, so both reports carry the overrun
+flag. Each slot is stopped once its flag is certain, which discards the
+next symbol.
+
+An expected report with the overrun flag set is compared in word 0 bits
+[31:10] only (kind, slot, SF code, overrun flag, drop count and symbol
+number), because its peak bin, ``e`` and ``E_peak`` come from overwritten
+samples. The model writes them as 0. Every other report, and the overrun
+flag of every report, is compared exactly.
+
+The testbench sends ``every_cycle`` right after the last beat of
+``real_rate``, while lane 0 may still serve slot 0. The two segments use
+lanes 0 and 1, so they do not meet before the report merge.
+""",
     "reset_cross": """
 The run first plays ``reset_start/main`` as ``reset_start`` does. The
 reset sweeps of the test plan follow, and ``after`` is sent once the last
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -284,6 +284,45 @@
     assert [model.decode_report(report)["slot"] for report in top.reports] == [0]
 
 
+def feed_slow_symbol(pace, samples=2600):
+    """An SF10 symbol at rate 2.47 on slot 0, whose ring start is overwritten 24 samples after it completes."""
+    top = model.StrTop()
+    for cycle, data in enumerate(model.start_beats(0, 1, 3, 10, 0, 0x279000)):
+        top.beat(data, cycle)
+    for count in range(samples):
+        top.beat(model.sample_beat(1, 3, -2), 10 + pace * count)
+    return top
+
+
+def test_overrun_flag_follows_service_timing():
+    flagged = feed_slow_symbol(115)
+    fields = model.decode_report(flagged.reports[0])
+    assert (fields["overrun"], fields["number"], fields["peak"], fields["error"], fields["energy"]) == (1, 0, 0, 0, 0)
+    assert flagged.reports[0] >> 32 == 0
+    flagged.beat(model.stop_beat(0), 10 + 115 * 2600)
+    assert flagged.slots[0].outcomes == [("discarded", 1)]
+
+    clear = feed_slow_symbol(1000)
+    assert model.decode_report(clear.reports[0])["overrun"] == 0
+    assert not clear.slots[0].unknown
+
+    try:
+        feed_slow_symbol(600)
+    except model.TimingError:
+        pass
+    else:
+        raise AssertionError("a ring start overwritten near the late launch has no fixed flag")
+
+
+def test_overrun_leaves_the_next_symbol_unknown():
+    try:
+        feed_slow_symbol(20, 5200)
+    except model.TimingError:
+        pass
+    else:
+        raise AssertionError("the symbol after an overrun was judged on an unknown state")
+
+
 # End to end
 
 def test_clean_chirps_give_their_symbols():
