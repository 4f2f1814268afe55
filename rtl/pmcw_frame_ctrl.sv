// Frame control

module pmcw_frame_ctrl (
  input  logic         clk,
  input  logic         reset,
  input  logic         frame_start,
  input  logic         pending_enable,
  input  logic [11:0]  pending_last_index,
  input  logic [5:0]   pending_gate,
  input  logic [11:0]  pending_delay,
  input  logic [1:0]   pending_outer_first,
  input  logic         active_enable,
  input  logic [5:0]   active_gate,
  input  logic [11:0]  active_delay,
  input  logic [127:0] active_outer,
  output logic         activate,
  output logic         word_load,
  output logic         word_run,
  output logic         word_end,
  output logic         word_split,
  output logic [3:0]   word_start_flags,
  output logic [1:0]   word_restart_flags,
  output logic [3:0]   word_outer,
  output logic [1:0]   tap_change,
  output logic         bank_enable
);

  localparam logic [7:0] DRAIN_CYCLES = 8'd128;

  logic        frame_start_reg;
  logic [11:0] chip_index;
  logic [5:0]  period_index;
  logic [11:0] last_index;
  logic [11:0] second_last_index;
  logic [7:0]  drain_count;

  logic        index_zero;
  logic [5:0]  period_next;
  logic [1:0]  period_continues;

  // Register the frame start
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_start_reg <= 1'b0;
    end else begin
      frame_start_reg <= frame_start;
    end
  end

  assign activate = frame_start_reg;

  // Classify the next word
  assign index_zero = (chip_index == 12'd0);
  assign word_load = frame_start_reg & pending_enable;
  assign word_run = active_enable & ~frame_start_reg;
  assign word_end = word_run & (chip_index == second_last_index);
  assign word_split = word_run & (chip_index == last_index);
  assign period_next = period_index + 6'd1;

  // Flag the word and apply the outer code
  // At a frame start the taps compare with the pending set, and a disabling frame keeps its taps.
  for (genvar t = 0; t < 2; t++) begin : g_tx
    assign tap_change[t] = word_load & ((pending_delay[6*t +: 6] != active_delay[6*t +: 6]) | (pending_gate != active_gate));
    assign period_continues[t] = active_enable & index_zero & ~tap_change[t];

    always_comb begin
      word_start_flags[2*t] = 1'b0;
      word_start_flags[2*t+1] = 1'b0;
      word_restart_flags[t] = 1'b0;
      word_outer[2*t] = 1'b0;
      word_outer[2*t+1] = 1'b0;
      if (frame_start_reg) begin
        word_start_flags[2*t] = period_continues[t];
        word_restart_flags[t] = ~period_continues[t];
        word_outer[2*t] = word_load & pending_outer_first[t];
        word_outer[2*t+1] = word_load & pending_outer_first[t];
      end else if (word_run) begin
        word_start_flags[2*t] = index_zero;
        word_start_flags[2*t+1] = word_split;
        word_outer[2*t] = active_outer[64*t + 32'(period_index)];
        word_outer[2*t+1] = word_split ? active_outer[64*t + 32'(period_next)] : active_outer[64*t + 32'(period_index)];
      end
    end
  end

  // Step the chip and period indices
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_index <= 12'd0;
      period_index <= 6'd0;
    end else if (word_load) begin
      chip_index <= 12'd2;
      period_index <= 6'd0;
    end else if (word_end) begin
      chip_index <= 12'd0;
      period_index <= period_next;
    end else if (word_split) begin
      chip_index <= 12'd1;
      period_index <= period_next;
    end else if (word_run) begin
      chip_index <= chip_index + 12'd2;
    end
  end

  // Keep the last two indices of the period
  // They are registered at the frame start so that the rollover test is a plain compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_index <= 12'd127;
      second_last_index <= 12'd126;
    end else if (word_load) begin
      last_index <= pending_last_index;
      second_last_index <= pending_last_index - 12'd1;
    end
  end

  // Drain the bank after a disabling frame start
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= 8'd0;
    end else if (frame_start_reg && !pending_enable) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 8'd0) begin
      drain_count <= drain_count - 8'd1;
    end
  end

  assign bank_enable = active_enable | (drain_count != 8'd0);

endmodule
