diff -ruN a/rtl/genoa_phv.sv b/rtl/genoa_phv.sv
--- a/rtl/genoa_phv.sv
+++ b/rtl/genoa_phv.sv
@@ -72,6 +72,7 @@
   logic [79:0]               key_selects;
   logic                      key_done_valid;
   logic [5:0]                key_done_slot;
+  logic                      key_select_error;
   logic                      check_valid;
   logic [5:0]                check_slot;
   logic                      check_waiting;
@@ -253,7 +254,8 @@
     .key_profile   (key_profile),
     .key_selects   (key_selects),
     .done_valid    (key_done_valid),
-    .done_slot     (key_done_slot)
+    .done_slot     (key_done_slot),
+    .select_error  (key_select_error)
   );
 
   phv_writeback #(
@@ -364,7 +366,8 @@
     .err_start   (err_start),
     .err_order   (err_order),
     .err_head    (err_head),
-    .err_wb      (err_wb)
+    .err_wb      (err_wb),
+    .err_select  (key_select_error)
   );
 
 endmodule
diff -ruN a/rtl/phv_config.sv b/rtl/phv_config.sv
--- a/rtl/phv_config.sv
+++ b/rtl/phv_config.sv
@@ -21,7 +21,8 @@
   input  logic                      err_start,
   input  logic                      err_order,
   input  logic                      err_head,
-  input  logic                      err_wb
+  input  logic                      err_wb,
+  input  logic                      err_select
 );
 
   logic        request;
@@ -84,29 +85,35 @@
   // are used only in the cycle of start
   logic       table_hit;
   logic       counter_hit;
+  logic       select_counter_hit;
   logic [1:0] counter_index;
   logic       apply;
-  logic [3:0] clear;
+  logic [4:0] clear;
   logic [31:0] table_rdata;
-  logic [63:0] counts;
+  logic [79:0] counts;
   logic [31:0] read_value;
 
   assign table_hit = (request_address[11:9] == 3'd0) && (request_address[4:2] <= 3'd4) && (request_address[1:0] == 2'd0);
   assign counter_hit = (request_address[11:4] == 8'h20) && (request_address[1:0] == 2'd0);
+  assign select_counter_hit = request_address == 12'h210;
   assign counter_index = request_address[3:2];
-  assign reject = reset | reset_last | ~(table_hit | counter_hit);
+  assign reject = reset | reset_last | ~(table_hit | counter_hit | select_counter_hit);
   assign apply = start & ~reject & request_write;
 
   for (genvar e = 0; e < 4; e++) begin : g_clear
     assign clear[e] = apply & counter_hit & (counter_index == 2'(e));
   end
 
+  assign clear[4] = apply & select_counter_hit;
+
   always_comb begin
     read_value = 32'd0;
     if (table_hit) begin
       read_value = table_rdata;
     end else if (counter_hit) begin
       read_value[15:0] = counts[16*counter_index +: 16];
+    end else if (select_counter_hit) begin
+      read_value[15:0] = counts[79:64];
     end
   end
 
@@ -139,7 +146,7 @@
   phv_config_counters u_counters (
     .clk    (clk),
     .reset  (reset),
-    .events ({err_wb, err_head, err_order, err_start}),
+    .events ({err_select, err_wb, err_head, err_order, err_start}),
     .clear  (clear),
     .counts (counts)
   );
diff -ruN a/rtl/phv_config_counters.sv b/rtl/phv_config_counters.sv
--- a/rtl/phv_config_counters.sv
+++ b/rtl/phv_config_counters.sv
@@ -1,12 +1,12 @@
 module phv_config_counters (
   input  logic        clk,
   input  logic        reset,
-  input  logic [3:0]  events,
-  input  logic [3:0]  clear,
-  output logic [63:0] counts
+  input  logic [4:0]  events,
+  input  logic [4:0]  clear,
+  output logic [79:0] counts
 );
 
-  for (genvar e = 0; e < 4; e++) begin : g_counter
+  for (genvar e = 0; e < 5; e++) begin : g_counter
     logic [15:0] count;
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/phv_key_unit.sv b/rtl/phv_key_unit.sv
--- a/rtl/phv_key_unit.sv
+++ b/rtl/phv_key_unit.sv
@@ -20,7 +20,8 @@
   output logic [3:0]                   key_profile,
   input  logic [79:0]                  key_selects,
   output logic                         done_valid,
-  output logic [5:0]                   done_slot
+  output logic [5:0]                   done_slot,
+  output logic                         select_error
 );
 
   localparam int WORD_CONTAINERS = NUM_CONTAINERS / 2;
@@ -52,13 +53,16 @@
   logic                              gather_clk;
   logic                              partial_clk;
   logic                              key_clk;
+  logic                              select_over;
+  logic                              select_error_q;
 
-  // request port
+  // request port; ready also stays low while the logic takes its reset, because after a reset seen at one edge
+  // alone that edge is the first without reset_ahead, and queue_waiting still shows the packets of before it
   always_ff @(posedge clk) begin
     if (reset_ahead) begin
       ready_q <= 1'b0;
     end else begin
-      ready_q <= !ready_q && queue_waiting;
+      ready_q <= !ready_q && queue_waiting && !reset;
     end
   end
 
@@ -114,6 +118,27 @@
     end
   end
 
+  // a select of N or more gives a zero key slot; the key is counted once at the
+  // edge at which its key_valid rises, while select_q still holds its selects
+  always_comb begin
+    select_over = 1'b0;
+    for (int k = 0; k < 16; k++) begin
+      if ({1'b0, select_q[5*k +: 5]} >= 6'(NUM_CONTAINERS)) begin
+        select_over = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      select_error_q <= 1'b0;
+    end else begin
+      select_error_q <= stage3_q && select_over;
+    end
+  end
+
+  assign select_error = select_error_q;
+
   // one-hot selects per word
   always_comb begin
     for (int k = 0; k < 16; k++) begin
