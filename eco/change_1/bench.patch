--- a/tb/mudanjiang_idc_tb.sv
+++ b/tb/mudanjiang_idc_tb.sv
@@ -144,6 +144,7 @@
   int          lane_count;
   int          timeline_count;
   string       test_name;
+  string       case_root;
   bit          trace_on;
   int          errors;
   longint      core_edge;
@@ -338,7 +339,7 @@
   function automatic void accept_window(int timeline, logic [63:0] entry, longint when);
     window_t window;
     window.start = entry[31:0];
-    window.finish = entry[31:0] + {12'h0, entry[51:32]} + (timeline >= 4 ? 32'd1 : 32'd0);
+    window.finish = entry[31:0] + {12'h0, entry[51:32]};
     window.power_class = entry[55:52];
     window.group = entry[59:56];
     window.accepted = when;
@@ -1093,9 +1094,7 @@
     function automatic void plan_windows(int timeline, logic [31:0] first, int count, int gap, int longest);
       logic [31:0] start;
       logic [31:0] limit;
-      logic [31:0] extra;
       int duration;
-      extra = timeline >= 4 ? 32'd1 : 32'd0;
       start = first;
       for (int n = 0; n < count; n++) begin
         start = start + 32'(below(gap + 1));
@@ -1111,7 +1110,7 @@
         end
         post_window(timeline, start, duration, below(16), below(16));
         plan_second_end[timeline] = plan_last_end[timeline];
-        plan_last_end[timeline] = start + 32'(duration) + extra;
+        plan_last_end[timeline] = start + 32'(duration);
         plan_last_start[timeline] = start;
         plan_last_duration[timeline] = duration;
         plan_count[timeline]++;
@@ -1318,9 +1317,9 @@
       logic [31:0] data;
       for (int index = 0; index < RECORDS; index++)
         records[index] = '0;
-      $readmemh(file, records);
+      $readmemh({case_root, file}, records);
       if (records[0] == '0)
-        fail($sformatf("no records in %s", file));
+        fail($sformatf("no records in %s%s", case_root, file));
       for (int index = 0; index < RECORDS; index++) begin
         {op, selector, first, second, extra, value, scales} = records[index];
         if (op == OP_END)
@@ -2238,6 +2237,9 @@
     random_state = 64'h9E37_79B9_7F4A_7C15;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+`ifdef CASE_ROOT
+    case_root = `CASE_ROOT;
+`endif
     if ($value$plusargs("seed=%d", seed))
       random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
     bench = new;
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -79,7 +79,7 @@
                 assert start >= history[-2][2] + 1, (self.name, port, start)
         if self.tick is not None:
             assert start >= self.tick + LOAD_MARGIN_TICKS, (self.name, port, start, self.tick)
-        end = start + duration + (1 if window.connectivity else 0)
+        end = start + duration
         history.append((start, duration, end))
         assert self.block.push_entry(port, window.entry)
         self.commands.append(record(OP_WINDOW, selector=port, value=window.entry))
@@ -252,7 +252,7 @@
                 start = max(start, history[-1][0] + 1)
             if len(history) > 1:
                 start = max(start, history[-2][2] + 1)
-        end = start + length + (1 if port >= m.CELLULAR_TIMELINES else 0)
+        end = start + length
         if end >= last:
             break
         scenario.window(port, start, length, rng.randrange(16), rng.randrange(16))
@@ -308,7 +308,7 @@
 def place(scenario, ports, start, end, power_class, group):
     """A window on the first port that takes it, covering start to end - 1; returns the port."""
     for port in ports:
-        duration = end - start - (1 if port >= m.CELLULAR_TIMELINES else 0)
+        duration = end - start
         if duration >= 0 and port_fits(scenario, port, start):
             scenario.window(port, start, duration, power_class, group)
             return port
@@ -348,8 +348,8 @@
 
 
 def pair_symbols(scenario, rng, boundaries, first_symbol):
-    """Two derating windows on one tick for every pair of timelines, and the current and next window of each
-    connectivity timeline on their shared tick; each pair is alone on its quarter band in its symbol."""
+    """Two derating windows on one tick for every pair of timelines, and the abutting current and next window of
+    each connectivity timeline; each pair is alone on its quarter band in its symbol."""
     cases = [(a, b) for a in range(m.TIMELINES) for b in range(a + 1, m.TIMELINES)]
     cases += [(c, c) for c in range(m.CELLULAR_TIMELINES, m.TIMELINES) for _ in range(4)]
     rng.shuffle(cases)
@@ -373,7 +373,6 @@
             place(scenario, [a], tick, tick + length, classes[0], group)
             place(scenario, [b], tick, tick + length, classes[1], group)
         else:
-            # a connectivity window covers its end tick, which is the start tick of the next
             scenario.window(a, tick - 1, 1, classes[0], group)
             scenario.window(a, tick, 1, classes[1], group)
     return first_symbol + -(-len(cases) // m.QUARTERS)
@@ -478,8 +477,7 @@
     scenario.write(base + 0x48, 0x1E1E0505)
     scenario.write(base, 1)
     for port, shift in ((0, 0), (4, 1)):
-        first_end = boundary if port == 0 else boundary - 1
-        first_start = first_end - 12
+        first_start = boundary - 12
         scenario.window(port, first_start, 12, 2 + shift, 0 + shift)
         second_start = first_start + 12
         scenario.window(port, second_start, 9, 9, 2 + shift)
@@ -616,7 +614,7 @@
     scenario.run_until(lte[1] + 10)
     for port, point in ((0, nr[14]), (1, nr[15]), (2, lte[8])):
         scenario.window(port, point - 2, 2, 3, 5)
-        scenario.window(port + 4, point, 0, 10, 2)
+        scenario.window(port + 4, point, 1, 10, 2)
     scenario.window(3, nr[14] - 9, 9, 9, 4)
     scenario.sync_at(lte[1] + 10, nr[14] - 200)
     scenario.run_until(nr[14] + 10)
