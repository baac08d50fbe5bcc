// Unit testbench of the segment store, estimator and merge control
`timescale 1ns/1ps

module tb_decision;

  parameter int LANES = 8;

  typedef logic [63:0] slot_t [96];

  // Clock, reset and watchdog
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #0.4545 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 400000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Design under test, wired as the top level wires it
  logic        drain_valid = 1'b0;
  logic        drain_bank = 1'b0;
  logic [2:0]  drain_slot = '0;
  logic [6:0]  drain_word = '0;
  logic [63:0] drain_data = '0;
  logic        dec_start = 1'b0;
  logic        dec_bank = 1'b0;
  logic [3:0]  dec_nseg = '0;
  logic        dec_format = 1'b0;
  logic [31:0] dec_margin = '0;
  logic        dec_busy;
  logic        dec_done;
  logic [7:0]  dec_mask;

  logic        pass_bank;
  logic        pass_read0_valid;
  logic [2:0]  pass_read0_slot;
  logic [6:0]  pass_read0_word;
  logic        pass_read1_valid;
  logic [2:0]  pass_read1_slot;
  logic [6:0]  pass_read1_word;
  logic        pass_write_valid;
  logic [2:0]  pass_write_slot;
  logic [6:0]  pass_write_word;
  logic [63:0] pass_write_data;
  logic [63:0] pass_read0_data;
  logic [63:0] pass_read1_data;
  logic        est_start;
  logic        est_pair;
  logic        est_format;
  logic        est_valid;
  logic [6:0]  est_word0;
  logic [63:0] est_data0;
  logic [6:0]  est_word1;
  logic [63:0] est_data1;
  logic        est_price_valid;
  logic [39:0] est_price0;
  logic [39:0] est_price1;

  bsu_seg_store u_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .drain_valid      (drain_valid),
    .drain_bank       (drain_bank),
    .drain_slot       (drain_slot),
    .drain_word       (drain_word),
    .drain_data       (drain_data),
    .pass_bank        (pass_bank),
    .pass_read0_valid (pass_read0_valid),
    .pass_read0_slot  (pass_read0_slot),
    .pass_read0_word  (pass_read0_word),
    .pass_read1_valid (pass_read1_valid),
    .pass_read1_slot  (pass_read1_slot),
    .pass_read1_word  (pass_read1_word),
    .pass_write_valid (pass_write_valid),
    .pass_write_slot  (pass_write_slot),
    .pass_write_word  (pass_write_word),
    .pass_write_data  (pass_write_data),
    .pass_read0_data  (pass_read0_data),
    .pass_read1_data  (pass_read1_data)
  );

  bsu_estimator #(
    .ESTIMATOR_LANES (LANES)
  ) u_estimator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .est_start       (est_start),
    .est_pair        (est_pair),
    .est_format      (est_format),
    .est_valid       (est_valid),
    .est_word0       (est_word0),
    .est_data0       (est_data0),
    .est_word1       (est_word1),
    .est_data1       (est_data1),
    .est_price_valid (est_price_valid),
    .est_price0      (est_price0),
    .est_price1      (est_price1)
  );

  bsu_merge_ctrl #(
    .ESTIMATOR_LANES (LANES)
  ) u_merge (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .dec_start        (dec_start),
    .dec_bank         (dec_bank),
    .dec_nseg         (dec_nseg),
    .dec_format       (dec_format),
    .dec_margin       (dec_margin),
    .dec_busy         (dec_busy),
    .dec_done         (dec_done),
    .dec_mask         (dec_mask),
    .pass_bank        (pass_bank),
    .pass_read0_valid (pass_read0_valid),
    .pass_read0_slot  (pass_read0_slot),
    .pass_read0_word  (pass_read0_word),
    .pass_read1_valid (pass_read1_valid),
    .pass_read1_slot  (pass_read1_slot),
    .pass_read1_word  (pass_read1_word),
    .pass_write_valid (pass_write_valid),
    .pass_write_slot  (pass_write_slot),
    .pass_write_word  (pass_write_word),
    .pass_write_data  (pass_write_data),
    .pass_read0_data  (pass_read0_data),
    .pass_read1_data  (pass_read1_data),
    .est_start        (est_start),
    .est_pair         (est_pair),
    .est_format       (est_format),
    .est_valid        (est_valid),
    .est_word0        (est_word0),
    .est_data0        (est_data0),
    .est_word1        (est_word1),
    .est_data1        (est_data1),
    .est_price_valid  (est_price_valid),
    .est_price0       (est_price0),
    .est_price1       (est_price1)
  );

  // Reference prices, written from the specification's section Prices
  longint log_table [64];

  initial begin
    for (int m = 0; m < 64; m++) begin
      log_table[m] = longint'($floor(256.0 * $ln(1.0 + real'(m) / 64.0) / $ln(2.0) + 0.5));
    end
  end

  function automatic longint reference_log(longint x);
    int e;
    longint m;
    if (x <= 0) begin
      return 0;
    end
    e = 0;
    while ((x >> (e + 1)) != 0) begin
      e++;
    end
    if (e >= 6) begin
      m = (x >> (e - 6)) & 63;
    end else begin
      m = (x << (6 - e)) & 63;
    end
    return 256 * e + log_table[m];
  endfunction

  function automatic longint reference_cost(longint x);
    return x * reference_log(x);
  endfunction

  function automatic longint reference_price(slot_t words, bit deflate);
    longint total [4];
    longint cost [4];
    longint used [4];
    longint price;
    longint count;
    int alphabet;
    for (int a = 0; a < 4; a++) begin
      total[a] = 0;
      cost[a] = 0;
      used[a] = 0;
    end
    for (int i = 0; i < 256 + 124; i++) begin
      if (i < 256) begin
        count = longint'(words[i / 4][16 * (i % 4) +: 16]);
        alphabet = 0;
      end else begin
        count = longint'(words[64 + (i - 256) / 4][16 * ((i - 256) % 4) +: 16]);
        alphabet = (i - 256) < 36 ? 1 : (i - 256) < 89 ? 2 : 3;
      end
      total[alphabet] += count;
      cost[alphabet] += reference_cost(count);
      used[alphabet] += longint'(count != 0);
    end
    if (!deflate) begin
      price = reference_cost(total[0]) - cost[0] + 16384 + 1024 * used[0];
      for (int a = 1; a < 4; a++) begin
        price += reference_cost(total[a]) - cost[a] + 2048 + 1280 * used[a];
      end
    end else begin
      count = total[0] + total[1] + total[2] + 1;
      price = reference_cost(count) - cost[0] - cost[1] - cost[2] + 18944
            + 1280 * (used[0] + used[1] + used[2] + 1);
      price += reference_cost(total[3]) - cost[3] + 1280 * used[3];
    end
    return price;
  endfunction

  function automatic logic [63:0] reference_merge(logic [63:0] group, logic [63:0] segment, int word);
    logic [63:0] merged;
    int sum;
    if (word == 95) begin
      merged[15:0] = group[15:0] + segment[15:0];
      merged[39:16] = group[39:16] + segment[39:16];
      merged[63:40] = group[63:40] + segment[63:40];
    end else begin
      for (int k = 0; k < 4; k++) begin
        sum = int'(group[16 * k +: 16]) + int'(segment[16 * k +: 16]);
        merged[16 * k +: 16] = sum > 65535 ? 16'hffff : 16'(sum);
      end
    end
    return merged;
  endfunction

  // Reference decision over the stimulus, with the expected prices of each pass
  slot_t   stimulus [8];
  slot_t   expected_slot [8];
  logic [7:0] expected_mask;
  longint  expected_price0 [$];
  longint  expected_price1 [$];
  bit      expected_pair [$];
  longint  last_difference;

  task automatic reference_decision(int segments, bit deflate, longint margin);
    int g;
    longint group_price;
    longint merged_price;
    longint segment_price;
    slot_t merged;
    bit within_block;
    for (int s = 0; s < 8; s++) begin
      expected_slot[s] = stimulus[s];
    end
    expected_mask = '0;
    g = 0;
    group_price = reference_price(expected_slot[0], deflate);
    expected_price0.push_back(group_price);
    expected_price1.push_back(0);
    expected_pair.push_back(1'b0);
    for (int s = 1; s < segments; s++) begin
      for (int w = 0; w < 96; w++) begin
        merged[w] = reference_merge(expected_slot[g][w], expected_slot[s][w], w);
      end
      merged_price = reference_price(merged, deflate);
      segment_price = reference_price(expected_slot[s], deflate);
      expected_price0.push_back(merged_price);
      expected_price1.push_back(segment_price);
      expected_pair.push_back(1'b1);
      expected_slot[g] = merged;
      within_block = deflate || merged[95][39:16] <= 24'd131072;
      last_difference = group_price + segment_price - merged_price;
      if (within_block && merged_price < group_price + segment_price + margin) begin
        group_price = merged_price;
      end else begin
        expected_mask[s - 1] = 1'b1;
        g = s;
        group_price = segment_price;
      end
    end
    expected_mask[segments - 1] = 1'b1;
  endtask

  // Price monitor
  always @(posedge clk) begin
    if (!rst && est_price_valid) begin
      if (expected_price0.size() == 0) begin
        $display("ERROR price without an expected pass");
        errors++;
      end else begin
        checks++;
        if (est_price0 != 40'(expected_price0[0]) || (expected_pair[0] && est_price1 != 40'(expected_price1[0]))) begin
          $display("ERROR pass price %0d %0d, expected %0d %0d", est_price0, est_price1,
                   expected_price0[0], expected_price1[0]);
          errors++;
        end
        void'(expected_price0.pop_front());
        void'(expected_price1.pop_front());
        void'(expected_pair.pop_front());
      end
    end
  end

  // Store contents through the macro models
  function automatic logic [63:0] store_word(bit bank, int slot, int word);
    int row;
    row = 32 * slot + word / 3;
    case (3 * int'(bank) + word % 3)
      0: return u_store.u_bank0_macro0.u_macro.mem[row];
      1: return u_store.u_bank0_macro1.u_macro.mem[row];
      2: return u_store.u_bank0_macro2.u_macro.mem[row];
      3: return u_store.u_bank1_macro0.u_macro.mem[row];
      4: return u_store.u_bank1_macro1.u_macro.mem[row];
      default: return u_store.u_bank1_macro2.u_macro.mem[row];
    endcase
  endfunction

  // Stimulus
  task automatic make_segment(int s, int profile, bit deflate, int scale);
    int hot;
    longint literal_bytes;
    for (int w = 0; w < 96; w++) begin
      stimulus[s][w] = '0;
    end
    literal_bytes = 0;
    for (int b = 0; b < 256; b++) begin
      hot = ((b * 7 + profile * 13) % 8) == 0 ? 1 : 0;
      stimulus[s][b / 4][16 * (b % 4) +: 16] = 16'(hot != 0 ? $urandom_range(120, 20) * scale : $urandom_range(3, 0));
      literal_bytes += longint'(stimulus[s][b / 4][16 * (b % 4) +: 16]);
    end
    for (int i = 0; i < 124; i++) begin
      bit used;
      if (i < 36) begin
        used = !deflate && (i < 16 || (i + profile) % 3 == 0);
      end else if (i < 89) begin
        used = deflate ? i < 36 + 29 : 1'b1;
      end else begin
        used = i < (deflate ? 89 + 30 : 121) && ((i + profile) % 2 == 0 || i < 95);
      end
      if (used) begin
        stimulus[s][64 + i / 4][16 * (i % 4) +: 16] = 16'($urandom_range(12, 0) * scale);
      end
    end
    stimulus[s][95] = {24'(literal_bytes), 24'(literal_bytes + 64'($urandom_range(6000, 1000))), 16'd256};
  endtask

  task automatic make_random_segment(int s);
    for (int w = 0; w < 96; w++) begin
      stimulus[s][w] = {16'($urandom), 16'($urandom), 16'($urandom), 16'($urandom)};
      if (w == 94) begin
        stimulus[s][w][63:16] = '0;
      end
    end
    stimulus[s][95] = {24'($urandom_range(9000, 0)), 24'($urandom_range(16000, 9000)), 16'd256};
  endtask

  task automatic drain_super_block(bit bank, int segments);
    for (int s = 0; s < segments; s++) begin
      for (int w = 0; w < 96; w++) begin
        drain_valid <= 1'b1;
        drain_bank <= bank;
        drain_slot <= 3'(s);
        drain_word <= 7'(w);
        drain_data <= stimulus[s][w];
        @(negedge clk);
      end
    end
    drain_valid <= 1'b0;
  endtask

  int decision_cycles;
  int longest_cycles;

  task automatic run_decision(bit bank, int segments, bit deflate, longint margin, longint dut_margin);
    int start_cycle;
    reference_decision(segments, deflate, margin);
    start_cycle = cycle;
    dec_start <= 1'b1;
    dec_bank <= bank;
    dec_nseg <= 4'(segments);
    dec_format <= deflate;
    dec_margin <= 32'(dut_margin);
    @(negedge clk);
    dec_start <= 1'b0;
    dec_margin <= 32'hdead_beef;
    while (!dec_done) begin
      @(negedge clk);
      if (!dec_busy && !dec_done) begin
        $display("ERROR dec_busy low before dec_done");
        errors++;
      end
    end
    decision_cycles = cycle - start_cycle;
    if (segments == 8 && decision_cycles > longest_cycles) begin
      longest_cycles = decision_cycles;
    end
    checks++;
    if (dec_mask != expected_mask) begin
      $display("ERROR mask %b, expected %b (segments %0d, format %0d, margin %0d)", dec_mask,
               expected_mask, segments, deflate, margin);
      errors++;
    end
    for (int s = 0; s < segments; s++) begin
      for (int w = 0; w < 96; w++) begin
        if (store_word(bank, s, w) !== expected_slot[s][w]) begin
          if (errors < 20) begin
            $display("ERROR slot %0d word %0d is %h, expected %h", s, w, store_word(bank, s, w),
                     expected_slot[s][w]);
          end
          errors++;
        end
      end
    end
    checks++;
    @(negedge clk);
    if (dec_busy) begin
      $display("ERROR dec_busy high after dec_done");
      errors++;
    end
  endtask

  // Inputs change on the falling edge, away from the gated clocks
  // Drain that runs beside a decision
  string fault;
  bit    background_drain = 1'b0;

  initial begin
    wait (background_drain);
    @(negedge clk);
    @(negedge clk);
    drain_super_block(fault == "drain" ? 1'b0 : 1'b1, 8);
    background_drain = 1'b0;
  end

  // Tests
  int    seed;
  int    count_of_merges;
  logic [63:0] saturated_word;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    longest_cycles = 0;
    count_of_merges = 0;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);

    // Every segment count, both formats, similar and mixed profiles
    for (int segments = 1; segments <= 8; segments++) begin
      for (int deflate = 0; deflate < 2; deflate++) begin
        for (int s = 0; s < segments; s++) begin
          make_segment(s, (s / 2 + segments) % 3, 1'(deflate), 1 + s % 2);
        end
        drain_super_block(1'(segments % 2), segments);
        run_decision(1'(segments % 2), segments, 1'(deflate), 0, 0);
        count_of_merges += segments - $countones(dec_mask);
      end
    end
    $display("INFO random profiles gave %0d merges", count_of_merges);

    // Full-range counts, mostly split
    for (int run = 0; run < 4; run++) begin
      for (int s = 0; s < 8; s++) begin
        make_random_segment(s);
      end
      drain_super_block(1'(run % 2), 8);
      run_decision(1'(run % 2), 8, 1'(run / 2), 0, 0);
    end

    // Saturation at 65,535 in counts and codes
    for (int s = 0; s < 3; s++) begin
      make_segment(s, 1, 1'b0, 1);
      stimulus[s][0][15:0] = 16'd40000;
      stimulus[s][10][47:32] = 16'd65535;
      stimulus[s][70][31:16] = 16'd30000 + 16'(s);
    end
    drain_super_block(1'b0, 3);
    run_decision(1'b0, 3, 1'b0, 1000000, 1000000);
    saturated_word = store_word(1'b0, 0, 0);
    if (expected_slot[0][0][15:0] != 16'hffff || saturated_word[15:0] != 16'hffff) begin
      $display("ERROR saturation case did not saturate");
      errors++;
    end

    // Margin that flips a decision, at the exact threshold
    for (int deflate = 0; deflate < 2; deflate++) begin
      longint threshold;
      make_segment(0, 0, 1'(deflate), 1);
      make_segment(1, 1, 1'(deflate), 1);
      reference_decision(2, 1'(deflate), 0);
      threshold = -last_difference;
      expected_price0.delete();
      expected_price1.delete();
      expected_pair.delete();
      drain_super_block(1'b1, 2);
      run_decision(1'b1, 2, 1'(deflate), threshold, threshold);
      if (dec_mask != 8'b11) begin
        $display("ERROR margin %0d should split", threshold);
        errors++;
      end
      drain_super_block(1'b1, 2);
      run_decision(1'b1, 2, 1'(deflate), threshold + 1, fault == "margin" ? threshold : threshold + 1);
      if (dec_mask != 8'b10) begin
        $display("ERROR margin %0d should merge", threshold + 1);
        errors++;
      end
    end

    // Zstandard block limit on the summed input bytes
    for (int over = 0; over < 2; over++) begin
      for (int deflate = 0; deflate < 2; deflate++) begin
        make_segment(0, 2, 1'(deflate), 1);
        stimulus[1] = stimulus[0];
        stimulus[0][95][39:16] = 24'd65536;
        stimulus[1][95][39:16] = 24'd65536 + 24'(over);
        drain_super_block(1'b0, 2);
        run_decision(1'b0, 2, 1'(deflate), 0, 0);
        if (dec_mask != ((over != 0 && deflate == 0) ? 8'b11 : 8'b10)) begin
          $display("ERROR block limit case over %0d format %0d gave %b", over, deflate, dec_mask);
          errors++;
        end
      end
    end

    // Drain of the next super-block into the other bank while deciding, then
    // a decision that starts in the cycle after the last one ended
    for (int s = 0; s < 8; s++) begin
      make_segment(s, s / 3, 1'b0, 1);
    end
    drain_super_block(1'b0, 8);
    background_drain = 1'b1;
    run_decision(1'b0, 8, 1'b0, 0, 0);
    wait (!background_drain);
    run_decision(1'b1, 8, 1'b0, 0, 0);

    $display("FIGURE decision_cycles_%0d_lanes %0d", LANES, longest_cycles);
    $display("INFO %0d checks, %0d errors", checks, errors);
    if (errors == 0 && expected_price0.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
