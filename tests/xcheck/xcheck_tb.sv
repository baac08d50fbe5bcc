// Four-state reset check of a bsu netlist from an all-unknown start
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHECK_CYCLES = 400;
  localparam int READY_BOUND = 80;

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
  // clk_core is 909 ps, split 455 low and 454 high at the 1 ps step
  always begin
    #0.455 clk_core = 1'b1;
    #0.454 clk_core = 1'b0;
  end

  always #2.5 clk_cfg = ~clk_cfg;

  // Resets
  // Both pins fall together at 10 ns, between clock edges, and each rises
  // after exactly four periods of its own clock.
  initial begin
    #10;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      #(4 * 0.909) rst_core_n = 1'b1;
      #(4 * 5.0) rst_cfg_n = 1'b1;
    join
  end

  // Checks
  int core_cycle = -1;
  int ready_cycle = -1;
  int errors = 0;
  bit cfg_released = 1'b0;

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
    if (errors <= 10) begin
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
    core_cycle = 0;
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
      end else if (ready_cycle < 0 && mf_ready) begin
        ready_cycle = core_cycle;
      end else if (ready_cycle >= 0 && !mf_ready) begin
        wrong_value("mf_ready fell while idle");
      end

      if ($isunknown(ec_valid)) begin
        unknown_output(EC_VALID);
      end else if (ec_valid) begin
        wrong_value("ec_valid high with no traffic");
      end

      if ($isunknown(scan_out)) begin
        unknown_output(SCAN_OUT);
      end

      if (cfg_released && $isunknown(cfg_ack)) begin
        unknown_output(CFG_ACK);
      end else if (cfg_released && cfg_ack) begin
        wrong_value("cfg_ack high with no request");
      end

      if (ready_cycle < 0 && core_cycle > READY_BOUND) begin
        wrong_value($sformatf("mf_ready still low %0d cycles after reset", READY_BOUND));
        finish();
      end

      if (ready_cycle >= 0 && core_cycle >= ready_cycle + CHECK_CYCLES) begin
        finish();
      end
    end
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
    #2000;
    $display("XCHECK FAIL: watchdog at 2 us");
    $finish;
  end

endmodule
