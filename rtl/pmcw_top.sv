// PMCW code generator and range correlator

module pmcw_top #(
  parameter int NUM_BINS = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_valid,
  input  logic [95:0]  rx_data,
  input  logic         frame_start,
  output logic [3:0]   chip_data,
  output logic         res_valid,
  output logic [37:0]  res_data,
  output logic [2:0]   res_pair,
  output logic [2:0]   res_bin,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [1:0]   htrans,
  input  logic [7:0]   haddr,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  // Scan insertion connects the chains, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int WINDOW = NUM_BINS + 1;

  logic                    core_rst_n_sync;
  logic                    core_reset;
  logic                    bank_clk;

  logic                    request;
  logic                    acknowledge_sync;
  logic                    snapshot_enable;
  logic [11:0]             snapshot_last_index;
  logic [5:0]              snapshot_gate;
  logic [31:0]             snapshot_poly;
  logic [31:0]             snapshot_seed;
  logic [11:0]             snapshot_delay;
  logic [127:0]            snapshot_outer;

  logic                    pending_enable;
  logic [11:0]             pending_last_index;
  logic [5:0]              pending_gate;
  logic [31:0]             pending_poly;
  logic [31:0]             pending_seed;
  logic [11:0]             pending_delay;
  logic [1:0]              pending_outer_first;
  logic                    active_enable;
  logic [5:0]              active_gate;
  logic [31:0]             active_poly;
  logic [31:0]             active_seed;
  logic [11:0]             active_delay;
  logic [11:0]             active_offset;
  logic [127:0]            active_outer;

  logic                    activate;
  logic                    word_load;
  logic                    word_run;
  logic                    word_end;
  logic                    word_split;
  logic [3:0]              word_chips;
  logic [3:0]              word_start_flags;
  logic [1:0]              word_restart_flags;
  logic [3:0]              word_outer;
  logic [1:0]              tap_change;
  logic                    bank_enable;

  logic [4*2*WINDOW-1:0]   chips_west;
  logic [4*2*WINDOW-1:0]   chips_middle;
  logic [15:0]             start_flags_west;
  logic [15:0]             start_flags_middle;
  logic [15:0]             restart_flags_west;
  logic [15:0]             restart_flags_middle;
  logic [3:0]              readout_start_flags;
  logic [3:0]              readout_restart_flags;

  logic [4*24-1:0]         samples_west;
  logic [4*24-1:0]         samples_middle;
  logic [4*2*38-1:0]       chain_out;
  logic [7:0]              shift;

  // Tie off the scan outputs
  assign scan_out = 8'd0;

  // Synchronize the core reset
  pmcw_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;

  // Serve the configuration registers
  pmcw_ahb_regs #(
    .NUM_BINS (NUM_BINS)
  ) u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_enable          (scan_en),
    .hsel                 (hsel),
    .htrans               (htrans),
    .haddr                (haddr),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .acknowledge_sync     (acknowledge_sync),
    .request              (request),
    .snapshot_enable      (snapshot_enable),
    .snapshot_last_index  (snapshot_last_index),
    .snapshot_gate        (snapshot_gate),
    .snapshot_poly        (snapshot_poly),
    .snapshot_seed        (snapshot_seed),
    .snapshot_delay       (snapshot_delay),
    .snapshot_outer       (snapshot_outer)
  );

  // Carry the configuration into the core
  pmcw_cfg_cdc u_cfg_cdc (
    .hclk                 (hclk),
    .core_clk             (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .request              (request),
    .acknowledge_sync     (acknowledge_sync),
    .snapshot_enable      (snapshot_enable),
    .snapshot_last_index  (snapshot_last_index),
    .snapshot_gate        (snapshot_gate),
    .snapshot_poly        (snapshot_poly),
    .snapshot_seed        (snapshot_seed),
    .snapshot_delay       (snapshot_delay),
    .snapshot_outer       (snapshot_outer),
    .activate             (activate),
    .pending_enable       (pending_enable),
    .pending_last_index   (pending_last_index),
    .pending_gate         (pending_gate),
    .pending_poly         (pending_poly),
    .pending_seed         (pending_seed),
    .pending_delay        (pending_delay),
    .pending_outer_first  (pending_outer_first),
    .active_enable        (active_enable),
    .active_gate          (active_gate),
    .active_poly          (active_poly),
    .active_seed          (active_seed),
    .active_delay         (active_delay),
    .active_offset        (active_offset),
    .active_outer         (active_outer)
  );

  // Control the frames
  pmcw_frame_ctrl u_frame_ctrl (
    .clk                 (core_clk),
    .reset               (core_reset),
    .frame_start         (frame_start),
    .pending_enable      (pending_enable),
    .pending_last_index  (pending_last_index),
    .pending_gate        (pending_gate),
    .pending_delay       (pending_delay),
    .pending_outer_first (pending_outer_first),
    .active_enable       (active_enable),
    .active_gate         (active_gate),
    .active_delay        (active_delay),
    .active_outer        (active_outer),
    .activate            (activate),
    .word_load           (word_load),
    .word_run            (word_run),
    .word_end            (word_end),
    .word_split          (word_split),
    .word_start_flags    (word_start_flags),
    .word_restart_flags  (word_restart_flags),
    .word_outer          (word_outer),
    .tap_change          (tap_change),
    .bank_enable         (bank_enable)
  );

  // Generate the codes
  for (genvar t = 0; t < 2; t++) begin : g_tx
    pmcw_codegen u_codegen (
      .clk          (core_clk),
      .reset        (core_reset),
      .word_load    (word_load),
      .word_run     (word_run),
      .word_end     (word_end),
      .word_split   (word_split),
      .pending_poly (pending_poly[16*t +: 16]),
      .pending_seed (pending_seed[16*t +: 16]),
      .active_poly  (active_poly[16*t +: 16]),
      .active_seed  (active_seed[16*t +: 16]),
      .chips        (word_chips[2*t +: 2])
    );
  end

  // Delay the chips and select the taps
  pmcw_chip_history #(
    .NUM_BINS (NUM_BINS)
  ) u_chip_history (
    .clk                  (core_clk),
    .reset                (core_reset),
    .word_chips           (word_chips),
    .word_start_flags     (word_start_flags),
    .word_restart_flags   (word_restart_flags),
    .word_outer           (word_outer),
    .tap_change           (tap_change),
    .active_delay         (active_delay),
    .active_offset        (active_offset),
    .chip_data            (chip_data),
    .chips_west           (chips_west),
    .chips_middle         (chips_middle),
    .start_flags_west     (start_flags_west),
    .start_flags_middle   (start_flags_middle),
    .restart_flags_west   (restart_flags_west),
    .restart_flags_middle (restart_flags_middle),
    .start_flags          (readout_start_flags),
    .restart_flags        (readout_restart_flags)
  );

  // Gate the correlator bank
  pmcw_clock_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (bank_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Register the receive samples
  pmcw_sample_pipe u_sample_pipe (
    .clk            (bank_clk),
    .reset          (core_reset),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .samples_west   (samples_west),
    .samples_middle (samples_middle)
  );

  // Correlate each receiver
  for (genvar r = 0; r < 4; r++) begin : g_band
    pmcw_corr_band #(
      .NUM_BINS (NUM_BINS)
    ) u_band (
      .clk                  (bank_clk),
      .reset                (core_reset),
      .test_enable          (scan_en),
      .samples_west         (samples_west[24*r +: 24]),
      .samples_middle       (samples_middle[24*r +: 24]),
      .chips_west           (chips_west[2*WINDOW*r +: 2*WINDOW]),
      .chips_middle         (chips_middle[2*WINDOW*r +: 2*WINDOW]),
      .start_flags_west     (start_flags_west[4*r +: 4]),
      .start_flags_middle   (start_flags_middle[4*r +: 4]),
      .restart_flags_west   (restart_flags_west[4*r +: 4]),
      .restart_flags_middle (restart_flags_middle[4*r +: 4]),
      .shift                (shift[2*r +: 2]),
      .chain_out            (chain_out[2*38*r +: 2*38])
    );
  end

  // Read out the results
  pmcw_readout #(
    .NUM_BINS (NUM_BINS)
  ) u_readout (
    .clk           (core_clk),
    .reset         (core_reset),
    .start_flags   (readout_start_flags),
    .restart_flags (readout_restart_flags),
    .chain_out     (chain_out),
    .shift         (shift),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_pair      (res_pair),
    .res_bin       (res_bin)
  );

endmodule
