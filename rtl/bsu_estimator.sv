// Estimator: prices one histogram, or two at once, from the store words that
// merge control streams in. Two streams of ESTIMATOR_LANES / 2 lanes each take
// their own word per cycle, sum the symbol costs, counts and non-zero flags
// per alphabet, and hand each alphabet to a shared F(N) unit as soon as its
// last word has passed. In a single pass both streams add into histogram 0.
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

  // Lanes
  logic [27:0] cost [2][STREAM_LANES];
  logic [15:0] count [2][STREAM_LANES];
  logic        nonzero [2][STREAM_LANES];
  logic [3:0]  alphabet_select [2][STREAM_LANES];

  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar k = 0; k < STREAM_LANES; k++) begin : g_lane
      bsu_est_lane u_lane (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .enable              (active | est_start),
        .in_count            (lane_count[s][k]),
        .in_alphabet         (lane_alphabet[s][k]),
        .out_cost            (cost[s][k]),
        .out_count           (count[s][k]),
        .out_nonzero         (nonzero[s][k]),
        .out_alphabet_select (alphabet_select[s][k])
      );
    end
  end

  // Valid and tokens alongside the lanes
  logic [LANE_LATENCY-1:0]   lane_valid_delay;
  logic [4*LANE_LATENCY-1:0] lane_done_delay;
  logic                      costed_valid;
  logic [3:0]                costed_done;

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

  // Alphabets are contiguous in word order, and the symbols of one cycle
  // belong to at most two of them: the open one and the one after it. Each
  // histogram therefore keeps two running sums, and the token of an alphabet's
  // last word closes the open sum and makes the next one open.
  logic [3:0] open_select;
  logic [3:0] next_select;

  assign next_select = {open_select[2:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      open_select <= 4'b0001;
    end else if (est_start) begin
      open_select <= est_format ? 4'b0100 : 4'b0001;
    end else if (|(costed_done & open_select)) begin
      open_select <= next_select;
    end
  end

  // Open and next sums of each stream. The operands are masked and summed in
  // one expression each, so that synthesis builds adder trees rather than a
  // chain of adds.
  logic [27:0] lane_cost [2][2][4];
  logic [15:0] lane_total [2][2][4];
  logic        lane_nonzero [2][2][4];
  logic [29:0] stream_cost [2][2];
  logic [17:0] stream_count [2][2];
  logic [2:0]  stream_nonzero [2][2];
  logic        stream_valid;
  logic        stream_done;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int part = 0; part < 2; part++) begin
        for (int k = 0; k < 4; k++) begin
          lane_cost[s][part][k] = '0;
          lane_total[s][part][k] = '0;
          lane_nonzero[s][part][k] = 1'b0;
          if (k < STREAM_LANES
              && |(alphabet_select[s][k % STREAM_LANES] & (part == 0 ? open_select : next_select))) begin
            lane_cost[s][part][k] = cost[s][k % STREAM_LANES];
            lane_total[s][part][k] = count[s][k % STREAM_LANES];
            lane_nonzero[s][part][k] = nonzero[s][k % STREAM_LANES];
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int part = 0; part < 2; part++) begin
        stream_cost[s][part] <= 30'(lane_cost[s][part][0]) + 30'(lane_cost[s][part][1])
                              + 30'(lane_cost[s][part][2]) + 30'(lane_cost[s][part][3]);
        stream_count[s][part] <= 18'(lane_total[s][part][0]) + 18'(lane_total[s][part][1])
                               + 18'(lane_total[s][part][2]) + 18'(lane_total[s][part][3]);
        stream_nonzero[s][part] <= 3'(lane_nonzero[s][part][0]) + 3'(lane_nonzero[s][part][1])
                                 + 3'(lane_nonzero[s][part][2]) + 3'(lane_nonzero[s][part][3]);
      end
    end
  end

  // Open and next sums of each histogram. A single pass adds both streams
  // into histogram 0.
  logic [30:0] cost_sum [2][2];
  logic [18:0] count_sum [2][2];
  logic [3:0]  nonzero_sum [2][2];
  logic        sum_valid;
  logic        sum_done;

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      cost_sum[0][part] <= 31'(stream_cost[0][part]) + (pair ? 31'd0 : 31'(stream_cost[1][part]));
      count_sum[0][part] <= 19'(stream_count[0][part]) + (pair ? 19'd0 : 19'(stream_count[1][part]));
      nonzero_sum[0][part] <= 4'(stream_nonzero[0][part]) + (pair ? 4'd0 : 4'(stream_nonzero[1][part]));
      cost_sum[1][part] <= pair ? 31'(stream_cost[1][part]) : 31'd0;
      count_sum[1][part] <= pair ? 19'(stream_count[1][part]) : 19'd0;
      nonzero_sum[1][part] <= pair ? 4'(stream_nonzero[1][part]) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      stream_done <= 1'b0;
      sum_valid <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      stream_valid <= costed_valid;
      stream_done <= |(costed_done & open_select);
      sum_valid <= stream_valid;
      sum_done <= stream_done;
    end
  end

  // Running sums. Deflate's end-of-block symbol, of count 1 and cost
  // F(1) = 0, is preset into its first alphabet.
  logic [37:0] open_cost [2];
  logic [24:0] open_count [2];
  logic [8:0]  open_nonzero [2];
  logic [37:0] next_cost [2];
  logic [24:0] next_count [2];
  logic [8:0]  next_nonzero [2];
  logic [37:0] closed_cost [2];
  logic [24:0] closed_count [2];
  logic [8:0]  closed_nonzero [2];

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (est_start) begin
        open_cost[h] <= '0;
        open_count[h] <= 25'(est_format);
        open_nonzero[h] <= 9'(est_format);
        next_cost[h] <= '0;
        next_count[h] <= '0;
        next_nonzero[h] <= '0;
      end else if (sum_valid && sum_done) begin
        closed_cost[h] <= open_cost[h] + 38'(cost_sum[h][0]);
        closed_count[h] <= open_count[h] + 25'(count_sum[h][0]);
        closed_nonzero[h] <= open_nonzero[h] + 9'(nonzero_sum[h][0]);
        open_cost[h] <= next_cost[h] + 38'(cost_sum[h][1]);
        open_count[h] <= next_count[h] + 25'(count_sum[h][1]);
        open_nonzero[h] <= next_nonzero[h] + 9'(nonzero_sum[h][1]);
        next_cost[h] <= '0;
        next_count[h] <= '0;
        next_nonzero[h] <= '0;
      end else if (sum_valid) begin
        open_cost[h] <= open_cost[h] + 38'(cost_sum[h][0]);
        open_count[h] <= open_count[h] + 25'(count_sum[h][0]);
        open_nonzero[h] <= open_nonzero[h] + 9'(nonzero_sum[h][0]);
        next_cost[h] <= next_cost[h] + 38'(cost_sum[h][1]);
        next_count[h] <= next_count[h] + 25'(count_sum[h][1]);
        next_nonzero[h] <= next_nonzero[h] + 9'(nonzero_sum[h][1]);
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
      closed_valid <= sum_valid && sum_done;
      second_valid <= closed_valid && pair;
    end
  end

  // Term totals
  logic [24:0] term_count;
  logic [37:0] term_cost;
  logic [8:0]  term_nonzero;
  logic        term_literal;
  logic        term_valid;
  logic        term_histogram;
  logic        term_last;
  logic [1:0]  term_alphabet;

  // The alphabet counter has already moved on when the second term issues
  assign term_alphabet = second_valid ? closed_alphabet - 2'd1 : closed_alphabet;

  always_ff @(posedge gated_clk) begin
    term_count <= closed_count[second_valid];
    term_cost <= closed_cost[second_valid];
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

  // Header and logarithm of N
  logic [19:0] header_symbols;
  logic [19:0] log_header;
  logic [12:0] log_total;
  logic [24:0] log_count;
  logic [37:0] log_cost;
  logic        log_valid;
  logic        log_histogram;
  logic        log_last;

  // H1 is 1,024 for Zstandard literals and 1,280 for every other alphabet
  always_comb begin
    header_symbols = {1'b0, term_nonzero, 10'd0};
    if (format || !term_literal) begin
      header_symbols = header_symbols + {3'd0, term_nonzero, 8'd0};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (format) begin
      log_header <= (term_literal ? 20'(HEADER_DEFLATE_LITERAL) : 20'(HEADER_DEFLATE_DISTANCE)) + header_symbols;
    end else begin
      log_header <= (term_literal ? 20'(HEADER_ZSTD_LITERAL) : 20'(HEADER_ZSTD_CODE)) + header_symbols;
    end
    log_total <= fixed_log2(term_count);
    log_count <= term_count;
    log_cost <= term_cost;
    log_histogram <= term_histogram;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_last <= 1'b0;
    end else begin
      log_valid <= term_valid;
      log_last <= term_last;
    end
  end

  // F(N) partial products on the nibbles of L(N), and the rest of the term
  logic [28:0] partial [4];
  logic [39:0] partial_offset;
  logic        partial_valid;
  logic        partial_histogram;
  logic        partial_last;

  always_ff @(posedge gated_clk) begin
    partial[0] <= log_count * log_total[3:0];
    partial[1] <= log_count * log_total[7:4];
    partial[2] <= log_count * log_total[11:8];
    partial[3] <= log_total[12] ? 29'(log_count) : 29'd0;
    partial_offset <= 40'(log_header) - 40'(log_cost);
    partial_histogram <= log_histogram;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= log_valid;
      partial_last <= log_last;
    end
  end

  // F(N), which fits 38 bits
  logic [37:0] product;
  logic [39:0] product_offset;
  logic        product_valid;
  logic        product_histogram;
  logic        product_last;

  always_ff @(posedge gated_clk) begin
    product <= 38'(partial[0]) + 38'({partial[1], 4'd0}) + 38'({partial[2], 8'd0}) + 38'({partial[3], 12'd0});
    product_offset <= partial_offset;
    product_histogram <= partial_histogram;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_last <= partial_last;
    end
  end

  // Term price F(N) - sum F(h) + H0 + H1 nz
  logic [39:0] term_price;
  logic        price_valid;
  logic        price_histogram;
  logic        price_last;

  always_ff @(posedge gated_clk) begin
    term_price <= 40'(product) + product_offset;
    price_histogram <= product_histogram;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      price_valid <= 1'b0;
      price_last <= 1'b0;
    end else begin
      price_valid <= product_valid;
      price_last <= product_last;
    end
  end

  // Histogram prices
  always_ff @(posedge gated_clk) begin
    if (est_start) begin
      est_price0 <= '0;
      est_price1 <= '0;
    end else if (price_valid && !price_histogram) begin
      est_price0 <= est_price0 + term_price;
    end else if (price_valid) begin
      est_price1 <= est_price1 + term_price;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_price_valid <= 1'b0;
    end else begin
      est_price_valid <= price_valid & price_last;
    end
  end

endmodule
