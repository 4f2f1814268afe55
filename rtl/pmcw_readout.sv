// Result readout

module pmcw_readout #(
  parameter int NUM_BINS = 6
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        start_flags,
  // Restarts discard sums without a dump, so the readout has no use for them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        restart_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4*2*38-1:0] chain_out,
  output logic [4*2-1:0]    shift,
  output logic              res_valid,
  output logic [37:0]       res_data,
  output logic [2:0]        res_pair,
  output logic [2:0]        res_bin
);

  localparam logic [2:0] LAST_BIN = 3'(NUM_BINS - 1);

  logic [1:0] previous_start;
  logic [1:0] dump;
  logic [1:0] queued;
  logic       busy;
  logic       serving;
  logic [1:0] band;
  logic [2:0] bin;

  logic       last_result;
  logic [1:0] waiting;
  logic       launch;
  logic       chosen;
  logic       next_busy;
  logic       next_serving;
  logic [1:0] next_band;
  logic [2:0] next_bin;
  logic [7:0] next_shift;

  // Predict the dumps as the correlators do
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_start <= 2'b00;
      dump <= 2'b00;
    end else begin
      previous_start <= {start_flags[3], start_flags[1]};
      dump <= previous_start | {start_flags[2], start_flags[0]};
    end
  end

  // Choose the oldest dump
  // A queued dump is always older than a new one, and transmitter 0 wins a tie.
  assign last_result = busy & (band == 2'd3) & (bin == LAST_BIN);
  assign waiting = queued | dump;
  assign launch = (~busy | last_result) & (|waiting);
  assign chosen = queued[1] | (~queued[0] & ~dump[0]);

  // Step through bands and bins
  always_comb begin
    next_busy = busy;
    next_serving = serving;
    next_band = band;
    next_bin = bin;
    if (launch) begin
      next_busy = 1'b1;
      next_serving = chosen;
      next_band = 2'd0;
      next_bin = 3'd0;
    end else if (last_result) begin
      next_busy = 1'b0;
    end else if (busy && bin == LAST_BIN) begin
      next_band = band + 2'd1;
      next_bin = 3'd0;
    end else if (busy) begin
      next_bin = bin + 3'd1;
    end
  end

  // Shift every bin but the last
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      next_shift[i] = next_busy & ({next_band, next_serving} == 3'(i)) & (next_bin != LAST_BIN);
    end
  end

  // Register the readout state
  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= 2'b00;
      busy <= 1'b0;
      serving <= 1'b0;
      band <= 2'd0;
      bin <= 3'd0;
      shift <= 8'd0;
    end else begin
      queued <= waiting & ~{launch & chosen, launch & ~chosen};
      busy <= next_busy;
      serving <= next_serving;
      band <= next_band;
      bin <= next_bin;
      shift <= next_shift;
    end
  end

  // Register the result
  // At zero slack the last result is taken on the edge at which the next dump reloads its shadow.
  // This is safe because the result register samples the shadow before that edge changes it.
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= busy;
    end
  end

  // Hold the result through a reset, which would otherwise load one last result without res_valid
  always_ff @(posedge clk) begin
    if (busy && !reset) begin
      res_data <= chain_out[38*{band, serving} +: 38];
      res_pair <= {serving, band};
      res_bin <= bin;
    end
  end

endmodule
