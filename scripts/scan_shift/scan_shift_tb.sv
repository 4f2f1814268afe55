// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam int MAX_BITS = 16384;
  localparam int RANDOM_EXTRA = 64;

  logic         core_clk;
  logic         hclk;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [3:0]   chip_data;
  logic         res_valid;
  logic [37:0]  res_data;
  logic [2:0]   res_pair;
  logic [2:0]   res_bin;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  pmcw_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .rx_valid    (1'b0),
    .rx_data     (96'b0),
    .frame_start (1'b0),
    .chip_data   (chip_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_pair    (res_pair),
    .res_bin     (res_bin),
    .hclk        (hclk),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .htrans      (2'b0),
    .haddr       (8'b0),
    .hwrite      (1'b0),
    .hsize       (3'b0),
    .hwdata      (32'b0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  real period_ns;
  int  seed;
  int  length [CHAINS];
  bit  inverted [CHAINS];
  int  flush_bits [CHAINS];
  int  total_bits [CHAINS];
  bit  pattern [CHAINS][MAX_BITS];
  int  shifts [CHAINS];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  first_one [CHAINS];
  bit  core_done;
  bit  fabric_done;

  // Read the chain list and build each pattern
  // A pattern is a flush of zeros, a walking one, zeros until it has left the chain, random bits and a final flush.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "scan shift: no +period_ns");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      string length_arg;
      string inverted_arg;
      int value;
      int flag;
      length_arg = $sformatf("length%0d=%%d", c);
      inverted_arg = $sformatf("inverted%0d=%%d", c);
      if (!$value$plusargs(length_arg, value) || !$value$plusargs(inverted_arg, flag)) begin
        $fatal(1, "scan shift: no length or inversion given for chain %0d", c);
      end
      length[c] = value;
      inverted[c] = flag != 0;
      flush_bits[c] = length[c];
      total_bits[c] = flush_bits[c] + 2 * length[c] + RANDOM_EXTRA + length[c];
      if (length[c] < 1 || total_bits[c] > MAX_BITS) begin
        $fatal(1, "scan shift: chain %0d has an unusable length %0d", c, length[c]);
      end
      for (int k = 0; k < total_bits[c]; k++) begin
        if (k == flush_bits[c]) begin
          pattern[c][k] = 1'b1;
        end else if (k > flush_bits[c] + length[c] && k <= flush_bits[c] + 2 * length[c] + RANDOM_EXTRA) begin
          pattern[c][k] = 1'($urandom_range(1));
        end else begin
          pattern[c][k] = 1'b0;
        end
      end
      first_one[c] = -1;
    end
  end

  // Raise scan_en with both clocks low, then start the shift clocks
  // The rise of scan_en opens the clock-gate latches, which would otherwise hold their start state over the first edge.
  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #1;
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end
    fork
      forever #(period_ns / 2) core_clk = ~core_clk;
      begin
        #(period_ns / 4);
        forever #(period_ns / 2) hclk = ~hclk;
      end
    join_none
  end

  // Check one chain after a rising edge and apply its next bit
  // After t edges, scan_out holds the bit applied before edge t - length + 1, inverted where the chain inverts.
  task automatic step_chain(input int c);
    int t;
    bit expected;
    shifts[c]++;
    t = shifts[c];
    if (t > total_bits[c]) begin
      return;
    end
    if (t >= length[c]) begin
      expected = pattern[c][t - length[c]] ^ inverted[c];
      compared[c]++;
      if (scan_out[c] !== expected) begin
        if (mismatches[c] < 5) begin
          $display("scan shift: chain %0d after %0d shifts reads %b, expected %b", c, t, scan_out[c], expected);
        end
        mismatches[c]++;
      end
    end
    if (t > flush_bits[c] && first_one[c] < 0 && scan_out[c] === !inverted[c]) begin
      first_one[c] = t - flush_bits[c];
    end
    scan_in[c] = t < total_bits[c] ? pattern[c][t] : 1'b0;
  endtask

  // Step the core chains on core_clk
  always @(negedge core_clk) begin
    int finished;
    finished = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (c != FABRIC_CHAIN) begin
        step_chain(c);
        if (shifts[c] < total_bits[c]) begin
          finished = 0;
        end
      end
    end
    core_done <= finished != 0;
  end

  // Step the fabric chain on hclk
  always @(negedge hclk) begin
    step_chain(FABRIC_CHAIN);
    fabric_done <= shifts[FABRIC_CHAIN] >= total_bits[FABRIC_CHAIN];
  end

  // Report each chain when both clocks have finished
  initial begin
    int failed;
    wait (core_done && fabric_done);
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit good;
      string clock;
      string polarity;
      good = mismatches[c] == 0 && first_one[c] == length[c] && compared[c] > 0;
      clock = c == FABRIC_CHAIN ? "hclk" : "core_clk";
      polarity = inverted[c] ? "inverted" : "true";
      $display("scan shift: chain %0d on %0s, %0d flops, %0s, walking one out after %0d shifts, %0d bits compared, %0d mismatches, %0s",
        c, clock, length[c], polarity, first_one[c], compared[c], mismatches[c], good ? "PASS" : "FAIL");
      if (!good) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(1ms);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1, "scan shift watchdog");
  end

endmodule
