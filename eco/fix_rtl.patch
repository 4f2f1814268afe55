--- a/rtl/pmcw_ahb_regs.sv
+++ b/rtl/pmcw_ahb_regs.sv
@@ -5,6 +5,8 @@
 ) (
   input  logic         hclk,
   input  logic         hresetn,
+  input  logic         core_rst_n,
+  input  logic         core_rst_n_sync,
   input  logic         test_enable,
   input  logic         hsel,
   // Bit 0 of htrans only tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike.
@@ -48,6 +50,8 @@
   localparam logic [5:0] TX1_OUTER_HI_INDEX = 6'h15;
 
   logic         fabric_reset;
+  logic [1:0]   core_ready;
+  logic         core_resetting;
 
   logic         enable;
   logic [12:0]  code_length;
@@ -89,6 +93,20 @@
 
   assign fabric_reset = ~hresetn;
 
+  // Follow the core reset
+  // The core reset pin clears these flops at once, also while hclk stands still, so that a request or commit left by
+  // power-up never reaches the core. They take the core's synchronized reset through two stages, so that commits are
+  // let in again two hclk edges after the core has left its reset.
+  always_ff @(posedge hclk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_ready <= 2'b00;
+    end else begin
+      core_ready <= {core_ready[0], core_rst_n_sync};
+    end
+  end
+
+  assign core_resetting = ~core_ready[1];
+
   // Decode the address phase
   assign address_index = haddr[7:2];
   assign transfer = hsel & hready & htrans[1];
@@ -159,7 +177,7 @@
   // BUSY covers the commit's own data phase, so that a COMMIT right behind it is refused and an hclk reset there sets CUT.
   assign busy = commit_phase | request | acknowledge_sync;
   assign commit_write = transfer & hwrite & (address_index == COMMIT_INDEX);
-  assign commit_accepted = commit_write & word_access & ~busy & commit_legal;
+  assign commit_accepted = commit_write & word_access & ~busy & ~core_resetting & commit_legal;
   assign error_response = transfer & (~word_access | ~mapped | (hwrite & read_only) | (commit_write & ~commit_accepted));
 
   // Register the response
@@ -215,8 +233,9 @@
   end
 
   // Raise the request until acknowledged
+  // A core reset drops the request, and the core takes none while it is in reset.
   always_ff @(posedge hclk) begin
-    if (fabric_reset) begin
+    if (fabric_reset || core_resetting) begin
       request <= 1'b0;
     end else begin
       request <= commit_phase | (request & ~acknowledge_sync);
--- a/rtl/pmcw_cfg_cdc.sv
+++ b/rtl/pmcw_cfg_cdc.sv
@@ -46,12 +46,11 @@
   );
 
   // Acknowledge what was taken
+  // The acknowledge follows the request through a core reset, so that a request that is high when the reset ends is
+  // never loaded. The fabric side accepts no commit while the core is in reset, so such a request is left by power-up
+  // or by a commit that the reset cut.
   always_ff @(posedge core_clk) begin
-    if (reset) begin
-      acknowledge <= 1'b0;
-    end else begin
-      acknowledge <= request_sync;
-    end
+    acknowledge <= request_sync;
   end
 
   // Synchronize the acknowledge
--- a/rtl/pmcw_chip_history.sv
+++ b/rtl/pmcw_chip_history.sv
@@ -10,6 +10,8 @@
   input  logic [1:0]                  word_restart_flags,
   input  logic [3:0]                  word_outer,
   input  logic [1:0]                  tap_change,
+  input  logic [11:0]                 pending_delay,
+  input  logic [5:0]                  pending_gate,
   input  logic [11:0]                 active_delay,
   input  logic [11:0]                 active_offset,
   output logic [3:0]                  chip_data,
@@ -59,6 +61,25 @@
 
     logic [2:0]        delay_high;
     logic [2:0]        offset_high;
+
+    logic [5:0]        select_offset;
+    logic [5:0]        new_offset;
+    logic              later;
+    logic [5:0]        wait_cycles;
+    logic              switch_now;
+    logic              switch_kept;
+    logic              switch_held;
+    logic [5:0]        held_count;
+    logic              dump_held;
+    logic [5:0]        switch_count;
+    logic              switch_pending;
+    logic              switch_last;
+    logic              dump_armed;
+    logic              dump_odd;
+    logic              dump_even;
+    logic [1:0]        dump_pair;
+    logic [1:0]        dump_stage;
+    logic              clear_starts;
     logic [8:0]        bus_slices [8];
     logic [1:0]        bus_pairs [8];
     logic [SLICE-1:0]  window_slices [8];
@@ -69,7 +90,74 @@
     logic [1:0]        restart_pairs [8];
 
     assign delay_high = active_delay[6*t+3 +: 3];
-    assign offset_high = active_offset[6*t+3 +: 3];
+    assign offset_high = select_offset[5:3];
+
+    // Hand the window over at a tap change
+    // The window keeps the old offset until the old period has met its last sample, so that its dump is not lost.
+    // When the new offset is the smaller, the new frame's window opens first, and the old period gives way to it.
+    // A further change keeps a switch still waiting, and its dump, when that switch comes no later than its own would.
+    // A further change before the switch of a smaller offset taken on a period boundary dumps the period before it as a
+    // single change from the old offset would, when that dump comes no later than its own switch. In the cycle of a tap
+    // change the active offset is still the pending one, so the count moves by ceil(old / 2) - floor(active / 2).
+    assign new_offset = pending_delay[6*t +: 6] + pending_gate;
+    assign later = new_offset >= select_offset;
+    assign wait_cycles = later ? 6'({1'b0, select_offset[5:1]} + 6'(select_offset[0])) : {1'b0, new_offset[5:1]};
+    assign switch_pending = switch_count != 6'd0;
+    assign switch_last = switch_count == 6'd1;
+    assign held_count = switch_count - 6'd1 + 6'({1'b0, select_offset[5:1]} + 6'(select_offset[0]))
+                        - {1'b0, active_offset[6*t+1 +: 5]};
+    assign switch_held = dump_held & (held_count <= wait_cycles);
+    assign switch_kept = switch_pending & (switch_count - 6'd1 <= wait_cycles);
+    assign switch_now = tap_change[t] & ~switch_held & ~switch_kept & (wait_cycles == 6'd0);
+    assign clear_starts = switch_now | (switch_last & ~(tap_change[t] & switch_held));
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        select_offset <= 6'd0;
+        switch_count <= 6'd0;
+        dump_armed <= 1'b0;
+        dump_held <= 1'b0;
+        dump_odd <= 1'b0;
+      end else if (switch_now) begin
+        select_offset <= new_offset;
+        switch_count <= 6'd0;
+        dump_armed <= 1'b0;
+        dump_held <= 1'b0;
+      end else if (tap_change[t] & switch_held) begin
+        switch_count <= held_count;
+        dump_armed <= 1'b1;
+        dump_held <= 1'b0;
+      end else if (tap_change[t] & ~switch_kept) begin
+        switch_count <= wait_cycles;
+        dump_armed <= word_start_flags[2*t] & later;
+        dump_held <= word_start_flags[2*t] & ~later;
+        dump_odd <= select_offset[0];
+      end else if (switch_pending) begin
+        switch_count <= switch_count - 6'd1;
+        if (tap_change[t]) begin
+          dump_held <= 1'b0;
+        end
+        if (switch_last) begin
+          select_offset <= tap_change[t] ? new_offset : active_offset[6*t +: 6];
+          dump_armed <= 1'b0;
+          dump_held <= 1'b0;
+        end
+      end
+    end
+
+    // Dump the old period at its first sample after its end
+    // That sample takes the old offset when the old offset is odd, and the new offset at the switch when it is even.
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        dump_even <= 1'b0;
+        dump_stage <= 2'b00;
+      end else begin
+        dump_even <= (dump_armed & ~dump_odd & switch_last) | (switch_now & ~switch_pending & later & word_start_flags[2*t]);
+        dump_stage <= dump_pair;
+      end
+    end
+
+    assign dump_pair = {dump_armed & dump_odd & switch_last, dump_even};
 
     // Shift the word in
     // Chip 0 is the earlier chip, so it takes position 1 and chip 1 takes position 0.
@@ -82,7 +170,7 @@
         outer_chips <= 65'd0;
       end else begin
         code_chips <= {code_chips[DEPTH-3:0], word_chips[2*t], word_chips[2*t+1]};
-        start_history <= {tap_change[t] ? 63'd0 : start_history[62:0], word_start_flags[2*t], word_start_flags[2*t+1]};
+        start_history <= {clear_starts ? 63'd0 : start_history[62:0], word_start_flags[2*t] & ~tap_change[t], word_start_flags[2*t+1]};
         restart_history <= {restart_history[30:0], word_restart_flags[t]};
         outer_chips <= {outer_chips[62:0], word_chips[2*t] ^ word_outer[2*t], word_chips[2*t+1] ^ word_outer[2*t+1]};
       end
@@ -133,8 +221,8 @@
       end else begin
         start_slice <= start_slices[offset_high];
         restart_slice <= restart_slices[offset_high];
-        window_low <= active_offset[6*t +: 3];
-        start_word <= start_pairs[window_low];
+        window_low <= select_offset[2:0];
+        start_word <= start_pairs[window_low] | dump_stage;
         restart_word <= restart_pairs[window_low];
       end
     end
--- a/rtl/pmcw_frame_ctrl.sv
+++ b/rtl/pmcw_frame_ctrl.sv
@@ -70,7 +70,8 @@
       word_outer[2*t] = 1'b0;
       word_outer[2*t+1] = 1'b0;
       if (frame_start_reg) begin
-        word_start_flags[2*t] = period_continues[t];
+        // On a period boundary the start flag stays with a tap change, and the chip history turns it into the old period's dump.
+        word_start_flags[2*t] = active_enable & index_zero;
         word_restart_flags[t] = ~period_continues[t];
         word_outer[2*t] = word_load & pending_outer_first[t];
         word_outer[2*t+1] = word_load & pending_outer_first[t];
--- a/rtl/pmcw_top.sv
+++ b/rtl/pmcw_top.sv
@@ -4,7 +4,10 @@
   parameter int NUM_BINS = 6
 ) (
   input  logic         core_clk,
+  // The core reset pin feeds the core's reset synchronizer and also clears the fabric side's core-reset flops at once.
+  /* verilator lint_off SYNCASYNCNET */
   input  logic         core_rst_n,
+  /* verilator lint_on SYNCASYNCNET */
   input  logic         rx_valid,
   input  logic [95:0]  rx_data,
   input  logic         frame_start,
@@ -108,6 +111,8 @@
   ) u_ahb_regs (
     .hclk                 (hclk),
     .hresetn              (hresetn),
+    .core_rst_n           (core_rst_n),
+    .core_rst_n_sync      (core_rst_n_sync),
     .test_enable          (scan_en),
     .hsel                 (hsel),
     .htrans               (htrans),
@@ -216,6 +221,8 @@
     .word_restart_flags   (word_restart_flags),
     .word_outer           (word_outer),
     .tap_change           (tap_change),
+    .pending_delay        (pending_delay),
+    .pending_gate         (pending_gate),
     .active_delay         (active_delay),
     .active_offset        (active_offset),
     .chip_data            (chip_data),
