--- a/tb/pmcw_tb.sv
+++ b/tb/pmcw_tb.sv
@@ -55,8 +55,10 @@
   localparam int SLOT_F = 7;
 
   // Ports
+  // core_rst_n starts high and falls at time 0, because a simulator clears a flop with an asynchronous reset on the
+  // falling edge alone, where the flop itself holds at the level.
   logic        core_clk = 1'b0;
-  logic        core_rst_n = 1'b0;
+  logic        core_rst_n = 1'b1;
   logic        rx_valid = 1'b0;
   logic [95:0] rx_data = '0;
   logic        frame_start = 1'b0;
@@ -124,6 +126,8 @@
   longint core_edges = 0;
   longint hclk_edges = 0;
   longint watchdog_limit = 200000;
+  // hclk stops low while this is clear, and keeps its phase when it starts again
+  bit     hclk_running = 1;
   bit     run_finished = 0;
   logic [31:0] random_state = 32'h2545_f491;
 
@@ -395,6 +399,7 @@
     int          data_index;
     bit          error_first;
     bit          reset_seen;
+    bit          reset_acted;
     bit          bus_free;
     logic        sampled_ready;
     logic        sampled_resp;
@@ -403,19 +408,22 @@
     data_index = -1;
     error_first = 0;
     reset_seen = 1;
+    reset_acted = 0;
     forever begin
       // Sample the slave in mid-cycle
       @(negedge hclk);
       sampled_ready = hreadyout;
       sampled_resp = hresp;
       sampled_rdata = hrdata;
-      if (reset_seen && hclk_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
+      if (reset_seen && reset_acted && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
         fail($sformatf("hreadyout %b hresp %b during the fabric reset", hreadyout, hresp));
       end
 
       // Take the edge, then drive the next cycle
+      // Treat the slave as in reset until an edge has sampled hresetn low, because its flops start unknown
       @(posedge hclk);
-      reset_seen = !hresetn;
+      reset_acted = reset_acted || !hresetn;
+      reset_seen = !hresetn || !reset_acted;
       #(hclk_period_ns * 0.25);
       hready_hold = 1'b0;
       if (addr_index >= 0 && transfer_no_ready[addr_index]) begin
@@ -460,7 +468,7 @@
 
       // Address phase
       if (bus_free) begin
-        if (hresetn && transfer_next < transfer_count && transfer_start[transfer_next] <= core_edges
+        if (hresetn && reset_acted && transfer_next < transfer_count && transfer_start[transfer_next] <= core_edges
             && (!transfer_no_ready[transfer_next] || data_index < 0)) begin
           addr_index = transfer_next;
           transfer_next++;
@@ -642,8 +650,143 @@
     fabric_release_cycle = hclk_edges;
   endtask
 
+  // Power-up orders of the resets and clocks
+  // Flops start unknown only at time 0, so every run drives one order from there, chosen by its name.
+  localparam int ORDER_USUAL = 0;
+  localparam int ORDER_FABRIC_RESET_LATE = 1;
+  localparam int ORDER_HCLK_AT_CORE_RESET = 2;
+  localparam int ORDER_HCLK_AFTER_CORE_RESET = 3;
+  localparam int ORDER_FABRIC_RESET_AFTER_HCLK = 4;
+  string  order_names [5] = '{"both resets with hclk running",
+                              "hclk from power-up and the fabric reset late",
+                              "hclk once the core reset acts and the fabric reset late",
+                              "both resets with hclk after the core reset",
+                              "hclk after the core reset and the fabric reset later"};
+  int     power_order = ORDER_USUAL;
+  bit     powered_up = 0;
+
+  function automatic int power_order_of(input string name);
+    case (name)
+      "echo", "commit", "outer": return ORDER_FABRIC_RESET_LATE;
+      "lengths", "ahb", "outer_register": return ORDER_HCLK_AT_CORE_RESET;
+      "frames", "resets", "outer_long": return ORDER_HCLK_AFTER_CORE_RESET;
+      "disable", "commit_reset": return ORDER_FABRIC_RESET_AFTER_HCLK;
+      default: return ORDER_USUAL;
+    endcase
+  endfunction
+
+  // Power up from time 0 in the run's order
+  task automatic power_up_in_order();
+    logic [31:0] draw;
+    int          core_cycles;
+    int          fabric_delay;
+    int          fabric_cycles;
+    int          hclk_delay;
+    longint      release_edge;
+
+    // Draw the lengths and delays from the run's name, so that next_random() keeps its sequence
+    draw = 32'h811c_9dc5;
+    for (int i = 0; i < test_name.len(); i++) begin
+      draw = (draw ^ 32'(test_name[i])) * 32'h0100_0193;
+    end
+    core_cycles = 8 + int'(draw[7:0]) % 6;
+    fabric_delay = 6 + int'(draw[15:8]) % 55;
+    fabric_cycles = 4 + int'(draw[17:16]);
+    hclk_delay = int'(draw[19:18]);
+    if (power_order == ORDER_FABRIC_RESET_AFTER_HCLK && fabric_delay < hclk_delay + 8) begin
+      fabric_delay = hclk_delay + 8;
+    end
+    if ($time != 0) begin
+      fail("the power-up order must start at time 0");
+    end
+    note($sformatf("power-up: %s, core reset %0d cycles, hclk %0d cycles late, fabric reset %0d cycles late for %0d",
+                   order_names[power_order], core_cycles, hclk_delay, fabric_delay, fabric_cycles));
+
+    core_rst_n = 1'b0;
+    hresetn = power_order != ORDER_HCLK_AFTER_CORE_RESET;
+    core_reset_active = 1;
+    quiet_on = 1;
+    quiet_from = core_edges + 3;
+    release_edge = -1;
+    fork
+      begin
+        repeat (core_cycles) core_drive_point();
+        core_rst_n = 1'b1;
+        release_edge = core_edges;
+        repeat (2) core_drive_point();
+        core_reset_active = 0;
+      end
+      begin
+        // Start hclk late
+        if (power_order == ORDER_HCLK_AT_CORE_RESET) begin
+          repeat (3) core_drive_point();
+          hclk_running = 1;
+        end
+        if (power_order == ORDER_HCLK_AFTER_CORE_RESET || power_order == ORDER_FABRIC_RESET_AFTER_HCLK) begin
+          wait (release_edge >= 0);
+          repeat (3 + hclk_delay) core_drive_point();
+          hclk_running = 1;
+        end
+
+        // Release or assert the fabric reset
+        if (power_order == ORDER_HCLK_AFTER_CORE_RESET) begin
+          repeat (fabric_cycles) fabric_drive_point();
+          hresetn = 1'b1;
+          fabric_release_cycle = hclk_edges;
+        end else begin
+          wait (release_edge >= 0);
+          while (core_edges < release_edge + fabric_delay) begin
+            core_drive_point();
+          end
+          fabric_reset(fabric_cycles);
+        end
+      end
+    join
+    core_reset_active = 0;
+    pending_slot = SLOT_OFF;
+    active_slot = SLOT_OFF;
+  endtask
+
+  // Pulse frame_start before any commit and expect quiet outputs
+  task automatic check_frame_before_commit();
+    int loud;
+    core_drive_point();
+    frame_start = 1'b1;
+    core_drive_point();
+    frame_start = 1'b0;
+    quiet_on = 0;
+    loud = 0;
+    repeat (300) begin
+      @(negedge core_clk);
+      if (chip_data !== 4'h0 || res_valid !== 1'b0) begin
+        if (loud == 0) begin
+          note($sformatf("power-up: chip_data 0x%1h res_valid %b after a frame start with no set committed", chip_data,
+                         res_valid));
+        end
+        loud++;
+      end
+    end
+    core_drive_point();
+    quiet_on = 1;
+    quiet_from = core_edges;
+    if (loud > 0) begin
+      fail($sformatf("power-up, %s: chip_data or res_valid active in %0d of 300 cycles with no set committed",
+                     order_names[power_order], loud));
+    end else begin
+      note("power-up: quiet for 300 cycles after a frame start with no set committed");
+    end
+  endtask
+
   // Both resets from power-up, returning at the first cycle that accepts inputs
   task automatic power_up();
+    bit first;
+    first = !powered_up;
+    powered_up = 1;
+    if (first && power_order != ORDER_USUAL) begin
+      power_up_in_order();
+      check_frame_before_commit();
+      return;
+    end
     core_rst_n = 1'b0;
     hresetn = 1'b0;
     core_reset_active = 1;
@@ -666,6 +809,9 @@
     core_reset_active = 0;
     pending_slot = SLOT_OFF;
     active_slot = SLOT_OFF;
+    if (first) begin
+      check_frame_before_commit();
+    end
   endtask
 
   // Frames and the chip checker
@@ -1670,12 +1816,67 @@
     core_wait(3);
   endtask
 
+  // Refusal of a COMMIT around a core reset
+
+  // Follow the synchronized core reset from the pin
+  // The fabric side refuses a COMMIT from the fall of the synchronized core reset until the second hclk edge after
+  // its rise. Within one hclk edge of that bound either response is taken, because the order of a core edge and an
+  // hclk edge inside a netlist is not seen from the pins.
+  localparam int COMMIT_REFUSED = 0;
+  localparam int COMMIT_EITHER = 1;
+  localparam int COMMIT_FREE = 2;
+  string  commit_class_names [3] = '{"refused", "either", "free"};
+  logic   core_reset_first = 1'b0;
+  logic   core_reset_released = 1'b0;
+  int     released_edges = 0;
+  bit     commit_in_address = 0;
+  int     commit_class_due = -1;
+  int     last_commit_class = COMMIT_FREE;
+  bit     last_commit_refusal = 0;
+  bit     refusal_check_on = 0;
+  int     refusals_checked = 0;
+
+  always @(posedge core_clk) begin
+    core_reset_first <= core_rst_n;
+    core_reset_released <= core_reset_first;
+  end
+
+  // Classify a COMMIT at the edge that samples it
+  always @(posedge hclk) begin
+    if (commit_in_address) begin
+      commit_class_due = (!core_reset_released || released_edges == 0) ? COMMIT_REFUSED :
+                         (released_edges <= 2) ? COMMIT_EITHER : COMMIT_FREE;
+    end
+    if (!core_reset_released) begin
+      released_edges = 0;
+    end else if (released_edges < 3) begin
+      released_edges++;
+    end
+  end
+
+  // Take the response in the next mid-cycle, then look for a COMMIT in the address phase
+  always @(negedge hclk) begin
+    if (commit_class_due >= 0) begin
+      last_commit_class = commit_class_due;
+      last_commit_refusal = hresp === 1'b1;
+      if (refusal_check_on && commit_class_due == COMMIT_REFUSED) begin
+        refusals_checked++;
+        if (hresp !== 1'b1) begin
+          fail("COMMIT sampled in a core reset or in the first hclk edge after it got OKAY, expected ERROR");
+        end
+      end
+      commit_class_due = -1;
+    end
+    commit_in_address = hresetn && hsel && hready && htrans[1] && hwrite && haddr == ADDR_COMMIT;
+  end
+
   task automatic run_resets();
     longint cycle;
     int     index;
     int     seen;
 
     watchdog_limit = 60000;
+    refusal_check_on = 1;
     power_up();
     read_info();
     set_slot(SLOT_A, 1'b1, 150, 2, 16'hb400, 16'h0001, 3, 64'h0, 16'hd008, 16'h8000, 0, 64'h0);
@@ -1806,9 +2007,11 @@
     logic   cut;
     int     outcome;
     string  outcome_text;
+    int     refused_seen;
+    int     accepted_seen;
     logic [31:0] value;
 
-    watchdog_limit = 80000;
+    watchdog_limit = 120000;
     power_up();
     read_info();
     set_slot(SLOT_A, 1'b1, 128, 0, 16'hb400, 16'h0001, 0, 64'h0, 16'hb400, 16'h8000, 0, 64'h0);
@@ -1921,9 +2124,13 @@
       run_traffic(slot_length[SLOT_B] / 2 + 20);
     end
 
-    // Fabric reset while the core copies a commit that waited through a core reset
-    // The staged length is made illegal after the commit, so a snapshot reloaded by the reset would show.
-    // The core reset grows by one core cycle per trial, so its release and the copy walk across a fixed fabric reset.
+    // Fabric reset across the end of a core reset that refused a COMMIT
+    // The fabric side refuses a COMMIT from the core reset until two hclk edges after it, so the pending set stays
+    // the cleared one. The staged length is made illegal after the COMMIT, so a snapshot reloaded by the reset would
+    // show. The core reset grows by one core cycle per trial, so its release walks across a fixed fabric reset.
+    refusal_check_on = 1;
+    refused_seen = 0;
+    accepted_seen = 0;
     for (int k = 0; k < 12; k++) begin
       longint start_edge;
       stage_slot(SLOT_B);
@@ -1932,7 +2139,8 @@
         core_reset(34 + k);
         begin
           fabric_drive_point();
-          ahb_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
+          ahb_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
+          check_status(1'b0, 1'b1, 1'b0, 0);
           ahb_write(ADDR_CODE_LENGTH, 32'd5, EXPECT_OKAY);
           while (core_edges < start_edge + 40) begin
             core_drive_point();
@@ -1941,18 +2149,61 @@
         end
       join
       wait_not_busy(40);
+      check_status(1'b0, 1'b0, 1'b0, 0);
       frame_classified(SLOT_OFF, SLOT_B, 1'b1, cycle);
       quiet_on = 0;
       run_traffic(slot_length[SLOT_B] + 30);
       chip_classify_on = 0;
       outcome = (classify_miss[0] == 0) ? 0 : (classify_miss[1] == 0) ? 1 : -1;
       outcome_text = (outcome == 0) ? "cleared set" : (outcome == 1) ? "new set" : "torn set";
-      note($sformatf("commit_reset: core reset of %0d cycles with a commit waiting, then a fabric reset: %s", 34 + k,
+      note($sformatf("commit_reset: core reset of %0d cycles refused a COMMIT, then a fabric reset: %s", 34 + k,
                      outcome_text));
-      if (outcome < 0) begin
-        fail($sformatf("trial %0d: chips match neither set (%0d and %0d of %0d chips differ)", k, classify_miss[0],
-                       classify_miss[1], classify_count));
+      if (outcome != 0) begin
+        fail($sformatf("trial %0d: the refused COMMIT left chips of the %s (%0d and %0d of %0d chips differ)", k,
+                       outcome_text, classify_miss[0], classify_miss[1], classify_count));
+      end
+
+      // COMMIT across the end of another core reset, a quarter hclk cycle later per trial
+      // It is refused when sampled in the two hclk edges after the core left its reset, and accepted after them.
+      // The STATUS read and the next frame must agree with the response that the COMMIT got.
+      stage_slot(SLOT_B);
+      fork
+        core_reset(8);
+        begin
+          wait (core_rst_n === 1'b0);
+          wait (core_rst_n === 1'b1);
+          #(hclk_period_ns * k / 4.0);
+          commit_index = push_write(ADDR_COMMIT, next_random(), EXPECT_ANY);
+          wait_transfer(commit_index);
+          ahb_read_value(ADDR_STATUS, value);
+        end
+      join
+      outcome_text = last_commit_refusal ? "refused" : "accepted";
+      note($sformatf("commit_reset: COMMIT %0.2f hclk cycles after the core reset release: %s (bound: %s)", k / 4.0,
+                     outcome_text, commit_class_names[last_commit_class]));
+      if (last_commit_class == COMMIT_FREE && last_commit_refusal) begin
+        fail($sformatf("trial %0d: COMMIT two hclk edges or more past the bound got ERROR", k));
+      end
+      if (value[1] !== last_commit_refusal) begin
+        fail($sformatf("trial %0d: STATUS.REFUSED is %b after the COMMIT near the core reset release, expected %b", k,
+                       value[1], last_commit_refusal));
+      end
+      wait_not_busy(40);
+      if (last_commit_refusal) begin
+        refused_seen++;
+        commit_and_settle(SLOT_B);
+      end else begin
+        accepted_seen++;
+        pending_slot = SLOT_B;
       end
+      frame_checked(SLOT_B, 1'b0, cycle);
+      run_traffic(slot_length[SLOT_B] + 30);
+    end
+    refusal_check_on = 0;
+    note($sformatf("commit_reset: near the core reset release %0d COMMITs refused and %0d accepted, %0d refusals checked",
+                   refused_seen, accepted_seen, refusals_checked));
+    if (refused_seen == 0 || accepted_seen == 0) begin
+      fail("the COMMITs near the core reset release did not meet both outcomes");
     end
   endtask
 
@@ -1971,11 +2222,18 @@
     set_slot(SLOT_OFF, 1'b0, 128, 0, 16'hb400, 16'h0001, 0, 64'h0, 16'hb400, 16'h8000, 0, 64'h0);
 
     // Start both clocks, hclk at an unrelated phase
+    power_order = power_order_of(test_name);
+    hclk_running = power_order == ORDER_USUAL || power_order == ORDER_FABRIC_RESET_LATE;
     fork
       forever #(core_period_ns / 2.0) core_clk = ~core_clk;
       begin
         #(hclk_phase_ns - hclk_period_ns / 2.0);
-        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
+        forever begin
+          #(hclk_period_ns / 2.0);
+          if (hclk_running || hclk) begin
+            hclk = ~hclk;
+          end
+        end
       end
     join_none
 
