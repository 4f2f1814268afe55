// AHB-Lite configuration registers

module pmcw_ahb_regs #(
  parameter int NUM_BINS = 6
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_enable,
  input  logic         hsel,
  // Bit 0 of htrans only tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   haddr,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         acknowledge_sync,
  output logic         request,
  output logic         snapshot_enable,
  output logic [11:0]  snapshot_last_index,
  output logic [5:0]   snapshot_gate,
  output logic [31:0]  snapshot_poly,
  output logic [31:0]  snapshot_seed,
  output logic [11:0]  snapshot_delay,
  output logic [127:0] snapshot_outer
);

  localparam logic [5:0] CTRL_INDEX = 6'h00;
  localparam logic [5:0] CODE_LENGTH_INDEX = 6'h01;
  localparam logic [5:0] RANGE_GATE_INDEX = 6'h02;
  localparam logic [5:0] COMMIT_INDEX = 6'h03;
  localparam logic [5:0] STATUS_INDEX = 6'h04;
  localparam logic [5:0] INFO_INDEX = 6'h05;
  localparam logic [5:0] TX0_POLY_INDEX = 6'h08;
  localparam logic [5:0] TX0_SEED_INDEX = 6'h09;
  localparam logic [5:0] TX0_DELAY_INDEX = 6'h0A;
  localparam logic [5:0] TX0_OUTER_LO_INDEX = 6'h0C;
  localparam logic [5:0] TX0_OUTER_HI_INDEX = 6'h0D;
  localparam logic [5:0] TX1_POLY_INDEX = 6'h10;
  localparam logic [5:0] TX1_SEED_INDEX = 6'h11;
  localparam logic [5:0] TX1_DELAY_INDEX = 6'h12;
  localparam logic [5:0] TX1_OUTER_LO_INDEX = 6'h14;
  localparam logic [5:0] TX1_OUTER_HI_INDEX = 6'h15;

  logic         fabric_reset;

  logic         enable;
  logic [12:0]  code_length;
  logic [5:0]   gate;
  logic [31:0]  poly;
  logic [31:0]  seed;
  logic [11:0]  delay;
  logic [127:0] outer;

  logic         enable_next;
  logic [12:0]  code_length_next;
  logic [5:0]   gate_next;
  logic [31:0]  poly_next;
  logic [31:0]  seed_next;
  logic [11:0]  delay_next;
  logic [127:0] outer_next;

  logic         write_phase;
  logic         read_phase;
  logic         commit_phase;
  logic [5:0]   data_index;
  logic         refused;
  logic         cut;
  logic         snapshot_clk;

  logic [5:0]   address_index;
  logic         transfer;
  logic         word_access;
  logic         mapped;
  logic         read_only;
  logic         busy;
  logic         length_legal;
  logic [6:0]   reach0;
  logic [6:0]   reach1;
  logic         commit_legal;
  logic         commit_write;
  logic         commit_accepted;
  logic         error_response;

  assign fabric_reset = ~hresetn;

  // Decode the address phase
  assign address_index = haddr[7:2];
  assign transfer = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  assign mapped = address_index inside {CTRL_INDEX, CODE_LENGTH_INDEX, RANGE_GATE_INDEX, COMMIT_INDEX, STATUS_INDEX, INFO_INDEX,
                                        TX0_POLY_INDEX, TX0_SEED_INDEX, TX0_DELAY_INDEX, TX0_OUTER_LO_INDEX, TX0_OUTER_HI_INDEX,
                                        TX1_POLY_INDEX, TX1_SEED_INDEX, TX1_DELAY_INDEX, TX1_OUTER_LO_INDEX, TX1_OUTER_HI_INDEX};
  assign read_only = (address_index == STATUS_INDEX) | (address_index == INFO_INDEX);

  // Apply the write in its data phase
  always_comb begin
    enable_next = enable;
    code_length_next = code_length;
    gate_next = gate;
    poly_next = poly;
    seed_next = seed;
    delay_next = delay;
    outer_next = outer;
    if (write_phase) begin
      case (data_index)
        CTRL_INDEX: enable_next = hwdata[0];
        CODE_LENGTH_INDEX: code_length_next = hwdata[12:0];
        RANGE_GATE_INDEX: gate_next = hwdata[5:0];
        TX0_POLY_INDEX: poly_next[15:0] = hwdata[15:0];
        TX0_SEED_INDEX: seed_next[15:0] = hwdata[15:0];
        TX0_DELAY_INDEX: delay_next[5:0] = hwdata[5:0];
        TX0_OUTER_LO_INDEX: outer_next[31:0] = hwdata;
        TX0_OUTER_HI_INDEX: outer_next[63:32] = hwdata;
        TX1_POLY_INDEX: poly_next[31:16] = hwdata[15:0];
        TX1_SEED_INDEX: seed_next[31:16] = hwdata[15:0];
        TX1_DELAY_INDEX: delay_next[11:6] = hwdata[5:0];
        TX1_OUTER_LO_INDEX: outer_next[95:64] = hwdata;
        TX1_OUTER_HI_INDEX: outer_next[127:96] = hwdata;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      enable <= 1'b0;
      code_length <= 13'd128;
      gate <= 6'd0;
      poly <= {16'hB400, 16'hB400};
      seed <= {16'h8000, 16'h0001};
      delay <= 12'd0;
      outer <= 128'd0;
    end else begin
      enable <= enable_next;
      code_length <= code_length_next;
      gate <= gate_next;
      poly <= poly_next;
      seed <= seed_next;
      delay <= delay_next;
      outer <= outer_next;
    end
  end

  // Judge the commit on the staged values
  // The values include a write whose data phase ends on this edge, which is why hwdata reaches the response registers.
  assign length_legal = code_length_next[12] ? (code_length_next[11:0] == 12'd0) : (code_length_next[11:7] != 5'd0);
  assign reach0 = {1'b0, delay_next[5:0]} + {1'b0, gate_next};
  assign reach1 = {1'b0, delay_next[11:6]} + {1'b0, gate_next};
  assign commit_legal = length_legal & (reach0 <= 7'd63) & (reach1 <= 7'd63);

  // BUSY covers the commit's own data phase, so that a COMMIT right behind it is refused and an hclk reset there sets CUT.
  assign busy = commit_phase | request | acknowledge_sync;
  assign commit_write = transfer & hwrite & (address_index == COMMIT_INDEX);
  assign commit_accepted = commit_write & word_access & ~busy & commit_legal;
  assign error_response = transfer & (~word_access | ~mapped | (hwrite & read_only) | (commit_write & ~commit_accepted));

  // Register the response
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (hresp && !hreadyout) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end else begin
      hreadyout <= ~error_response;
      hresp <= error_response;
    end
  end

  // Track the data phase
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      commit_phase <= 1'b0;
    end else begin
      write_phase <= transfer & hwrite & ~error_response & ~commit_write;
      read_phase <= transfer & ~hwrite & ~error_response;
      commit_phase <= commit_accepted;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_index <= address_index;
    end
  end

  // Copy the staged registers on a commit
  // The snapshot has no reset, and its gate enable includes hresetn so that a commit cut by the reset never loads it.
  pmcw_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (commit_phase & hresetn),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_enable <= enable;
    snapshot_last_index <= 12'(code_length - 13'd1);
    snapshot_gate <= gate;
    snapshot_poly <= poly;
    snapshot_seed <= seed;
    snapshot_delay <= delay;
    snapshot_outer <= outer;
  end

  // Raise the request until acknowledged
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      request <= 1'b0;
    end else begin
      request <= commit_phase | (request & ~acknowledge_sync);
    end
  end

  // Update the status bits
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      refused <= 1'b0;
    end else if (commit_write) begin
      refused <= ~commit_accepted;
    end
  end

  // Record a commit cut by the reset
  // CUT has no reset because it reports on the reset itself.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      cut <= cut | busy;
    end else if (commit_accepted) begin
      cut <= 1'b0;
    end
  end

  // Select the read data
  always_comb begin
    hrdata = 32'd0;
    if (read_phase) begin
      case (data_index)
        CTRL_INDEX: hrdata[0] = enable;
        CODE_LENGTH_INDEX: hrdata[12:0] = code_length;
        RANGE_GATE_INDEX: hrdata[5:0] = gate;
        STATUS_INDEX: hrdata[2:0] = {cut, refused, busy};
        INFO_INDEX: hrdata[3:0] = 4'(NUM_BINS);
        TX0_POLY_INDEX: hrdata[15:0] = poly[15:0];
        TX0_SEED_INDEX: hrdata[15:0] = seed[15:0];
        TX0_DELAY_INDEX: hrdata[5:0] = delay[5:0];
        TX0_OUTER_LO_INDEX: hrdata = outer[31:0];
        TX0_OUTER_HI_INDEX: hrdata = outer[63:32];
        TX1_POLY_INDEX: hrdata[15:0] = poly[31:16];
        TX1_SEED_INDEX: hrdata[15:0] = seed[31:16];
        TX1_DELAY_INDEX: hrdata[5:0] = delay[11:6];
        TX1_OUTER_LO_INDEX: hrdata = outer[95:64];
        TX1_OUTER_HI_INDEX: hrdata = outer[127:96];
        default: begin
        end
      endcase
    end
  end

endmodule
