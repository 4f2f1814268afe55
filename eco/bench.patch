diff --git a/tb/pmcw_tb.sv b/tb/pmcw_tb.sv
index 8f9af43..3fd28bb 100644
--- a/tb/pmcw_tb.sv
+++ b/tb/pmcw_tb.sv
@@ -12,6 +12,7 @@ module pmcw_tb;
   localparam logic [7:0] ADDR_COMMIT = 8'h0C;
   localparam logic [7:0] ADDR_STATUS = 8'h10;
   localparam logic [7:0] ADDR_INFO = 8'h14;
+  localparam logic [7:0] ADDR_OUTER_LENGTH = 8'h18;
   localparam logic [7:0] ADDR_TX0_POLY = 8'h20;
   localparam logic [7:0] ADDR_TX0_SEED = 8'h24;
   localparam logic [7:0] ADDR_TX0_DELAY = 8'h28;
@@ -210,6 +211,7 @@ module pmcw_tb;
   logic [15:0] slot_seed [SLOTS][2];
   int          slot_delay [SLOTS][2];
   logic [63:0] slot_outer [SLOTS][2];
+  int          slot_outer_length [SLOTS];
   logic        code_table [SLOTS][2][MAX_LENGTH];
 
   function automatic logic [15:0] lfsr_step(input logic [15:0] state, input logic [15:0] poly);
@@ -232,6 +234,7 @@ module pmcw_tb;
     slot_seed[slot][1] = seed1;
     slot_delay[slot][1] = delay1;
     slot_outer[slot][1] = outer1;
+    slot_outer_length[slot] = 64;
 
     // Tabulate one code period per transmitter
     for (int t = 0; t < 2; t++) begin
@@ -253,7 +256,12 @@ module pmcw_tb;
       return 1'b0;
     end
     period = index / slot_length[slot];
-    return code_table[slot][t][int'(index % slot_length[slot])] ^ slot_outer[slot][t][int'(period % 64)];
+    return code_table[slot][t][int'(index % slot_length[slot])]
+           ^ slot_outer[slot][t][int'(period % slot_outer_length[slot])];
+  endfunction
+
+  function automatic void set_outer_length(input int slot, input int length);
+    slot_outer_length[slot] = length;
   endfunction
 
   // AHB-Lite master
@@ -547,6 +555,7 @@ module pmcw_tb;
       ADDR_TX0_POLY, ADDR_TX0_SEED, ADDR_TX1_POLY, ADDR_TX1_SEED: return 32'h0000_ffff;
       ADDR_TX0_DELAY, ADDR_TX1_DELAY: return 32'h0000_003f;
       ADDR_TX0_OUTER_LO, ADDR_TX0_OUTER_HI, ADDR_TX1_OUTER_LO, ADDR_TX1_OUTER_HI: return 32'hffff_ffff;
+      ADDR_OUTER_LENGTH: return 32'h0000_007f;
       default: return 32'h0;
     endcase
   endfunction
@@ -566,6 +575,7 @@ module pmcw_tb;
       ADDR_TX1_DELAY: return 32'(slot_delay[slot][1]);
       ADDR_TX1_OUTER_LO: return slot_outer[slot][1][31:0];
       ADDR_TX1_OUTER_HI: return slot_outer[slot][1][63:32];
+      ADDR_OUTER_LENGTH: return 32'(slot_outer_length[slot]);
       default: return 32'h0;
     endcase
   endfunction
@@ -677,12 +687,14 @@ module pmcw_tb;
   int     classify_count = 0;
   longint chip_origin = 0;
   longint last_frame_cycle = 0;
+  longint last_frame_hclk = 0;
 
   // Pulse frame_start in the current cycle (call at a drive point)
   task automatic frame_now(output longint cycle);
     frame_start = 1'b1;
     cycle = core_edges;
     last_frame_cycle = cycle;
+    last_frame_hclk = hclk_edges;
     active_slot = pending_slot;
     echo_frame(cycle);
     core_drive_point();
@@ -1377,7 +1389,8 @@ module pmcw_tb;
     longint      cycle;
     longint      data_cycle;
     int          checked;
-    logic [7:0]  unmapped [14] = '{8'h18, 8'h1c, 8'h2c, 8'h38, 8'h3c, 8'h4c, 8'h58, 8'h5c, 8'h60, 8'h80,
+    // Release 1.1 maps 0x18 to OUTER_LENGTH, so 0x64 takes its place here
+    logic [7:0]  unmapped [14] = '{8'h64, 8'h1c, 8'h2c, 8'h38, 8'h3c, 8'h4c, 8'h58, 8'h5c, 8'h60, 8'h80,
                                    8'ha0, 8'hc0, 8'he0, 8'hfc};
     logic [7:0]  unaligned [6] = '{8'h01, 8'h02, 8'h03, 8'h21, 8'h26, 8'h2b};
 
@@ -1625,9 +1638,10 @@ module pmcw_tb;
 
     // The fabric reset cuts an ERROR response short, clears REFUSED and serves the first transfer after it
     note("ahb: fabric reset during an ERROR response, then a write and a read in its first cycle");
+    // Release 1.1 maps 0x18 to OUTER_LENGTH, so the ERROR response comes from 0x1C
     @(posedge hclk);
     #(hclk_period_ns * 0.05);
-    index = push_read(8'h18, 32'h0, 32'h0, EXPECT_ANY);
+    index = push_read(8'h1c, 32'h0, 32'h0, EXPECT_ANY);
     #(hclk_period_ns * 0.05);
     fork
       begin
@@ -1956,6 +1970,280 @@ module pmcw_tb;
     end
   endtask
 
+  // Directed run: outer code length
+
+  // Write OUTER_LENGTH of a slot with noise in the bits that the register must ignore
+  task automatic stage_outer_length(input int slot);
+    ahb_write(ADDR_OUTER_LENGTH, slot_register(slot, ADDR_OUTER_LENGTH)
+              | (~register_mask(ADDR_OUTER_LENGTH) & next_random()), EXPECT_OKAY);
+  endtask
+
+  task automatic run_outer_register();
+    longint      cycle;
+    int          index;
+    longint      data_cycle;
+    int          old_slot;
+    int          new_slot;
+    int          outcome;
+    int          last_outcome;
+    int          outcomes [2];
+    string       outcome_text;
+    logic [31:0] written [6] = '{32'hffff_ffff, 32'hffff_ff80, 32'h5a5a_a5c5, 32'h0000_0001, 32'h8000_0040,
+                                 32'h0000_001f};
+    logic [31:0] illegal [4] = '{32'd0, 32'd65, 32'd127, 32'h0000_0080};
+
+    watchdog_limit = 150000;
+    power_up();
+    read_info();
+
+    // A single outer bit on tx0 marks every wrap of the period index
+    set_slot(SLOT_A, 1'b1, 128, 2, 16'hb400, 16'h1d2c, 3, 64'h1, 16'hd008, 16'h8421, 9, 64'h0123_4567_89ab_cdef);
+    set_outer_length(SLOT_A, 5);
+
+    // Reset value, field width and read-back
+    note("outer_register: reset value, field width and read-back");
+    ahb_read(ADDR_OUTER_LENGTH, 32'd64, 32'hffff_ffff, EXPECT_OKAY);
+    for (int i = 0; i < 6; i++) begin
+      void'(push_write(ADDR_OUTER_LENGTH, written[i], EXPECT_OKAY));
+      index = push_read(ADDR_OUTER_LENGTH, written[i] & 32'h7f, 32'hffff_ffff, EXPECT_OKAY);
+    end
+    wait_transfer(index);
+
+    // Unaligned and non-word transfers at the register get ERROR and change nothing
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        void'(push_sized(1'b1, ADDR_OUTER_LENGTH, 3'(size), EXPECT_ERROR));
+        void'(push_sized(1'b0, ADDR_OUTER_LENGTH, 3'(size), EXPECT_ERROR));
+      end
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      void'(push_sized(1'b1, ADDR_OUTER_LENGTH + 8'(offset), SIZE_WORD, EXPECT_ERROR));
+    end
+    index = push_read(ADDR_OUTER_LENGTH, 32'd31, 32'hffff_ffff, EXPECT_OKAY);
+    wait_transfer(index);
+    check_staged(SLOT_DEFAULT);
+    check_status(1'b0, 1'b0, 1'b0, 0);
+
+    // M of 5 takes effect at the next frame start
+    note("outer_register: M of 5");
+    stage_slot(SLOT_A);
+    stage_outer_length(SLOT_A);
+    commit_and_settle(SLOT_A);
+    check_status(1'b0, 1'b0, 1'b0, 1);
+    ahb_read(ADDR_OUTER_LENGTH, 32'd5, 32'hffff_ffff, EXPECT_OKAY);
+    quiet_on = 0;
+    frame_checked(SLOT_A, 1'b1, cycle);
+    run_traffic(12 * 64);
+
+    // Illegal lengths, each written just before COMMIT beside a new seed, are refused and change nothing
+    note("outer_register: commits of M of 0, 65, 127 and 128");
+    for (int i = 0; i < 4; i++) begin
+      ahb_write(ADDR_TX0_SEED, 32'h0000_0bad + 32'(i), EXPECT_OKAY);
+      void'(push_write(ADDR_OUTER_LENGTH, illegal[i], EXPECT_OKAY));
+      index = push_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
+      wait_transfer(index);
+      check_back_to_back(index);
+      check_status(1'b0, 1'b1, 1'b0, 1);
+      ahb_read(ADDR_OUTER_LENGTH, illegal[i] & 32'h7f, 32'hffff_ffff, EXPECT_OKAY);
+    end
+    frame_checked(SLOT_A, 1'b0, cycle);
+    run_traffic(12 * 64);
+
+    // Judge each single bit of M alone and beside bit 6
+    note("outer_register: commits of M of one bit, alone and above 64");
+    for (int bit_index = 0; bit_index < 6; bit_index++) begin
+      ahb_write(ADDR_OUTER_LENGTH, 32'd64 | (32'd1 << bit_index), EXPECT_OKAY);
+      ahb_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
+      check_status(1'b0, 1'b1, 1'b0, 1);
+      ahb_write(ADDR_OUTER_LENGTH, 32'd1 << bit_index, EXPECT_OKAY);
+      ahb_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
+      wait_not_busy(40);
+      check_status(1'b0, 1'b0, 1'b0, 1);
+    end
+
+    // M of 1 and 64 are legal, and an accepted commit clears REFUSED
+    note("outer_register: M of 1 and 64");
+    set_slot(SLOT_B, 1'b1, 128, 2, 16'hb400, 16'h0bad, 3, 64'h1, 16'hd008, 16'h8421, 9, 64'h0123_4567_89ab_cdef);
+    set_outer_length(SLOT_B, 1);
+    stage_slot(SLOT_B);
+
+    // A legal M written just before COMMIT replaces an illegal one
+    ahb_write(ADDR_OUTER_LENGTH, 32'd0, EXPECT_OKAY);
+    void'(push_write(ADDR_OUTER_LENGTH, 32'd1, EXPECT_OKAY));
+    index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
+    wait_transfer(index);
+    check_back_to_back(index);
+    wait_not_busy(40);
+    pending_slot = SLOT_B;
+    check_status(1'b0, 1'b0, 1'b0, 1);
+    frame_checked(SLOT_B, 1'b0, cycle);
+    run_traffic(6 * 64);
+    set_slot(SLOT_C, 1'b1, 128, 2, 16'hb400, 16'h0bad, 3, 64'h1, 16'hd008, 16'h8421, 9, 64'h0123_4567_89ab_cdef);
+    stage_outer_length(SLOT_C);
+    commit_and_settle(SLOT_C);
+    frame_checked(SLOT_C, 1'b0, cycle);
+
+    // M of 7 committed in period 3 waits for the end of the frame, which runs past the wrap at 64
+    note("outer_register: M of 7 committed within a frame of M of 64");
+    run_traffic(3 * 64);
+    set_slot(SLOT_D, 1'b1, 128, 2, 16'hb400, 16'h0bad, 3, 64'h1, 16'hd008, 16'h8421, 9, 64'h0123_4567_89ab_cdef);
+    set_outer_length(SLOT_D, 7);
+    stage_outer_length(SLOT_D);
+    commit_and_settle(SLOT_D);
+    while (core_edges < cycle + 66 * 64) begin
+      core_drive_point();
+    end
+    frame_checked(SLOT_D, 1'b0, cycle);
+    run_traffic(16 * 64);
+
+    // Commits racing a frame start, swapping M between 64 and 3 and the seeds with it
+    note("outer_register: commits racing a frame start");
+    set_slot(SLOT_E, 1'b1, 128, 2, 16'hb400, 16'h5a5a, 3, 64'h1, 16'hd008, 16'h0f0f, 9, 64'h0123_4567_89ab_cdef);
+    set_slot(SLOT_F, 1'b1, 128, 2, 16'hb400, 16'h1111, 3, 64'h1, 16'hd008, 16'h2222, 9, 64'h0123_4567_89ab_cdef);
+    set_outer_length(SLOT_F, 3);
+    stage_slot(SLOT_E);
+    stage_outer_length(SLOT_E);
+    commit_and_settle(SLOT_E);
+    frame_checked(SLOT_E, 1'b0, cycle);
+    run_traffic(4 * 64);
+    last_outcome = 0;
+    outcomes = '{0, 0};
+    for (int k = 0; k < 32; k++) begin
+      old_slot = (k % 2 == 0) ? SLOT_E : SLOT_F;
+      new_slot = (k % 2 == 0) ? SLOT_F : SLOT_E;
+      ahb_write(ADDR_TX0_SEED, slot_register(new_slot, ADDR_TX0_SEED), EXPECT_OKAY);
+      ahb_write(ADDR_TX1_SEED, slot_register(new_slot, ADDR_TX1_SEED), EXPECT_OKAY);
+      stage_outer_length(new_slot);
+
+      // COMMIT, then a frame start k core cycles after its address phase
+      @(posedge hclk);
+      #(hclk_period_ns * 0.05);
+      index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
+      while (transfer_cycle[index] < 0) begin
+        core_drive_point();
+      end
+      data_cycle = transfer_cycle[index] + 1;
+      core_wait(k);
+      pending_slot = new_slot;
+      frame_classified(old_slot, new_slot, 1'b0, cycle);
+      run_traffic(6 * 64);
+      chip_classify_on = 0;
+      outcome = (classify_miss[0] == 0) ? 0 : (classify_miss[1] == 0) ? 1 : -1;
+      outcome_text = (outcome == 0) ? "old set" : (outcome == 1) ? "new set" : "torn set";
+      note($sformatf("outer_register: frame start %0d hclk edges after the data phase of COMMIT: %s",
+                     last_frame_hclk - data_cycle, outcome_text));
+
+      // Judge the outcome against the bounds of the crossing
+      if (outcome < 0) begin
+        fail($sformatf("race %0d: chips match neither set (%0d and %0d of %0d chips differ)", k, classify_miss[0],
+                       classify_miss[1], classify_count));
+      end else begin
+        outcomes[outcome]++;
+      end
+      if (outcome == 1 && last_frame_hclk <= data_cycle) begin
+        fail($sformatf("race %0d: a frame started before the commit was accepted took the new set", k));
+      end
+      if (outcome == 0 && last_frame_hclk >= data_cycle + 5) begin
+        fail($sformatf("race %0d: a frame started 4 hclk cycles after the commit took the old set", k));
+      end
+      if (outcome == 0 && last_outcome == 1) begin
+        fail($sformatf("race %0d: a later frame start took the old set", k));
+      end
+      if (outcome >= 0) begin
+        last_outcome = outcome;
+      end
+      if (classify_count < 100) begin
+        fail("too few chips compared");
+      end
+
+      // Either way the next frame takes the new set
+      frame_checked(new_slot, 1'b0, cycle);
+      run_traffic(5 * 64);
+    end
+    if (outcomes[0] == 0 || outcomes[1] == 0) begin
+      fail($sformatf("the races gave %0d old and %0d new sets, expected both", outcomes[0], outcomes[1]));
+    end
+
+    // Core reset alone: the staged M stays, and a fresh commit takes it
+    note("outer_register: core reset alone with M of 5");
+    stage_slot(SLOT_A);
+    stage_outer_length(SLOT_A);
+    commit_and_settle(SLOT_A);
+    frame_checked(SLOT_A, 1'b0, cycle);
+    run_traffic(6 * 64);
+    wait_mid_readout();
+    fork
+      begin
+        core_reset(8);
+        frame_now(cycle);
+      end
+      ahb_read(ADDR_OUTER_LENGTH, 32'd5, 32'hffff_ffff, EXPECT_OKAY);
+    join
+    run_traffic(3 * 64);
+    ahb_read(ADDR_OUTER_LENGTH, 32'd5, 32'hffff_ffff, EXPECT_OKAY);
+    commit_and_settle(SLOT_A);
+    quiet_on = 0;
+    frame_checked(SLOT_A, 1'b1, cycle);
+    run_traffic(12 * 64);
+
+    // Fabric reset alone: the core keeps M of 5 and a pending M of 9, and the staged M returns to 64
+    note("outer_register: fabric reset alone with M of 5 active and 9 pending");
+    set_slot(SLOT_B, 1'b1, 128, 2, 16'hb400, 16'h3c5a, 3, 64'h1, 16'hd008, 16'h4321, 9, 64'h0123_4567_89ab_cdef);
+    set_outer_length(SLOT_B, 9);
+    stage_slot(SLOT_B);
+    stage_outer_length(SLOT_B);
+    commit_and_settle(SLOT_B);
+    wait_mid_readout();
+    fork
+      fabric_reset(4);
+      begin
+        fabric_drive_point();
+        index = push_read(ADDR_OUTER_LENGTH, 32'd64, 32'hffff_ffff, EXPECT_OKAY);
+      end
+    join
+    wait_transfer(index);
+    check_first_after_reset(index);
+    run_traffic(6 * 64);
+    frame_checked(SLOT_B, 1'b0, cycle);
+    run_traffic(12 * 64);
+    set_slot(SLOT_C, 1'b1, 128, 2, 16'hb400, 16'h3c5a, 3, 64'h1, 16'hd008, 16'h4321, 9, 64'h0123_4567_89ab_cdef);
+    stage_slot(SLOT_C);
+    commit_and_settle(SLOT_C);
+    frame_checked(SLOT_C, 1'b0, cycle);
+    run_traffic(12 * 64);
+
+    // Both resets together: the staged M is 64 and a fresh commit takes it
+    note("outer_register: both resets with M of 5");
+    stage_outer_length(SLOT_A);
+    stage_slot(SLOT_A);
+    commit_and_settle(SLOT_A);
+    frame_checked(SLOT_A, 1'b0, cycle);
+    run_traffic(6 * 64);
+    wait_mid_readout();
+    fork
+      begin
+        core_reset(8);
+        frame_now(cycle);
+      end
+      fabric_reset(4);
+      begin
+        fabric_drive_point();
+        index = push_read(ADDR_OUTER_LENGTH, 32'd64, 32'hffff_ffff, EXPECT_OKAY);
+      end
+    join
+    wait_transfer(index);
+    check_first_after_reset(index);
+    run_traffic(2 * 64);
+    set_slot(SLOT_D, 1'b1, 128, 2, 16'hb400, 16'h1d2c, 3, 64'h1, 16'hd008, 16'h8421, 9, 64'h0123_4567_89ab_cdef);
+    stage_slot(SLOT_D);
+    commit_and_settle(SLOT_D);
+    quiet_on = 0;
+    frame_checked(SLOT_D, 1'b1, cycle);
+    run_traffic(12 * 64);
+    note($sformatf("outer_register: %0d old and %0d new sets in the races, %0d readouts timed", outcomes[0],
+                   outcomes[1], readouts_timed));
+  endtask
+
   // Run selection
 
   initial begin : main
@@ -1983,6 +2271,7 @@ module pmcw_tb;
       "ahb": run_ahb();
       "resets": run_resets();
       "commit_reset": run_commit_reset();
+      "outer_register": run_outer_register();
       default: run_case(test_name);
     endcase
     core_wait(4);
