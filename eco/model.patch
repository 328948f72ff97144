diff -ru -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -132,12 +132,14 @@
 
 
 class Segment:
-    def __init__(self, name, begin, action, feed, note):
+    def __init__(self, name, begin, action, feed, note, held=False, cut=False):
         self.name = name
         self.begin = begin
         self.action = action
         self.feed = feed
         self.note = note
+        self.held = held
+        self.cut = cut
         self.beats = []
         self.reports = []
         self.marks = []
@@ -174,8 +176,9 @@
         for position, data in enumerate(beats):
             self.push(time + 0.01 * position, data, feed)
 
-    def segment(self, name, begin, action=None, feed=True, note="", settle=None):
-        segment = Segment(name, begin, action, feed, note)
+    def segment(self, name, begin, action=None, feed=True, note="", settle=None, held=False, cut=False):
+        """A held segment is played with rpt_ready low and drained afterwards, unless a reset cuts it."""
+        segment = Segment(name, begin, action, feed, note, held, cut)
         segment.settle = action is not None and action is not mode_requested if settle is None else settle
         self.segments.append(segment)
 
@@ -233,6 +236,7 @@
                     self.push(channel.time(index + 1), channel.beats[index + 1], channel=(channel, index + 1))
 
             while upcoming is not None and time >= upcoming.begin:
+                self.close(current)
                 current = upcoming
                 upcoming = next(segments, None)
                 self.open(current)
@@ -262,6 +266,8 @@
                         if then is not None:
                             then(time)
 
+        self.close(current)
+
         for trigger in self.triggers:
             if trigger[0] is not None:
                 raise RuntimeError(f"{self.name}: {trigger[3]} never fired")
@@ -276,6 +282,19 @@
         segment.first_cycle = int(math.ceil(segment.begin))
         if segment.action is not None:
             segment.action(self.top)
+        if segment.held:
+            self.top.events.hold()
+
+    def close(self, segment):
+        if not segment.held:
+            return
+        if segment.cut:
+            self.top.events.clear()
+            return
+        before = len(self.top.reports)
+        self.top.events.release()
+        segment.reports.extend(self.top.reports[before:])
+        segment.marks.extend([(len(segment.beats), segment.last_cycle)] * (len(self.top.reports) - before))
 
     def write(self, folder):
         folder.mkdir(parents=True, exist_ok=True)
@@ -315,6 +334,33 @@
     top.pause()
 
 
+# Refused starts
+
+def start_packets(plan):
+    """Start packets back to back, one per (slot, channel, SF code)."""
+    beats = []
+    for slot, channel, sf_code in plan:
+        beats += model.start_beats(slot, channel, sf_code, 10, 0, 0x200000)
+    return beats
+
+
+def fill_plan(slots, count):
+    """Refusals that fill the report path, with every channel and SF code in turn."""
+    return [(slots[index % len(slots)], index % 32, (index // 32) % 4) for index in range(count)]
+
+
+# Held bursts in a row, one for each entry of the event queue's ring
+RING_BURSTS = model.EVENT_QUEUE_DEPTH
+
+
+def held_burst(run, time, busy, refused, stops=True):
+    """Starts for idle slots, then refusals, all back to back, and the stops last."""
+    beats = start_packets(busy) + start_packets(refused)
+    if stops:
+        beats += [model.stop_beat(slot) for slot, _, _ in busy]
+    run.config(time, beats)
+
+
 def workload():
     run = Run("workload", 11, "Eight packets of SF7 to SF10 in all slots, sustained to the end of the run.")
     run.segment("main", 0)
@@ -395,6 +441,33 @@
 
     again = run.channel(16, 20, 150000).packet(7, 8, 4, 10)
     run.stop_when_padded(again)
+
+    # Eleven refusals against a full report path, and no refusal after them
+    run.segment("queue_full", 200000, held=True, note="rpt_ready held low, then drained")
+    queued = [(0, 1, 1), (7, 2, 2), (0, 3, 3), (7, 30, 0), (0, 29, 1), (7, 28, 2), (0, 0, 0), (7, 31, 3)]
+    dropped = [(0, 5, 2), (7, 6, 1), (0, 7, 0)]
+    held_burst(run, 200100, [(0, 9, 0), (7, 10, 3)], fill_plan((0, 7), model.HELD_REPORTS) + queued + dropped)
+    run.notes.append(f"In queue_full, slots 0 and 7 are started and then refused {model.HELD_REPORTS + 11} times. "
+                     f"The first {model.HELD_REPORTS} reports fill the FIFO and its output register, the next "
+                     "eight wait in the event queue, and the last three refusals are dropped, so the eighth "
+                     "queued report (slot 7, channel 31, SF code 3) carries a count of 3. No refusal "
+                     "follows them.")
+
+    # Held bursts back to back, each one moving the newest queued entry one place around the ring
+    for number in range(1, RING_BURSTS + 1):
+        slot = number % 8
+        begin = 200000 + 10000 * number
+        run.segment(f"ring_{number}", begin, held=True, note="rpt_ready held low, then drained")
+        refused = fill_plan((slot,), model.HELD_REPORTS + 7) + [(slot, 31 - number, number % 4)]
+        refused += fill_plan((slot,), number)
+        held_burst(run, begin + 100, [(slot, number, 3 - number % 4)], refused)
+    run.notes.append(f"Segments ring_1 to ring_{RING_BURSTS} are held bursts for slots 1 to 7 and 0. In ring_N "
+                     f"the slot is refused {model.HELD_REPORTS + 8} + N times, so the eighth queued report "
+                     "(channel 31 - N, SF code N mod 4) counts N drops. Every burst passes "
+                     f"{model.HELD_REPORTS + 8} refusals through the event queue, one more than a multiple of "
+                     "eight, and nothing is refused between the bursts. The newest queued entry therefore moves "
+                     "one place around the ring from one burst to the next, and the eight bursts count their "
+                     "drops at each of its eight positions.")
     return run
 
 
@@ -499,6 +572,17 @@
     run.stop_when_padded(fifth)
     sixth = run.channel(11, 20, 170300).packet(7, 7, 8, 10)
     run.stop_when_padded(sixth)
+
+    # More than 15 refusals of reason 2 dropped behind a full report path
+    run.segment("busy", 250000, note="every slot idle")
+    run.config(250100, start_packets([(2, 12, 1), (5, 13, 2)]))
+    run.segment("refusing", 260000, mode_requested, held=True,
+                note="sys_narrow raised, rpt_ready held low, then drained")
+    refused = fill_plan(range(8), model.HELD_REPORTS + 7) + [(0, 0, 0)] + fill_plan((7, 6, 5, 4, 3, 2, 1), 20)
+    run.config(260100, start_packets(refused) + [model.stop_beat(2), model.stop_beat(5)])
+    run.notes.append(f"In refusing, {model.HELD_REPORTS + 28} starts to every slot are refused with reason 2 "
+                     "while slots 2 and 5 keep the change waiting. The eighth queued report (slot 0, channel 0, "
+                     "SF code 0) counts the 20 refusals after it, saturated at 15.")
     return run
 
 
@@ -524,6 +608,24 @@
     run.stop_when_padded(packet)
     packet = run.channel(1, 20, cut + 450).packet(0, 8, 5, 10)
     run.stop_when_padded(packet)
+
+    # rst_dsp_n in the middle of refusals that are being dropped, and refusals again from the first
+    # cycle that the sample side takes
+    run.segment("burst", 200000, held=True, cut=True, note="rpt_ready held low")
+    held_burst(run, 200100, [(1, 20, 0), (4, 21, 1)], fill_plan((1, 4), model.HELD_REPORTS + 8 + 6), stops=False)
+    run.segment("after_burst", 210000, reset, held=True, note="rst_dsp_n, then rpt_ready held low")
+    run.config(210000, model.start_beats(1, 17, 3, 10, 0, 0x200000), feed=False)
+    refused = fill_plan((1,), model.HELD_REPORTS + 7) + [(1, 31, 0), (1, 0, 3), (1, 16, 2)]
+    held_burst(run, 210000.5, [(1, 24, 2)], refused)
+    run.notes.append(f"In burst, slots 1 and 4 are started and refused {model.HELD_REPORTS + 14} times, so the "
+                     "last six refusals are counted in the newest queued report when rst_dsp_n falls right after "
+                     f"the last beat. The first {model.HELD_REPORTS} reports wait in the FIFO and are lost with "
+                     "the rest, so none may arrive.")
+    run.notes.append("The first three beats of after_burst, in the three clk_dsp cycles after release, are a "
+                     "start for slot 1 on channel 17 and are ignored. The start for slot 1 on channel 24 in "
+                     f"the next cycle is taken, and the {model.HELD_REPORTS + 10} refusals after it begin with "
+                     "the first that the sample side can make. The eighth queued report (channel 31, SF code 0) "
+                     "counts 2 drops, none from before the reset.")
     return run
 
 
@@ -543,6 +645,13 @@
     run.stop_when_padded(packet)
     packet = run.channel(6, 20, 100150).packet(7, 8, 5, 10)
     run.stop_when_padded(packet)
+
+    # rst_sys_n in the middle of refusals that are being dropped
+    run.segment("burst", 200000, held=True, cut=True, note="rpt_ready held low")
+    held_burst(run, 200100, [(3, 8, 1), (6, 9, 2)], fill_plan((6, 3), model.HELD_REPORTS + 8 + 4), stops=False)
+    run.notes.append(f"In burst, slots 3 and 6 are started and refused {model.HELD_REPORTS + 12} times, and "
+                     f"rst_sys_n falls right after the last beat. The first {model.HELD_REPORTS} reports wait in "
+                     "the FIFO and are lost with the rest, so none may arrive.")
     return run
 
 
@@ -649,7 +758,15 @@
 should therefore queue the expected reports of every segment it has sent
 before comparing. Reports are sorted into one queue per slot and one for
 event reports, as the test plan says. Outside backpressure the drop count
-is 0, and the overrun flag is 0 everywhere.
+of symbol reports is 0, and the overrun flag is 0 everywhere.
+
+A segment whose Sent column says that ``rpt_ready`` is held low starts
+with the report path empty, and its reports are drained after its last
+beat. Its refusals come back to back. The FIFO and its output register
+take the first 129 reports, the event queue holds the next eight, and every
+later refusal is counted in the newest queued report, up to 15. These
+counts are part of the expected reports. Elsewhere refusals are sparse and
+every event report has a count of 0.
 
 In the packet tables, Symbols is the length of the transmitted packet and
 Reports the number of symbol reports expected for it. A packet is stopped
@@ -702,6 +819,16 @@
 lowers ``sys_narrow`` while reports still drain, waits for
 ``sys_narrow_ack`` to fall, lowers ``sys_smp_narrow`` and sends
 ``wide_again``.
+
+After its own idle changes the testbench sends ``busy``, raises
+``sys_narrow`` and sends ``refusing``. Slots 2 and 5 hold the change back
+until their stops, which are the last two beats of ``refusing``.
+""",
+    "stop_start": """
+After ``queue_full`` has drained, the testbench sweeps refusals of its own
+against the merge's pop of a full event queue, as the test plan describes.
+It then sends ``ring_1`` to ``ring_8``, each with ``rpt_ready`` held low
+and drained before the next.
 """,
     "reset_dsp": """
 The testbench holds ``rpt_ready`` low for the last 20,000 cycles of
@@ -710,6 +837,11 @@
 first ``clk_sys`` cycle after release (``rpt_valid`` must be low then) and
 sends the first beat of ``after`` in the first ``clk_dsp`` cycle after
 release.
+
+After its own reset sweeps the testbench sends ``burst`` and asserts
+``rst_dsp_n`` for 250 ns right after its last beat. It sends the first
+beat of ``after_burst`` in the first ``clk_dsp`` cycle after release and
+holds ``rpt_ready`` low again from the next ``clk_sys`` cycle.
 """,
     "reset_sys": """
 The testbench changes to narrow mode with the block idle and sends
@@ -717,6 +849,11 @@
 comes back in wide mode with ``sys_narrow_ack`` low, so the testbench
 lowers ``sys_narrow`` and ``sys_smp_narrow`` and sends ``wide``. After
 that both resets are asserted together for 250 ns, and ``after`` follows.
+
+Once ``after`` has drained, the testbench sends ``burst`` and asserts
+``rst_sys_n`` alone for 250 ns right after its last beat. The refusals
+that follow the release are the testbench's own, since the input opens
+at a cycle that the interface only bounds.
 """,
     "reset_change": """
 After the last beat of ``before`` the testbench raises ``sys_narrow``.
@@ -842,7 +979,7 @@
         for note in run.notes:
             text += [paragraph(note), ""]
         if run.name in RUN_RULES:
-            text += [paragraph(RUN_RULES[run.name]), ""]
+            text += [paragraph(block) + "\n" for block in RUN_RULES[run.name].strip().split("\n\n")]
         if run.name == "loop_latency":
             text += [table(("Segment", "Report", "Slot", "Symbol", "Beat", "Cycle"), mark_rows(run)), ""]
     return "\n".join(text)
diff -ru -x __pycache__ a/model/str_model.py b/model/str_model.py
--- a/model/str_model.py
+++ b/model/str_model.py
@@ -6,6 +6,16 @@
 a gains change under a pending service, a ring word that may be overwritten
 before it is read), the model raises TimingError, using generous bounds on
 the service time, so the case generator can steer clear of it.
+
+Whether a refused start is queued or dropped depends on when the merge pops
+the event queue, which the model cannot know in general. It knows it in two
+cases, and the generator keeps to them. While reports flow, refusals are
+sparse, every one is queued and its report carries a count of 0. While the
+testbench holds rpt_ready low, the report path takes exactly 129 reports
+and then nothing leaves the queue, so the queue fills and each later refusal
+is counted in the newest entry. Anything in between is left to the
+testbench, which checks that each refusal is either reported or counted in
+the report of the last refusal queued before it.
 """
 
 import math
@@ -49,6 +59,15 @@
 REASON_BUSY = 1
 REASON_MODE = 2
 
+# Event queue and report path
+EVENT_QUEUE_DEPTH = 8
+DROP_COUNT_MAX = 15
+# With rpt_ready low the FIFO's 128 pairs fill, plus the pair already fetched into the output register
+HELD_REPORTS = 129
+# Outside a held stretch the merge serves the queue at least every fifth grant while the FIFO has
+# room. More than eight refusals within this many cycles are taken as a possible full queue.
+FREE_REFUSAL_WINDOW = 1000
+
 # Chirp and twiddle tables
 CHIRP_COS = np.array([math.floor(127 * math.cos(2 * math.pi * t / 512) + 0.5) for t in range(512)], dtype=np.int64)
 CHIRP_SIN = np.array([math.floor(127 * math.sin(2 * math.pi * t / 512) + 0.5) for t in range(512)], dtype=np.int64)
@@ -189,8 +208,8 @@
     return (word1 << 32) | word0
 
 
-def event_report(slot, reason):
-    return (1 << 30) | (slot << 27) | (reason << 25)
+def event_report(slot, reason, channel, sf_code, drops=0):
+    return (1 << 30) | (slot << 27) | (reason << 25) | (channel << 20) | (sf_code << 18) | (drops << 14)
 
 
 def decode_report(report):
@@ -198,7 +217,8 @@
     word1 = report >> 32
     fields = {"kind": word0 >> 30, "slot": (word0 >> 27) & 7}
     if fields["kind"] == 1:
-        fields["reason"] = (word0 >> 25) & 3
+        fields.update(reason=(word0 >> 25) & 3, channel=(word0 >> 20) & 31, sf_code=(word0 >> 18) & 3,
+                      drops=(word0 >> 14) & 15)
         return fields
     fields.update(sf_code=(word0 >> 25) & 3, overrun=(word0 >> 24) & 1, drops=(word0 >> 20) & 15,
                   number=(word0 >> 10) & 1023, peak=word0 & 1023,
@@ -375,6 +395,49 @@
         self.top.pending_updates.append(service.end_upper)
 
 
+# Event queue
+
+class EventQueue:
+    """Refused starts on their way to the report FIFO."""
+
+    def __init__(self, emit):
+        self.emit = emit
+        self.entries = []
+        self.room = None
+        self.recent = []
+
+    def hold(self):
+        """rpt_ready is held low from here, with the report path empty."""
+        self.room = HELD_REPORTS
+
+    def release(self):
+        """rpt_ready rises again: the queue drains in order, with its counts."""
+        for fields in self.entries:
+            self.emit(event_report(*fields))
+        self.entries = []
+        self.room = None
+
+    def clear(self):
+        self.entries = []
+        self.room = None
+        self.recent = []
+
+    def refuse(self, slot, reason, channel, sf_code, cycle):
+        if self.room is None:
+            self.recent = [earlier for earlier in self.recent if earlier > cycle - FREE_REFUSAL_WINDOW] + [cycle]
+            if len(self.recent) > EVENT_QUEUE_DEPTH:
+                raise TimingError(f"refusal at cycle {cycle} may find the event queue full")
+            self.emit(event_report(slot, reason, channel, sf_code))
+        elif self.room > 0:
+            self.room -= 1
+            self.emit(event_report(slot, reason, channel, sf_code))
+        elif len(self.entries) < EVENT_QUEUE_DEPTH:
+            self.entries.append([slot, reason, channel, sf_code, 0])
+        else:
+            newest = self.entries[-1]
+            newest[4] = min(newest[4] + 1, DROP_COUNT_MAX)
+
+
 # Top
 
 class StrTop:
@@ -391,8 +454,11 @@
         self.packet = None
         self.mode_request = False
         self.pending_updates = []
+        self.events = EventQueue(self.emit)
 
     def emit(self, report):
+        if report >> 30 == 0 and self.events.room is not None:
+            raise RuntimeError("a symbol report while rpt_ready is held would take room in the FIFO")
         self.reports.append(report)
 
     def pause(self):
@@ -447,14 +513,16 @@
     def execute(self, opcode, packet, cycle):
         slot = self.slots[(packet[0] >> 21) & 7]
         if opcode == OPCODE_START:
+            channel = (packet[0] >> 16) & 31
+            sf_code = (packet[0] >> 14) & 3
             if self.mode_request:
-                self.emit(event_report(slot.number, REASON_MODE))
+                self.events.refuse(slot.number, REASON_MODE, channel, sf_code, cycle)
             elif slot.busy(cycle):
-                self.emit(event_report(slot.number, REASON_BUSY))
+                self.events.refuse(slot.number, REASON_BUSY, channel, sf_code, cycle)
             else:
                 offset = max((packet[1] >> 16) & 0xFFF, OFFSET_MIN)
                 rate = min(max(packet[2] & 0x3FFFFF, RATE_MIN), RATE_MAX)
-                slot.begin((packet[0] >> 16) & 31, (packet[0] >> 14) & 3, offset, packet[1] & 0xFFFF, rate)
+                slot.begin(channel, sf_code, offset, packet[1] & 0xFFFF, rate)
         elif opcode == OPCODE_STOP:
             if slot.active:
                 slot.stop(cycle)
diff -ru -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -156,9 +156,10 @@
     assert (fields["kind"], fields["slot"], fields["sf_code"], fields["number"]) == (0, 5, 3, 5)
     assert (fields["peak"], fields["error"], fields["overrun"], fields["drops"]) == (700, -3, 0, 0)
     assert fields["energy"] == (1 << 19) - 1
-    event = model.decode_report(model.event_report(6, model.REASON_MODE))
+    event = model.decode_report(model.event_report(6, model.REASON_MODE, 31, 2, 15))
     assert (event["kind"], event["slot"], event["reason"]) == (1, 6, 2)
-    assert model.event_report(6, 2) >> 32 == 0
+    assert (event["channel"], event["sf_code"], event["drops"]) == (31, 2, 15)
+    assert model.event_report(7, 3, 31, 3, 15) == 0x7FFFC000
 
 
 # Top
@@ -215,9 +216,57 @@
         top.beat(data, 1000 + cycle)
     assert top.slots[2].active
     top.mode_request = True
-    for cycle, data in enumerate(model.start_beats(4, 1, 0, 10, 0, 0x200000)):
+    for cycle, data in enumerate(model.start_beats(4, 9, 3, 10, 0, 0x200000)):
         top.beat(data, 2000 + cycle)
-    assert [model.decode_report(report)["reason"] for report in top.reports] == [1, 2]
+    fields = [model.decode_report(report) for report in top.reports]
+    assert [(event["slot"], event["reason"], event["channel"], event["sf_code"]) for event in fields] == [
+        (2, 1, 1, 0), (4, 2, 9, 3)]
+
+
+def refuse_all(queue, plan, cycle=0):
+    for number, (slot, channel, sf_code) in enumerate(plan):
+        queue.refuse(slot, model.REASON_BUSY, channel, sf_code, cycle + 3 * number)
+
+
+def test_held_queue_counts_drops_in_newest_entry():
+    reports = []
+    queue = model.EventQueue(reports.append)
+    queue.hold()
+    refuse_all(queue, [(0, index % 32, 0) for index in range(model.HELD_REPORTS)])
+    assert len(reports) == model.HELD_REPORTS
+    refuse_all(queue, [(7, channel, 3) for channel in range(11)])
+    assert len(reports) == model.HELD_REPORTS
+    queue.release()
+    fields = [model.decode_report(report) for report in reports[model.HELD_REPORTS:]]
+    assert [event["channel"] for event in fields] == list(range(8))
+    assert [event["drops"] for event in fields] == [0] * 7 + [3]
+    assert queue.room is None and not queue.entries
+
+
+def test_held_queue_saturates_and_clears():
+    reports = []
+    queue = model.EventQueue(reports.append)
+    queue.hold()
+    refuse_all(queue, [(1, 0, 0)] * (model.HELD_REPORTS + 8 + 20))
+    assert queue.entries[-1][4] == model.DROP_COUNT_MAX
+    queue.clear()
+    queue.hold()
+    refuse_all(queue, [(1, 5, 1)] * (model.HELD_REPORTS + 8 + 2))
+    queue.release()
+    assert model.decode_report(reports[-1])["drops"] == 2
+    assert len(reports) == 2 * model.HELD_REPORTS + 8
+
+
+def test_free_queue_refuses_a_dense_burst():
+    queue = model.EventQueue(lambda report: None)
+    refuse_all(queue, [(3, 0, 0)] * model.EVENT_QUEUE_DEPTH)
+    try:
+        queue.refuse(3, model.REASON_BUSY, 0, 0, 100)
+    except model.TimingError:
+        pass
+    else:
+        raise AssertionError("a ninth refusal within the window may meet a full queue")
+    queue.refuse(3, model.REASON_BUSY, 0, 0, 100 + model.FREE_REFUSAL_WINDOW)
 
 
 def test_stop_pads_or_discards():
@@ -267,6 +316,19 @@
         assert all(fields["peak"] == value for fields, value in zip(reports, packet.values))
 
 
+def test_held_segment_releases_at_its_end():
+    run = gen_cases.Run("check", 5, "")
+    run.segment("main", 0, held=True)
+    gen_cases.held_burst(run, 100, [(2, 1, 0)], [(2, 3, 1)] * (model.HELD_REPORTS + 9))
+    run.segment("next", 10000)
+    run.config(10100, model.start_beats(2, 4, 2, 10, 0, 0x200000))
+    run.build()
+    held, after = run.segments
+    assert len(held.reports) == model.HELD_REPORTS + 8
+    assert model.decode_report(held.reports[-1])["drops"] == 1
+    assert after.reports == []
+
+
 def test_generation_is_deterministic():
     first = gen_cases.busy_race()
     first.build()
