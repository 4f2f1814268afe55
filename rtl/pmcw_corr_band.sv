// Correlator band

module pmcw_corr_band #(
  parameter int NUM_BINS = 6
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,
  input  logic [23:0]               samples_west,
  input  logic [23:0]               samples_middle,
  input  logic [2*(NUM_BINS+1)-1:0] chips_west,
  input  logic [2*(NUM_BINS+1)-1:0] chips_middle,
  input  logic [3:0]                start_flags_west,
  input  logic [3:0]                start_flags_middle,
  input  logic [3:0]                restart_flags_west,
  input  logic [3:0]                restart_flags_middle,
  input  logic [1:0]                shift,
  output logic [2*38-1:0]           chain_out
);

  localparam int EAST_BINS = NUM_BINS / 2;

  logic [1:0]                shadow_clk;
  logic [2*NUM_BINS*38-1:0]  chain;

  for (genvar t = 0; t < 2; t++) begin : g_chain

    logic previous_start;
    logic dump;

    // Track the dump for the shadow gate
    always_ff @(posedge clk) begin
      if (reset) begin
        previous_start <= 1'b0;
        dump <= 1'b0;
      end else begin
        previous_start <= start_flags_west[2*t+1];
        dump <= previous_start | start_flags_west[2*t];
      end
    end

    // Gate the shadow clock
    pmcw_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (dump | shift[t] | reset),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk[t])
    );

    assign chain_out[38*t +: 38] = chain[38*NUM_BINS*t +: 38];

  end

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_bin
    for (genvar t = 0; t < 2; t++) begin : g_tx

      logic [23:0] samples;
      logic [1:0]  chips;
      logic [1:0]  start_flags;
      logic [1:0]  restart_flags;
      logic [37:0] shadow_in;

      // Take the nearer copy
      // Bin 0 stands at the east end, so the west copy feeds the upper bins.
      if (b >= EAST_BINS) begin : g_west
        assign samples = samples_west;
        assign chips = {chips_west[(NUM_BINS+1)*t + b], chips_west[(NUM_BINS+1)*t + b + 1]};
        assign start_flags = start_flags_west[2*t +: 2];
        assign restart_flags = restart_flags_west[2*t +: 2];
      end else begin : g_middle
        assign samples = samples_middle;
        assign chips = {chips_middle[(NUM_BINS+1)*t + b], chips_middle[(NUM_BINS+1)*t + b + 1]};
        assign start_flags = start_flags_middle[2*t +: 2];
        assign restart_flags = restart_flags_middle[2*t +: 2];
      end

      // Feed the chain from the west
      if (b == NUM_BINS - 1) begin : g_last
        assign shadow_in = '0;
      end else begin : g_inner
        assign shadow_in = chain[38*(NUM_BINS*t + b + 1) +: 38];
      end

      pmcw_correlator u_corr (
        .clk           (clk),
        .shadow_clk    (shadow_clk[t]),
        .reset         (reset),
        .samples       (samples),
        .chips         (chips),
        .start_flags   (start_flags),
        .restart_flags (restart_flags),
        .shadow_in     (shadow_in),
        .shadow_out    (chain[38*(NUM_BINS*t + b) +: 38])
      );

    end
  end

endmodule
