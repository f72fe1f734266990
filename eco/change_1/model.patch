--- a/model/idc_model.py
+++ b/model/idc_model.py
@@ -80,8 +80,7 @@
 
     @property
     def end(self):
-        extra = 1 if self.connectivity else 0
-        return (self.start + self.duration + extra) & MASK32
+        return (self.start + self.duration) & MASK32
 
     def active(self, t):
         start = self.start
--- a/model/test_idc_model.py
+++ b/model/test_idc_model.py
@@ -67,9 +67,10 @@
     assert not cellular.active(105)
     assert not m.Window(100, 0).active(100)
     connectivity = m.Window(100, 5, connectivity=True)
-    assert connectivity.active(105)
-    assert not connectivity.active(106)
-    assert m.Window(100, 0, connectivity=True).active(100)
+    assert connectivity.end == 105
+    assert connectivity.active(104)
+    assert not connectivity.active(105)
+    assert not m.Window(100, 0, connectivity=True).active(100)
     wrapped = m.Window(m.MASK32 - 2, 6)
     assert wrapped.end == 3
     assert wrapped.active(m.MASK32)
@@ -135,7 +136,7 @@
 
 
 def test_tracker_back_to_back():
-    # three abutting windows on each kind of timeline: the gate never drops
+    # three abutting windows on each kind of timeline: the gate never drops, and both end alike
     block = m.Block()
     block.write_register(0x100, 0x0FF)
     for timeline in (0, 4):
@@ -144,8 +145,7 @@
         for start, duration in ((10, 5), (15, 3), (18, 4)):
             block.push_entry(timeline, m.Window(start, duration, 3, 1).entry)
         gates = [block.show_tick(t) & 1 for t in range(5, 30)]
-        end = 22 if timeline == 0 else 23
-        assert gates == [1 if 10 <= t < end else 0 for t in range(5, 30)]
+        assert gates == [1 if 10 <= t < 22 else 0 for t in range(5, 30)]
 
 
 def test_late_and_ended_windows():
@@ -168,7 +168,7 @@
     block.push_entry(0, m.Window(10, 4, 1, 0).entry)
     block.push_entry(1, m.Window(20, 4, 3, 1).entry)
     block.push_entry(2, m.Window(30, 4, 7, 2).entry)
-    block.push_entry(5, m.Window(305, 0, 2, 3).entry)
+    block.push_entry(5, m.Window(305, 1, 2, 3).entry)
     block.write_register(0x200, 1)
     for t in range(0, 601):
         block.show_tick(t)
@@ -187,6 +187,25 @@
     assert (scales >> 24) & 0xFF == 0x20
 
 
+def test_window_ending_on_a_boundary():
+    # the end tick is exclusive on both kinds of timeline, so the symbol that starts there stays unmarked
+    block = m.Block()
+    block.write_register(0x208, 300)
+    block.write_register(0x210, 0x011 | 15 << 8)
+    block.write_register(0x240, 0x1F100300)
+    block.push_entry(0, m.Window(280, 20, 1, 0).entry)
+    block.push_entry(4, m.Window(290, 10, 1, 1).entry)
+    block.push_entry(4, m.Window(600, 0, 1, 1).entry)
+    block.write_register(0x200, 1)
+    for t in range(0, 901):
+        block.show_tick(t)
+    words = {symbol: word for victim, symbol, _, word in block.finished}
+    codes = [m.code_of(words[0][0], s) for s in range(32)]
+    assert codes == [1] * 4 + [0] * 12 + [1] * 16
+    assert words[1] == (m.KEEP_MASK, m.UNITY_SCALES)
+    assert words[2] == (m.KEEP_MASK, m.UNITY_SCALES)
+
+
 def test_long_symbol_period_above_eight():
     boundaries = m.grid_boundaries(100, 256, 0, 40, 14, 30)
     steps = [boundaries[k + 1] - boundaries[k] for k in range(30)]
@@ -199,8 +218,8 @@
         stepper.advance()
 
 
-def test_shared_tick_of_one_timeline():
-    # the current and next window of a connectivity timeline share a tick, and the lower scale stays
+def test_abutting_windows_of_one_timeline():
+    # the current and next window of a connectivity timeline derate one quarter band, and the lower scale stays
     block = m.Block()
     block.write_register(0x308, 300)
     block.write_register(0x310, 0x0FF | 14 << 8)
