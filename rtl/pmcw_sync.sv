// Two-flop synchronizer

module pmcw_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // Sample the foreign signal twice
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
