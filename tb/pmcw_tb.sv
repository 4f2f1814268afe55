// PMCW block testbench

module pmcw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_CODE_LENGTH = 8'h04;
  localparam logic [7:0] ADDR_RANGE_GATE = 8'h08;
  localparam logic [7:0] ADDR_COMMIT = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_INFO = 8'h14;
  localparam logic [7:0] ADDR_TX0_POLY = 8'h20;
  localparam logic [7:0] ADDR_TX0_SEED = 8'h24;
  localparam logic [7:0] ADDR_TX0_DELAY = 8'h28;
  localparam logic [7:0] ADDR_TX0_OUTER_LO = 8'h30;
  localparam logic [7:0] ADDR_TX0_OUTER_HI = 8'h34;
  localparam logic [7:0] ADDR_TX1_POLY = 8'h40;
  localparam logic [7:0] ADDR_TX1_SEED = 8'h44;
  localparam logic [7:0] ADDR_TX1_DELAY = 8'h48;
  localparam logic [7:0] ADDR_TX1_OUTER_LO = 8'h50;
  localparam logic [7:0] ADDR_TX1_OUTER_HI = 8'h54;

  // Bus response expectations
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Table sizes
  localparam int STIM_DEPTH = 1 << 17;
  localparam int CFG_DEPTH = 1 << 12;
  localparam int RES_DEPTH = 1 << 16;
  localparam int TRANSFER_DEPTH = 1 << 14;
  localparam int READOUT_DEPTH = 1 << 13;
  localparam int FRAME_DEPTH = 1 << 12;
  localparam int SLOTS = 8;
  localparam int MAX_LENGTH = 4096;

  // Configuration slots
  localparam int SLOT_DEFAULT = 0;
  localparam int SLOT_OFF = 1;
  localparam int SLOT_A = 2;
  localparam int SLOT_B = 3;
  localparam int SLOT_C = 4;
  localparam int SLOT_D = 5;
  localparam int SLOT_E = 6;
  localparam int SLOT_F = 7;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [95:0] rx_data = '0;
  logic        frame_start = 1'b0;
  logic [3:0]  chip_data;
  logic        res_valid;
  logic [37:0] res_data;
  logic [2:0]  res_pair;
  logic [2:0]  res_bin;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic [7:0]  haddr = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        hready_hold = 1'b0;

  // Single slave, so the bus ready is its own ready
  assign hready = hreadyout & ~hready_hold;

  pmcw_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .frame_start (frame_start),
    .chip_data   (chip_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_pair    (res_pair),
    .res_bin     (res_bin),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .htrans      (htrans),
    .haddr       (haddr),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run control
  real    core_period_ns = 1.0;
  real    hclk_period_ns = 4.0;
  real    hclk_phase_ns = 0.0;
  string  test_name = "workload";
  string  case_dir = "tests/cases";
  int     fail_count = 0;
  int     fail_printed = 0;
  longint core_edges = 0;
  longint hclk_edges = 0;
  longint watchdog_limit = 200000;
  bit     run_finished = 0;
  logic [31:0] random_state = 32'h2545_f491;

  // Report a failed check
  function automatic void fail(input string message);
    if (run_finished) begin
      return;
    end
    fail_count++;
    if (fail_printed < 20) begin
      $display("BENCH FAIL at core cycle %0d: %s", core_edges, message);
      fail_printed++;
    end
  endfunction

  function automatic void note(input string message);
    if (run_finished) begin
      return;
    end
    $display("[%0d] %s", core_edges, message);
  endfunction

  // Draw a pseudo-random word
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // End the run, once, with its verdict as the last line
  task automatic finish_run();
    if (run_finished) begin
      forever @(posedge core_clk);
    end
    $display("FIGURE cycles %0d", core_edges);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in run %s", fail_count, test_name);
    end
    run_finished = 1;
    $finish;
    forever @(posedge core_clk);
  endtask

  // Count clock edges
  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
  end

  // Stop a run that overruns its budget
  always @(posedge core_clk) begin
    if (core_edges > watchdog_limit) begin
      fail($sformatf("watchdog: run %s exceeded its budget of %0d core cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

  task automatic core_drive_point();
    @(posedge core_clk);
    #(core_period_ns * 0.2);
  endtask

  task automatic fabric_drive_point();
    @(posedge hclk);
    #(hclk_period_ns * 0.1);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) core_drive_point();
  endtask

  // Configuration slots and the chip predictor

  logic        slot_enable [SLOTS];
  int          slot_length [SLOTS];
  int          slot_gate [SLOTS];
  logic [15:0] slot_poly [SLOTS][2];
  logic [15:0] slot_seed [SLOTS][2];
  int          slot_delay [SLOTS][2];
  logic [63:0] slot_outer [SLOTS][2];
  logic        code_table [SLOTS][2][MAX_LENGTH];

  function automatic logic [15:0] lfsr_step(input logic [15:0] state, input logic [15:0] poly);
    return (state >> 1) ^ (state[0] ? poly : 16'h0000);
  endfunction

  function automatic void set_slot(input int slot, input logic enable, input int length, input int gate,
                                   input logic [15:0] poly0, input logic [15:0] seed0, input int delay0,
                                   input logic [63:0] outer0, input logic [15:0] poly1,
                                   input logic [15:0] seed1, input int delay1, input logic [63:0] outer1);
    logic [15:0] state;
    slot_enable[slot] = enable;
    slot_length[slot] = length;
    slot_gate[slot] = gate;
    slot_poly[slot][0] = poly0;
    slot_seed[slot][0] = seed0;
    slot_delay[slot][0] = delay0;
    slot_outer[slot][0] = outer0;
    slot_poly[slot][1] = poly1;
    slot_seed[slot][1] = seed1;
    slot_delay[slot][1] = delay1;
    slot_outer[slot][1] = outer1;

    // Tabulate one code period per transmitter
    for (int t = 0; t < 2; t++) begin
      state = slot_seed[slot][t];
      for (int i = 0; i < MAX_LENGTH; i++) begin
        if (i < length) begin
          code_table[slot][t][i] = state[0];
          state = lfsr_step(state, slot_poly[slot][t]);
        end else begin
          code_table[slot][t][i] = 1'b0;
        end
      end
    end
  endfunction

  function automatic logic expected_chip(input int slot, input int t, input longint index);
    longint period;
    if (!slot_enable[slot]) begin
      return 1'b0;
    end
    period = index / slot_length[slot];
    return code_table[slot][t][int'(index % slot_length[slot])] ^ slot_outer[slot][t][int'(period % 64)];
  endfunction

  // AHB-Lite master

  logic        transfer_write [TRANSFER_DEPTH];
  logic [7:0]  transfer_addr [TRANSFER_DEPTH];
  logic [31:0] transfer_wdata [TRANSFER_DEPTH];
  logic [31:0] transfer_expect_data [TRANSFER_DEPTH];
  logic [31:0] transfer_mask [TRANSFER_DEPTH];
  int          transfer_expect [TRANSFER_DEPTH];
  logic [2:0]  transfer_size [TRANSFER_DEPTH];
  logic [1:0]  transfer_trans [TRANSFER_DEPTH];
  logic        transfer_select [TRANSFER_DEPTH];
  logic        transfer_no_ready [TRANSFER_DEPTH];
  longint      transfer_start [TRANSFER_DEPTH];
  logic        transfer_done [TRANSFER_DEPTH];
  logic [31:0] transfer_rdata [TRANSFER_DEPTH];
  longint      transfer_cycle [TRANSFER_DEPTH];
  int          transfer_count = 0;
  int          transfer_next = 0;
  longint      fabric_release_cycle = 0;

  // What the bench itself has written, for the figures
  bit          commit_seen = 0;
  int          staged_length = 128;
  int          committed_length = 128;

  function automatic int push_transfer(input logic write, input logic [7:0] addr, input logic [31:0] data,
                                       input int expect_response, input logic [31:0] mask,
                                       input logic [2:0] size, input logic [1:0] trans,
                                       input logic select, input logic no_ready, input longint start);
    int index;
    index = transfer_count;
    if (index >= TRANSFER_DEPTH) begin
      fail("transfer table full");
      return TRANSFER_DEPTH - 1;
    end
    transfer_write[index] = write;
    transfer_addr[index] = addr;
    transfer_wdata[index] = write ? data : 32'h0;
    transfer_expect_data[index] = write ? 32'h0 : data;
    transfer_mask[index] = mask;
    transfer_expect[index] = expect_response;
    transfer_size[index] = size;
    transfer_trans[index] = trans;
    transfer_select[index] = select;
    transfer_no_ready[index] = no_ready;
    transfer_start[index] = start;
    transfer_done[index] = 1'b0;
    transfer_rdata[index] = 32'h0;
    transfer_cycle[index] = -1;
    transfer_count = index + 1;
    return index;
  endfunction

  function automatic int push_write(input logic [7:0] addr, input logic [31:0] data, input int expect_response);
    return push_transfer(1'b1, addr, data, expect_response, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b0, 0);
  endfunction

  function automatic int push_read(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] mask,
                                   input int expect_response);
    return push_transfer(1'b0, addr, data, expect_response, mask, SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b0, 0);
  endfunction

  function automatic int push_sized(input logic write, input logic [7:0] addr, input logic [2:0] size,
                                    input int expect_response);
    return push_transfer(write, addr, next_random(), expect_response, 32'h0, size, TRANS_NONSEQ, 1'b1, 1'b0, 0);
  endfunction

  // Push a write in a cycle that the slave must ignore
  function automatic int push_ignored(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] trans,
                                      input logic select, input logic no_ready);
    return push_transfer(1'b1, addr, data, EXPECT_OKAY, 32'h0, SIZE_WORD, trans, select, no_ready, 0);
  endfunction

  function automatic string transfer_text(input int index);
    return $sformatf("%s 0x%02h (transfer %0d, hclk cycle %0d)", transfer_write[index] ? "write" : "read",
                     transfer_addr[index], index, transfer_cycle[index]);
  endfunction

  function automatic void complete_transfer(input int index, input logic got_error, input logic error_first,
                                            input logic [31:0] rdata);
    logic [31:0] mask;
    transfer_done[index] = 1'b1;
    transfer_rdata[index] = rdata;

    // Check the response
    if (got_error && !error_first) begin
      fail($sformatf("%s: ERROR response without its first cycle", transfer_text(index)));
    end
    if (transfer_expect[index] == EXPECT_OKAY && got_error) begin
      fail($sformatf("%s: got ERROR, expected OKAY", transfer_text(index)));
    end
    if (transfer_expect[index] == EXPECT_ERROR && !got_error) begin
      fail($sformatf("%s: got OKAY, expected ERROR", transfer_text(index)));
    end

    // Check read data, leaving out CUT until the first accepted commit
    mask = transfer_mask[index];
    if (transfer_addr[index] == ADDR_STATUS && !commit_seen) begin
      mask[2] = 1'b0;
    end
    if (!transfer_write[index] && !got_error && mask != 32'h0
        && ((rdata & mask) != (transfer_expect_data[index] & mask))) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", transfer_text(index), rdata,
                     transfer_expect_data[index], mask));
    end

    // Track the bench's own writes
    if (transfer_write[index] && !got_error && transfer_select[index] && transfer_trans[index] == TRANS_NONSEQ
        && !transfer_no_ready[index] && transfer_size[index] == SIZE_WORD) begin
      if (transfer_addr[index] == ADDR_CODE_LENGTH) begin
        staged_length = int'(transfer_wdata[index][12:0]);
      end
      if (transfer_addr[index] == ADDR_COMMIT) begin
        commit_seen = 1;
        committed_length = staged_length;
      end
    end
  endfunction

  function automatic void cut_transfer(input int index, input logic [31:0] rdata);
    transfer_done[index] = 1'b1;
    transfer_rdata[index] = rdata;
  endfunction

  task automatic drive_idle();
    logic [31:0] value;
    value = next_random();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = value[7:0];
    hwrite = value[8];
    hsize = SIZE_WORD;
  endtask

  initial begin : ahb_master
    int          addr_index;
    int          data_index;
    bit          error_first;
    bit          reset_seen;
    bit          bus_free;
    logic        sampled_ready;
    logic        sampled_resp;
    logic [31:0] sampled_rdata;
    addr_index = -1;
    data_index = -1;
    error_first = 0;
    reset_seen = 1;
    forever begin
      // Sample the slave in mid-cycle
      @(negedge hclk);
      sampled_ready = hreadyout;
      sampled_resp = hresp;
      sampled_rdata = hrdata;
      if (reset_seen && hclk_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b during the fabric reset", hreadyout, hresp));
      end

      // Take the edge, then drive the next cycle
      @(posedge hclk);
      reset_seen = !hresetn;
      #(hclk_period_ns * 0.25);
      hready_hold = 1'b0;
      if (addr_index >= 0 && transfer_no_ready[addr_index]) begin
        transfer_done[addr_index] = 1'b1;
        addr_index = -1;
      end
      bus_free = 0;
      if (reset_seen) begin
        if (data_index >= 0) begin
          cut_transfer(data_index, sampled_rdata);
        end
        if (addr_index >= 0) begin
          cut_transfer(addr_index, 32'h0);
        end
        data_index = -1;
        addr_index = -1;
        error_first = 0;
        staged_length = 128;
        bus_free = 1;
      end else if (sampled_ready) begin
        if (data_index >= 0) begin
          complete_transfer(data_index, sampled_resp, error_first, sampled_rdata);
        end
        data_index = addr_index;
        addr_index = -1;
        error_first = 0;
        bus_free = 1;
      end else if (data_index < 0) begin
        fail("hreadyout low with no transfer in its data phase");
      end else if (sampled_resp) begin
        error_first = 1;
      end else begin
        fail($sformatf("%s: wait state", transfer_text(data_index)));
      end

      // Data phase
      if (data_index >= 0 && transfer_write[data_index]) begin
        hwdata = transfer_wdata[data_index];
      end else if (bus_free) begin
        hwdata = next_random();
      end

      // Address phase
      if (bus_free) begin
        if (hresetn && transfer_next < transfer_count && transfer_start[transfer_next] <= core_edges
            && (!transfer_no_ready[transfer_next] || data_index < 0)) begin
          addr_index = transfer_next;
          transfer_next++;
          transfer_cycle[addr_index] = hclk_edges;
          hsel = transfer_select[addr_index];
          htrans = transfer_trans[addr_index];
          haddr = transfer_addr[addr_index];
          hwrite = transfer_write[addr_index];
          hsize = transfer_size[addr_index];
          hready_hold = transfer_no_ready[addr_index];
        end else begin
          drive_idle();
        end
      end
    end
  end

  task automatic wait_transfer(input int index);
    int guard;
    guard = 0;
    while (!transfer_done[index]) begin
      @(posedge hclk);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("%s never completed", transfer_text(index)));
        finish_run();
      end
    end
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data, input int expect_response);
    int index;
    index = push_write(addr, data, expect_response);
    wait_transfer(index);
  endtask

  task automatic ahb_read(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] mask,
                          input int expect_response);
    int index;
    index = push_read(addr, data, mask, expect_response);
    wait_transfer(index);
  endtask

  task automatic ahb_read_value(input logic [7:0] addr, output logic [31:0] data);
    int index;
    index = push_read(addr, 32'h0, 32'h0, EXPECT_OKAY);
    wait_transfer(index);
    data = transfer_rdata[index];
  endtask

  // Fail unless a transfer followed the one before it directly
  function automatic void check_back_to_back(input int index);
    if (transfer_cycle[index] != transfer_cycle[index - 1] + 1) begin
      fail($sformatf("%s did not follow %s directly", transfer_text(index), transfer_text(index - 1)));
    end
  endfunction

  // Fail unless a transfer started in the first cycle after the fabric reset
  function automatic void check_first_after_reset(input int index);
    if (transfer_cycle[index] != fabric_release_cycle) begin
      fail($sformatf("%s started after hclk cycle %0d, the first after the fabric reset", transfer_text(index),
                     fabric_release_cycle));
    end
  endfunction

  task automatic wait_not_busy(input int limit);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      ahb_read_value(ADDR_STATUS, value);
      if (!value[0]) begin
        return;
      end
    end
    fail($sformatf("STATUS.BUSY still set after %0d reads", limit));
  endtask

  // Register fields and reset values

  function automatic logic [31:0] register_mask(input logic [7:0] addr);
    case (addr)
      ADDR_CTRL: return 32'h0000_0001;
      ADDR_CODE_LENGTH: return 32'h0000_1fff;
      ADDR_RANGE_GATE: return 32'h0000_003f;
      ADDR_TX0_POLY, ADDR_TX0_SEED, ADDR_TX1_POLY, ADDR_TX1_SEED: return 32'h0000_ffff;
      ADDR_TX0_DELAY, ADDR_TX1_DELAY: return 32'h0000_003f;
      ADDR_TX0_OUTER_LO, ADDR_TX0_OUTER_HI, ADDR_TX1_OUTER_LO, ADDR_TX1_OUTER_HI: return 32'hffff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] slot_register(input int slot, input logic [7:0] addr);
    case (addr)
      ADDR_CTRL: return {31'h0, slot_enable[slot]};
      ADDR_CODE_LENGTH: return 32'(slot_length[slot]);
      ADDR_RANGE_GATE: return 32'(slot_gate[slot]);
      ADDR_TX0_POLY: return {16'h0, slot_poly[slot][0]};
      ADDR_TX0_SEED: return {16'h0, slot_seed[slot][0]};
      ADDR_TX0_DELAY: return 32'(slot_delay[slot][0]);
      ADDR_TX0_OUTER_LO: return slot_outer[slot][0][31:0];
      ADDR_TX0_OUTER_HI: return slot_outer[slot][0][63:32];
      ADDR_TX1_POLY: return {16'h0, slot_poly[slot][1]};
      ADDR_TX1_SEED: return {16'h0, slot_seed[slot][1]};
      ADDR_TX1_DELAY: return 32'(slot_delay[slot][1]);
      ADDR_TX1_OUTER_LO: return slot_outer[slot][1][31:0];
      ADDR_TX1_OUTER_HI: return slot_outer[slot][1][63:32];
      default: return 32'h0;
    endcase
  endfunction

  logic [7:0] staged_addrs [13] = '{ADDR_CTRL, ADDR_CODE_LENGTH, ADDR_RANGE_GATE,
                                    ADDR_TX0_POLY, ADDR_TX0_SEED, ADDR_TX0_DELAY, ADDR_TX0_OUTER_LO, ADDR_TX0_OUTER_HI,
                                    ADDR_TX1_POLY, ADDR_TX1_SEED, ADDR_TX1_DELAY, ADDR_TX1_OUTER_LO, ADDR_TX1_OUTER_HI};

  // Write every staged register of a slot, back to back
  task automatic stage_slot(input int slot);
    int          index;
    logic [31:0] value;
    for (int i = 0; i < 13; i++) begin
      // Fill the unused bits with noise, which the register must ignore
      value = slot_register(slot, staged_addrs[i]) | (~register_mask(staged_addrs[i]) & next_random());
      index = push_write(staged_addrs[i], value, EXPECT_OKAY);
    end
    wait_transfer(index);
  endtask

  // Read every staged register and compare with a slot
  task automatic check_staged(input int slot);
    int index;
    for (int i = 0; i < 13; i++) begin
      index = push_read(staged_addrs[i], slot_register(slot, staged_addrs[i]), 32'hffff_ffff, EXPECT_OKAY);
    end
    wait_transfer(index);
  endtask

  int pending_slot = SLOT_OFF;
  int active_slot = SLOT_OFF;

  task automatic commit_and_settle(input int slot);
    ahb_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
    wait_not_busy(40);
    pending_slot = slot;
  endtask

  // Resets

  bit     core_reset_active = 0;
  bit     quiet_on = 0;
  longint quiet_from = 0;
  bit     chip_check_on = 0;
  bit     chip_classify_on = 0;

  // Hold the core reset for a number of cycles and return at the first cycle that accepts inputs
  task automatic core_reset(input int cycles);
    core_drive_point();
    core_rst_n = 1'b0;
    core_reset_active = 1;
    quiet_on = 1;
    quiet_from = core_edges + 3;
    chip_check_on = 0;
    chip_classify_on = 0;
    pending_slot = SLOT_OFF;
    active_slot = SLOT_OFF;
    repeat (cycles) core_drive_point();
    core_rst_n = 1'b1;
    repeat (2) core_drive_point();
    core_reset_active = 0;
  endtask

  // Hold the fabric reset for a number of hclk edges
  task automatic fabric_reset(input int cycles);
    fabric_drive_point();
    fabric_reset_now(cycles);
  endtask

  task automatic fabric_reset_now(input int cycles);
    hresetn = 1'b0;
    repeat (cycles) fabric_drive_point();
    hresetn = 1'b1;
    fabric_release_cycle = hclk_edges;
  endtask

  // Both resets from power-up, returning at the first cycle that accepts inputs
  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_active = 1;
    quiet_on = 1;
    quiet_from = core_edges + 3;
    fork
      begin
        repeat (4) fabric_drive_point();
        hresetn = 1'b1;
      end
      begin
        repeat (8) core_drive_point();
        while (!hresetn) begin
          core_drive_point();
        end
        core_rst_n = 1'b1;
        repeat (2) core_drive_point();
      end
    join
    core_reset_active = 0;
    pending_slot = SLOT_OFF;
    active_slot = SLOT_OFF;
  endtask

  // Frames and the chip checker

  bit     chip_before_zero = 0;
  int     chip_slot = SLOT_OFF;
  int     classify_slot [2];
  int     classify_miss [2];
  int     classify_count = 0;
  longint chip_origin = 0;
  longint last_frame_cycle = 0;

  // Pulse frame_start in the current cycle (call at a drive point)
  task automatic frame_now(output longint cycle);
    frame_start = 1'b1;
    cycle = core_edges;
    last_frame_cycle = cycle;
    active_slot = pending_slot;
    echo_frame(cycle);
    core_drive_point();
    frame_start = 1'b0;
  endtask

  // Start a frame and check its chips against the slot expected to be active
  task automatic frame_checked(input int slot, input bit before_zero, output longint cycle);
    core_drive_point();
    frame_now(cycle);
    if (active_slot != slot) begin
      fail($sformatf("bench expected slot %0d pending, found %0d", slot, active_slot));
    end
    quiet_on = quiet_on && !slot_enable[slot];
    chip_slot = slot;
    chip_origin = 2 * (cycle + 5);
    chip_before_zero = before_zero;
    chip_check_on = 1;
    chip_classify_on = 0;
  endtask

  // Start a frame and compare its chips with two slots without failing
  task automatic frame_classified(input int slot0, input int slot1, input bit before_zero, output longint cycle);
    core_drive_point();
    frame_now(cycle);
    classify_slot[0] = slot0;
    classify_slot[1] = slot1;
    classify_miss[0] = 0;
    classify_miss[1] = 0;
    classify_count = 0;
    quiet_on = 0;
    chip_origin = 2 * (cycle + 5);
    chip_before_zero = before_zero;
    chip_check_on = 0;
    chip_classify_on = 1;
  endtask

  // Expected chips of a cycle, with the bits that can be judged
  function automatic void expected_chips(input int slot, input longint n, output logic [3:0] expected,
                                         output logic [3:0] judged);
    longint index;
    expected = 4'h0;
    judged = 4'h0;
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < 2; s++) begin
        index = 2 * n + s - slot_delay[slot][t] - chip_origin;
        if (2 * n >= chip_origin && index >= 0) begin
          expected[2 * t + s] = expected_chip(slot, t, index);
          judged[2 * t + s] = 1'b1;
        end else if (chip_before_zero) begin
          judged[2 * t + s] = 1'b1;
        end
      end
    end
  endfunction

  function automatic int count_ones(input logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic void check_chips(input longint n);
    logic [3:0] expected;
    logic [3:0] judged;
    if (chip_check_on) begin
      expected_chips(chip_slot, n, expected, judged);
      if (((chip_data ^ expected) & judged) != 4'h0) begin
        fail($sformatf("chip_data 0x%1h, expected 0x%1h in bits 0x%1h (slot %0d, %0d cycles after frame_start)",
                       chip_data, expected, judged, chip_slot, n - last_frame_cycle));
      end
    end
    if (chip_classify_on) begin
      for (int k = 0; k < 2; k++) begin
        expected_chips(classify_slot[k], n, expected, judged);
        classify_miss[k] += count_ones((chip_data ^ expected) & judged);
      end
      classify_count += count_ones(judged);
    end
  endfunction

  // Loopback echo and its results

  bit     echo_on = 0;
  bit     echo_check_on = 0;
  longint echo_check_from = 0;
  int     echo_checked = 0;
  int     echo_bin [2] = '{1, 0};
  int     echo_delay [2] = '{1, 0};
  int     echo_tx [4] = '{0, 0, 1, 1};
  int     echo_amp_i [4] = '{5, -31, 9, -2};
  int     echo_amp_q [4] = '{-3, 31, 4, -17};
  logic   pin_chips [2][256];

  // Aim each transmitter's echo at its bin in the slot about to be active
  task automatic echo_frame(input longint cycle);
    for (int t = 0; t < 2; t++) begin
      echo_delay[t] = slot_gate[active_slot] + echo_bin[t];
    end
    echo_check_from = cycle + slot_length[active_slot] + 80;
  endtask

  function automatic logic [5:0] echo_component(input logic chip, input int amplitude);
    int value;
    value = chip ? -amplitude : amplitude;
    return 6'(value);
  endfunction

  function automatic void check_echo_result(input longint n);
    int          t;
    int          r;
    int          bin;
    longint      expected_i;
    longint      expected_q;
    longint      got_i;
    longint      got_q;
    t = int'(res_pair[2]);
    r = int'(res_pair[1:0]);
    if (!echo_check_on || n < echo_check_from || echo_tx[r] != t) begin
      return;
    end
    bin = echo_delay[t] - slot_gate[active_slot];
    if (int'(res_bin) != bin || slot_outer[active_slot][t] != 64'h0 || !slot_enable[active_slot]) begin
      return;
    end
    expected_i = longint'(slot_length[active_slot]) * echo_amp_i[r];
    expected_q = longint'(slot_length[active_slot]) * echo_amp_q[r];
    got_i = longint'($signed(res_data[18:0]));
    got_q = longint'($signed(res_data[37:19]));
    echo_checked++;
    if (got_i != expected_i || got_q != expected_q) begin
      fail($sformatf("echo result tx %0d rx %0d bin %0d: I %0d Q %0d, expected I %0d Q %0d", t, r, bin, got_i,
                     got_q, expected_i, expected_q));
    end
  endfunction

  // Core input driver for the directed runs

  bit case_mode = 0;

  initial begin : core_driver
    longint      n;
    logic        chip;
    logic [95:0] word;
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 256; i++) begin
        pin_chips[t][i] = 1'b0;
      end
    end
    forever begin
      core_drive_point();
      n = core_edges;

      // Record the chips at the pins
      for (int t = 0; t < 2; t++) begin
        pin_chips[t][int'((2 * n) % 256)] = chip_data[2 * t];
        pin_chips[t][int'((2 * n + 1) % 256)] = chip_data[2 * t + 1];
      end

      // Return each receiver the chips of its transmitter
      if (!case_mode) begin
        if (echo_on) begin
          for (int r = 0; r < 4; r++) begin
            for (int s = 0; s < 2; s++) begin
              chip = pin_chips[echo_tx[r]][int'((2 * n + s - echo_delay[echo_tx[r]] + 256) % 256)];
              word[24 * r + 12 * s +: 6] = echo_component(chip, echo_amp_i[r]);
              word[24 * r + 12 * s + 6 +: 6] = echo_component(chip, echo_amp_q[r]);
            end
          end
          rx_data = word;
          rx_valid = 1'b1;
        end else begin
          rx_data = {next_random(), next_random(), next_random()};
          rx_valid = 1'b0;
        end
      end
    end
  end

  // Case files

  logic [127:0] stim_words [STIM_DEPTH];
  logic [79:0]  cfg_words [CFG_DEPTH];
  logic [63:0]  res_words [RES_DEPTH];
  int           stim_count = 0;
  int           res_count = 0;
  bit           case_active = 0;
  longint       cycle0_edge = 0;

  // Result stream checks

  int          readout_bins = 0;
  int          readout_position = -1;
  int          readout_tx = 0;
  int          readouts_seen [2] = '{0, 0};
  int          readouts_timed = 0;
  longint      readout_end = -10;
  bit          hold_armed = 0;
  logic [43:0] hold_value = '0;
  bit          res_compare_on = 0;
  int          res_seen = 0;
  int          res_mismatches = 0;

  // Readout records for the figures
  int          record_count = 0;
  int          record_tx [READOUT_DEPTH];
  longint      record_cycle [READOUT_DEPTH];
  int          record_results [READOUT_DEPTH];
  bit          record_ok [READOUT_DEPTH];
  int          record_length [READOUT_DEPTH];
  int          frame_count = 0;
  longint      frame_cycles [FRAME_DEPTH];
  int          active_length = 128;

  // Dump time of the last period start of a checked frame at or before cycle n, or -1
  function automatic longint last_dump(input int t, input longint n);
    longint offset;
    longint sample;
    longint period;
    offset = chip_origin + slot_gate[chip_slot] + slot_delay[chip_slot][t];
    period = (2 * n + 1 - offset) / slot_length[chip_slot];
    while (period >= 1) begin
      sample = offset + period * slot_length[chip_slot];
      if ((sample + 1) / 2 <= n) begin
        return (sample + 1) / 2;
      end
      period--;
    end
    return -1;
  endfunction

  // The first result leaves within 8 cycles of its dump, or right after the other readout
  function automatic void check_readout_start(input int t, input longint n);
    longint dump;
    if (!chip_check_on || case_mode || !slot_enable[chip_slot]) begin
      return;
    end
    dump = last_dump(t, n);
    if (dump < 0) begin
      return;
    end
    readouts_timed++;
    if (n - dump > 8 && n != readout_end + 1) begin
      fail($sformatf("readout of transmitter %0d starts %0d cycles after its dump", t, n - dump));
    end
  endfunction

  function automatic void check_result_shape(input longint n);
    int t;
    int r;
    int position;
    t = int'(res_pair[2]);
    r = int'(res_pair[1:0]);
    if (readout_position < 0) begin
      if (r != 0 || res_bin != 3'd0) begin
        fail($sformatf("readout starts with pair %0d bin %0d, expected receiver 0 bin 0", res_pair, res_bin));
      end
      check_readout_start(t, n);
      readout_position = 0;
      readout_tx = t;
      readouts_seen[t]++;
    end
    position = readout_position;
    if (t != readout_tx || r != position / readout_bins || int'(res_bin) != position % readout_bins) begin
      fail($sformatf("result %0d of a readout: pair %0d bin %0d, expected pair %0d bin %0d", position, res_pair,
                     res_bin, readout_tx * 4 + position / readout_bins, position % readout_bins));
    end
    readout_position++;
    if (readout_position == 4 * readout_bins) begin
      readout_position = -1;
      readout_end = n;
    end
  endfunction

  function automatic void compare_case_result(input longint n);
    logic [63:0] expected;
    bit          match;
    if (res_seen >= res_count) begin
      res_mismatches++;
      fail($sformatf("case cycle %0d: extra result pair %0d bin %0d data 0x%010h", n - cycle0_edge, res_pair,
                     res_bin, res_data));
      res_seen++;
      return;
    end
    expected = res_words[res_seen];
    match = (res_data == expected[37:0]) && (res_bin == expected[40:38]) && (res_pair == expected[43:41]);
    if (!match) begin
      res_mismatches++;
      fail($sformatf({"case cycle %0d: result %0d is pair %0d bin %0d I %0d Q %0d, ",
                      "expected pair %0d bin %0d I %0d Q %0d"}, n - cycle0_edge, res_seen, res_pair, res_bin,
                     $signed(res_data[18:0]), $signed(res_data[37:19]), expected[43:41], expected[40:38],
                     $signed(expected[18:0]), $signed(expected[37:19])));
    end

    // Keep a record per readout
    if (res_pair[1:0] == 2'd0 && res_bin == 3'd0 && record_count < READOUT_DEPTH) begin
      record_tx[record_count] = int'(res_pair[2]);
      record_cycle[record_count] = n - cycle0_edge;
      record_results[record_count] = 0;
      record_ok[record_count] = 1;
      record_length[record_count] = active_length;
      record_count++;
    end
    if (record_count > 0) begin
      record_results[record_count - 1]++;
      if (!match) begin
        record_ok[record_count - 1] = 0;
      end
    end
    res_seen++;
  endfunction

  // Check the outputs in mid-cycle
  always @(negedge core_clk) begin
    longint n;
    longint case_cycle;
    logic [127:0] word;
    n = core_edges;

    // Quiet outputs during and after a core reset
    if (quiet_on && n >= quiet_from && (chip_data !== 4'h0 || res_valid !== 1'b0)) begin
      fail($sformatf("chip_data 0x%1h res_valid %b while the core should be quiet", chip_data, res_valid));
    end

    check_chips(n);

    // Chips of a case
    if (case_active) begin
      case_cycle = n - cycle0_edge;
      if (case_cycle >= 0 && case_cycle < stim_count) begin
        word = stim_words[int'(case_cycle)];
        if (word[102] && chip_data !== word[101:98]) begin
          fail($sformatf("case cycle %0d: chip_data 0x%1h, expected 0x%1h", case_cycle, chip_data, word[101:98]));
        end
      end
    end

    // Results
    // The result outputs are not reset, so they must hold across a core reset as well.
    if (core_reset_active) begin
      readout_position = -1;
      if (res_valid === 1'b1) begin
        hold_value = {res_pair, res_bin, res_data};
        hold_armed = 1;
      end else if (hold_armed && {res_pair, res_bin, res_data} !== hold_value) begin
        fail("res_data, res_pair or res_bin changed during a core reset");
        hold_value = {res_pair, res_bin, res_data};
      end
    end else if (res_valid === 1'b1) begin
      if (readout_bins > 0) begin
        check_result_shape(n);
      end
      if (res_compare_on) begin
        compare_case_result(n);
      end
      check_echo_result(n);
      hold_value = {res_pair, res_bin, res_data};
      hold_armed = 1;
    end else begin
      if (readout_position > 0) begin
        fail($sformatf("res_valid low after %0d results of a readout", readout_position));
        readout_position = -1;
      end
      if (hold_armed && {res_pair, res_bin, res_data} !== hold_value) begin
        fail("res_data, res_pair or res_bin changed while res_valid was low");
        hold_value = {res_pair, res_bin, res_data};
      end
    end
  end

  // Case player

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  string path_suffix [3] = '{".stim", ".cfg", ".res"};

  task automatic load_case(input string name, output int cfg_count);
    string path;

    // Clear the tables so that no start state can fake an end marker
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_words[i] = '0;
    end
    for (int i = 0; i < CFG_DEPTH; i++) begin
      cfg_words[i] = '0;
    end
    for (int i = 0; i < RES_DEPTH; i++) begin
      res_words[i] = '0;
    end

    foreach (path_suffix[k]) begin
      path = {case_dir, "/", name, path_suffix[k]};
      if (!file_exists(path)) begin
        fail($sformatf("case file %s is missing", path));
        finish_run();
      end
    end
    $readmemh({case_dir, "/", name, ".stim"}, stim_words);
    $readmemh({case_dir, "/", name, ".cfg"}, cfg_words);
    $readmemh({case_dir, "/", name, ".res"}, res_words);

    // Find the end markers
    stim_count = 0;
    while (stim_count < STIM_DEPTH && !stim_words[stim_count][127]) begin
      stim_count++;
    end
    if (stim_count == STIM_DEPTH) begin
      fail("stimulus file has no end marker");
      finish_run();
    end
    stim_count++;
    cfg_count = 0;
    while (cfg_count < CFG_DEPTH && cfg_words[cfg_count][79:76] != 4'hf) begin
      cfg_count++;
    end
    if (cfg_count == CFG_DEPTH) begin
      fail("configuration file has no end marker");
      finish_run();
    end
    res_count = 0;
    readout_bins = 0;
    while (res_count < RES_DEPTH && !res_words[res_count][63]) begin
      if (int'(res_words[res_count][40:38]) + 1 > readout_bins) begin
        readout_bins = int'(res_words[res_count][40:38]) + 1;
      end
      res_count++;
    end
    if (res_count == RES_DEPTH) begin
      fail("result file has no end marker");
      finish_run();
    end
    note($sformatf("case %s: %0d cycles, %0d accesses, %0d results, %0d bins", name, stim_count, cfg_count,
                   res_count, readout_bins));
  endtask

  task automatic push_case_accesses(input int cfg_count);
    logic [79:0] entry;
    int          kind;
    longint      start;
    for (int i = 0; i < cfg_count; i++) begin
      entry = cfg_words[i];
      kind = int'(entry[79:76]);
      start = cycle0_edge + longint'(entry[75:48]);
      case (kind)
        1, 2: void'(push_transfer(1'b1, entry[39:32], entry[31:0], EXPECT_OKAY, 32'h0, SIZE_WORD, TRANS_NONSEQ,
                                  1'b1, 1'b0, start));
        3: void'(push_transfer(1'b1, entry[39:32], entry[31:0], EXPECT_ERROR, 32'h0, SIZE_WORD, TRANS_NONSEQ,
                               1'b1, 1'b0, start));
        4: void'(push_transfer(1'b0, entry[39:32], entry[31:0], EXPECT_OKAY, 32'hffff_ffff, SIZE_WORD,
                               TRANS_NONSEQ, 1'b1, 1'b0, start));
        default: begin
          fail($sformatf("configuration entry %0d has unknown kind %0d", i, kind));
        end
      endcase
      if (entry[47:40] != 8'h00) begin
        fail($sformatf("configuration entry %0d has address 0x%04h beyond the bus", i, entry[47:32]));
      end
    end
  endtask

  // Measure frame_start at the pin to the first chip, with a seed whose first chip is 1
  task automatic measure_frame_latency();
    longint cycle;
    longint first;
    power_up();
    set_slot(SLOT_A, 1'b1, 128, 0, 16'hb400, 16'h0001, 0, 64'h0, 16'hb400, 16'h8000, 0, 64'h0);
    stage_slot(SLOT_A);
    commit_and_settle(SLOT_A);
    frame_checked(SLOT_A, 1'b1, cycle);
    first = -1;
    for (int i = 0; i < 20 && first < 0; i++) begin
      @(negedge core_clk);
      if (chip_data[0] === 1'b1) begin
        first = core_edges;
      end
      core_drive_point();
    end
    chip_check_on = 0;
    if (first < 0) begin
      fail("no chip reached chip_data within 20 cycles of frame_start");
    end else begin
      $display("FIGURE frame_to_chip_cycles %0d", first - cycle);
      if (first - cycle != 5) begin
        fail($sformatf("frame-start latency %0d cycles, expected 5", first - cycle));
      end
    end
  endtask

  function automatic int valid_cycles(input longint from, input longint to);
    int count;
    count = 0;
    for (longint n = from; n < to; n++) begin
      if (n >= 0 && n < stim_count && stim_words[int'(n)][96]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Throughput over chains of consecutive verified readouts of transmitter 0
  task automatic report_figures();
    real    samples;
    real    cycles;
    real    valid;
    real    total;
    real    results;
    real    periods;
    int     first;
    int     last;
    int     next;
    int     count;
    int     length;
    samples = 0.0;
    cycles = 0.0;
    valid = 0.0;
    total = 0.0;
    results = 0.0;
    periods = 0.0;
    first = 0;
    while (first < record_count) begin
      if (record_tx[first] != 0 || !record_ok[first] || record_results[first] != 4 * readout_bins) begin
        first++;
        continue;
      end

      // Extend the chain while periods follow each other within one frame
      length = record_length[first];
      last = first;
      next = first + 1;
      while (next < record_count) begin
        if (record_tx[next] != 0) begin
          next++;
          continue;
        end
        if (!record_ok[next] || record_results[next] != 4 * readout_bins || record_length[next] != length
            || record_cycle[next] - record_cycle[last] > longint'(length / 2 + 48)) begin
          break;
        end
        begin
          bit frame_between;
          frame_between = 0;
          for (int f = 0; f < frame_count; f++) begin
            if (frame_cycles[f] > record_cycle[last] - longint'(length / 2)
                && frame_cycles[f] < record_cycle[next]) begin
              frame_between = 1;
            end
          end
          if (frame_between) begin
            break;
          end
        end
        last = next;
        next++;
      end

      // Count whole code periods, in pairs when the length is odd
      count = 0;
      for (int i = first; i <= last; i++) begin
        if (record_tx[i] == 0) begin
          count++;
        end
      end
      if (length % 2 == 1 && (count - 1) % 2 == 1) begin
        count--;
        for (int i = last - 1; i >= first; i--) begin
          if (record_tx[i] == 0) begin
            last = i;
            break;
          end
        end
      end
      if (count >= 3) begin
        samples += real'(length) * real'(count - 1);
        cycles += real'(record_cycle[last] - record_cycle[first]);
        valid += real'(valid_cycles(record_cycle[first] - length / 2 - 8, record_cycle[last] - length / 2 - 8));
        total += real'(record_cycle[last] - record_cycle[first]);
        periods += real'(count - 1);
        for (int i = 0; i < record_count; i++) begin
          if (record_ok[i] && record_cycle[i] >= record_cycle[first] && record_cycle[i] < record_cycle[last]) begin
            results += real'(record_results[i]);
          end
        end
      end
      first = last + 1;
    end
    if (cycles <= 0.0 || periods <= 0.0) begin
      fail("the workload has no chain of verified whole code periods to measure");
      return;
    end
    $display("FIGURE samples_per_cycle %0.3f", samples / cycles * (valid / total));
    $display("FIGURE results_per_period %0.3f", results / (8.0 * real'(readout_bins) * periods));
  endtask

  task automatic run_case(input string name);
    int           cfg_count;
    logic [127:0] word;
    bit     workload;
    workload = (name == "workload");
    load_case(name, cfg_count);
    watchdog_limit = core_edges + longint'(stim_count) + 4000;
    if (workload) begin
      measure_frame_latency();
      watchdog_limit = core_edges + longint'(stim_count) + 4000;
    end

    // Reset both domains and find cycle 0
    case_mode = 1;
    rx_valid = 1'b0;
    frame_start = 1'b0;
    power_up();
    quiet_on = 0;
    commit_seen = 0;
    readout_position = -1;
    cycle0_edge = core_edges;
    case_active = 1;
    res_compare_on = 1;
    push_case_accesses(cfg_count);
    note($sformatf("case %s starts", name));

    // Play the stimulus
    for (int n = 0; n < stim_count; n++) begin
      word = stim_words[n];
      rx_data = word[95:0];
      rx_valid = word[96];
      frame_start = word[97];
      if (word[97] && frame_count < FRAME_DEPTH) begin
        frame_cycles[frame_count] = n;
        frame_count++;
        active_length = committed_length;
      end
      if (n % 20000 == 0 && n > 0) begin
        note($sformatf("case cycle %0d, %0d results seen", n, res_seen));
      end
      core_drive_point();
    end
    rx_valid = 1'b0;
    frame_start = 1'b0;
    case_active = 0;
    res_compare_on = 0;

    // Every access and every result must be done
    if (transfer_next != transfer_count) begin
      fail($sformatf("%0d configuration accesses did not start before the end of the case",
                     transfer_count - transfer_next));
    end
    for (int i = 0; i < transfer_count; i++) begin
      if (!transfer_done[i]) begin
        fail($sformatf("%s had not completed at the end of the case", transfer_text(i)));
        break;
      end
    end
    if (res_seen < res_count) begin
      fail($sformatf("%0d of %0d expected results were not seen", res_count - res_seen, res_count));
    end
    note($sformatf("case %s: %0d results seen, %0d mismatched", name, res_seen, res_mismatches));
    if (workload) begin
      report_figures();
    end
  endtask

  // Directed run: bus and registers

  task automatic read_info();
    logic [31:0] value;
    ahb_read_value(ADDR_INFO, value);
    if (value[31:4] != 28'h0 || value[3:0] < 4'd4 || value[3:0] > 4'd8) begin
      fail($sformatf("INFO reads 0x%08h, expected NUM_BINS from 4 to 8", value));
    end
    readout_bins = int'(value[3:0]);
    note($sformatf("INFO gives NUM_BINS %0d", readout_bins));
  endtask

  task automatic check_status(input logic busy, input logic refused, input logic cut, input bit check_cut);
    ahb_read(ADDR_STATUS, {29'h0, cut, refused, busy}, check_cut ? 32'hffff_ffff : 32'hffff_fffb, EXPECT_OKAY);
  endtask

  // Let chips and echo results run for a number of cycles
  task automatic run_traffic(input int cycles);
    core_wait(cycles);
  endtask

  task automatic run_ahb();
    logic [7:0]  addr;
    int          index;
    int          first;
    longint      cycle;
    longint      data_cycle;
    int          checked;
    logic [7:0]  unmapped [14] = '{8'h18, 8'h1c, 8'h2c, 8'h38, 8'h3c, 8'h4c, 8'h58, 8'h5c, 8'h60, 8'h80,
                                   8'ha0, 8'hc0, 8'he0, 8'hfc};
    logic [7:0]  unaligned [6] = '{8'h01, 8'h02, 8'h03, 8'h21, 8'h26, 8'h2b};

    watchdog_limit = 60000;
    power_up();
    note("ahb: reset values");
    read_info();
    check_staged(SLOT_DEFAULT);
    ahb_read(ADDR_COMMIT, 32'h0, 32'hffff_ffff, EXPECT_OKAY);
    check_status(1'b0, 1'b0, 1'b0, 0);

    // Write and read back every staged register
    note("ahb: read-back");
    for (int i = 0; i < 13; i++) begin
      addr = staged_addrs[i];
      void'(push_write(addr, 32'hffff_ffff, EXPECT_OKAY));
      void'(push_read(addr, register_mask(addr), 32'hffff_ffff, EXPECT_OKAY));
      void'(push_write(addr, 32'h5a5a_a5a5 ^ {4{addr}}, EXPECT_OKAY));
      index = push_read(addr, (32'h5a5a_a5a5 ^ {4{addr}}) & register_mask(addr), 32'hffff_ffff, EXPECT_OKAY);
    end
    wait_transfer(index);
    set_slot(SLOT_A, 1'b1, 200, 3, 16'hb400, 16'h1d2c, 4, 64'h0, 16'hd008, 16'h8421, 9, 64'h0);
    stage_slot(SLOT_A);
    check_staged(SLOT_A);

    // Errors change nothing
    note("ahb: unmapped, unaligned and non-word transfers");
    for (int i = 0; i < 14; i++) begin
      void'(push_read(unmapped[i], 32'h0, 32'h0, EXPECT_ERROR));
      void'(push_write(unmapped[i], next_random(), EXPECT_ERROR));
    end
    for (int i = 0; i < 6; i++) begin
      void'(push_sized(1'b1, unaligned[i], SIZE_WORD, EXPECT_ERROR));
      void'(push_sized(1'b0, unaligned[i], SIZE_WORD, EXPECT_ERROR));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      void'(push_sized(1'b1, ADDR_TX0_SEED, 3'(size), EXPECT_ERROR));
      void'(push_sized(1'b0, ADDR_CODE_LENGTH, 3'(size), EXPECT_ERROR));
    end
    void'(push_write(ADDR_STATUS, 32'hffff_ffff, EXPECT_ERROR));
    index = push_write(ADDR_INFO, 32'hffff_ffff, EXPECT_ERROR);
    wait_transfer(index);
    check_staged(SLOT_A);
    ahb_read(ADDR_INFO, 32'(readout_bins), 32'hffff_ffff, EXPECT_OKAY);
    check_status(1'b0, 1'b0, 1'b0, 0);

    // Cycles without a valid transfer, each COMMIT followed by a look at BUSY
    note("ahb: idle, busy, unselected and not-ready cycles");
    void'(push_ignored(ADDR_TX0_SEED, 32'h0000_7777, TRANS_IDLE, 1'b1, 1'b0));
    void'(push_ignored(ADDR_TX0_SEED, 32'h0000_6666, TRANS_BUSY, 1'b1, 1'b0));
    void'(push_ignored(ADDR_TX0_SEED, 32'h0000_5555, TRANS_NONSEQ, 1'b0, 1'b0));
    void'(push_ignored(ADDR_TX0_SEED, 32'h0000_4444, TRANS_NONSEQ, 1'b1, 1'b1));
    void'(push_ignored(ADDR_COMMIT, 32'h0, TRANS_IDLE, 1'b1, 1'b0));
    void'(push_read(ADDR_STATUS, 32'h0, 32'h1, EXPECT_OKAY));
    void'(push_ignored(ADDR_COMMIT, 32'h0, TRANS_BUSY, 1'b1, 1'b0));
    void'(push_read(ADDR_STATUS, 32'h0, 32'h1, EXPECT_OKAY));
    void'(push_ignored(ADDR_COMMIT, 32'h0, TRANS_NONSEQ, 1'b0, 1'b0));
    void'(push_read(ADDR_STATUS, 32'h0, 32'h1, EXPECT_OKAY));
    void'(push_ignored(ADDR_COMMIT, 32'h0, TRANS_NONSEQ, 1'b1, 1'b1));
    index = push_read(ADDR_STATUS, 32'h0, 32'h1, EXPECT_OKAY);
    wait_transfer(index);
    check_staged(SLOT_A);
    check_status(1'b0, 1'b0, 1'b0, 0);

    // REFUSED belongs to COMMIT alone, so it is not judged after this one
    ahb_write(8'h0d, next_random(), EXPECT_ERROR);
    check_staged(SLOT_A);
    ahb_read(ADDR_STATUS, 32'h0, 32'h1, EXPECT_OKAY);

    // Illegal sets are refused
    note("ahb: illegal commits");
    begin
      int lengths [5] = '{127, 4097, 0, 8191, 100};
      for (int i = 0; i < 5; i++) begin
        ahb_write(ADDR_CODE_LENGTH, 32'(lengths[i]), EXPECT_OKAY);
        ahb_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
        check_status(1'b0, 1'b1, 1'b0, 0);
      end
    end
    ahb_write(ADDR_CODE_LENGTH, 32'd128, EXPECT_OKAY);
    ahb_write(ADDR_TX0_DELAY, 32'd63, EXPECT_OKAY);
    ahb_write(ADDR_RANGE_GATE, 32'd1, EXPECT_OKAY);
    ahb_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
    ahb_write(ADDR_TX0_DELAY, 32'd0, EXPECT_OKAY);
    ahb_write(ADDR_TX1_DELAY, 32'd1, EXPECT_OKAY);
    ahb_write(ADDR_RANGE_GATE, 32'd63, EXPECT_OKAY);
    ahb_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
    check_status(1'b0, 1'b1, 1'b0, 0);

    // Legal limits are accepted
    note("ahb: legal limits");
    ahb_write(ADDR_TX1_DELAY, 32'd0, EXPECT_OKAY);
    ahb_write(ADDR_CODE_LENGTH, 32'd4096, EXPECT_OKAY);
    commit_and_settle(SLOT_OFF);
    check_status(1'b0, 1'b0, 1'b0, 1);
    ahb_write(ADDR_CODE_LENGTH, 32'd128, EXPECT_OKAY);
    ahb_write(ADDR_RANGE_GATE, 32'd0, EXPECT_OKAY);
    ahb_write(ADDR_TX0_DELAY, 32'd63, EXPECT_OKAY);
    ahb_write(ADDR_TX1_DELAY, 32'd63, EXPECT_OKAY);
    commit_and_settle(SLOT_OFF);
    ahb_write(ADDR_TX0_DELAY, 32'd31, EXPECT_OKAY);
    ahb_write(ADDR_TX1_DELAY, 32'd0, EXPECT_OKAY);
    ahb_write(ADDR_RANGE_GATE, 32'd32, EXPECT_OKAY);
    commit_and_settle(SLOT_OFF);
    check_status(1'b0, 1'b0, 1'b0, 1);

    // A committed set drives the chips and the echo results
    note("ahb: commit, frame and INFO against the readout length");
    stage_slot(SLOT_A);
    commit_and_settle(SLOT_A);
    echo_on = 1;
    echo_check_on = 1;
    frame_checked(SLOT_A, 1'b1, cycle);
    echo_check_from = cycle;
    run_traffic(3 * slot_length[SLOT_A] / 2 + 120);
    if (readouts_seen[0] < 2 || readouts_seen[1] < 2) begin
      fail($sformatf("only %0d and %0d readouts seen", readouts_seen[0], readouts_seen[1]));
    end

    // Every bit of both outer codes, at both values
    note("ahb: outer codes over 64 periods");
    set_slot(SLOT_D, 1'b1, 128, 0, 16'hb400, 16'h0001, 0, 64'h9d2c_5680_f00f_36a5, 16'hd008, 16'h8000, 5,
             ~64'h9d2c_5680_f00f_36a5);
    stage_slot(SLOT_D);
    commit_and_settle(SLOT_D);
    frame_checked(SLOT_D, 1'b0, cycle);
    run_traffic(64 * 64 + 40);
    set_slot(SLOT_E, 1'b1, 128, 0, 16'hb400, 16'h0001, 0, ~64'h9d2c_5680_f00f_36a5, 16'hd008, 16'h8000, 5,
             64'h9d2c_5680_f00f_36a5);
    stage_slot(SLOT_E);
    commit_and_settle(SLOT_E);
    frame_checked(SLOT_E, 1'b0, cycle);
    run_traffic(64 * 64 + 40);

    // A refused commit copies nothing
    note("ahb: a refused commit changes nothing");
    set_slot(SLOT_B, 1'b1, 128, 0, 16'hb400, 16'h0001, 0, 64'h0, 16'hb400, 16'h8000, 0, 64'h0);
    stage_slot(SLOT_B);
    commit_and_settle(SLOT_B);
    ahb_write(ADDR_TX0_SEED, 32'h0000_3c5a, EXPECT_OKAY);
    ahb_write(ADDR_CODE_LENGTH, 32'd127, EXPECT_OKAY);
    ahb_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
    frame_checked(SLOT_B, 1'b0, cycle);
    run_traffic(180);

    // COMMIT while BUSY, and BUSY timing
    note("ahb: COMMIT while BUSY");
    set_slot(SLOT_C, 1'b1, 131, 2, 16'hd008, 16'h00f1, 3, 64'h0, 16'hb400, 16'h7001, 0, 64'h0);
    stage_slot(SLOT_C);
    first = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
    void'(push_read(ADDR_STATUS, 32'h1, 32'h3, EXPECT_OKAY));
    void'(push_write(ADDR_TX0_SEED, 32'h0000_0bad, EXPECT_OKAY));
    void'(push_write(ADDR_COMMIT, next_random(), EXPECT_ERROR));
    for (int i = 0; i < 12; i++) begin
      index = push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_OKAY);
    end
    wait_transfer(index);
    data_cycle = transfer_cycle[first] + 1;
    begin
      longint cleared;
      cleared = -1;
      for (int i = first + 1; i <= index; i++) begin
        if (!transfer_write[i] && transfer_addr[i] == ADDR_STATUS) begin
          if (transfer_cycle[i] + 1 == data_cycle + 1 && !transfer_rdata[i][0]) begin
            fail("STATUS.BUSY clear in the cycle after an accepted COMMIT");
          end
          if (cleared < 0 && !transfer_rdata[i][0]) begin
            cleared = transfer_cycle[i] + 1;
          end
          if (cleared >= 0 && transfer_rdata[i][0]) begin
            fail("STATUS.BUSY set again after it had cleared");
          end
        end
      end
      if (cleared < 0 || cleared - data_cycle > 8) begin
        fail($sformatf("STATUS.BUSY cleared %0d hclk cycles after the data phase of COMMIT, expected at most 8",
                       cleared - data_cycle));
      end else begin
        note($sformatf("BUSY cleared %0d hclk cycles after the data phase of COMMIT", cleared - data_cycle));
      end
    end
    check_status(1'b0, 1'b1, 1'b0, 1);
    pending_slot = SLOT_C;
    frame_checked(SLOT_C, 1'b0, cycle);
    run_traffic(3 * slot_length[SLOT_C] / 2 + 120);

    // The pending set is written within four hclk cycles
    note("ahb: frame start four hclk cycles after COMMIT");
    set_slot(SLOT_D, 1'b1, 129, 0, 16'hb400, 16'h5aa5, 0, 64'h0, 16'hd008, 16'h0102, 2, 64'h0);
    stage_slot(SLOT_D);
    index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
    while (transfer_cycle[index] < 0) begin
      @(posedge hclk);
    end
    data_cycle = transfer_cycle[index] + 1;
    while (hclk_edges < data_cycle + 5) begin
      fabric_drive_point();
    end
    pending_slot = SLOT_D;
    frame_checked(SLOT_D, 1'b0, cycle);
    check_status(1'b0, 1'b0, 1'b0, 1);
    run_traffic(3 * slot_length[SLOT_D] / 2 + 120);

    // A staged write followed at once by COMMIT
    note("ahb: staged write followed at once by COMMIT");
    set_slot(SLOT_E, 1'b1, 129, 0, 16'hb400, 16'h5aa5, 0, 64'h0, 16'hd008, 16'h0102, 2, 64'h0);
    stage_slot(SLOT_E);
    set_slot(SLOT_E, 1'b1, 129, 0, 16'hb400, 16'he00f, 0, 64'h0, 16'hd008, 16'h0102, 2, 64'h0);
    void'(push_write(ADDR_TX0_SEED, 32'h0000_e00f, EXPECT_OKAY));
    index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
    wait_transfer(index);
    check_back_to_back(index);
    wait_not_busy(40);
    pending_slot = SLOT_E;
    frame_checked(SLOT_E, 1'b0, cycle);
    run_traffic(120);
    void'(push_write(ADDR_CODE_LENGTH, 32'd100, EXPECT_OKAY));
    index = push_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
    wait_transfer(index);
    check_back_to_back(index);
    check_status(1'b0, 1'b1, 1'b0, 1);
    void'(push_write(ADDR_CODE_LENGTH, 32'd5000, EXPECT_OKAY));
    index = push_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
    wait_transfer(index);
    check_back_to_back(index);
    set_slot(SLOT_F, 1'b1, 200, 0, 16'hb400, 16'he00f, 0, 64'h0, 16'hd008, 16'h0102, 2, 64'h0);
    void'(push_write(ADDR_CODE_LENGTH, 32'd200, EXPECT_OKAY));
    index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
    wait_transfer(index);
    check_back_to_back(index);
    wait_not_busy(40);
    pending_slot = SLOT_F;
    check_status(1'b0, 1'b0, 1'b0, 1);
    frame_checked(SLOT_F, 1'b0, cycle);
    run_traffic(3 * slot_length[SLOT_F] / 2 + 120);
    ahb_write(ADDR_TX1_DELAY, 32'd60, EXPECT_OKAY);
    void'(push_write(ADDR_RANGE_GATE, 32'd4, EXPECT_OKAY));
    index = push_write(ADDR_COMMIT, next_random(), EXPECT_ERROR);
    wait_transfer(index);
    check_back_to_back(index);
    check_status(1'b0, 1'b1, 1'b0, 1);

    // The fabric reset cuts an ERROR response short, clears REFUSED and serves the first transfer after it
    note("ahb: fabric reset during an ERROR response, then a write and a read in its first cycle");
    @(posedge hclk);
    #(hclk_period_ns * 0.05);
    index = push_read(8'h18, 32'h0, 32'h0, EXPECT_ANY);
    #(hclk_period_ns * 0.05);
    fork
      begin
        fabric_drive_point();
        fabric_reset_now(4);
      end
      begin
        fabric_drive_point();
        void'(push_write(ADDR_TX1_SEED, 32'h0000_4321, EXPECT_OKAY));
        index = push_read(ADDR_TX1_SEED, 32'h0000_4321, 32'hffff_ffff, EXPECT_OKAY);
      end
    join
    wait_transfer(index);
    check_first_after_reset(index - 1);
    check_back_to_back(index);
    check_status(1'b0, 1'b0, 1'b0, 1);
    ahb_read(ADDR_CODE_LENGTH, 32'd128, 32'hffff_ffff, EXPECT_OKAY);
    ahb_read(ADDR_CTRL, 32'd0, 32'hffff_ffff, EXPECT_OKAY);
    ahb_read(ADDR_RANGE_GATE, 32'd0, 32'hffff_ffff, EXPECT_OKAY);
    checked = echo_checked;
    note($sformatf("ahb: %0d echo results checked, %0d readouts timed", checked, readouts_timed));
    if (checked < 8) begin
      fail("too few echo results were checked");
    end
  endtask

  // Directed run: resets

  task automatic wait_mid_readout();
    int guard;
    guard = 0;
    while (res_valid !== 1'b1) begin
      core_drive_point();
      guard++;
      if (guard > 5000) begin
        fail("no result appeared");
        return;
      end
    end
    core_wait(3);
  endtask

  task automatic run_resets();
    longint cycle;
    int     index;
    int     seen;

    watchdog_limit = 60000;
    power_up();
    read_info();
    set_slot(SLOT_A, 1'b1, 150, 2, 16'hb400, 16'h0001, 3, 64'h0, 16'hd008, 16'h8000, 0, 64'h0);
    set_slot(SLOT_B, 1'b1, 131, 2, 16'hd008, 16'h2468, 3, 64'h0, 16'hb400, 16'h1357, 0, 64'h0);
    set_slot(SLOT_C, 1'b1, 128, 5, 16'hb400, 16'h0ace, 0, 64'h0, 16'hd008, 16'h0bdf, 7, 64'h0);

    // Traffic on the first set
    note("resets: traffic");
    stage_slot(SLOT_A);
    commit_and_settle(SLOT_A);
    echo_on = 1;
    echo_check_on = 1;
    quiet_on = 0;
    frame_checked(SLOT_A, 1'b1, cycle);
    echo_check_from = cycle;
    run_traffic(2 * slot_length[SLOT_A] + 60);

    // Core reset alone, in the middle of a readout
    note("resets: core reset alone in mid-traffic");
    wait_mid_readout();
    fork
      begin
        core_reset(8);

        // A frame start in the first cycle after the reset finds the set cleared
        frame_now(cycle);
      end
      begin
        ahb_read(ADDR_CODE_LENGTH, 32'd150, 32'hffff_ffff, EXPECT_OKAY);
        ahb_write(ADDR_RANGE_GATE, 32'd2, EXPECT_OKAY);
        ahb_read(ADDR_TX1_DELAY, 32'd0, 32'hffff_ffff, EXPECT_OKAY);
      end
    join
    run_traffic(slot_length[SLOT_A] + 100);
    check_staged(SLOT_A);
    check_status(1'b0, 1'b0, 1'b0, 1);

    // Fresh commit
    note("resets: fresh commit after the core reset");
    commit_and_settle(SLOT_A);
    quiet_on = 0;
    frame_checked(SLOT_A, 1'b1, cycle);
    run_traffic(2 * slot_length[SLOT_A] + 60);

    // Fabric reset alone, with a set pending and the core busy
    note("resets: fabric reset alone in mid-traffic");
    stage_slot(SLOT_B);
    commit_and_settle(SLOT_B);
    wait_mid_readout();
    seen = echo_checked;
    fork
      fabric_reset(4);
      begin
        fabric_drive_point();
        void'(push_write(ADDR_TX0_SEED, 32'h0000_00aa, EXPECT_OKAY));
        index = push_read(ADDR_TX0_SEED, 32'h0000_00aa, 32'hffff_ffff, EXPECT_OKAY);
      end
    join
    wait_transfer(index);
    check_first_after_reset(index - 1);
    check_back_to_back(index);
    set_slot(SLOT_D, 1'b0, 128, 0, 16'hb400, 16'h00aa, 0, 64'h0, 16'hb400, 16'h8000, 0, 64'h0);
    check_staged(SLOT_D);
    check_status(1'b0, 1'b0, 1'b0, 1);
    run_traffic(slot_length[SLOT_A] + 40);
    if (echo_checked == seen) begin
      fail("no echo result was checked across the fabric reset");
    end

    // The pending set survived the fabric reset
    note("resets: the pending set takes effect after the fabric reset");
    frame_checked(SLOT_B, 1'b0, cycle);
    run_traffic(2 * slot_length[SLOT_B] + 60);

    // Both resets at their minimum length together
    note("resets: both resets together");
    wait_mid_readout();
    fork
      begin
        core_reset(8);
        frame_now(cycle);
      end
      fabric_reset(4);
      begin
        fabric_drive_point();
        void'(push_write(ADDR_RANGE_GATE, 32'd5, EXPECT_OKAY));
        index = push_read(ADDR_RANGE_GATE, 32'd5, 32'hffff_ffff, EXPECT_OKAY);
      end
    join
    wait_transfer(index);
    check_first_after_reset(index - 1);
    check_back_to_back(index);
    run_traffic(slot_length[SLOT_B] + 100);
    set_slot(SLOT_D, 1'b0, 128, 5, 16'hb400, 16'h0001, 0, 64'h0, 16'hb400, 16'h8000, 0, 64'h0);
    check_staged(SLOT_D);

    // Fresh commit and frame
    note("resets: fresh commit after both resets");
    stage_slot(SLOT_C);
    commit_and_settle(SLOT_C);
    quiet_on = 0;
    frame_checked(SLOT_C, 1'b1, cycle);
    run_traffic(2 * slot_length[SLOT_C] + 60);

    // The core reset alone at its minimum length from an idle core
    note("resets: core reset alone while idle");
    core_reset(8);
    frame_now(cycle);
    run_traffic(80);
    commit_and_settle(SLOT_C);
    quiet_on = 0;
    frame_checked(SLOT_C, 1'b1, cycle);
    run_traffic(2 * slot_length[SLOT_C] + 60);
    note($sformatf("resets: %0d echo results checked, %0d readouts timed", echo_checked, readouts_timed));
    if (echo_checked < 40) begin
      fail("too few echo results were checked");
    end
  endtask

  // Directed run: resets during a commit

  task automatic run_commit_reset();
    longint cycle;
    int     commit_index;
    logic   busy_found;
    logic   busy_seen;
    logic   completed;
    logic   cut;
    int     outcome;
    string  outcome_text;
    logic [31:0] value;

    watchdog_limit = 80000;
    power_up();
    read_info();
    set_slot(SLOT_A, 1'b1, 128, 0, 16'hb400, 16'h0001, 0, 64'h0, 16'hb400, 16'h8000, 0, 64'h0);
    set_slot(SLOT_B, 1'b1, 131, 3, 16'hd008, 16'h1234, 5, 64'hf0f0_1234_a5a5_0f0f, 16'hb400, 16'h0f0f, 9,
             64'h0123_4567_89ab_cdef);

    // Fabric reset in each cycle of a commit
    for (int k = 0; k < 11; k++) begin
      stage_slot(SLOT_A);
      commit_and_settle(SLOT_A);
      frame_checked(SLOT_A, 1'b0, cycle);
      stage_slot(SLOT_B);

      // COMMIT, then STATUS in every cycle until the reset
      @(posedge hclk);
      #(hclk_period_ns * 0.05);
      commit_index = push_write(ADDR_COMMIT, next_random(), EXPECT_ANY);
      for (int i = 0; i < k; i++) begin
        void'(push_read(ADDR_STATUS, 32'h0, 32'h0, EXPECT_ANY));
      end
      #(hclk_period_ns * 0.05);
      repeat (k + 1) fabric_drive_point();
      fabric_reset_now(4);

      // Work out what the reset found
      busy_seen = 0;
      completed = 0;
      busy_found = 0;
      for (int i = 0; i < k; i++) begin
        value = transfer_rdata[commit_index + 1 + i];
        if (value[0]) begin
          busy_seen = 1;
        end else if (busy_seen) begin
          completed = 1;
        end
        if (i == k - 1) begin
          busy_found = value[0];
        end
      end
      if (transfer_cycle[commit_index] < 0) begin
        fail("COMMIT was not issued before the fabric reset");
      end
      wait_not_busy(40);
      ahb_read_value(ADDR_STATUS, value);
      cut = value[2];
      if (value[1]) begin
        fail("STATUS.REFUSED set after a fabric reset");
      end
      if (busy_found && !cut) begin
        fail($sformatf("trial %0d: the reset found BUSY set, but STATUS.CUT is clear", k));
      end
      if (completed && cut) begin
        fail($sformatf("trial %0d: the commit had completed before the reset, but STATUS.CUT is set", k));
      end

      // The next frame takes the old set or the new one, whole
      frame_classified(SLOT_A, SLOT_B, 1'b0, cycle);
      run_traffic(slot_length[SLOT_B] + 30);
      chip_classify_on = 0;
      outcome = (classify_miss[0] == 0) ? 0 : (classify_miss[1] == 0) ? 1 : -1;
      outcome_text = (outcome == 0) ? "old set" : (outcome == 1) ? "new set" : "torn set";
      note($sformatf("commit_reset: fabric reset %0d cycles after the data phase: BUSY found %b, CUT %b, %s", k,
                     busy_found, cut, outcome_text));
      if (outcome < 0) begin
        fail($sformatf("trial %0d: chips match neither set (%0d and %0d of %0d chips differ)", k, classify_miss[0],
                       classify_miss[1], classify_count));
      end
      if (completed && outcome != 1) begin
        fail($sformatf("trial %0d: the commit had completed before the reset but the old set is active", k));
      end
      if (classify_count < 100) begin
        fail("too few chips compared");
      end
    end

    // Core reset in each cycle of a commit
    for (int k = 0; k < 11; k++) begin
      stage_slot(SLOT_A);
      commit_and_settle(SLOT_A);
      frame_checked(SLOT_A, 1'b0, cycle);
      stage_slot(SLOT_B);
      @(posedge hclk);
      #(hclk_period_ns * 0.05);
      commit_index = push_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
      #(hclk_period_ns * 0.05);
      repeat (k + 1) fabric_drive_point();
      core_reset(8);

      // The handshake must finish and the set may or may not have arrived
      wait_not_busy(40);
      ahb_read_value(ADDR_STATUS, value);
      if (value[1] || value[2]) begin
        fail($sformatf("trial %0d: STATUS 0x%08h after a core reset", k, value));
      end
      frame_classified(SLOT_OFF, SLOT_B, 1'b1, cycle);
      quiet_on = 0;
      run_traffic(slot_length[SLOT_B] + 30);
      chip_classify_on = 0;
      outcome = (classify_miss[0] == 0) ? 0 : (classify_miss[1] == 0) ? 1 : -1;
      outcome_text = (outcome == 0) ? "cleared set" : (outcome == 1) ? "new set" : "torn set";
      note($sformatf("commit_reset: core reset %0d hclk cycles after the data phase: %s", k, outcome_text));
      if (outcome < 0) begin
        fail($sformatf("trial %0d: chips match neither set (%0d and %0d of %0d chips differ)", k, classify_miss[0],
                       classify_miss[1], classify_count));
      end

      // Commit again, as software must after a core reset
      commit_and_settle(SLOT_B);
      frame_checked(SLOT_B, 1'b0, cycle);
      run_traffic(slot_length[SLOT_B] / 2 + 20);
    end

    // Fabric reset while the core copies a commit that waited through a core reset
    // The staged length is made illegal after the commit, so a snapshot reloaded by the reset would show.
    // The core reset grows by one core cycle per trial, so its release and the copy walk across a fixed fabric reset.
    for (int k = 0; k < 12; k++) begin
      longint start_edge;
      stage_slot(SLOT_B);
      start_edge = core_edges;
      fork
        core_reset(34 + k);
        begin
          fabric_drive_point();
          ahb_write(ADDR_COMMIT, next_random(), EXPECT_OKAY);
          ahb_write(ADDR_CODE_LENGTH, 32'd5, EXPECT_OKAY);
          while (core_edges < start_edge + 40) begin
            core_drive_point();
          end
          fabric_reset(4);
        end
      join
      wait_not_busy(40);
      frame_classified(SLOT_OFF, SLOT_B, 1'b1, cycle);
      quiet_on = 0;
      run_traffic(slot_length[SLOT_B] + 30);
      chip_classify_on = 0;
      outcome = (classify_miss[0] == 0) ? 0 : (classify_miss[1] == 0) ? 1 : -1;
      outcome_text = (outcome == 0) ? "cleared set" : (outcome == 1) ? "new set" : "torn set";
      note($sformatf("commit_reset: core reset of %0d cycles with a commit waiting, then a fabric reset: %s", 34 + k,
                     outcome_text));
      if (outcome < 0) begin
        fail($sformatf("trial %0d: chips match neither set (%0d and %0d of %0d chips differ)", k, classify_miss[0],
                       classify_miss[1], classify_count));
      end
    end
  endtask

  // Run selection

  initial begin : main
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase_ns)) begin
      hclk_phase_ns = hclk_period_ns * 0.5 + core_period_ns * 0.3713;
    end
    $display("run %s: core_clk %0.3f ns, hclk %0.3f ns", test_name, core_period_ns, hclk_period_ns);
    set_slot(SLOT_DEFAULT, 1'b0, 128, 0, 16'hb400, 16'h0001, 0, 64'h0, 16'hb400, 16'h8000, 0, 64'h0);
    set_slot(SLOT_OFF, 1'b0, 128, 0, 16'hb400, 16'h0001, 0, 64'h0, 16'hb400, 16'h8000, 0, 64'h0);

    // Start both clocks, hclk at an unrelated phase
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_phase_ns - hclk_period_ns / 2.0);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
    join_none

    case (test_name)
      "ahb": run_ahb();
      "resets": run_resets();
      "commit_reset": run_commit_reset();
      default: run_case(test_name);
    endcase
    core_wait(4);
    finish_run();
  end

endmodule
