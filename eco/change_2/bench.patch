--- a/tb/mudanjiang_idc_tb.sv
+++ b/tb/mudanjiang_idc_tb.sv
@@ -1582,7 +1582,7 @@
         fail("ready high at a full timeline");
       register_expect(12'h008, 32'h0000_0080);
       register_expect(12'h00C, 32'h0000_0080);
-      register_expect(12'h004, 32'h0000_1100);
+      register_expect(12'h004, 32'h0000_1104);
       register_expect(12'h010, 32'h0000_0000);
       sync_now(32'd990);
       wait_tick(32'd1000 + 32'd3 * 135 + 32'd6);
@@ -1590,6 +1590,8 @@
         fail("entries waiting at a full timeline were not taken");
       register_expect(12'h008, 32'h0);
       register_expect(12'h00C, 32'h0);
+      register_expect(12'h004, 32'h0000_0005);
+      register_write(12'h004, 32'h0000_0004);
       register_expect(12'h004, 32'h0000_0001);
 
       // back-to-back windows across a boundary, and the wrap at 2^32
@@ -2101,6 +2103,84 @@
       core_wait(200);
     endtask
 
+    task automatic test_late_schedule();
+      logic [31:0] later;
+      power_on(8);
+      wait_llr_ready();
+      register_expect(12'h004, 32'h0);
+
+      // a cellular timeline and its tracker full, then one entry more
+      for (int n = 0; n < 130; n++)
+        post_window(0, 32'd1000 + 32'(3 * n), 1, 1, 0);
+      wait_schedules_empty();
+      core_wait(40);
+      register_expect(12'h008, 32'h0000_0080);
+      register_expect(12'h004, 32'h0000_0100);
+      post_window(0, 32'd1390, 1, 1, 0);
+      wait_schedules_empty();
+      core_wait(20);
+      register_expect(12'h004, 32'h0000_0104);
+
+      // a clear while the entry waits meets a set in every cycle
+      register_write(12'h004, 32'h0000_0004);
+      register_expect(12'h004, 32'h0000_0104);
+
+      // drained, the flag stays until a one is written to it
+      sync_now(32'd2000);
+      core_wait(3000);
+      register_expect(12'h008, 32'h0);
+      register_expect(12'h004, 32'h0000_0005);
+      register_write(12'h000, 32'hFFFF_FFFF);
+      register_write(12'h008, 32'hFFFF_FFFF);
+      register_write(12'h00C, 32'hFFFF_FFFF);
+      register_write(12'h010, 32'hFFFF_FFFF);
+      register_write(12'h014, 32'hFFFF_FFFF);
+      register_write(12'h004, 32'hFFFF_FFFB);
+      register_expect(12'h004, 32'h0000_0005);
+
+      // ring and connectivity resets leave it
+      pulse_ring_reset(4);
+      register_expect(12'h004, 32'h0000_0005);
+      pulse_connectivity_reset(4);
+      core_wait(20);
+      register_expect(12'h004, 32'h0000_0005);
+      register_write(12'h004, 32'h0000_0004);
+      register_expect(12'h004, 32'h0000_0001);
+
+      // a connectivity timeline and its tracker full; the entry after them waits in the FIFO
+      later = counter_value + 32'd100000;
+      for (int n = 0; n < 130; n++)
+        post_window(4, later + 32'(3 * n), 1, 1, 0);
+      wait_schedules_empty();
+      core_wait(60);
+      register_expect(12'h00C, 32'h0000_0080);
+      register_expect(12'h004, 32'h0000_1001);
+      post_window(4, later + 32'd390, 1, 1, 0);
+      wait_schedules_empty();
+      core_wait(20);
+      register_expect(12'h004, 32'h0000_1005);
+
+      // a connectivity reset drops the waiting entry, and a clear then takes the flag
+      pulse_connectivity_reset(4);
+      core_wait(20);
+      register_expect(12'h004, 32'h0000_1005);
+      register_write(12'h004, 32'h0000_0004);
+      register_expect(12'h004, 32'h0000_1001);
+
+      // a core reset while an entry waits; the FIFO keeps it, and it finds an empty timeline after the release
+      post_window(4, later + 32'd400, 1, 1, 0);
+      wait_schedules_empty();
+      core_wait(20);
+      register_expect(12'h004, 32'h0000_1005);
+      pulse_core_reset(4);
+      wait_llr_ready();
+      core_wait(20);
+      register_expect(12'h004, 32'h0);
+      register_expect(12'h00C, 32'h0);
+      if (accepted_count[0] != 131 || accepted_count[4] != 132)
+        fail($sformatf("ports took %0d and %0d entries, expected 131 and 132", accepted_count[0], accepted_count[4]));
+    endtask
+
     task automatic test_reset_lengths();
       int tags[3][2];
       int level;
@@ -2248,6 +2328,7 @@
       "grids": bench.test_grids();
       "timelines": bench.test_timelines();
       "gates": bench.test_gates();
+      "late_schedule": bench.test_late_schedule();
       "ring": bench.test_ring();
       "core_reset": bench.test_core_reset();
       "other_resets": bench.test_other_resets();
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -26,6 +26,8 @@
 	  || { grep -m 5 'ERROR\|BENCH FAIL\|%Error' $(1); echo "$(2): FAIL, see $(1)"; exit 1; }
 endef
 
+BENCH_RUNS += late_schedule
+
 .PHONY: bench bench-build bench-sim cases cases-check model-test
 
 bench: $(addprefix bench-,$(BENCH_RUNS))
