// Receive sample pipeline

module pmcw_sample_pipe (
  input  logic            clk,
  input  logic            reset,
  input  logic            rx_valid,
  input  logic [95:0]     rx_data,
  output logic [4*24-1:0] samples_west,
  output logic [4*24-1:0] samples_middle
);

  logic        input_valid;
  logic [95:0] input_samples;

  // Register the receive pins
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_samples <= rx_data;
  end

  // Copy each band, zero when invalid
  always_ff @(posedge clk) begin
    samples_west <= input_valid ? input_samples : 96'd0;
    samples_middle <= input_valid ? input_samples : 96'd0;
  end

endmodule
