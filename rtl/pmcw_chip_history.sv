// Chip history and tap selects

module pmcw_chip_history #(
  parameter int NUM_BINS = 6
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [3:0]                  word_chips,
  input  logic [3:0]                  word_start_flags,
  input  logic [1:0]                  word_restart_flags,
  input  logic [3:0]                  word_outer,
  input  logic [1:0]                  tap_change,
  input  logic [11:0]                 active_delay,
  input  logic [11:0]                 active_offset,
  output logic [3:0]                  chip_data,
  output logic [4*2*(NUM_BINS+1)-1:0] chips_west,
  output logic [4*2*(NUM_BINS+1)-1:0] chips_middle,
  output logic [15:0]                 start_flags_west,
  output logic [15:0]                 start_flags_middle,
  output logic [15:0]                 restart_flags_west,
  output logic [15:0]                 restart_flags_middle,
  output logic [3:0]                  start_flags,
  output logic [3:0]                  restart_flags
);

  localparam int WINDOW = NUM_BINS + 1;
  localparam int SLICE = NUM_BINS + 8;
  localparam int DEPTH = NUM_BINS + 64;

  logic [3:0]          bus_words;
  logic [2*WINDOW-1:0] window_chips;
  logic [3:0]          window_start;
  logic [3:0]          window_restart;

  logic [2*WINDOW-1:0] strip_chips;
  logic [3:0]          strip_start;
  logic [3:0]          strip_restart;
  logic [3:0]          readout_feed_start;
  logic [3:0]          readout_feed_restart;

  for (genvar t = 0; t < 2; t++) begin : g_tx

    logic [DEPTH-1:0]  code_chips;
    logic [64:0]       start_history;
    logic [31:0]       restart_history;
    logic [64:0]       outer_chips;

    logic [8:0]        bus_slice;
    logic [2:0]        bus_low;
    logic [1:0]        bus_word;

    logic [SLICE-1:0]  window_slice;
    logic [8:0]        start_slice;
    logic [3:0]        restart_slice;
    logic [2:0]        window_low;
    logic [WINDOW-1:0] window_word;
    logic [1:0]        start_word;
    logic [1:0]        restart_word;

    logic [2:0]        delay_high;
    logic [2:0]        offset_high;
    logic [8:0]        bus_slices [8];
    logic [1:0]        bus_pairs [8];
    logic [SLICE-1:0]  window_slices [8];
    logic [8:0]        start_slices [8];
    logic [3:0]        restart_slices [8];
    logic [WINDOW-1:0] window_words [8];
    logic [1:0]        start_pairs [8];
    logic [1:0]        restart_pairs [8];

    assign delay_high = active_delay[6*t+3 +: 3];
    assign offset_high = active_offset[6*t+3 +: 3];

    // Shift the word in
    // Chip 0 is the earlier chip, so it takes position 1 and chip 1 takes position 0.
    // Only chip 0 of a word can carry a restart, so the restart plane keeps the odd positions 1 to 63 alone.
    always_ff @(posedge clk) begin
      if (reset) begin
        code_chips <= '0;
        start_history <= 65'd0;
        restart_history <= 32'd0;
        outer_chips <= 65'd0;
      end else begin
        code_chips <= {code_chips[DEPTH-3:0], word_chips[2*t], word_chips[2*t+1]};
        start_history <= {tap_change[t] ? 63'd0 : start_history[62:0], word_start_flags[2*t], word_start_flags[2*t+1]};
        restart_history <= {restart_history[30:0], word_restart_flags[t]};
        outer_chips <= {outer_chips[62:0], word_chips[2*t] ^ word_outer[2*t], word_chips[2*t+1] ^ word_outer[2*t+1]};
      end
    end

    // Cut the history into eight slices and each slice into eight windows
    // Sample 0 takes the older tap at position off + 1, so it sits in bit 0 of each pair.
    // A restart reaches sample 0 when off is even and sample 1 when it is odd.
    for (genvar j = 0; j < 8; j++) begin : g_select
      assign bus_slices[j] = outer_chips[8*j +: 9];
      assign bus_pairs[j] = {bus_slice[j], bus_slice[j+1]};
      assign window_slices[j] = code_chips[8*j +: SLICE];
      assign start_slices[j] = start_history[8*j +: 9];
      assign restart_slices[j] = restart_history[4*j +: 4];
      assign window_words[j] = window_slice[j +: WINDOW];
      assign start_pairs[j] = {start_slice[j], start_slice[j+1]};
      assign restart_pairs[j] = (j % 2 == 1) ? {restart_slice[j/2], 1'b0} : {1'b0, restart_slice[j/2]};
    end

    // Select the chip bus taps in two stages
    always_ff @(posedge clk) begin
      if (reset) begin
        bus_slice <= 9'd0;
        bus_low <= 3'd0;
        bus_word <= 2'd0;
      end else begin
        bus_slice <= bus_slices[delay_high];
        bus_low <= active_delay[6*t +: 3];
        bus_word <= bus_pairs[bus_low];
      end
    end

    assign bus_words[2*t +: 2] = bus_word;

    // Select the replica window in two stages
    always_ff @(posedge clk) begin
      window_slice <= window_slices[offset_high];
      window_word <= window_words[window_low];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        start_slice <= 9'd0;
        restart_slice <= 4'd0;
        window_low <= 3'd0;
        start_word <= 2'd0;
        restart_word <= 2'd0;
      end else begin
        start_slice <= start_slices[offset_high];
        restart_slice <= restart_slices[offset_high];
        window_low <= active_offset[6*t +: 3];
        start_word <= start_pairs[window_low];
        restart_word <= restart_pairs[window_low];
      end
    end

    assign window_chips[WINDOW*t +: WINDOW] = window_word;
    assign window_start[2*t +: 2] = start_word;
    assign window_restart[2*t +: 2] = restart_word;

  end

  // Register the chip bus pins
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_data <= 4'd0;
    end else begin
      chip_data <= bus_words;
    end
  end

  // Register the window in the south strip
  always_ff @(posedge clk) begin
    strip_chips <= window_chips;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      strip_start <= 4'd0;
      strip_restart <= 4'd0;
    end else begin
      strip_start <= window_start;
      strip_restart <= window_restart;
    end
  end

  // Copy the flags for the readout
  always_ff @(posedge clk) begin
    if (reset) begin
      readout_feed_start <= 4'd0;
      readout_feed_restart <= 4'd0;
      start_flags <= 4'd0;
      restart_flags <= 4'd0;
    end else begin
      readout_feed_start <= strip_start;
      readout_feed_restart <= strip_restart;
      start_flags <= readout_feed_start;
      restart_flags <= readout_feed_restart;
    end
  end

  // Feed each band and copy the feed at its west end and middle
  // The copies are equal by design, each driving half of the band, so synthesis must keep them apart.
  for (genvar r = 0; r < 4; r++) begin : g_band

    logic [2*WINDOW-1:0] feed_chips;
    logic [3:0]          feed_start;
    logic [3:0]          feed_restart;
    logic [2*WINDOW-1:0] west_chips;
    logic [2*WINDOW-1:0] middle_chips;
    logic [3:0]          west_start;
    logic [3:0]          middle_start;
    logic [3:0]          west_restart;
    logic [3:0]          middle_restart;

    always_ff @(posedge clk) begin
      feed_chips <= strip_chips;
      west_chips <= feed_chips;
      middle_chips <= feed_chips;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        feed_start <= 4'd0;
        feed_restart <= 4'd0;
        west_start <= 4'd0;
        middle_start <= 4'd0;
        west_restart <= 4'd0;
        middle_restart <= 4'd0;
      end else begin
        feed_start <= strip_start;
        feed_restart <= strip_restart;
        west_start <= feed_start;
        middle_start <= feed_start;
        west_restart <= feed_restart;
        middle_restart <= feed_restart;
      end
    end

    assign chips_west[2*WINDOW*r +: 2*WINDOW] = west_chips;
    assign chips_middle[2*WINDOW*r +: 2*WINDOW] = middle_chips;
    assign start_flags_west[4*r +: 4] = west_start;
    assign start_flags_middle[4*r +: 4] = middle_start;
    assign restart_flags_west[4*r +: 4] = west_restart;
    assign restart_flags_middle[4*r +: 4] = middle_restart;

  end

endmodule
