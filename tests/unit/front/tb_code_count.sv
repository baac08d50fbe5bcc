// Unit testbench of the code counters: increments, close, drain copy, saturation
`timescale 1ns / 1ps
module tb_code_count;

  logic        clk = 1'b0;
  logic        rst;
  logic        count_ll;
  logic [5:0]  ll_code;
  logic        count_ml;
  logic [5:0]  ml_code;
  logic        count_of;
  logic [4:0]  of_code;
  logic        seg_close;
  logic        word_read;
  logic [4:0]  word_select;
  logic [63:0] word_data;

  int errors = 0;
  int live [124];
  int closed [124];

  always #1 clk = ~clk;

  bsu_code_count dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .count_ll    (count_ll),
    .ll_code     (ll_code),
    .count_ml    (count_ml),
    .ml_code     (ml_code),
    .count_of    (count_of),
    .of_code     (of_code),
    .seg_close   (seg_close),
    .word_read   (word_read),
    .word_select (word_select),
    .word_data   (word_data)
  );

  task automatic bump(input int index);
    if (live[index] < 65535) begin
      live[index]++;
    end
  endtask

  // One cycle of increments; a close in the same cycle keeps them in the closed segment
  task automatic cycle(input logic ll_on, input int ll, input logic ml_on, input int ml, input logic of_on, input int of, input logic close);
    count_ll  <= ll_on;
    ll_code   <= 6'(ll);
    count_ml  <= ml_on;
    ml_code   <= 6'(ml);
    count_of  <= of_on;
    of_code   <= 5'(of);
    seg_close <= close;
    if (ll_on) begin
      bump(ll);
    end
    if (ml_on) begin
      bump(36 + ml);
    end
    if (of_on) begin
      bump(89 + of);
    end
    if (close) begin
      for (int i = 0; i < 124; i++) begin
        closed[i] = live[i];
        live[i] = 0;
      end
    end
    @(posedge clk);
    count_ll  <= 1'b0;
    count_ml  <= 1'b0;
    count_of  <= 1'b0;
    seg_close <= 1'b0;
  endtask

  // Read all 31 words of the copy while counting goes on
  task automatic check_copy(input string label);
    for (int w = 0; w < 31 + 1; w++) begin
      word_read   <= w < 31;
      word_select <= 5'(w);
      if (w < 31) begin
        cycle(1'b1, $urandom % 36, 1'b1, $urandom % 53, 1'b1, $urandom % 32, 1'b0);
      end else begin
        @(posedge clk);
      end
      if (w >= 1) begin
        #0.1;
        for (int k = 0; k < 4; k++) begin
          if (word_data[16 * k +: 16] !== 16'(closed[4 * (w - 1) + k])) begin
            errors++;
            if (errors < 10) begin
              $display("MISMATCH %s code %0d: got %0d expected %0d", label, 4 * (w - 1) + k, word_data[16 * k +: 16], closed[4 * (w - 1) + k]);
            end
          end
        end
      end
    end
    word_read <= 1'b0;
  endtask

  initial begin
    rst         = 1'b1;
    count_ll    = 1'b0;
    count_ml    = 1'b0;
    count_of    = 1'b0;
    ll_code     = '0;
    ml_code     = '0;
    of_code     = '0;
    seg_close   = 1'b0;
    word_read   = 1'b0;
    word_select = '0;
    for (int i = 0; i < 124; i++) begin
      live[i] = 0;
      closed[i] = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Every code of every alphabet, then a close with an increment in its cycle
    for (int i = 0; i < 36; i++) begin
      cycle(1'b1, i, 1'b0, 0, 1'b0, 0, 1'b0);
    end
    for (int i = 0; i < 53; i++) begin
      cycle(1'b0, 0, 1'b1, i, 1'b0, 0, 1'b0);
    end
    for (int i = 0; i < 32; i++) begin
      cycle(1'b0, 0, 1'b0, 0, 1'b1, i, 1'b0);
    end
    for (int i = 0; i < 500; i++) begin
      cycle($urandom % 2, $urandom % 36, $urandom % 2, $urandom % 53, $urandom % 2, $urandom % 32, 1'b0);
    end
    cycle(1'b1, 35, 1'b1, 52, 1'b1, 31, 1'b1);
    check_copy("first close");

    // Closes on consecutive cycles, the counters restart from zero each time
    cycle(1'b1, 3, 1'b1, 4, 1'b1, 5, 1'b1);
    cycle(1'b1, 3, 1'b0, 0, 1'b0, 0, 1'b1);
    check_copy("back to back");

    // Saturation at 65,535 in all three alphabets
    for (int i = 0; i < 65540; i++) begin
      cycle(1'b1, 17, 1'b1, 0, 1'b1, 22, 1'b0);
    end
    cycle(1'b0, 0, 1'b0, 0, 1'b0, 0, 1'b1);
    check_copy("saturation");

    // A reset clears the live counts
    cycle(1'b1, 1, 1'b1, 1, 1'b1, 1, 1'b0);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int i = 0; i < 124; i++) begin
      live[i] = 0;
    end
    @(posedge clk);
    cycle(1'b1, 2, 1'b0, 0, 1'b0, 0, 1'b1);
    check_copy("after reset");

    if (errors == 0) begin
      $display("TEST PASS tb_code_count");
    end else begin
      $display("TEST FAIL tb_code_count errors %0d", errors);
    end
    $finish;
  end

endmodule
