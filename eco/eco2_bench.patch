--- a/tb/pmcw_tb.sv
+++ b/tb/pmcw_tb.sv
@@ -34,6 +34,7 @@
   localparam logic [1:0] TRANS_BUSY = 2'b01;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [2:0] SIZE_WORD = 3'b010;
+  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
 
   // Table sizes
   localparam int STIM_DEPTH = 1 << 17;
@@ -289,6 +290,9 @@
   int          staged_length = 128;
   int          committed_length = 128;
 
+  // STATUS.BUS_ERROR as the responses so far leave it
+  logic        bus_error_expected = 1'b0;
+
   function automatic int push_transfer(input logic write, input logic [7:0] addr, input logic [31:0] data,
                                        input int expect_response, input logic [31:0] mask,
                                        input logic [2:0] size, input logic [1:0] trans,
@@ -345,6 +349,8 @@
   function automatic void complete_transfer(input int index, input logic got_error, input logic error_first,
                                             input logic [31:0] rdata);
     logic [31:0] mask;
+    logic [31:0] expected;
+    bit          plain_write;
     transfer_done[index] = 1'b1;
     transfer_rdata[index] = rdata;
 
@@ -360,19 +366,32 @@
     end
 
     // Check read data, leaving out CUT until the first accepted commit
+    // Bit 3 of STATUS is judged against the bench's own record of BUS_ERROR, so every STATUS read written for
+    // release 1.1, the case files' among them, expects the bit set after an ERROR.
     mask = transfer_mask[index];
+    expected = transfer_expect_data[index];
     if (transfer_addr[index] == ADDR_STATUS && !commit_seen) begin
       mask[2] = 1'b0;
     end
-    if (!transfer_write[index] && !got_error && mask != 32'h0
-        && ((rdata & mask) != (transfer_expect_data[index] & mask))) begin
-      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", transfer_text(index), rdata,
-                     transfer_expect_data[index], mask));
+    if (transfer_addr[index] == ADDR_STATUS) begin
+      expected[3] = bus_error_expected;
+    end
+    if (!transfer_write[index] && !got_error && mask != 32'h0 && ((rdata & mask) != (expected & mask))) begin
+      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", transfer_text(index), rdata, expected,
+                     mask));
+    end
+
+    // Record BUS_ERROR
+    plain_write = transfer_write[index] && transfer_select[index] && transfer_trans[index] == TRANS_NONSEQ
+                  && !transfer_no_ready[index] && transfer_size[index] == SIZE_WORD;
+    if (got_error) begin
+      bus_error_expected = 1'b1;
+    end else if (plain_write && transfer_addr[index] == ADDR_STATUS && transfer_wdata[index][3]) begin
+      bus_error_expected = 1'b0;
     end
 
     // Track the bench's own writes
-    if (transfer_write[index] && !got_error && transfer_select[index] && transfer_trans[index] == TRANS_NONSEQ
-        && !transfer_no_ready[index] && transfer_size[index] == SIZE_WORD) begin
+    if (plain_write && !got_error) begin
       if (transfer_addr[index] == ADDR_CODE_LENGTH) begin
         staged_length = int'(transfer_wdata[index][12:0]);
       end
@@ -442,6 +461,7 @@
         addr_index = -1;
         error_first = 0;
         staged_length = 128;
+        bus_error_expected = 1'b0;
         bus_free = 1;
       end else if (sampled_ready) begin
         if (data_index >= 0) begin
@@ -1433,7 +1453,8 @@
       void'(push_sized(1'b1, ADDR_TX0_SEED, 3'(size), EXPECT_ERROR));
       void'(push_sized(1'b0, ADDR_CODE_LENGTH, 3'(size), EXPECT_ERROR));
     end
-    void'(push_write(ADDR_STATUS, 32'hffff_ffff, EXPECT_ERROR));
+    // ECO 2 answers a write to STATUS with OKAY, and this one clears BUS_ERROR until the write to INFO sets it
+    void'(push_write(ADDR_STATUS, 32'hffff_ffff, EXPECT_OKAY));
     index = push_write(ADDR_INFO, 32'hffff_ffff, EXPECT_ERROR);
     wait_transfer(index);
     check_staged(SLOT_A);
@@ -1661,6 +1682,7 @@
     ahb_read(ADDR_CODE_LENGTH, 32'd128, 32'hffff_ffff, EXPECT_OKAY);
     ahb_read(ADDR_CTRL, 32'd0, 32'hffff_ffff, EXPECT_OKAY);
     ahb_read(ADDR_RANGE_GATE, 32'd0, 32'hffff_ffff, EXPECT_OKAY);
+    run_bus_error();
     checked = echo_checked;
     note($sformatf("ahb: %0d echo results checked, %0d readouts timed", checked, readouts_timed));
     if (checked < 8) begin
@@ -1668,6 +1690,224 @@
     end
   endtask
 
+  // Directed tests: BUS_ERROR in STATUS
+
+  function automatic void check_bus_error_read(input int index, input logic expected, input string what);
+    if (transfer_rdata[index][3] !== expected) begin
+      fail($sformatf("%s: BUS_ERROR is %b %s, expected %b", transfer_text(index), transfer_rdata[index][3], what,
+                     expected));
+    end
+  endfunction
+
+  // Fail unless a transfer followed directly the one right behind an ERROR, whose address phase spans both ERROR cycles
+  function automatic void check_back_to_back_after_error(input int index);
+    if (transfer_cycle[index] != transfer_cycle[index - 1] + 2) begin
+      fail($sformatf("%s did not follow %s directly", transfer_text(index), transfer_text(index - 1)));
+    end
+  endfunction
+
+  task automatic check_bus_error(input logic expected, input string what);
+    int index;
+    index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+    wait_transfer(index);
+    check_bus_error_read(index, expected, what);
+  endtask
+
+  // Clear the bit by a write of 1, with noise in the bits that ignore writes
+  task automatic clear_bus_error();
+    ahb_write(ADDR_STATUS, 32'h0000_0008 | (next_random() & 32'hffff_fff7), EXPECT_OKAY);
+    check_bus_error(1'b0, "after a write of 1");
+  endtask
+
+  // Clear the bit, then give one transfer that must get ERROR, with a STATUS read right behind it
+  task automatic error_sets_bit(input logic write, input logic [7:0] addr, input logic [2:0] size);
+    int index;
+    clear_bus_error();
+    void'(push_sized(write, addr, size, EXPECT_ERROR));
+    index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+    wait_transfer(index);
+    check_bus_error_read(index, 1'b1, $sformatf("after the ERROR of %s", transfer_text(index - 1)));
+  endtask
+
+  // Stage one illegal value, COMMIT, and stage the legal value again
+  task automatic illegal_commit_sets_bit(input logic [7:0] addr, input logic [31:0] illegal, input logic [31:0] legal);
+    ahb_write(addr, illegal, EXPECT_OKAY);
+    error_sets_bit(1'b1, ADDR_COMMIT, SIZE_WORD);
+    ahb_write(addr, legal, EXPECT_OKAY);
+  endtask
+
+  task automatic run_bus_error();
+    int          index;
+    int          first;
+    int          last;
+    int          commit_index;
+    longint      cycle;
+    logic [7:0]  unmapped [9] = '{8'h1c, 8'h2c, 8'h3c, 8'h4c, 8'h5c, 8'h60, 8'h64, 8'h80, 8'hfc};
+    logic [7:0]  unaligned [6] = '{8'h01, 8'h0d, 8'h12, 8'h17, 8'h1a, 8'h53};
+
+    set_slot(SLOT_A, 1'b1, 128, 0, 16'hb400, 16'h1d2c, 0, 64'h0, 16'hd008, 16'h8421, 0, 64'h0);
+    stage_slot(SLOT_A);
+
+    // Every kind of ERROR response sets the bit
+    note("bus_error: each kind of ERROR response");
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        error_sets_bit(1'b1, ADDR_TX0_POLY, 3'(size));
+        error_sets_bit(1'b0, ADDR_STATUS, 3'(size));
+      end
+    end
+    for (int i = 0; i < 6; i++) begin
+      error_sets_bit(1'b1, unaligned[i], SIZE_WORD);
+      error_sets_bit(1'b0, unaligned[i], SIZE_WORD);
+    end
+    for (int i = 0; i < 9; i++) begin
+      error_sets_bit(1'b1, unmapped[i], SIZE_WORD);
+      error_sets_bit(1'b0, unmapped[i], SIZE_WORD);
+    end
+    error_sets_bit(1'b1, ADDR_INFO, SIZE_WORD);
+    illegal_commit_sets_bit(ADDR_CODE_LENGTH, 32'd127, 32'd128);
+    illegal_commit_sets_bit(ADDR_CODE_LENGTH, 32'd4097, 32'd128);
+    illegal_commit_sets_bit(ADDR_OUTER_LENGTH, 32'd0, 32'd64);
+    illegal_commit_sets_bit(ADDR_OUTER_LENGTH, 32'd65, 32'd64);
+    ahb_write(ADDR_RANGE_GATE, 32'd1, EXPECT_OKAY);
+    illegal_commit_sets_bit(ADDR_TX0_DELAY, 32'd63, 32'd0);
+    illegal_commit_sets_bit(ADDR_TX1_DELAY, 32'd63, 32'd0);
+    ahb_write(ADDR_RANGE_GATE, 32'd0, EXPECT_OKAY);
+
+    // COMMIT right behind an accepted COMMIT, while BUSY
+    clear_bus_error();
+    first = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
+    void'(push_write(ADDR_COMMIT, next_random(), EXPECT_ERROR));
+    index = push_read(ADDR_STATUS, 32'h2, 32'h2, EXPECT_OKAY);
+    wait_transfer(index);
+    check_back_to_back(first + 1);
+    check_bus_error_read(index, 1'b1, "after a COMMIT while BUSY");
+    wait_not_busy(40);
+    commit_and_settle(SLOT_A);
+    check_bus_error(1'b1, "after a COMMIT while BUSY and an accepted COMMIT");
+
+    // A halfword write of a polynomial gets ERROR, and the legal COMMIT taken in its second ERROR cycle copies the old
+    // polynomial, so the bit must survive the commit
+    note("bus_error: halfword write of TX0_POLY, then a legal COMMIT");
+    clear_bus_error();
+    void'(push_transfer(1'b1, ADDR_TX0_POLY, 32'h0000_d008, EXPECT_ERROR, 32'h0, SIZE_HALFWORD, TRANS_NONSEQ, 1'b1,
+                        1'b0, 0));
+    index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
+    wait_transfer(index);
+    check_back_to_back(index);
+    wait_not_busy(40);
+    pending_slot = SLOT_A;
+    index = push_read(ADDR_STATUS, 32'h0, 32'h3, EXPECT_OKAY);
+    wait_transfer(index);
+    check_bus_error_read(index, 1'b1, "after a halfword write of TX0_POLY and an accepted COMMIT");
+    check_staged(SLOT_A);
+    frame_checked(SLOT_A, 1'b0, cycle);
+    run_traffic(3 * slot_length[SLOT_A] / 2 + 120);
+
+    // OKAY transfers, ignored cycles and an accepted commit leave the bit as it is
+    note("bus_error: OKAY transfers and an accepted COMMIT, with the bit clear and set");
+    for (int state = 0; state < 2; state++) begin
+      clear_bus_error();
+      if (state == 1) begin
+        ahb_read(8'h1c, 32'h0, 32'h0, EXPECT_ERROR);
+      end
+      stage_slot(SLOT_A);
+      stage_outer_length(SLOT_A);
+      check_staged(SLOT_A);
+      ahb_read(ADDR_OUTER_LENGTH, 32'd64, 32'hffff_ffff, EXPECT_OKAY);
+      ahb_read(ADDR_INFO, 32'(readout_bins), 32'hffff_ffff, EXPECT_OKAY);
+      ahb_read(ADDR_COMMIT, 32'h0, 32'hffff_ffff, EXPECT_OKAY);
+      ahb_write(ADDR_STATUS, 32'hffff_fff7, EXPECT_OKAY);
+      void'(push_ignored(ADDR_STATUS, 32'h0000_0008, TRANS_IDLE, 1'b1, 1'b0));
+      void'(push_ignored(ADDR_STATUS, 32'h0000_0008, TRANS_BUSY, 1'b1, 1'b0));
+      void'(push_ignored(ADDR_STATUS, 32'h0000_0008, TRANS_NONSEQ, 1'b0, 1'b0));
+      void'(push_ignored(ADDR_STATUS, 32'h0000_0008, TRANS_NONSEQ, 1'b1, 1'b1));
+      index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+      wait_transfer(index);
+      check_bus_error_read(index, 1'(state), "after OKAY transfers and ignored writes of 1");
+      commit_and_settle(SLOT_A);
+      check_bus_error(1'(state), "after an accepted COMMIT");
+    end
+
+    // A write of 0 leaves the bit, and a write of 1 clears it and no other bit
+    note("bus_error: writes of 0 and 1 to STATUS[3]");
+    ahb_read(8'h1c, 32'h0, 32'h0, EXPECT_ERROR);
+    ahb_write(ADDR_STATUS, 32'hffff_fff7, EXPECT_OKAY);
+    check_bus_error(1'b1, "after a write of 0");
+    commit_and_settle(SLOT_A);
+    check_bus_error(1'b1, "after a write of 0 and an accepted COMMIT");
+    ahb_write(ADDR_CODE_LENGTH, 32'd127, EXPECT_OKAY);
+    ahb_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
+    ahb_write(ADDR_CODE_LENGTH, 32'd128, EXPECT_OKAY);
+    ahb_write(ADDR_STATUS, 32'hffff_ffff, EXPECT_OKAY);
+    check_bus_error(1'b0, "after a write of 1");
+    check_status(1'b0, 1'b1, 1'b0, 1);
+    ahb_write(ADDR_STATUS, 32'h0000_0008, EXPECT_OKAY);
+    check_bus_error(1'b0, "after a write of 1 to the clear bit");
+
+    // A STATUS read just ahead of an ERROR misses it, one right behind sees it, and a commit behind them keeps it
+    // Each read right behind an accepted COMMIT expects BUSY set, REFUSED clear and bit 3 as the bench's record has it.
+    note("bus_error: cycle order of an ERROR and the STATUS transfers next to it");
+    clear_bus_error();
+    first = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+    void'(push_read(8'h1c, 32'h0, 32'h0, EXPECT_ERROR));
+    index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+    commit_index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
+    last = push_read(ADDR_STATUS, 32'h1, 32'hb, EXPECT_OKAY);
+    wait_transfer(last);
+    check_back_to_back(first + 1);
+    check_back_to_back(index);
+    check_back_to_back_after_error(commit_index);
+    check_back_to_back(last);
+    check_bus_error_read(first, 1'b0, "in the transfer just ahead of an ERROR");
+    check_bus_error_read(index, 1'b1, "in the transfer right behind an ERROR");
+    check_bus_error_read(last, 1'b1, "behind an accepted COMMIT that follows an ERROR and a STATUS read");
+    wait_not_busy(40);
+    pending_slot = SLOT_A;
+
+    // A clearing write acts on the transfer right behind it, and an ERROR there sets the bit, which a commit keeps
+    void'(push_write(ADDR_STATUS, 32'h0000_0008, EXPECT_OKAY));
+    index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+    wait_transfer(index);
+    check_back_to_back(index);
+    check_bus_error_read(index, 1'b0, "right behind a write of 1");
+    ahb_read(8'h1c, 32'h0, 32'h0, EXPECT_ERROR);
+    first = push_write(ADDR_STATUS, 32'h0000_0008, EXPECT_OKAY);
+    void'(push_sized(1'b1, ADDR_TX0_SEED, SIZE_HALFWORD, EXPECT_ERROR));
+    commit_index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
+    index = push_read(ADDR_STATUS, 32'h1, 32'hb, EXPECT_OKAY);
+    wait_transfer(index);
+    check_back_to_back(first + 1);
+    check_back_to_back(commit_index);
+    check_back_to_back_after_error(index);
+    check_bus_error_read(index, 1'b1, "behind an accepted COMMIT that follows an ERROR right behind a write of 1");
+    wait_not_busy(40);
+    pending_slot = SLOT_A;
+
+    // A clearing write right behind an ERROR clears the bit, after an earlier ERROR has set it across a commit
+    clear_bus_error();
+    void'(push_write(ADDR_INFO, next_random(), EXPECT_ERROR));
+    commit_index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
+    last = push_read(ADDR_STATUS, 32'h1, 32'hb, EXPECT_OKAY);
+    first = push_read(8'h1c, 32'h0, 32'h0, EXPECT_ERROR);
+    void'(push_write(ADDR_STATUS, 32'h0000_0008, EXPECT_OKAY));
+    index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+    wait_transfer(index);
+    check_back_to_back(commit_index);
+    check_back_to_back_after_error(last);
+    check_back_to_back(first);
+    check_back_to_back(first + 1);
+    check_bus_error_read(last, 1'b1, "behind an accepted COMMIT right behind an ERROR");
+
+    // The write's address phase lasts through both ERROR cycles, so the read starts three cycles after the ERROR
+    if (transfer_cycle[index] != transfer_cycle[first] + 3) begin
+      fail($sformatf("%s did not follow %s directly", transfer_text(index), transfer_text(index - 1)));
+    end
+    check_bus_error_read(index, 1'b0, "after a write of 1 right behind an ERROR");
+    wait_not_busy(40);
+    pending_slot = SLOT_A;
+  endtask
+
   // Directed run: resets
 
   task automatic wait_mid_readout();
@@ -1687,6 +1927,7 @@
   task automatic run_resets();
     longint cycle;
     int     index;
+    int     first;
     int     seen;
 
     watchdog_limit = 60000;
@@ -1803,6 +2044,46 @@
     quiet_on = 0;
     frame_checked(SLOT_C, 1'b1, cycle);
     run_traffic(2 * slot_length[SLOT_C] + 60);
+
+    // BUS_ERROR lives in the fabric domain: the core reset leaves it, and hresetn clears it
+    note("resets: BUS_ERROR across a core reset and a fabric reset");
+    ahb_write(ADDR_STATUS, 32'h0000_0008, EXPECT_OKAY);
+    ahb_read(8'h1c, 32'h0, 32'h0, EXPECT_ERROR);
+    commit_and_settle(SLOT_C);
+    check_bus_error(1'b1, "after an ERROR and an accepted COMMIT");
+    fork
+      core_reset(8);
+      begin
+        fabric_drive_point();
+        index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+        wait_transfer(index);
+        check_bus_error_read(index, 1'b1, "during a core reset");
+      end
+    join
+    check_bus_error(1'b1, "after a core reset alone");
+    fork
+      fabric_reset(4);
+      begin
+        fabric_drive_point();
+        index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+      end
+    join
+    wait_transfer(index);
+    check_first_after_reset(index);
+    check_bus_error_read(index, 1'b0, "in the first cycle after the fabric reset");
+
+    // An ERROR in the first cycle after the fabric reset sets the bit again
+    fork
+      fabric_reset(4);
+      begin
+        fabric_drive_point();
+        first = push_read(8'h1c, 32'h0, 32'h0, EXPECT_ERROR);
+        index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
+      end
+    join
+    wait_transfer(index);
+    check_first_after_reset(first);
+    check_bus_error_read(index, 1'b1, "after an ERROR in the first cycle after the fabric reset");
     note($sformatf("resets: %0d echo results checked, %0d readouts timed", echo_checked, readouts_timed));
     if (echo_checked < 40) begin
       fail("too few echo results were checked");
