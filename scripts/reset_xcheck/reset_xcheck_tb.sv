// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 64;
  localparam int FABRIC_CHECK_CYCLES = 16;

  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [1:0]   htrans;
  logic [7:0]   haddr;
  logic         hwrite;
  logic [3:0]   chip_data;
  logic         res_valid;
  logic [37:0]  res_data;
  logic [2:0]   res_pair;
  logic [2:0]   res_bin;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  pmcw_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_valid    (1'b0),
    .rx_data     (96'b0),
    .frame_start (1'b0),
    .chip_data   (chip_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_pair    (res_pair),
    .res_bin     (res_bin),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .htrans      (htrans),
    .haddr       (haddr),
    .hwrite      (hwrite),
    .hsize       (3'b010),
    .hwdata      (32'b0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  real core_ns;
  real hclk_ns;
  int  start_unknown;
  int  unknown_samples;
  int  wrong_samples;
  bit  core_checked;
  bit  fabric_checked;

  // Count an output that is unknown, or known but not its reset value where it has one
  task automatic judge(input string name, input logic [31:0] value, input logic [31:0] expected, input logic [31:0] mask,
                       input bit has_value);
    if ($isunknown(value & mask)) begin
      if (unknown_samples < 10) begin
        string bits;
        bits = "";
        for (int i = $clog2({1'b0, mask} + 33'd1) - 1; i >= 0; i--) begin
          bits = {bits, $isunknown(value[i]) ? "x" : (value[i] ? "1" : "0")};
        end
        $display("reset xcheck: %s is %s at %.1f ns", name, bits, $realtime);
      end
      unknown_samples++;
    end else if (has_value && (value & mask) !== (expected & mask)) begin
      if (wrong_samples < 10) begin
        $display("reset xcheck: %s is %h at %.1f ns, expected %h", name, value & mask, $realtime, expected & mask);
      end
      wrong_samples++;
    end
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("core_ns=%f", core_ns) || !$value$plusargs("hclk_ns=%f", hclk_ns)) begin
      $fatal(1, "reset xcheck: give +core_ns and +hclk_ns");
    end
    core_clk = 1'b0;
    hclk = 1'b0;
    fork
      forever #(core_ns / 2) core_clk = ~core_clk;
      forever #(hclk_ns / 2) hclk = ~hclk;
    join_none
  end

  // Check that the run starts from an unknown state, since a check from a known one proves nothing
  initial begin
    logic [47:0] outputs;
    #(core_ns / 4);
    outputs = {chip_data, res_valid, hreadyout, hresp, scan_out, hrdata, 1'b0};
    start_unknown = 0;
    foreach (outputs[i]) begin
      start_unknown += int'($isunknown(outputs[i]));
    end
    $display("reset xcheck: %0d output bits unknown before the first edge", start_unknown);
  end

  // Hold the core reset for its minimum length, then check the core outputs every cycle
  // scan_out is left out, because in functional mode it shows the last flop of a chain, which may hold data without reset.
  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_ns / 4);
    core_rst_n = 1'b1;
    $display("reset xcheck: core reset released at %.1f ns after %0d core_clk cycles", $realtime, CORE_RESET_CYCLES);
    repeat (CORE_CHECK_CYCLES) begin
      @(negedge core_clk);
      judge("chip_data", 32'(chip_data), 32'h0, 32'hf, 1'b1);
      judge("res_valid", 32'(res_valid), 32'h0, 32'h1, 1'b1);
    end
    core_checked = 1'b1;
  end

  // Hold the fabric reset for its minimum length, then check the bus outputs and read CTRL
  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 8'h00;
    hwrite = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(hclk_ns / 10);
    hresetn = 1'b1;
    $display("reset xcheck: fabric reset released at %.1f ns after %0d hclk cycles", $realtime, FABRIC_RESET_CYCLES);
    repeat (FABRIC_CHECK_CYCLES) begin
      @(negedge hclk);
      judge("hreadyout", 32'(hreadyout), 32'h1, 32'h1, 1'b1);
      judge("hresp", 32'(hresp), 32'h0, 32'h1, 1'b1);
    end

    // Read CTRL, whose data phase must return its reset value
    @(posedge hclk);
    #(hclk_ns / 10);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 8'h00;
    @(posedge hclk);
    #(hclk_ns / 10);
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    judge("hreadyout in the read", 32'(hreadyout), 32'h1, 32'h1, 1'b1);
    judge("hresp in the read", 32'(hresp), 32'h0, 32'h1, 1'b1);
    judge("hrdata of CTRL", hrdata, 32'h0, 32'hffff_ffff, 1'b1);
    $display("reset xcheck: read CTRL after the fabric reset");
    fabric_checked = 1'b1;
  end

  // Report once both sides are checked
  initial begin
    wait (core_checked && fabric_checked);
    $display("reset xcheck: %0d unknown and %0d wrong samples", unknown_samples, wrong_samples);
    if (start_unknown == 0) begin
      $display("RESET XCHECK FAIL: the run started from a known state");
      $error("reset xcheck started from a known state");
    end else if (unknown_samples != 0 || wrong_samples != 0) begin
      $display("RESET XCHECK FAIL");
      $error("reset xcheck failed");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(100us);
    $display("RESET XCHECK FAIL: watchdog");
    $fatal(1, "reset xcheck watchdog");
  end

endmodule
