diff --git a/rtl/pmcw_ahb_regs.sv b/rtl/pmcw_ahb_regs.sv
index 0eebde4..96c8edd 100644
--- a/rtl/pmcw_ahb_regs.sv
+++ b/rtl/pmcw_ahb_regs.sv
@@ -27,7 +27,8 @@ module pmcw_ahb_regs #(
   output logic [31:0]  snapshot_poly,
   output logic [31:0]  snapshot_seed,
   output logic [11:0]  snapshot_delay,
-  output logic [127:0] snapshot_outer
+  output logic [127:0] snapshot_outer,
+  output logic [5:0]   snapshot_outer_last
 );
 
   localparam logic [5:0] CTRL_INDEX = 6'h00;
@@ -36,6 +37,7 @@ module pmcw_ahb_regs #(
   localparam logic [5:0] COMMIT_INDEX = 6'h03;
   localparam logic [5:0] STATUS_INDEX = 6'h04;
   localparam logic [5:0] INFO_INDEX = 6'h05;
+  localparam logic [5:0] OUTER_LENGTH_INDEX = 6'h06;
   localparam logic [5:0] TX0_POLY_INDEX = 6'h08;
   localparam logic [5:0] TX0_SEED_INDEX = 6'h09;
   localparam logic [5:0] TX0_DELAY_INDEX = 6'h0A;
@@ -56,6 +58,7 @@ module pmcw_ahb_regs #(
   logic [31:0]  seed;
   logic [11:0]  delay;
   logic [127:0] outer;
+  logic [6:0]   outer_length;
 
   logic         enable_next;
   logic [12:0]  code_length_next;
@@ -64,6 +67,7 @@ module pmcw_ahb_regs #(
   logic [31:0]  seed_next;
   logic [11:0]  delay_next;
   logic [127:0] outer_next;
+  logic [6:0]   outer_length_next;
 
   logic         write_phase;
   logic         read_phase;
@@ -80,6 +84,7 @@ module pmcw_ahb_regs #(
   logic         read_only;
   logic         busy;
   logic         length_legal;
+  logic         outer_length_legal;
   logic [6:0]   reach0;
   logic [6:0]   reach1;
   logic         commit_legal;
@@ -95,6 +100,7 @@ module pmcw_ahb_regs #(
   assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
 
   assign mapped = address_index inside {CTRL_INDEX, CODE_LENGTH_INDEX, RANGE_GATE_INDEX, COMMIT_INDEX, STATUS_INDEX, INFO_INDEX,
+                                        OUTER_LENGTH_INDEX,
                                         TX0_POLY_INDEX, TX0_SEED_INDEX, TX0_DELAY_INDEX, TX0_OUTER_LO_INDEX, TX0_OUTER_HI_INDEX,
                                         TX1_POLY_INDEX, TX1_SEED_INDEX, TX1_DELAY_INDEX, TX1_OUTER_LO_INDEX, TX1_OUTER_HI_INDEX};
   assign read_only = (address_index == STATUS_INDEX) | (address_index == INFO_INDEX);
@@ -108,11 +114,13 @@ module pmcw_ahb_regs #(
     seed_next = seed;
     delay_next = delay;
     outer_next = outer;
+    outer_length_next = outer_length;
     if (write_phase) begin
       case (data_index)
         CTRL_INDEX: enable_next = hwdata[0];
         CODE_LENGTH_INDEX: code_length_next = hwdata[12:0];
         RANGE_GATE_INDEX: gate_next = hwdata[5:0];
+        OUTER_LENGTH_INDEX: outer_length_next = hwdata[6:0];
         TX0_POLY_INDEX: poly_next[15:0] = hwdata[15:0];
         TX0_SEED_INDEX: seed_next[15:0] = hwdata[15:0];
         TX0_DELAY_INDEX: delay_next[5:0] = hwdata[5:0];
@@ -138,6 +146,7 @@ module pmcw_ahb_regs #(
       seed <= {16'h8000, 16'h0001};
       delay <= 12'd0;
       outer <= 128'd0;
+      outer_length <= 7'd64;
     end else begin
       enable <= enable_next;
       code_length <= code_length_next;
@@ -146,6 +155,7 @@ module pmcw_ahb_regs #(
       seed <= seed_next;
       delay <= delay_next;
       outer <= outer_next;
+      outer_length <= outer_length_next;
     end
   end
 
@@ -154,7 +164,8 @@ module pmcw_ahb_regs #(
   assign length_legal = code_length_next[12] ? (code_length_next[11:0] == 12'd0) : (code_length_next[11:7] != 5'd0);
   assign reach0 = {1'b0, delay_next[5:0]} + {1'b0, gate_next};
   assign reach1 = {1'b0, delay_next[11:6]} + {1'b0, gate_next};
-  assign commit_legal = length_legal & (reach0 <= 7'd63) & (reach1 <= 7'd63);
+  assign outer_length_legal = outer_length_next[6] ? (outer_length_next[5:0] == 6'd0) : (outer_length_next[5:0] != 6'd0);
+  assign commit_legal = length_legal & outer_length_legal & (reach0 <= 7'd63) & (reach1 <= 7'd63);
 
   // BUSY covers the commit's own data phase, so that a COMMIT right behind it is refused and an hclk reset there sets CUT.
   assign busy = commit_phase | request | acknowledge_sync;
@@ -212,6 +223,7 @@ module pmcw_ahb_regs #(
     snapshot_seed <= seed;
     snapshot_delay <= delay;
     snapshot_outer <= outer;
+    snapshot_outer_last <= 6'(outer_length - 7'd1);
   end
 
   // Raise the request until acknowledged
@@ -252,6 +264,7 @@ module pmcw_ahb_regs #(
         RANGE_GATE_INDEX: hrdata[5:0] = gate;
         STATUS_INDEX: hrdata[2:0] = {cut, refused, busy};
         INFO_INDEX: hrdata[3:0] = 4'(NUM_BINS);
+        OUTER_LENGTH_INDEX: hrdata[6:0] = outer_length;
         TX0_POLY_INDEX: hrdata[15:0] = poly[15:0];
         TX0_SEED_INDEX: hrdata[15:0] = seed[15:0];
         TX0_DELAY_INDEX: hrdata[5:0] = delay[5:0];
diff --git a/rtl/pmcw_cfg_cdc.sv b/rtl/pmcw_cfg_cdc.sv
index b723559..711572b 100644
--- a/rtl/pmcw_cfg_cdc.sv
+++ b/rtl/pmcw_cfg_cdc.sv
@@ -14,6 +14,7 @@ module pmcw_cfg_cdc (
   input  logic [31:0]  snapshot_seed,
   input  logic [11:0]  snapshot_delay,
   input  logic [127:0] snapshot_outer,
+  input  logic [5:0]   snapshot_outer_last,
   input  logic         activate,
   output logic         pending_enable,
   output logic [11:0]  pending_last_index,
@@ -22,13 +23,15 @@ module pmcw_cfg_cdc (
   output logic [31:0]  pending_seed,
   output logic [11:0]  pending_delay,
   output logic [1:0]   pending_outer_first,
+  output logic [5:0]   pending_outer_last,
   output logic         active_enable,
   output logic [5:0]   active_gate,
   output logic [31:0]  active_poly,
   output logic [31:0]  active_seed,
   output logic [11:0]  active_delay,
   output logic [11:0]  active_offset,
-  output logic [127:0] active_outer
+  output logic [127:0] active_outer,
+  output logic [5:0]   active_outer_last
 );
 
   logic         request_sync;
@@ -81,6 +84,7 @@ module pmcw_cfg_cdc (
       pending_seed <= {16'h8000, 16'h0001};
       pending_delay <= 12'd0;
       pending_outer <= 128'd0;
+      pending_outer_last <= 6'd63;
     end else begin
       pending_enable <= snapshot_enable;
       pending_last_index <= snapshot_last_index;
@@ -89,6 +93,7 @@ module pmcw_cfg_cdc (
       pending_seed <= snapshot_seed;
       pending_delay <= snapshot_delay;
       pending_outer <= snapshot_outer;
+      pending_outer_last <= snapshot_outer_last;
     end
   end
 
@@ -120,6 +125,7 @@ module pmcw_cfg_cdc (
       active_delay <= 12'd0;
       active_offset <= 12'd0;
       active_outer <= 128'd0;
+      active_outer_last <= 6'd63;
     end else begin
       active_gate <= pending_gate;
       active_poly <= pending_poly;
@@ -128,6 +134,7 @@ module pmcw_cfg_cdc (
       active_offset[5:0] <= pending_delay[5:0] + pending_gate;
       active_offset[11:6] <= pending_delay[11:6] + pending_gate;
       active_outer <= pending_outer;
+      active_outer_last <= pending_outer_last;
     end
   end
 
diff --git a/rtl/pmcw_frame_ctrl.sv b/rtl/pmcw_frame_ctrl.sv
index dee71f9..6f987f7 100644
--- a/rtl/pmcw_frame_ctrl.sv
+++ b/rtl/pmcw_frame_ctrl.sv
@@ -9,10 +9,12 @@ module pmcw_frame_ctrl (
   input  logic [5:0]   pending_gate,
   input  logic [11:0]  pending_delay,
   input  logic [1:0]   pending_outer_first,
+  input  logic [5:0]   pending_outer_last,
   input  logic         active_enable,
   input  logic [5:0]   active_gate,
   input  logic [11:0]  active_delay,
   input  logic [127:0] active_outer,
+  input  logic [5:0]   active_outer_last,
   output logic         activate,
   output logic         word_load,
   output logic         word_run,
@@ -30,12 +32,12 @@ module pmcw_frame_ctrl (
   logic        frame_start_reg;
   logic [11:0] chip_index;
   logic [5:0]  period_index;
+  logic [5:0]  period_next;
   logic [11:0] last_index;
   logic [11:0] second_last_index;
   logic [7:0]  drain_count;
 
   logic        index_zero;
-  logic [5:0]  period_next;
   logic [1:0]  period_continues;
 
   // Register the frame start
@@ -55,7 +57,6 @@ module pmcw_frame_ctrl (
   assign word_run = active_enable & ~frame_start_reg;
   assign word_end = word_run & (chip_index == second_last_index);
   assign word_split = word_run & (chip_index == last_index);
-  assign period_next = period_index + 6'd1;
 
   // Flag the word and apply the outer code
   // At a frame start the taps compare with the pending set, and a disabling frame keeps its taps.
@@ -84,19 +85,25 @@ module pmcw_frame_ctrl (
   end
 
   // Step the chip and period indices
+  // The next period index is a register of its own, so that the outer select of a split word's second chip starts at
+  // flops. It wraps after M - 1, and the frame start loads it from the pending set with the index.
   always_ff @(posedge clk) begin
     if (reset) begin
       chip_index <= 12'd0;
       period_index <= 6'd0;
+      period_next <= 6'd1;
     end else if (word_load) begin
       chip_index <= 12'd2;
       period_index <= 6'd0;
+      period_next <= {5'd0, pending_outer_last != 6'd0};
     end else if (word_end) begin
       chip_index <= 12'd0;
       period_index <= period_next;
+      period_next <= (period_next == active_outer_last) ? 6'd0 : period_next + 6'd1;
     end else if (word_split) begin
       chip_index <= 12'd1;
       period_index <= period_next;
+      period_next <= (period_next == active_outer_last) ? 6'd0 : period_next + 6'd1;
     end else if (word_run) begin
       chip_index <= chip_index + 12'd2;
     end
diff --git a/rtl/pmcw_top.sv b/rtl/pmcw_top.sv
index 9166db9..b653fdf 100644
--- a/rtl/pmcw_top.sv
+++ b/rtl/pmcw_top.sv
@@ -48,6 +48,7 @@ module pmcw_top #(
   logic [31:0]             snapshot_seed;
   logic [11:0]             snapshot_delay;
   logic [127:0]            snapshot_outer;
+  logic [5:0]              snapshot_outer_last;
 
   logic                    pending_enable;
   logic [11:0]             pending_last_index;
@@ -56,6 +57,7 @@ module pmcw_top #(
   logic [31:0]             pending_seed;
   logic [11:0]             pending_delay;
   logic [1:0]              pending_outer_first;
+  logic [5:0]              pending_outer_last;
   logic                    active_enable;
   logic [5:0]              active_gate;
   logic [31:0]             active_poly;
@@ -63,6 +65,7 @@ module pmcw_top #(
   logic [11:0]             active_delay;
   logic [11:0]             active_offset;
   logic [127:0]            active_outer;
+  logic [5:0]              active_outer_last;
 
   logic                    activate;
   logic                    word_load;
@@ -127,7 +130,8 @@ module pmcw_top #(
     .snapshot_poly        (snapshot_poly),
     .snapshot_seed        (snapshot_seed),
     .snapshot_delay       (snapshot_delay),
-    .snapshot_outer       (snapshot_outer)
+    .snapshot_outer       (snapshot_outer),
+    .snapshot_outer_last  (snapshot_outer_last)
   );
 
   // Carry the configuration into the core
@@ -145,6 +149,7 @@ module pmcw_top #(
     .snapshot_seed        (snapshot_seed),
     .snapshot_delay       (snapshot_delay),
     .snapshot_outer       (snapshot_outer),
+    .snapshot_outer_last  (snapshot_outer_last),
     .activate             (activate),
     .pending_enable       (pending_enable),
     .pending_last_index   (pending_last_index),
@@ -153,13 +158,15 @@ module pmcw_top #(
     .pending_seed         (pending_seed),
     .pending_delay        (pending_delay),
     .pending_outer_first  (pending_outer_first),
+    .pending_outer_last   (pending_outer_last),
     .active_enable        (active_enable),
     .active_gate          (active_gate),
     .active_poly          (active_poly),
     .active_seed          (active_seed),
     .active_delay         (active_delay),
     .active_offset        (active_offset),
-    .active_outer         (active_outer)
+    .active_outer         (active_outer),
+    .active_outer_last    (active_outer_last)
   );
 
   // Control the frames
@@ -172,10 +179,12 @@ module pmcw_top #(
     .pending_gate        (pending_gate),
     .pending_delay       (pending_delay),
     .pending_outer_first (pending_outer_first),
+    .pending_outer_last  (pending_outer_last),
     .active_enable       (active_enable),
     .active_gate         (active_gate),
     .active_delay        (active_delay),
     .active_outer        (active_outer),
+    .active_outer_last   (active_outer_last),
     .activate            (activate),
     .word_load           (word_load),
     .word_run            (word_run),
