// Unit testbench of the literal histogram: counting, forwarding, drain, clear
`timescale 1ns / 1ps
module tb_lit_hist;

  logic        clk = 1'b0;
  logic        rst;
  logic [3:0]  byte_valid;
  logic [31:0] byte_data;
  logic [3:0]  byte_table;
  logic        drain_read;
  logic        drain_table;
  logic [5:0]  drain_addr;
  logic        clear;
  logic [63:0] drain_sum;

  int          errors = 0;
  int          expected [2][256];
  logic [63:0] captured [64];

  always #1 clk = ~clk;

  bsu_lit_hist dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .byte_table  (byte_table),
    .drain_read  (drain_read),
    .drain_table (drain_table),
    .drain_addr  (drain_addr),
    .clear       (clear),
    .drain_sum   (drain_sum)
  );

  task automatic idle();
    byte_valid  <= '0;
    drain_read  <= 1'b0;
    clear       <= 1'b0;
    @(posedge clk);
  endtask

  task automatic send(input logic [3:0] valid, input logic [31:0] data, input logic [3:0] table_bits);
    byte_valid <= valid;
    byte_data  <= data;
    byte_table <= table_bits;
    for (int k = 0; k < 4; k++) begin
      if (valid[k]) begin
        int value;
        value = int'(data[8 * k +: 8]);
        if (expected[table_bits[k]][value] < 65535) begin
          expected[table_bits[k]][value]++;
        end
      end
    end
    @(posedge clk);
    byte_valid <= '0;
  endtask

  task automatic clear_tables();
    for (int w = 0; w < 64; w++) begin
      clear      <= 1'b1;
      drain_addr <= 6'(w);
      @(posedge clk);
    end
    clear <= 1'b0;
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < 256; b++) begin
        expected[t][b] = 0;
      end
    end
  endtask

  // Drain one table and compare every count, then expect it to be empty
  // With traffic set, the other table counts random bytes during the drain
  task automatic drain_check(input logic table_bit, input string label, input logic traffic = 1'b0);
    for (int w = 0; w < 64 + 2; w++) begin
      drain_read  <= w < 64;
      drain_table <= table_bit;
      drain_addr  <= 6'(w);
      byte_valid  <= '0;
      if (traffic) begin
        logic [3:0]  valid;
        logic [31:0] data;
        valid = 4'($urandom);
        data  = {8'($urandom % 5), 8'($urandom), 8'($urandom % 5), 8'($urandom)};
        byte_valid <= valid;
        byte_data  <= data;
        byte_table <= {4{!table_bit}};
        for (int k = 0; k < 4; k++) begin
          if (valid[k] && expected[!table_bit][data[8 * k +: 8]] < 65535) begin
            expected[!table_bit][data[8 * k +: 8]]++;
          end
        end
      end
      @(posedge clk);
      if (w >= 2) begin
        #0.1;
        captured[w - 2] = drain_sum;
      end
    end
    drain_read <= 1'b0;
    byte_valid <= '0;
    for (int w = 0; w < 64; w++) begin
      for (int f = 0; f < 4; f++) begin
        logic [15:0] got;
        got = captured[w][16 * f +: 16];
        if (got !== 16'(expected[table_bit][4 * w + f])) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH %s table %0d byte %0d: got %0d expected %0d", label, table_bit, 4 * w + f, got, expected[table_bit][4 * w + f]);
          end
        end
      end
    end
    for (int b = 0; b < 256; b++) begin
      expected[table_bit][b] = 0;
    end
  endtask

  initial begin
    rst         = 1'b1;
    byte_valid  = '0;
    byte_data   = '0;
    byte_table  = '0;
    drain_read  = 1'b0;
    drain_table = 1'b0;
    drain_addr  = '0;
    clear       = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // Clear after reset, then both tables must read zero
    clear_tables();
    idle();
    drain_check(1'b0, "clear");
    drain_check(1'b1, "clear");

    // Same byte on consecutive cycles in every lane
    for (int i = 0; i < 40; i++) begin
      send(4'b1111, {8'd7, 8'd7, 8'd7, 8'd7}, 4'b0000);
    end
    repeat (6) idle();
    drain_check(1'b0, "same byte");

    // Same word with alternating table bits, and every spacing of 1 to 5
    for (int gap = 0; gap < 5; gap++) begin
      for (int i = 0; i < 30; i++) begin
        send(4'b1111, {8'd9, 8'd10, 8'd11, 8'd8}, {4{1'(i % 2)}});
        repeat (gap) idle();
        send(4'b1011, {8'd11, 8'd200, 8'd9, 8'd8}, {4{1'((i / 3) % 2)}});
      end
    end
    repeat (6) idle();
    drain_check(1'b0, "alternating");
    drain_check(1'b1, "alternating");

    // Random traffic on table 1 while table 0 is drained
    for (int i = 0; i < 3000; i++) begin
      send(4'($urandom), {8'($urandom % 12), 8'($urandom % 12), 8'($urandom), 8'($urandom % 8)}, 4'b0000);
    end
    repeat (6) idle();
    drain_check(1'b0, "drain under traffic", 1'b1);
    repeat (6) idle();
    drain_check(1'b1, "drain under traffic");

    // Saturation of one count in one lane, and of the lane sum
    for (int i = 0; i < 65540; i++) begin
      send(4'b0001, 32'd77, 4'b0000);
    end
    for (int i = 0; i < 40000; i++) begin
      send(4'b0110, {8'd0, 8'd78, 8'd78, 8'd0}, 4'b0000);
    end
    repeat (6) idle();
    drain_check(1'b0, "saturation");

    if (errors == 0) begin
      $display("TEST PASS tb_lit_hist");
    end else begin
      $display("TEST FAIL tb_lit_hist errors %0d", errors);
    end
    $finish;
  end

endmodule
