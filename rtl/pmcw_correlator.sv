// Range correlator

module pmcw_correlator (
  input  logic        clk,
  input  logic        shadow_clk,
  input  logic        reset,
  input  logic [23:0] samples,
  input  logic [1:0]  chips,
  input  logic [1:0]  start_flags,
  input  logic [1:0]  restart_flags,
  input  logic [37:0] shadow_in,
  output logic [37:0] shadow_out
);

  logic [6:0]  sample0_i;
  logic [6:0]  sample0_q;
  logic [6:0]  sample1_i;
  logic [6:0]  sample1_q;
  logic [6:0]  term0_i;
  logic [6:0]  term0_q;
  logic [6:0]  term1_i;
  logic [6:0]  term1_q;
  logic        first_flag;
  logic        second_flag;
  logic        add_held;
  logic [7:0]  addend_next_i;
  logic [7:0]  addend_next_q;

  logic        previous_start;
  logic        previous_flag;
  logic [6:0]  held_i;
  logic [6:0]  held_q;
  logic        start;
  logic        dump;
  logic [7:0]  addend_i;
  logic [7:0]  addend_q;
  logic [18:0] acc_i;
  logic [18:0] acc_q;
  logic [18:0] shadow_i;
  logic [18:0] shadow_q;

  // Extend the samples
  assign sample0_i = {samples[5], samples[5:0]};
  assign sample0_q = {samples[11], samples[11:6]};
  assign sample1_i = {samples[17], samples[17:12]};
  assign sample1_q = {samples[23], samples[23:18]};

  // Flip by the replica chips
  assign term0_i = chips[0] ? -sample0_i : sample0_i;
  assign term0_q = chips[0] ? -sample0_q : sample0_q;
  assign term1_i = chips[1] ? -sample1_i : sample1_i;
  assign term1_q = chips[1] ? -sample1_q : sample1_q;

  // Sum up to three terms
  assign first_flag = start_flags[0] | restart_flags[0];
  assign second_flag = start_flags[1] | restart_flags[1];
  assign add_held = previous_flag & ~first_flag;
  assign addend_next_i = (add_held ? {held_i[6], held_i} : 8'd0) + {term0_i[6], term0_i} + (second_flag ? 8'd0 : {term1_i[6], term1_i});
  assign addend_next_q = (add_held ? {held_q[6], held_q} : 8'd0) + {term0_q[6], term0_q} + (second_flag ? 8'd0 : {term1_q[6], term1_q});

  // Register the period controls
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_start <= 1'b0;
      previous_flag <= 1'b0;
      start <= 1'b0;
      dump <= 1'b0;
    end else begin
      previous_start <= start_flags[1];
      previous_flag <= second_flag;
      start <= previous_flag | first_flag;
      dump <= previous_start | start_flags[0];
    end
  end

  // Register the addends
  always_ff @(posedge clk) begin
    held_i <= term1_i;
    held_q <= term1_q;
    addend_i <= addend_next_i;
    addend_q <= addend_next_q;
  end

  // Accumulate
  always_ff @(posedge clk) begin
    acc_i <= (start ? 19'd0 : acc_i) + {{11{addend_i[7]}}, addend_i};
    acc_q <= (start ? 19'd0 : acc_q) + {{11{addend_q[7]}}, addend_q};
  end

  // Load or shift the shadows
  // The shadow clock runs only on a dump or a shift, so the gate holds the shadows and no hold path is built.
  always_ff @(posedge shadow_clk) begin
    shadow_i <= dump ? acc_i : shadow_in[18:0];
    shadow_q <= dump ? acc_q : shadow_in[37:19];
  end

  assign shadow_out = {shadow_q, shadow_i};

endmodule
