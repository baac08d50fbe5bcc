// Four-state reset check of a bsu netlist from an all-unknown start
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHECK_CYCLES = 400;
  localparam int READY_BOUND = 80;
  localparam real CORE_PERIOD = 0.909;
  localparam real CFG_PERIOD = 5.0;

  // The record of one sequence (literal length 0, match length 4, offset 1)
  // alone in a Zstandard stream, from the reference model
  localparam logic [79:0] ONE_SEQUENCE_RECORD = 80'h7102_0000_0004_0008_0000;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;

  logic        mf_valid = 1'b0;
  logic        mf_ready;
  logic        mf_seq_valid = 1'bx;
  logic [57:0] mf_seq = 'x;
  logic [3:0]  mf_lit_valid = 'x;
  logic [31:0] mf_lit_data = 'x;
  logic        mf_last = 1'bx;

  logic        ec_valid;
  logic        ec_ready = 1'b1;
  logic [79:0] ec_data;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'bx;
  logic [5:0]  cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  bsu dut (.*);

  // Clocks
  // clk_core is 909 ps, split 455 low and 454 high at the 1 ps step. clk_cfg
  // runs while cfg_clock_run is high, and rises at once when it is set.
  always begin
    #0.455 clk_core = 1'b1;
    #0.454 clk_core = 1'b0;
  end

  bit cfg_clock_run = 1'b0;

  initial begin
    forever begin
      wait (cfg_clock_run);
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // Resets
  // Both pins fall together, between clock edges, and each rises after exactly
  // four periods of its own clock, or rst_core_n a little after rst_cfg_n.
  // The first clk_cfg edge comes phase ns after the fall, so the clock must be
  // stopped before.
  task automatic reset_both(real phase, bit cfg_first);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      #(phase) cfg_clock_run = 1'b1;
      #(4 * CFG_PERIOD) rst_cfg_n = 1'b1;
      #(cfg_first ? 4 * CFG_PERIOD + 2 * CORE_PERIOD : 4 * CORE_PERIOD) rst_core_n = 1'b1;
    join
  endtask

  initial begin
    #10;
    reset_both(4.8, 1'b0);
  end

  // Checks
  int core_cycle = -1;
  int ready_cycle = -1;
  int errors = 0;
  int messages = 0;
  bit cfg_released = 1'b0;
  bit idle_checks = 1'b1;
  event idle_done;

  localparam int MF_READY = 0;
  localparam int EC_VALID = 1;
  localparam int CFG_ACK = 2;
  localparam int SCAN_OUT = 3;

  string output_name [4] = '{"mf_ready", "ec_valid", "cfg_ack", "scan_out"};
  int unknown_cycles [4] = '{0, 0, 0, 0};
  int first_unknown [4];

  task automatic unknown_output(input int index);
    if (unknown_cycles[index] == 0) begin
      first_unknown[index] = core_cycle;
    end
    unknown_cycles[index]++;
    errors++;
  endtask

  task automatic wrong_value(input string what);
    errors++;
    messages++;
    if (messages <= 20) begin
      $display("xcheck: core cycle %0d: %s", core_cycle, what);
    end
  endtask

  // Uninitialised flops must show as unknown before the resets, or the
  // simulator has given them a value and the check proves nothing.
  initial begin
    #9;
    $display("xcheck: before reset mf_ready %b, ec_valid %b, cfg_ack %b", mf_ready, ec_valid, cfg_ack);
    if (!$isunknown({mf_ready, ec_valid, cfg_ack})) begin
      wrong_value("control outputs known before reset, so the start was not unknown");
    end
  end

  always @(posedge rst_core_n) begin
    if (core_cycle < 0) begin
      core_cycle = 0;
    end
  end

  always @(posedge rst_cfg_n) begin
    cfg_released = 1'b1;
  end

  // Sampled at the falling edge of clk_core, away from every core edge
  always @(negedge clk_core) begin
    if (core_cycle >= 0) begin
      core_cycle++;

      if ($isunknown(mf_ready)) begin
        unknown_output(MF_READY);
      end else if (idle_checks && ready_cycle < 0 && mf_ready) begin
        ready_cycle = core_cycle;
      end else if (idle_checks && ready_cycle >= 0 && !mf_ready) begin
        wrong_value("mf_ready fell while idle");
      end

      if ($isunknown(ec_valid)) begin
        unknown_output(EC_VALID);
      end else if (idle_checks && ec_valid) begin
        wrong_value("ec_valid high with no traffic");
      end

      if ($isunknown(scan_out)) begin
        unknown_output(SCAN_OUT);
      end

      if (cfg_released && $isunknown(cfg_ack)) begin
        unknown_output(CFG_ACK);
      end else if (idle_checks && cfg_released && cfg_ack) begin
        wrong_value("cfg_ack high with no request");
      end

      if (ready_cycle < 0 && core_cycle > READY_BOUND) begin
        wrong_value($sformatf("mf_ready still low %0d cycles after reset", READY_BOUND));
        finish();
      end

      if (idle_checks && ready_cycle >= 0 && core_cycle >= ready_cycle + CHECK_CYCLES) begin
        idle_checks = 1'b0;
        -> idle_done;
      end
    end
  end

  // Configuration host, four-phase on clk_cfg
  task automatic cfg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited = 0;
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    do begin
      @(posedge clk_cfg);
      if (++waited > 100) begin
        wrong_value($sformatf("no cfg_ack for the access to %h", address));
        finish();
      end
    end while (cfg_ack !== 1'b1);
    value = cfg_rdata;
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(posedge clk_cfg);
      if (++waited > 100) begin
        wrong_value("cfg_ack stays high after cfg_req fell");
        finish();
      end
    end
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'd0, value);
    if (value !== want) begin
      wrong_value($sformatf("%s: register %h reads %h, want %h", what, address, value, want));
    end
  endtask

  // Control, margin and counters at their reset values, no inject armed
  task automatic check_registers(input string what);
    expect_register(6'h01, 32'd0, what);
    expect_register(6'h02, 32'd0, what);
    expect_register(6'h03, 32'd1, what);
    for (int address = 4; address <= 13; address++) begin
      expect_register(6'(address), 32'd0, what);
    end
  endtask

  // One sequence in a stream of its own, and its record
  task automatic check_stream(input string what);
    int waited = 0;
    @(negedge clk_core);
    mf_valid = 1'b1;
    mf_seq_valid = 1'b1;
    mf_seq = {2'd0, 22'd1, 17'd4, 17'd0};
    mf_lit_valid = 4'd0;
    mf_lit_data = 32'd0;
    mf_last = 1'b1;
    do begin
      @(posedge clk_core);
    end while (mf_ready !== 1'b1);
    @(negedge clk_core);
    mf_valid = 1'b0;
    mf_seq_valid = 1'bx;
    mf_seq = 'x;
    mf_lit_valid = 'x;
    mf_lit_data = 'x;
    mf_last = 1'bx;
    do begin
      @(posedge clk_core);
      if (++waited > 2000) begin
        wrong_value($sformatf("%s: no record 2000 cycles after the stream", what));
        return;
      end
    end while (ec_valid !== 1'b1);
    if (ec_data !== ONE_SEQUENCE_RECORD) begin
      wrong_value($sformatf("%s: record %h, want %h (bit 79 %b)", what, ec_data, ONE_SEQUENCE_RECORD, ec_data[79]));
    end
  endtask

  // Start state of the crossing flops, as power-up can leave them
  // Each flop's output is forced from the fall of the pins to the first edge
  // of its clock, which then loads the flop from it. Released just after that
  // edge, the flop keeps what it loaded. run.sh writes start_state.svh from the
  // netlist, with a write of 5 to CONTROL waiting in the core's synchronizer.
  `include "start_state.svh"

  task automatic reset_from_start_state(real phase, bit cfg_first);
    force_start_state();
    fork
      reset_both(phase, cfg_first);
      begin
        @(posedge clk_cfg);
        #0.02;
        release_cfg_start_state();
      end
      begin
        @(posedge clk_core);
        #0.02;
        release_core_start_state();
      end
    join
  endtask

  task automatic wait_ready();
    int waited = 0;
    do begin
      @(posedge clk_core);
      if (++waited > READY_BOUND + 10) begin
        wrong_value($sformatf("mf_ready still low %0d cycles after reset", waited));
        finish();
      end
    end while (mf_ready !== 1'b1);
  endtask

  real phases [4] = '{0.1, 2.5, 4.8, 4.9};

  initial begin
    string what;
    logic [31:0] value;
    real phase;
    bit cfg_first;
    @(idle_done);
    check_registers("after both resets from an unknown start");
    check_stream("after both resets from an unknown start");
    for (int round = 0; round < 8; round++) begin
      phase = phases[round / 2];
      cfg_first = 1'(round % 2);
      what = $sformatf("start state with CONTROL = 5 waiting, first clk_cfg edge %0.1f ns after the fall, %s first",
                       phase, cfg_first ? "rst_cfg_n" : "rst_core_n");
      cfg_access(1'b1, 6'h02, 32'h0000_1234, value);
      cfg_access(1'b1, 6'h01, 32'h0000_0001, value);
      cfg_clock_run = 1'b0;
      #(2 * CFG_PERIOD);
      @(posedge clk_core);
      #(0.3 * CORE_PERIOD);
      reset_from_start_state(phase, cfg_first);
      wait_ready();
      check_registers(what);
      check_stream(what);
    end
    finish();
  end

  task automatic finish();
    for (int index = 0; index < 4; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("xcheck: %s unknown in %0d cycles, first in core cycle %0d",
                 output_name[index], unknown_cycles[index], first_unknown[index]);
      end
    end
    $display("xcheck: mf_ready rose in core cycle %0d after rst_core_n, %0d cycles checked in all",
             ready_cycle, core_cycle);
    if (errors == 0 && ready_cycle >= 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #200000;
    $display("XCHECK FAIL: watchdog at 200 us");
    $finish;
  end

endmodule
