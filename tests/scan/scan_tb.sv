// Scan shift through every chain of the stitched bsu netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int CFG_CHAIN = 7;
  localparam int PATTERN_BITS = 64;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;

  logic        mf_valid = 1'b0;
  logic        mf_ready;
  logic        mf_seq_valid = 1'b0;
  logic [57:0] mf_seq = '0;
  logic [3:0]  mf_lit_valid = '0;
  logic [31:0] mf_lit_data = '0;
  logic        mf_last = 1'b0;

  logic        ec_valid;
  logic        ec_ready = 1'b1;
  logic [79:0] ec_data;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bsu dut (.*);

  int chain_length [CHAINS];
  int errors = 0;

  // Each chain gets its own stream, the 1100 run rotated by the chain index
  // and closed by a marker holding the index, so that a crossed or
  // shortened chain can't match by accident.
  function automatic logic pattern_bit(input int chain, input int shift, input bit complement);
    logic value;
    logic [7:0] marker;
    marker = {5'b10110, 3'(chain)};
    if (shift < 0 || shift >= PATTERN_BITS) begin
      value = 1'b0;
    end else if (shift < PATTERN_BITS - 8) begin
      value = ((shift + chain) % 4) < 2;
    end else begin
      value = marker[PATTERN_BITS - 1 - shift];
    end
    return value ^ complement;
  endfunction

  // Shift
  // Inputs change and outputs are sampled mid-way through the low phase, and
  // only the clocks named in the mask pulse. A chain whose clock is masked
  // must hold its output.
  task automatic shift_phase(input string name, input logic [CHAINS-1:0] active, input bit complement);
    int shifts;
    int matched [CHAINS];
    int mismatched [CHAINS];
    int first_bad [CHAINS];
    logic [CHAINS-1:0] held;
    logic expected;

    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      matched[chain] = 0;
      mismatched[chain] = 0;
      first_bad[chain] = -1;
      if (active[chain] && chain_length[chain] + PATTERN_BITS > shifts) begin
        shifts = chain_length[chain] + PATTERN_BITS;
      end
    end

    #2.5;
    held = scan_out;
    for (int shift = 0; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, shift, complement);
        if (!active[chain]) begin
          if (scan_out[chain] !== held[chain]) begin
            mismatched[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = shift;
          end
        end else if (shift >= chain_length[chain] && shift < chain_length[chain] + PATTERN_BITS) begin
          // Every SDFH stage drives QN, so the chain inverts once per flop
          expected = pattern_bit(chain, shift - chain_length[chain], complement) ^ chain_length[chain][0];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = shift;
          end
        end
      end

      if (shift < shifts) begin
        #2.5;
        clk_core = active[0];
        clk_cfg = active[CFG_CHAIN];
        #5;
        clk_core = 1'b0;
        clk_cfg = 1'b0;
        #2.5;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!active[chain]) begin
        if (mismatched[chain] > 0) begin
          $display("scan: %s shift, chain %0d moved with its clock stopped, first at shift %0d", name, chain, first_bad[chain]);
          errors++;
        end
      end else begin
        if (matched[chain] == PATTERN_BITS) begin
          $display("scan: %s shift, chain %0d, %0d flops, all %0d bits out", name, chain,
                   chain_length[chain], PATTERN_BITS);
        end else begin
          $display("scan: %s shift, chain %0d, %0d flops, %0d of %0d bits out, first miss at shift %0d", name,
                   chain, chain_length[chain], matched[chain], PATTERN_BITS, first_bad[chain]);
          errors++;
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), flops) || flops < 1) begin
        $display("scan: chain %0d is missing", chain);
        errors++;
        flops = 0;
      end
      chain_length[chain] = flops;
    end

    // Each clock alone first, so that a chain holding a flop of the other
    // domain fails, then both clocks together as in shift mode.
    if (errors == 0) begin
      shift_phase("clk_core", 8'h7f, 1'b0);
      shift_phase("clk_cfg", 8'h80, 1'b0);
      shift_phase("both clocks", 8'hff, 1'b1);
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
