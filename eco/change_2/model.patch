--- a/model/idc_model.py
+++ b/model/idc_model.py
@@ -346,6 +346,8 @@
 
 ID_VALUE = 0x1DC00000
 REVISION = 0
+STATUS_OFFSET = 0x004
+LATE_SCHEDULE = 0x4
 
 
 def victim_base(victim):
@@ -407,7 +409,7 @@
         return index if started else None
 
     def read(self, offset, status=None):
-        """status holds tick_valid, tick, clearing, levels[8]."""
+        """status holds tick_valid, tick, clearing, late_schedule, levels[8]."""
         offset &= 0xFFC
         if offset == 0x000:
             return ID_VALUE | (self.lanes & 0xFF) << 8 | REVISION
@@ -417,6 +419,7 @@
             if offset == 0x004:
                 value = 1 if status.get("tick_valid") else 0
                 value |= 2 if status.get("clearing") else 0
+                value |= LATE_SCHEDULE if status.get("late_schedule") else 0
                 for i, level in enumerate(levels):
                     if level >= TIMELINE_DEPTH:
                         value |= 1 << (8 + i)
@@ -521,6 +524,7 @@
         self.timelines = [Timeline(i >= CELLULAR_TIMELINES) for i in range(TIMELINES)]
         self.trackers = [Tracker() for _ in range(TIMELINES)]
         self.stores = [MaskStore() for _ in range(OFDM_VICTIMS)]
+        self.waiting = [deque() for _ in range(TIMELINES)]
         self.steppers = [None] * OFDM_VICTIMS
         self.marks = [None] * OFDM_VICTIMS
         self.tick = None
@@ -538,15 +542,34 @@
         self.steppers = [None] * OFDM_VICTIMS
         self.marks = [None] * OFDM_VICTIMS
         self.tick = None
+        self.late_schedule = False
+        for index in range(TIMELINES):
+            self._admit(index)
 
     # ports
 
     def push_entry(self, timeline, entry):
+        """False when the timeline is full, which sets the late-schedule flag."""
         accepted = self.timelines[timeline].push(entry)
+        if not accepted:
+            self.late_schedule = True
         self.trackers[timeline].update(self.tick, self.timelines[timeline])
         return accepted
 
+    def offer_entry(self, timeline, entry):
+        """An entry at a port waits while its timeline is full, and is still offered after a core reset."""
+        self.waiting[timeline].append(entry)
+        self._admit(timeline)
+
+    def _admit(self, timeline):
+        waiting = self.waiting[timeline]
+        while waiting and self.push_entry(timeline, waiting[0]):
+            waiting.popleft()
+
     def write_register(self, offset, data):
+        if offset & 0xFFC == STATUS_OFFSET and data & LATE_SCHEDULE:
+            # an entry that still waits sets the flag again in the same cycle, and the set wins
+            self.late_schedule = any(self.waiting)
         started = self.registers.write(offset, data)
         if started is not None:
             self.steppers[started] = GridStepper(*self.registers.grid(started))
@@ -561,6 +584,7 @@
             "tick_valid": self.tick is not None,
             "tick": self.tick or 0,
             "clearing": clearing,
+            "late_schedule": self.late_schedule,
             "levels": [t.level for t in self.timelines],
         }
         return self.registers.read(offset, status)
@@ -592,6 +616,7 @@
         self.tick = t
         for index, tracker in enumerate(self.trackers):
             tracker.update(t, self.timelines[index])
+            self._admit(index)
         for victim in range(OFDM_VICTIMS):
             self._grid_tick(victim, t)
         return self.gates(t)
--- a/model/test_idc_model.py
+++ b/model/test_idc_model.py
@@ -236,6 +236,37 @@
     assert scales == 0x4040407F
 
 
+def test_late_schedule():
+    block = m.Block()
+    for n in range(130):
+        block.offer_entry(0, m.Window(1000 + 3 * n, 1).entry)
+    assert block.read_register(0x008) == 0x80
+    assert block.read_register(0x004) == 0x100
+    block.offer_entry(0, m.Window(1390, 1).entry)
+    assert block.read_register(0x004) == 0x104
+    block.write_register(0x004, 0x4)
+    assert block.read_register(0x004) == 0x104
+
+    # drained: the flag stays until a one is written to it
+    block.show_tick(2000)
+    assert block.read_register(0x008) == 0
+    assert block.read_register(0x004) == 0x5
+    for offset in (0x000, 0x008, 0x00C, 0x010, 0x014):
+        block.write_register(offset, 0xFFFFFFFF)
+    block.write_register(0x004, 0xFFFFFFFB)
+    assert block.read_register(0x004) == 0x5
+    block.write_register(0x004, 0x4)
+    assert block.read_register(0x004) == 0x1
+
+    # a connectivity port, and a core reset while its entry waits
+    for n in range(131):
+        block.offer_entry(4, m.Window(100000 + 3 * n, 1, connectivity=True).entry)
+    assert block.read_register(0x004) == 0x1005
+    block.reset_core()
+    assert block.read_register(0x004) == 0
+    assert [len(tracker.held()) for tracker in block.trackers] == [0] * 4 + [1] + [0] * 3
+
+
 def test_beat():
     block = m.Block()
     llrs = [(-128 + 11 * i) % 256 - 128 for i in range(24)]
