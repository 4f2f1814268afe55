--- a/rtl/pmcw_ahb_regs.sv
+++ b/rtl/pmcw_ahb_regs.sv
@@ -75,6 +75,8 @@
   logic [5:0]   data_index;
   logic         refused;
   logic         cut;
+  logic         bus_error;
+  logic         status_clear;
   logic         snapshot_clk;
 
   logic [5:0]   address_index;
@@ -103,7 +105,7 @@
                                         OUTER_LENGTH_INDEX,
                                         TX0_POLY_INDEX, TX0_SEED_INDEX, TX0_DELAY_INDEX, TX0_OUTER_LO_INDEX, TX0_OUTER_HI_INDEX,
                                         TX1_POLY_INDEX, TX1_SEED_INDEX, TX1_DELAY_INDEX, TX1_OUTER_LO_INDEX, TX1_OUTER_HI_INDEX};
-  assign read_only = (address_index == STATUS_INDEX) | (address_index == INFO_INDEX);
+  assign read_only = (address_index == INFO_INDEX);
 
   // Apply the write in its data phase
   always_comb begin
@@ -244,6 +246,20 @@
     end
   end
 
+  // Hold a bus error until software clears it
+  // A commit does not clear the bit, so that a refused staging write stays visible after the COMMIT that follows it.
+  assign status_clear = write_phase & (data_index == STATUS_INDEX) & hwdata[3];
+
+  always_ff @(posedge hclk) begin
+    if (fabric_reset) begin
+      bus_error <= 1'b0;
+    end else if (hresp && !hreadyout) begin
+      bus_error <= 1'b1;
+    end else if (status_clear) begin
+      bus_error <= 1'b0;
+    end
+  end
+
   // Record a commit cut by the reset
   // CUT has no reset because it reports on the reset itself.
   always_ff @(posedge hclk) begin
@@ -262,7 +278,7 @@
         CTRL_INDEX: hrdata[0] = enable;
         CODE_LENGTH_INDEX: hrdata[12:0] = code_length;
         RANGE_GATE_INDEX: hrdata[5:0] = gate;
-        STATUS_INDEX: hrdata[2:0] = {cut, refused, busy};
+        STATUS_INDEX: hrdata[3:0] = {bus_error, cut, refused, busy};
         INFO_INDEX: hrdata[3:0] = 4'(NUM_BINS);
         OUTER_LENGTH_INDEX: hrdata[6:0] = outer_length;
         TX0_POLY_INDEX: hrdata[15:0] = poly[15:0];
