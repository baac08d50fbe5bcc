// Estimator: prices one histogram, or two at once, from the store words that
// merge control streams in. Two streams of ESTIMATOR_LANES / 2 lanes each take
// their own word per cycle, sum the symbol costs, counts and non-zero flags
// per alphabet, and hand each alphabet to a shared F(N) unit as soon as its
// last word has passed. In a single pass both streams add into histogram 0.
// Every sum up to the price stays in carry-save form, so no stage holds a long
// carry chain, and the prices are resolved in three short steps at the end.
module bsu_estimator
  import bsu_pkg::*;
#(
  parameter int ESTIMATOR_LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        est_start,
  input  logic        est_pair,
  input  logic        est_format,
  input  logic        est_valid,
  input  logic [6:0]  est_word0,
  input  logic [63:0] est_data0,
  input  logic [6:0]  est_word1,
  input  logic [63:0] est_data1,

  output logic        est_price_valid,
  output logic [39:0] est_price0,
  output logic [39:0] est_price1
);

  localparam int STREAM_LANES = ESTIMATOR_LANES / 2;

  if (ESTIMATOR_LANES != 6 && ESTIMATOR_LANES != 8) begin : g_lanes_check
    // Deliberately undefined, so that elaboration stops on any other count
    estimator_lanes_must_be_6_or_8 u_check ();
  end

  // Pass control
  logic pair;
  logic format;
  logic active;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pair <= 1'b0;
      format <= 1'b0;
    end else if (est_start) begin
      active <= 1'b1;
      pair <= est_pair;
      format <= est_format;
    end else if (est_price_valid) begin
      active <= 1'b0;
    end
  end

  bsu_clock_gate u_gate (
    .clk       (clk),
    .enable    (active | est_start),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Symbols of the incoming words. Deflate's literals and lengths share one
  // alphabet, so they are all tagged as the match-length alphabet.
  logic [15:0] word_symbol [2][4];
  logic [1:0]  word_alphabet [2][4];
  logic [3:0]  word_done;
  logic [1:0]  tag [2][4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_symbol[0][k] = est_word0 == 7'(SUMMARY_WORD) ? 16'd0 : est_data0[16*k +: 16];
      word_symbol[1][k] = est_word1 == 7'(SUMMARY_WORD) ? 16'd0 : est_data1[16*k +: 16];
      tag[0][k] = symbol_alphabet(est_word0, 2'(k));
      tag[1][k] = symbol_alphabet(est_word1, 2'(k));
      for (int s = 0; s < 2; s++) begin
        word_alphabet[s][k] = format && tag[s][k] != ALPHABET_OFFSET ? ALPHABET_MATCH_LENGTH : tag[s][k];
      end
    end
  end

  assign word_done[0] = est_valid && (est_word0 == LAST_WORD_LITERAL || est_word1 == LAST_WORD_LITERAL);
  assign word_done[1] = est_valid && (est_word0 == LAST_WORD_LITERAL_LENGTH || est_word1 == LAST_WORD_LITERAL_LENGTH);
  assign word_done[2] = est_valid && (est_word0 == LAST_WORD_MATCH_LENGTH || est_word1 == LAST_WORD_MATCH_LENGTH);
  assign word_done[3] = est_valid && (est_word0 == LAST_WORD_OFFSET || est_word1 == LAST_WORD_OFFSET);

  // Lane inputs
  logic [15:0] lane_count [2][STREAM_LANES];
  logic [1:0]  lane_alphabet [2][STREAM_LANES];
  logic        lane_valid;
  logic [3:0]  lane_done;

  if (STREAM_LANES == 4) begin : g_direct
    always_ff @(posedge gated_clk) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 4; k++) begin
          lane_count[s][k] <= word_symbol[s][k];
          lane_alphabet[s][k] <= word_alphabet[s][k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid <= 1'b0;
        lane_done <= '0;
      end else begin
        lane_valid <= est_valid;
        lane_done <= word_done;
      end
    end
  end else begin : g_gearbox
    // Four symbols arrive on three cycles in four and leave three a cycle.
    // Up to three symbols per stream are held over, and the idle cycle of
    // the pass flushes them.
    logic [1:0]  held_count;
    logic [15:0] held_symbol [2][3];
    logic [1:0]  held_alphabet [2][3];
    logic [3:0]  done_delayed;

    always_ff @(posedge clk) begin
      if (rst) begin
        held_count <= '0;
        lane_valid <= 1'b0;
        done_delayed <= '0;
        lane_done <= '0;
      end else begin
        held_count <= est_valid ? held_count + 2'd1 : 2'd0;
        lane_valid <= est_valid || held_count != 2'd0;
        done_delayed <= word_done;
        lane_done <= done_delayed;
      end
    end

    always_ff @(posedge gated_clk) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 3; k++) begin
          if (!est_valid) begin
            lane_count[s][k] <= 2'(k) < held_count ? held_symbol[s][k] : 16'd0;
            lane_alphabet[s][k] <= held_alphabet[s][k];
          end else if (2'(k) < held_count) begin
            lane_count[s][k] <= held_symbol[s][k];
            lane_alphabet[s][k] <= held_alphabet[s][k];
          end else begin
            lane_count[s][k] <= word_symbol[s][2'(k) - held_count];
            lane_alphabet[s][k] <= word_alphabet[s][2'(k) - held_count];
          end
        end

        for (int k = 0; k < 3; k++) begin
          if (2'(k) <= held_count) begin
            held_symbol[s][k] <= word_symbol[s][2'(k) + 2'd3 - held_count];
            held_alphabet[s][k] <= word_alphabet[s][2'(k) + 2'd3 - held_count];
          end
        end
      end
    end

    always @(posedge clk) begin
      if (!rst) begin
        assert (!(est_valid && held_count == 2'd3));
      end
    end
  end

  // Open alphabet. Alphabets are contiguous in word order, and the symbols of
  // one cycle belong to at most two of them: the open one and the one after
  // it. Each histogram therefore keeps two running sums, and the token of an
  // alphabet's last word closes the open sum and makes the next one open.
  logic [3:0] open_select;
  logic [3:0] next_select;
  logic [3:0] open_select_next;
  logic [3:0] costed_done;

  assign next_select = {open_select[2:0], 1'b0};

  always_comb begin
    open_select_next = open_select;
    if (est_start) begin
      open_select_next = est_format ? 4'b0100 : 4'b0001;
    end else if (|(costed_done & open_select)) begin
      open_select_next = next_select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_select <= 4'b0001;
    end else begin
      open_select <= open_select_next;
    end
  end

  // Lanes
  logic [27:0] cost_sum [2][STREAM_LANES];
  logic [27:0] cost_carry [2][STREAM_LANES];
  logic [15:0] count [2][STREAM_LANES];
  logic        nonzero [2][STREAM_LANES];
  logic        in_open [2][STREAM_LANES];
  logic        in_next [2][STREAM_LANES];

  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar k = 0; k < STREAM_LANES; k++) begin : g_lane
      bsu_est_lane u_lane (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .enable         (active | est_start),
        .in_count       (lane_count[s][k]),
        .in_alphabet    (lane_alphabet[s][k]),
        .open_select    (open_select_next),
        .out_cost_sum   (cost_sum[s][k]),
        .out_cost_carry (cost_carry[s][k]),
        .out_count      (count[s][k]),
        .out_nonzero    (nonzero[s][k]),
        .out_open       (in_open[s][k]),
        .out_next       (in_next[s][k])
      );
    end
  end

  // Valid and tokens alongside the lanes
  logic [LANE_LATENCY-1:0]   lane_valid_delay;
  logic [4*LANE_LATENCY-1:0] lane_done_delay;
  logic                      costed_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_delay <= '0;
      lane_done_delay <= '0;
    end else begin
      lane_valid_delay <= {lane_valid_delay[LANE_LATENCY-2:0], lane_valid};
      lane_done_delay <= {lane_done_delay[4*LANE_LATENCY-5:0], lane_done};
    end
  end

  assign costed_valid = lane_valid_delay[LANE_LATENCY-1];
  assign costed_done = lane_done_delay[4*LANE_LATENCY-1 -: 4];

  // Open and next sums of each stream, eight cost vectors reduced to two
  logic [39:0] cost_operand [2][2][8];
  logic [39:0] cost_level1 [2][2][6];
  logic [39:0] cost_level2 [2][2][4];
  logic [39:0] cost_level3 [2][2][3];
  logic [39:0] count_operand [2][2][4];
  logic [39:0] count_level1 [2][2][3];
  logic [2:0]  nonzero_total [2][2];

  always_comb begin
    logic member;
    for (int s = 0; s < 2; s++) begin
      for (int part = 0; part < 2; part++) begin
        nonzero_total[s][part] = '0;
        for (int k = 0; k < 4; k++) begin
          cost_operand[s][part][2*k] = '0;
          cost_operand[s][part][2*k+1] = '0;
          count_operand[s][part][k] = '0;
          if (k < STREAM_LANES) begin
            member = part == 0 ? in_open[s][k % STREAM_LANES] : in_next[s][k % STREAM_LANES];
            if (member) begin
              cost_operand[s][part][2*k] = 40'(cost_sum[s][k % STREAM_LANES]);
              cost_operand[s][part][2*k+1] = 40'(cost_carry[s][k % STREAM_LANES]);
              count_operand[s][part][k] = 40'(count[s][k % STREAM_LANES]);
              nonzero_total[s][part] = nonzero_total[s][part] + 3'(nonzero[s][k % STREAM_LANES]);
            end
          end
        end

        for (int g = 0; g < 2; g++) begin
          cost_level1[s][part][2*g] = csa_sum(cost_operand[s][part][3*g], cost_operand[s][part][3*g+1],
                                              cost_operand[s][part][3*g+2]);
          cost_level1[s][part][2*g+1] = csa_carry(cost_operand[s][part][3*g], cost_operand[s][part][3*g+1],
                                                  cost_operand[s][part][3*g+2]);
        end
        cost_level1[s][part][4] = cost_operand[s][part][6];
        cost_level1[s][part][5] = cost_operand[s][part][7];

        for (int g = 0; g < 2; g++) begin
          cost_level2[s][part][2*g] = csa_sum(cost_level1[s][part][3*g], cost_level1[s][part][3*g+1],
                                              cost_level1[s][part][3*g+2]);
          cost_level2[s][part][2*g+1] = csa_carry(cost_level1[s][part][3*g], cost_level1[s][part][3*g+1],
                                                  cost_level1[s][part][3*g+2]);
        end

        cost_level3[s][part][0] = csa_sum(cost_level2[s][part][0], cost_level2[s][part][1], cost_level2[s][part][2]);
        cost_level3[s][part][1] = csa_carry(cost_level2[s][part][0], cost_level2[s][part][1], cost_level2[s][part][2]);
        cost_level3[s][part][2] = cost_level2[s][part][3];

        count_level1[s][part][0] = csa_sum(count_operand[s][part][0], count_operand[s][part][1],
                                           count_operand[s][part][2]);
        count_level1[s][part][1] = csa_carry(count_operand[s][part][0], count_operand[s][part][1],
                                             count_operand[s][part][2]);
        count_level1[s][part][2] = count_operand[s][part][3];
      end
    end
  end

  logic [29:0] stream_cost_sum [2][2];
  logic [29:0] stream_cost_carry [2][2];
  logic [17:0] stream_count_sum [2][2];
  logic [17:0] stream_count_carry [2][2];
  logic [2:0]  stream_nonzero [2][2];
  logic        stream_valid;
  logic        stream_done;

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int part = 0; part < 2; part++) begin
        stream_cost_sum[s][part] <= 30'(csa_sum(cost_level3[s][part][0], cost_level3[s][part][1],
                                                cost_level3[s][part][2]));
        stream_cost_carry[s][part] <= 30'(csa_carry(cost_level3[s][part][0], cost_level3[s][part][1],
                                                    cost_level3[s][part][2]));
        stream_count_sum[s][part] <= 18'(csa_sum(count_level1[s][part][0], count_level1[s][part][1],
                                                 count_level1[s][part][2]));
        stream_count_carry[s][part] <= 18'(csa_carry(count_level1[s][part][0], count_level1[s][part][1],
                                                     count_level1[s][part][2]));
        stream_nonzero[s][part] <= nonzero_total[s][part];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      stream_valid <= costed_valid;
      stream_done <= |(costed_done & open_select);
    end
  end

  // Running sums, carry-save. Deflate's end-of-block symbol, of count 1 and
  // cost F(1) = 0, is preset into its first alphabet.
  logic [37:0] open_cost_sum [2];
  logic [37:0] open_cost_carry [2];
  logic [24:0] open_count_sum [2];
  logic [24:0] open_count_carry [2];
  logic [8:0]  open_nonzero [2];
  logic [37:0] next_cost_sum [2];
  logic [37:0] next_cost_carry [2];
  logic [24:0] next_count_sum [2];
  logic [24:0] next_count_carry [2];
  logic [8:0]  next_nonzero [2];
  logic [37:0] closed_cost_sum [2];
  logic [37:0] closed_cost_carry [2];
  logic [24:0] closed_count_sum [2];
  logic [24:0] closed_count_carry [2];
  logic [8:0]  closed_nonzero [2];

  // Both candidate sums are formed every cycle, and the token only steers
  // them into the registers afterwards. A single pass adds stream 1 into
  // histogram 0. Histogram 1 always takes stream 1, because its terms are
  // only issued in a pair pass.
  logic [39:0] cost_input [2][2][4];
  logic [39:0] count_input [2][2][4];
  logic [8:0]  nonzero_input [2][2];
  logic [39:0] open_cost_total [2][2];
  logic [39:0] next_cost_total [2][2];
  logic [39:0] open_count_total [2][2];
  logic [39:0] next_count_total [2][2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      cost_input[0][part][0] = 40'(stream_cost_sum[0][part]);
      cost_input[0][part][1] = 40'(stream_cost_carry[0][part]);
      cost_input[0][part][2] = pair ? 40'd0 : 40'(stream_cost_sum[1][part]);
      cost_input[0][part][3] = pair ? 40'd0 : 40'(stream_cost_carry[1][part]);
      cost_input[1][part][0] = 40'(stream_cost_sum[1][part]);
      cost_input[1][part][1] = 40'(stream_cost_carry[1][part]);
      cost_input[1][part][2] = '0;
      cost_input[1][part][3] = '0;

      count_input[0][part][0] = 40'(stream_count_sum[0][part]);
      count_input[0][part][1] = 40'(stream_count_carry[0][part]);
      count_input[0][part][2] = pair ? 40'd0 : 40'(stream_count_sum[1][part]);
      count_input[0][part][3] = pair ? 40'd0 : 40'(stream_count_carry[1][part]);
      count_input[1][part][0] = 40'(stream_count_sum[1][part]);
      count_input[1][part][1] = 40'(stream_count_carry[1][part]);
      count_input[1][part][2] = '0;
      count_input[1][part][3] = '0;

      nonzero_input[0][part] = 9'(stream_nonzero[0][part]) + (pair ? 9'd0 : 9'(stream_nonzero[1][part]));
      nonzero_input[1][part] = 9'(stream_nonzero[1][part]);
    end

    for (int h = 0; h < 2; h++) begin
      {open_cost_total[h][0], open_cost_total[h][1]} = csa_six(40'(open_cost_sum[h]), 40'(open_cost_carry[h]),
                                                               cost_input[h][0]);
      {next_cost_total[h][0], next_cost_total[h][1]} = csa_six(40'(next_cost_sum[h]), 40'(next_cost_carry[h]),
                                                               cost_input[h][1]);
      {open_count_total[h][0], open_count_total[h][1]} = csa_six(40'(open_count_sum[h]), 40'(open_count_carry[h]),
                                                                 count_input[h][0]);
      {next_count_total[h][0], next_count_total[h][1]} = csa_six(40'(next_count_sum[h]), 40'(next_count_carry[h]),
                                                                 count_input[h][1]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (est_start) begin
        open_cost_sum[h] <= '0;
        open_cost_carry[h] <= '0;
        open_count_sum[h] <= 25'(est_format);
        open_count_carry[h] <= '0;
        open_nonzero[h] <= 9'(est_format);
        next_cost_sum[h] <= '0;
        next_cost_carry[h] <= '0;
        next_count_sum[h] <= '0;
        next_count_carry[h] <= '0;
        next_nonzero[h] <= '0;
      end else if (stream_valid && stream_done) begin
        closed_cost_sum[h] <= 38'(open_cost_total[h][0]);
        closed_cost_carry[h] <= 38'(open_cost_total[h][1]);
        closed_count_sum[h] <= 25'(open_count_total[h][0]);
        closed_count_carry[h] <= 25'(open_count_total[h][1]);
        closed_nonzero[h] <= open_nonzero[h] + nonzero_input[h][0];
        open_cost_sum[h] <= 38'(next_cost_total[h][0]);
        open_cost_carry[h] <= 38'(next_cost_total[h][1]);
        open_count_sum[h] <= 25'(next_count_total[h][0]);
        open_count_carry[h] <= 25'(next_count_total[h][1]);
        open_nonzero[h] <= next_nonzero[h] + nonzero_input[h][1];
        next_cost_sum[h] <= '0;
        next_cost_carry[h] <= '0;
        next_count_sum[h] <= '0;
        next_count_carry[h] <= '0;
        next_nonzero[h] <= '0;
      end else if (stream_valid) begin
        open_cost_sum[h] <= 38'(open_cost_total[h][0]);
        open_cost_carry[h] <= 38'(open_cost_total[h][1]);
        open_count_sum[h] <= 25'(open_count_total[h][0]);
        open_count_carry[h] <= 25'(open_count_total[h][1]);
        open_nonzero[h] <= open_nonzero[h] + nonzero_input[h][0];
        next_cost_sum[h] <= 38'(next_cost_total[h][0]);
        next_cost_carry[h] <= 38'(next_cost_total[h][1]);
        next_count_sum[h] <= 25'(next_count_total[h][0]);
        next_count_carry[h] <= 25'(next_count_total[h][1]);
        next_nonzero[h] <= next_nonzero[h] + nonzero_input[h][1];
      end
    end
  end

  // Closed alphabets go to the F(N) unit, histogram 0 first
  logic [1:0] closed_alphabet;
  logic       closed_valid;
  logic       second_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_alphabet <= '0;
      closed_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (est_start) begin
        closed_alphabet <= est_format ? ALPHABET_MATCH_LENGTH : ALPHABET_LITERAL;
      end else if (closed_valid) begin
        closed_alphabet <= closed_alphabet + 2'd1;
      end
      closed_valid <= stream_valid && stream_done;
      second_valid <= closed_valid && pair;
    end
  end

  // Term totals
  logic [24:0] term_count_sum;
  logic [24:0] term_count_carry;
  logic [37:0] term_cost_sum;
  logic [37:0] term_cost_carry;
  logic [8:0]  term_nonzero;
  logic        term_literal;
  logic        term_valid;
  logic        term_histogram;
  logic        term_last;
  logic [1:0]  term_alphabet;

  // The alphabet counter has already moved on when the second term issues
  assign term_alphabet = second_valid ? closed_alphabet - 2'd1 : closed_alphabet;

  always_ff @(posedge gated_clk) begin
    term_count_sum <= closed_count_sum[second_valid];
    term_count_carry <= closed_count_carry[second_valid];
    term_cost_sum <= closed_cost_sum[second_valid];
    term_cost_carry <= closed_cost_carry[second_valid];
    term_nonzero <= closed_nonzero[second_valid];
    term_literal <= term_alphabet == ALPHABET_LITERAL || (format && term_alphabet == ALPHABET_MATCH_LENGTH);
    term_histogram <= second_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= closed_valid | second_valid;
      term_last <= term_alphabet == ALPHABET_OFFSET && (second_valid || (closed_valid && !pair));
    end
  end

  // Header less the symbol costs, and the low half of N. The costs are
  // subtracted as the complements of both vectors plus two, modulo 2^40.
  logic [14:0] header_base;
  logic [39:0] offset_operand [5];
  logic [39:0] offset_level1 [3];
  logic [39:0] offset_level2 [2];
  logic [39:0] offset_sum;
  logic [39:0] offset_carry;
  logic [13:0] low_count;
  logic [11:0] high_count_sum;
  logic [11:0] high_count_carry;
  logic        split_valid;
  logic        split_histogram;
  logic        split_last;

  always_comb begin
    if (format) begin
      header_base = term_literal ? HEADER_DEFLATE_LITERAL : HEADER_DEFLATE_DISTANCE;
    end else begin
      header_base = term_literal ? HEADER_ZSTD_LITERAL : HEADER_ZSTD_CODE;
    end

    // H1 is 1,024 for Zstandard literals and 1,280 for every other alphabet
    offset_operand[0] = ~40'(term_cost_sum);
    offset_operand[1] = ~40'(term_cost_carry);
    offset_operand[2] = 40'(term_nonzero) << 10;
    offset_operand[3] = format || !term_literal ? 40'(term_nonzero) << 8 : 40'd0;
    offset_operand[4] = 40'(header_base) + 40'd2;

    offset_level1[0] = csa_sum(offset_operand[0], offset_operand[1], offset_operand[2]);
    offset_level1[1] = csa_carry(offset_operand[0], offset_operand[1], offset_operand[2]);
    offset_level1[2] = offset_operand[3];
    offset_level2[0] = csa_sum(offset_level1[0], offset_level1[1], offset_level1[2]);
    offset_level2[1] = csa_carry(offset_level1[0], offset_level1[1], offset_level1[2]);
  end

  always_ff @(posedge gated_clk) begin
    offset_sum <= csa_sum(offset_level2[0], offset_level2[1], offset_operand[4]);
    offset_carry <= csa_carry(offset_level2[0], offset_level2[1], offset_operand[4]);
    low_count <= 14'(term_count_sum[12:0]) + 14'(term_count_carry[12:0]);
    high_count_sum <= term_count_sum[24:13];
    high_count_carry <= term_count_carry[24:13];
    split_histogram <= term_histogram;
  end

  // N of the alphabet
  logic [24:0] total_count;
  logic        total_valid;
  logic        total_last;
  logic        total_histogram;

  always_ff @(posedge gated_clk) begin
    total_count <= {high_count_sum + high_count_carry + 12'(low_count[13]), low_count[12:0]};
    total_histogram <= split_histogram;
  end

  // Logarithm of N in two steps, the leading one and then the table. The
  // table keeps a register behind it, because synthesis otherwise pulls the
  // mantissa register through the table into the leading-one stage.
  logic [4:0]  total_exponent;
  logic [5:0]  total_mantissa;
  logic [24:0] normal_count;
  logic        normal_valid;
  logic        normal_last;
  logic        normal_histogram;
  logic [12:0] log_total;
  logic [24:0] log_count;
  logic        log_valid;
  logic        log_last;
  logic        log_histogram;

  always_ff @(posedge gated_clk) begin
    total_exponent <= log_exponent(total_count);
    total_mantissa <= log_mantissa(total_count);
    normal_count <= total_count;
    normal_histogram <= total_histogram;
    log_total <= {total_exponent, log_fraction(total_mantissa)};
    log_count <= normal_count;
    log_histogram <= normal_histogram;
  end

  // F(N) as a carry-save pair, thirteen partial products in five 3:2 levels
  logic [39:0] product_partial [13];
  logic [39:0] product_level1 [9];
  logic [39:0] product_level2 [6];
  logic [39:0] product_level3 [4];
  logic [39:0] product_level4 [3];
  logic [37:0] product_sum;
  logic [37:0] product_carry;
  logic        product_valid;
  logic        product_last;
  logic        product_histogram;

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      product_partial[j] = log_total[j] ? 40'(log_count) << j : 40'd0;
    end

    for (int g = 0; g < 4; g++) begin
      product_level1[2*g] = csa_sum(product_partial[3*g], product_partial[3*g+1], product_partial[3*g+2]);
      product_level1[2*g+1] = csa_carry(product_partial[3*g], product_partial[3*g+1], product_partial[3*g+2]);
    end
    product_level1[8] = product_partial[12];

    for (int g = 0; g < 3; g++) begin
      product_level2[2*g] = csa_sum(product_level1[3*g], product_level1[3*g+1], product_level1[3*g+2]);
      product_level2[2*g+1] = csa_carry(product_level1[3*g], product_level1[3*g+1], product_level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      product_level3[2*g] = csa_sum(product_level2[3*g], product_level2[3*g+1], product_level2[3*g+2]);
      product_level3[2*g+1] = csa_carry(product_level2[3*g], product_level2[3*g+1], product_level2[3*g+2]);
    end

    product_level4[0] = csa_sum(product_level3[0], product_level3[1], product_level3[2]);
    product_level4[1] = csa_carry(product_level3[0], product_level3[1], product_level3[2]);
    product_level4[2] = product_level3[3];
  end

  always_ff @(posedge gated_clk) begin
    product_sum <= 38'(csa_sum(product_level4[0], product_level4[1], product_level4[2]));
    product_carry <= 38'(csa_carry(product_level4[0], product_level4[1], product_level4[2]));
    product_histogram <= log_histogram;
  end

  // Term flags
  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      split_last <= 1'b0;
      total_valid <= 1'b0;
      total_last <= 1'b0;
      log_valid <= 1'b0;
      log_last <= 1'b0;
      normal_valid <= 1'b0;
      normal_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      split_valid <= term_valid;
      split_last <= term_last;
      total_valid <= split_valid;
      total_last <= split_last;
      normal_valid <= total_valid;
      normal_last <= total_last;
      log_valid <= normal_valid;
      log_last <= normal_last;
      product_valid <= log_valid;
      product_last <= log_last;
    end
  end

  // Histogram prices, carry-save. Offsets join as they leave the split stage
  // and products as they leave the multiplier.
  logic [39:0] price_sum [2];
  logic [39:0] price_carry [2];
  logic [39:0] price_operand [2][6];
  logic [39:0] price_level1 [2][4];
  logic [39:0] price_level2 [2][3];
  logic [39:0] price_next_sum [2];
  logic [39:0] price_next_carry [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      price_operand[h][0] = price_sum[h];
      price_operand[h][1] = price_carry[h];
      price_operand[h][2] = split_valid && split_histogram == 1'(h) ? offset_sum : 40'd0;
      price_operand[h][3] = split_valid && split_histogram == 1'(h) ? offset_carry : 40'd0;
      price_operand[h][4] = product_valid && product_histogram == 1'(h) ? 40'(product_sum) : 40'd0;
      price_operand[h][5] = product_valid && product_histogram == 1'(h) ? 40'(product_carry) : 40'd0;

      for (int g = 0; g < 2; g++) begin
        price_level1[h][2*g] = csa_sum(price_operand[h][3*g], price_operand[h][3*g+1], price_operand[h][3*g+2]);
        price_level1[h][2*g+1] = csa_carry(price_operand[h][3*g], price_operand[h][3*g+1], price_operand[h][3*g+2]);
      end

      price_level2[h][0] = csa_sum(price_level1[h][0], price_level1[h][1], price_level1[h][2]);
      price_level2[h][1] = csa_carry(price_level1[h][0], price_level1[h][1], price_level1[h][2]);
      price_level2[h][2] = price_level1[h][3];

      price_next_sum[h] = csa_sum(price_level2[h][0], price_level2[h][1], price_level2[h][2]);
      price_next_carry[h] = csa_carry(price_level2[h][0], price_level2[h][1], price_level2[h][2]);
    end
  end

  // After the last product the pairs are resolved in place, 14, 13 and 13
  // bits at a time, with the carry between the steps held in a flop
  logic [2:0] settle;
  logic       settle_carry [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], product_valid & product_last};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (est_start) begin
        price_sum[h] <= '0;
        price_carry[h] <= '0;
      end else if (settle[0]) begin
        {settle_carry[h], price_sum[h][13:0]} <= 15'(price_sum[h][13:0]) + 15'(price_carry[h][13:0]);
        price_carry[h][13:0] <= '0;
      end else if (settle[1]) begin
        {settle_carry[h], price_sum[h][26:14]} <= 14'(price_sum[h][26:14]) + 14'(price_carry[h][26:14])
                                                + 14'(settle_carry[h]);
        price_carry[h][26:14] <= '0;
      end else if (settle[2]) begin
        price_sum[h][39:27] <= price_sum[h][39:27] + price_carry[h][39:27] + 13'(settle_carry[h]);
        price_carry[h][39:27] <= '0;
      end else if (split_valid || product_valid) begin
        price_sum[h] <= price_next_sum[h];
        price_carry[h] <= price_next_carry[h];
      end
    end
  end

  assign est_price0 = price_sum[0];
  assign est_price1 = price_sum[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      est_price_valid <= 1'b0;
    end else begin
      est_price_valid <= settle[2];
    end
  end

endmodule
