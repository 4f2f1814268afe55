// Code generator

module pmcw_codegen (
  input  logic        clk,
  input  logic        reset,
  input  logic        word_load,
  input  logic        word_run,
  input  logic        word_end,
  input  logic        word_split,
  input  logic [15:0] pending_poly,
  input  logic [15:0] pending_seed,
  input  logic [15:0] active_poly,
  input  logic [15:0] active_seed,
  output logic [1:0]  chips
);

  logic [15:0] state;
  logic [15:0] seed_step;

  logic [15:0] state_step;
  logic [15:0] state_step2;
  logic [15:0] first_step;
  logic [15:0] first_step2;

  // Advance the LFSR by one and two steps
  assign state_step = {1'b0, state[15:1]} ^ (state[0] ? active_poly : 16'd0);
  assign state_step2 = {1'b0, state_step[15:1]} ^ (state_step[0] ? active_poly : 16'd0);

  // Start the frame from the pending seed
  assign first_step = {1'b0, pending_seed[15:1]} ^ (pending_seed[0] ? pending_poly : 16'd0);
  assign first_step2 = {1'b0, first_step[15:1]} ^ (first_step[0] ? pending_poly : 16'd0);

  // Form the two chips of the word
  always_comb begin
    chips = 2'b00;
    if (word_load) begin
      chips[0] = pending_seed[0];
      chips[1] = first_step[0];
    end else if (word_run) begin
      chips[0] = state[0];
      chips[1] = word_split ? active_seed[0] : state_step[0];
    end
  end

  // Select the next state
  // The seed advanced once is kept from the frame start, because a split word leaves the next word at chip 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 16'd0;
      seed_step <= 16'd0;
    end else if (word_load) begin
      state <= first_step2;
      seed_step <= first_step;
    end else if (word_end) begin
      state <= active_seed;
    end else if (word_split) begin
      state <= seed_step;
    end else if (word_run) begin
      state <= state_step2;
    end
  end

endmodule
