diff -ru a/rtl/mudanjiang_idc.sv b/rtl/mudanjiang_idc.sv
--- a/rtl/mudanjiang_idc.sv
+++ b/rtl/mudanjiang_idc.sv
@@ -364,6 +364,7 @@
     .tick_valid          (tick_valid),
     .clearing            (clearing),
     .timeline_full       (timeline_full),
+    .entry_valid         (entry_valid),
     .timeline_level      (timeline_level)
   );
 
diff -ru a/rtl/register_bridge.sv b/rtl/register_bridge.sv
--- a/rtl/register_bridge.sv
+++ b/rtl/register_bridge.sv
@@ -26,6 +26,7 @@
   input  logic            tick_valid,
   input  logic            clearing,
   input  logic [7:0]      timeline_full,
+  input  logic [7:0]      entry_valid,
   input  logic [7:0][7:0] timeline_level
 );
 
@@ -61,6 +62,9 @@
   logic [31:0] tick_value;
   logic [31:0] global_value;
   logic [31:0] global_read_data;
+  logic        late_arrival;
+  logic        late_clear;
+  logic        late_schedule;
 
   always_ff @(posedge clock) ring_reset_n_q <= ring_reset_core_n;
   always_ff @(posedge clock) core_reset_n_q <= core_reset_n;
@@ -118,9 +122,23 @@
 
   assign response_valid = state == RESPOND;
 
+  // late-schedule flag, sticky until a one is written to it, and a set wins over a clear
+  assign late_arrival = |(entry_valid & timeline_full);
+  assign late_clear = register_write & (register_address == STATUS_ADDRESS) & register_write_data[2];
+
+  always_ff @(posedge clock) begin
+    if (!core_reset_n_q) begin
+      late_schedule <= 1'b0;
+    end else if (late_arrival) begin
+      late_schedule <= 1'b1;
+    end else if (late_clear) begin
+      late_schedule <= 1'b0;
+    end
+  end
+
   // global registers
   assign id_value = {DEVICE, 8'(LANES), REVISION};
-  assign status_value = {16'd0, timeline_full, 5'd0, 1'b0, clearing, tick_valid};
+  assign status_value = {16'd0, timeline_full, 5'd0, late_schedule, clearing, tick_valid};
   assign tick_value = tick_valid ? tick : '0;
 
   always_comb begin
