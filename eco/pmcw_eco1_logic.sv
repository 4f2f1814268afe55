// Release 1.1 ECO logic

// Each output is the new next state of one register, or the new value of one output, of the release netlist. It is
// written from the patch in eco/rtl.patch as a function of the old next state at that point, the new registers and the
// signals around them, so that the release logic stays in place. FLOP_INVERTED is 1 where the kit's scan flops offer
// only QN, and the *_q inputs are then the flops' QN nets.
module pmcw_eco1_logic #(
  parameter bit FLOP_INVERTED = 1'b0
) (
  // Fabric side: ports behind their input buffers
  input  logic         hresetn,
  input  logic         hsel,
  input  logic         hready,
  input  logic         htrans_1,
  input  logic         hwrite,
  input  logic [7:0]   haddr,
  input  logic [2:0]   hsize,
  input  logic [6:0]   hwdata,

  // Fabric side: registers
  input  logic [5:0]   data_index_q,
  input  logic         write_phase_q,
  input  logic         read_phase_q,
  input  logic         hresp_q,
  input  logic         hreadyout_q,
  input  logic         cut_q,
  input  logic [6:0]   outer_length_q,

  // Fabric side: old next states and read data
  input  logic         write_phase_old,
  input  logic         read_phase_old,
  input  logic         commit_phase_old,
  input  logic         hresp_old,
  input  logic         hreadyout_old,
  input  logic         refused_old,
  input  logic         cut_old,
  input  logic [6:0]   hrdata_old,

  // Core side: registers
  input  logic         reset_sync_q,
  input  logic         frame_start_reg_q,
  input  logic         pending_enable_q,
  input  logic         active_enable_q,
  input  logic [11:0]  chip_index_q,
  input  logic [11:0]  last_index_q,
  input  logic [11:0]  second_last_index_q,
  input  logic [5:0]   period_index_q,
  input  logic [5:0]   period_next_q,
  input  logic [5:0]   snapshot_outer_last_q,
  input  logic [5:0]   pending_outer_last_q,
  input  logic [5:0]   active_outer_last_q,
  input  logic [127:0] active_outer_q,
  input  logic [1:0]   active_seed_first_q,

  // Core side: old next states
  input  logic [5:0]   period_index_old,
  input  logic [1:0]   outer_chip_old,

  // New next states and read data
  output logic         write_phase_new,
  output logic         read_phase_new,
  output logic         commit_phase_new,
  output logic         hresp_new,
  output logic         hreadyout_new,
  output logic         refused_new,
  output logic         cut_new,
  output logic [6:0]   hrdata_new,
  output logic [6:0]   outer_length_next,
  output logic [5:0]   snapshot_outer_last_next,
  output logic [5:0]   pending_outer_last_next,
  output logic [5:0]   active_outer_last_next,
  output logic [5:0]   period_index_new,
  output logic [5:0]   period_next_next,
  output logic [1:0]   outer_chip_new
);

  localparam logic [5:0] OUTER_LENGTH_INDEX = 6'h06;

  logic [5:0]   data_index;
  logic         write_phase;
  logic         read_phase;
  logic         hresp;
  logic         hreadyout;
  logic         cut;
  logic [6:0]   outer_length;
  logic         core_reset;
  logic         frame_start_reg;
  logic         pending_enable;
  logic         active_enable;
  logic [11:0]  chip_index;
  logic [11:0]  last_index;
  logic [11:0]  second_last_index;
  logic [5:0]   period_index;
  logic [5:0]   period_next;
  logic [5:0]   snapshot_outer_last;
  logic [5:0]   pending_outer_last;
  logic [5:0]   active_outer_last;
  logic [127:0] active_outer;
  logic [1:0]   active_seed_first;

  logic         transfer;
  logic         word_access;
  logic         outer_address;
  logic         stall;
  logic [6:0]   outer_length_staged;
  logic         outer_length_legal;
  logic         refuse_outer;
  logic         word_load;
  logic         word_run;
  logic         word_end;
  logic         word_split;
  logic         period_step;
  logic [5:0]   period_after;

  // Take the register values in true polarity
  assign data_index = data_index_q ^ {6{FLOP_INVERTED}};
  assign write_phase = write_phase_q ^ FLOP_INVERTED;
  assign read_phase = read_phase_q ^ FLOP_INVERTED;
  assign hresp = hresp_q ^ FLOP_INVERTED;
  assign hreadyout = hreadyout_q ^ FLOP_INVERTED;
  assign cut = cut_q ^ FLOP_INVERTED;
  assign outer_length = outer_length_q ^ {7{FLOP_INVERTED}};
  assign core_reset = ~(reset_sync_q ^ FLOP_INVERTED);
  assign frame_start_reg = frame_start_reg_q ^ FLOP_INVERTED;
  assign pending_enable = pending_enable_q ^ FLOP_INVERTED;
  assign active_enable = active_enable_q ^ FLOP_INVERTED;
  assign chip_index = chip_index_q ^ {12{FLOP_INVERTED}};
  assign last_index = last_index_q ^ {12{FLOP_INVERTED}};
  assign second_last_index = second_last_index_q ^ {12{FLOP_INVERTED}};
  assign period_index = period_index_q ^ {6{FLOP_INVERTED}};
  assign period_next = period_next_q ^ {6{FLOP_INVERTED}};
  assign snapshot_outer_last = snapshot_outer_last_q ^ {6{FLOP_INVERTED}};
  assign pending_outer_last = pending_outer_last_q ^ {6{FLOP_INVERTED}};
  assign active_outer_last = active_outer_last_q ^ {6{FLOP_INVERTED}};
  assign active_outer = active_outer_q ^ {128{FLOP_INVERTED}};
  assign active_seed_first = active_seed_first_q ^ {2{FLOP_INVERTED}};

  // Decode the address phase of OUTER_LENGTH
  assign transfer = hsel & hready & htrans_1;
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign outer_address = (haddr[7:2] == OUTER_LENGTH_INDEX);
  assign stall = hresp & ~hreadyout;

  // Stage OUTER_LENGTH and judge it at a commit
  assign outer_length_staged = (write_phase && data_index == OUTER_LENGTH_INDEX) ? hwdata : outer_length;
  assign outer_length_legal = outer_length_staged[6] ? (outer_length_staged[5:0] == 6'd0) : (outer_length_staged[5:0] != 6'd0);
  assign outer_length_next = hresetn ? outer_length_staged : 7'd64;
  assign snapshot_outer_last_next = 6'(outer_length - 7'd1);

  // Refuse an accepted commit whose M is illegal
  // The old next state of commit_phase is the accepted commit qualified by hresetn.
  assign refuse_outer = commit_phase_old & ~outer_length_legal;
  assign commit_phase_new = commit_phase_old & outer_length_legal;
  assign refused_new = refused_old | refuse_outer;
  assign cut_new = refuse_outer ? cut : cut_old;

  // Serve 0x18, which the release answered with ERROR
  assign write_phase_new = outer_address ? (hresetn & transfer & hwrite & word_access) : write_phase_old;
  assign read_phase_new = outer_address ? (hresetn & transfer & ~hwrite & word_access) : read_phase_old;
  assign hresp_new = outer_address ? (hresetn & (stall | (transfer & ~word_access))) : (hresp_old | refuse_outer);
  assign hreadyout_new = outer_address ? (~hresetn | stall | ~(transfer & ~word_access))
                                       : (hreadyout_old & ~(refuse_outer & ~stall));

  // Read OUTER_LENGTH
  // The release read data is 0 for 0x18, so the new field is ORed in.
  assign hrdata_new = hrdata_old | ({7{read_phase && data_index == OUTER_LENGTH_INDEX}} & outer_length);

  // Carry M - 1 into the core
  assign pending_outer_last_next = core_reset ? 6'd63 : snapshot_outer_last;
  assign active_outer_last_next = core_reset ? 6'd63 : pending_outer_last;

  // Classify the word again from the registers
  // The old next states pass the core reset's buffer tree, which arrives late, so the step is decoded from the frame
  // control's own registers and the old next state only passes the last select.
  assign word_load = frame_start_reg & pending_enable;
  assign word_run = active_enable & ~frame_start_reg;
  assign word_end = word_run & (chip_index == second_last_index);
  assign word_split = word_run & (chip_index == last_index);
  assign period_step = (word_end | word_split) & ~core_reset;
  assign period_index_new = period_step ? period_next : period_index_old;
  assign period_after = (period_next == active_outer_last) ? 6'd0 : period_next + 6'd1;

  always_comb begin
    if (core_reset) begin
      period_next_next = 6'd1;
    end else if (word_load) begin
      period_next_next = {5'd0, pending_outer_last != 6'd0};
    end else if (period_step) begin
      period_next_next = period_after;
    end else begin
      period_next_next = period_next;
    end
  end

  // Select the outer bit of a split word's second chip by the registered successor
  // That chip is the seed's chip 0, and only split words change.
  for (genvar t = 0; t < 2; t++) begin : g_tx
    assign outer_chip_new[t] = (word_split & ~core_reset) ? (active_seed_first[t] ^ active_outer[64*t + 32'(period_next)])
                                                         : outer_chip_old[t];
  end

endmodule
