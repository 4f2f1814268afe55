// Configuration crossing

module pmcw_cfg_cdc (
  input  logic         hclk,
  input  logic         core_clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         request,
  output logic         acknowledge_sync,
  input  logic         snapshot_enable,
  input  logic [11:0]  snapshot_last_index,
  input  logic [5:0]   snapshot_gate,
  input  logic [31:0]  snapshot_poly,
  input  logic [31:0]  snapshot_seed,
  input  logic [11:0]  snapshot_delay,
  input  logic [127:0] snapshot_outer,
  input  logic         activate,
  output logic         pending_enable,
  output logic [11:0]  pending_last_index,
  output logic [5:0]   pending_gate,
  output logic [31:0]  pending_poly,
  output logic [31:0]  pending_seed,
  output logic [11:0]  pending_delay,
  output logic [1:0]   pending_outer_first,
  output logic         active_enable,
  output logic [5:0]   active_gate,
  output logic [31:0]  active_poly,
  output logic [31:0]  active_seed,
  output logic [11:0]  active_delay,
  output logic [11:0]  active_offset,
  output logic [127:0] active_outer
);

  logic         request_sync;
  logic         acknowledge;
  logic         load;
  logic         pending_clk;
  logic         active_clk;
  logic [127:0] pending_outer;

  // Synchronize the request
  pmcw_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Acknowledge what was taken
  always_ff @(posedge core_clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Synchronize the acknowledge
  // This synchronizer must stay out of the hclk reset, so that BUSY follows the core through it.
  pmcw_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Load the pending set from the snapshot
  assign load = request_sync & ~acknowledge;

  pmcw_clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (load | reset),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_enable <= 1'b0;
      pending_last_index <= 12'd127;
      pending_gate <= 6'd0;
      pending_poly <= {16'hB400, 16'hB400};
      pending_seed <= {16'h8000, 16'h0001};
      pending_delay <= 12'd0;
      pending_outer <= 128'd0;
    end else begin
      pending_enable <= snapshot_enable;
      pending_last_index <= snapshot_last_index;
      pending_gate <= snapshot_gate;
      pending_poly <= snapshot_poly;
      pending_seed <= snapshot_seed;
      pending_delay <= snapshot_delay;
      pending_outer <= snapshot_outer;
    end
  end

  assign pending_outer_first = {pending_outer[64], pending_outer[0]};

  // Activate the pending set at a frame start
  always_ff @(posedge core_clk) begin
    if (reset) begin
      active_enable <= 1'b0;
    end else if (activate) begin
      active_enable <= pending_enable;
    end
  end

  // Load the taps and codes on an enabling frame start
  // A disabling frame start keeps them, so that the history drains through the old taps.
  pmcw_clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      ((activate & pending_enable) | reset),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active_gate <= 6'd0;
      active_poly <= {16'hB400, 16'hB400};
      active_seed <= {16'h8000, 16'h0001};
      active_delay <= 12'd0;
      active_offset <= 12'd0;
      active_outer <= 128'd0;
    end else begin
      active_gate <= pending_gate;
      active_poly <= pending_poly;
      active_seed <= pending_seed;
      active_delay <= pending_delay;
      active_offset[5:0] <= pending_delay[5:0] + pending_gate;
      active_offset[11:6] <= pending_delay[11:6] + pending_gate;
      active_outer <= pending_outer;
    end
  end

endmodule
