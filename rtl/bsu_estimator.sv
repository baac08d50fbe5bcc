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
      lane_count <= word_symbol;
      lane_alphabet <= word_alphabet;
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

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(est_valid && held_count == 2'd3));
      end
    end
  end

  // Lanes
  logic [27:0] cost [2][STREAM_LANES];
  logic [15:0] count [2][STREAM_LANES];
  logic        nonzero [2][STREAM_LANES];
  logic [1:0]  alphabet [2][STREAM_LANES];

  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar k = 0; k < STREAM_LANES; k++) begin : g_lane
      bsu_est_lane u_lane (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .enable       (active | est_start),
        .in_count     (lane_count[s][k]),
        .in_alphabet  (lane_alphabet[s][k]),
        .out_cost     (cost[s][k]),
        .out_count    (count[s][k]),
        .out_nonzero  (nonzero[s][k]),
        .out_alphabet (alphabet[s][k])
      );
    end
  end

  logic       costed_valid [LANE_LATENCY];
  logic [3:0] costed_done [LANE_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      costed_valid <= '{default: 1'b0};
      costed_done <= '{default: 4'd0};
    end else begin
      costed_valid[0] <= lane_valid;
      costed_done[0] <= lane_done;
      for (int stage = 1; stage < LANE_LATENCY; stage++) begin
        costed_valid[stage] <= costed_valid[stage-1];
        costed_done[stage] <= costed_done[stage-1];
      end
    end
  end

  // Per-alphabet sums of each histogram. A single pass adds both streams into
  // histogram 0. The operands are masked and summed in one expression each,
  // so that synthesis builds adder trees rather than a chain of adds.
  logic [27:0] lane_cost [2][4][8];
  logic [15:0] lane_total [2][4][8];
  logic        lane_nonzero [2][4][8];
  logic [30:0] cost_sum [2][4];
  logic [18:0] count_sum [2][4];
  logic [3:0]  nonzero_sum [2][4];
  logic        sum_valid;
  logic [3:0]  sum_done;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 4; a++) begin
        for (int lane = 0; lane < 8; lane++) begin
          lane_cost[h][a][lane] = '0;
          lane_total[h][a][lane] = '0;
          lane_nonzero[h][a][lane] = 1'b0;
        end
        for (int s = 0; s < 2; s++) begin
          for (int k = 0; k < STREAM_LANES; k++) begin
            if (alphabet[s][k] == 2'(a) && (h == 0 ? s == 0 || !pair : s == 1 && pair)) begin
              lane_cost[h][a][4*s+k] = cost[s][k];
              lane_total[h][a][4*s+k] = count[s][k];
              lane_nonzero[h][a][4*s+k] = nonzero[s][k];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 4; a++) begin
        cost_sum[h][a] <= 31'(lane_cost[h][a][0]) + 31'(lane_cost[h][a][1]) + 31'(lane_cost[h][a][2])
                        + 31'(lane_cost[h][a][3]) + 31'(lane_cost[h][a][4]) + 31'(lane_cost[h][a][5])
                        + 31'(lane_cost[h][a][6]) + 31'(lane_cost[h][a][7]);
        count_sum[h][a] <= 19'(lane_total[h][a][0]) + 19'(lane_total[h][a][1]) + 19'(lane_total[h][a][2])
                         + 19'(lane_total[h][a][3]) + 19'(lane_total[h][a][4]) + 19'(lane_total[h][a][5])
                         + 19'(lane_total[h][a][6]) + 19'(lane_total[h][a][7]);
        nonzero_sum[h][a] <= 4'(lane_nonzero[h][a][0]) + 4'(lane_nonzero[h][a][1]) + 4'(lane_nonzero[h][a][2])
                           + 4'(lane_nonzero[h][a][3]) + 4'(lane_nonzero[h][a][4]) + 4'(lane_nonzero[h][a][5])
                           + 4'(lane_nonzero[h][a][6]) + 4'(lane_nonzero[h][a][7]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_done <= '0;
    end else begin
      sum_valid <= costed_valid[LANE_LATENCY-1];
      sum_done <= costed_done[LANE_LATENCY-1];
    end
  end

  // Alphabet accumulators. Deflate's end-of-block symbol, of count 1 and
  // cost F(1) = 0, is preset into its first alphabet.
  logic [37:0] total_cost [2][4];
  logic [24:0] total_count [2][4];
  logic [8:0]  total_nonzero [2][4];
  logic [3:0]  total_done;

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 4; a++) begin
        if (est_start) begin
          total_cost[h][a] <= '0;
          total_count[h][a] <= 25'(est_format && a == 2);
          total_nonzero[h][a] <= 9'(est_format && a == 2);
        end else if (sum_valid) begin
          total_cost[h][a] <= total_cost[h][a] + 38'(cost_sum[h][a]);
          total_count[h][a] <= total_count[h][a] + 25'(count_sum[h][a]);
          total_nonzero[h][a] <= total_nonzero[h][a] + 9'(nonzero_sum[h][a]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_done <= '0;
    end else begin
      total_done <= sum_valid ? sum_done : 4'd0;
    end
  end

  // Term selection. Term j of histogram h is bit 2 j + h, and Deflate has
  // terms 2 and 3 only.
  logic [7:0] pending;
  logic [7:0] arrived;
  logic [7:0] candidates;
  logic [7:0] chosen;
  logic       issue_valid;
  logic [1:0] issue_term;
  logic       issue_histogram;
  logic       issue_last;

  always_comb begin
    arrived = '0;
    for (int j = 0; j < 4; j++) begin
      if (!format || j >= 2) begin
        arrived[2*j] = total_done[j];
        arrived[2*j+1] = total_done[j] & pair;
      end
    end
    candidates = pending | arrived;
    chosen = candidates & (~candidates + 8'd1);
  end

  always_ff @(posedge clk) begin
    if (rst || est_start) begin
      pending <= '0;
      issue_valid <= 1'b0;
      issue_term <= '0;
      issue_histogram <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      pending <= candidates & ~chosen;
      issue_valid <= |candidates;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (chosen[bit_index]) begin
          issue_term <= 2'(bit_index / 2);
          issue_histogram <= 1'(bit_index % 2);
        end
      end
      issue_last <= chosen[7] | (chosen[6] & ~pair);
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

  always_ff @(posedge gated_clk) begin
    term_count <= total_count[issue_histogram][issue_term];
    term_cost <= total_cost[issue_histogram][issue_term];
    term_nonzero <= total_nonzero[issue_histogram][issue_term];
    term_literal <= issue_term == 2'd0 || (format && issue_term == 2'd2);
    term_histogram <= issue_histogram;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= issue_valid;
      term_last <= issue_valid & issue_last;
    end
  end

  // Header and logarithm of N
  logic [14:0] header_fixed;
  logic [39:0] header_symbols;
  logic [12:0] log_total;
  logic [24:0] log_count;
  logic [39:0] log_offset;
  logic        log_valid;
  logic        log_histogram;
  logic        log_last;

  always_comb begin
    if (format) begin
      header_fixed = term_literal ? HEADER_DEFLATE_LITERAL : HEADER_DEFLATE_DISTANCE;
    end else begin
      header_fixed = term_literal ? HEADER_ZSTD_LITERAL : HEADER_ZSTD_CODE;
    end
    // H1 is 1,024 for Zstandard literals and 1,280 for every other alphabet
    header_symbols = {21'd0, term_nonzero, 10'd0};
    if (format || !term_literal) begin
      header_symbols = header_symbols + {23'd0, term_nonzero, 8'd0};
    end
  end

  always_ff @(posedge gated_clk) begin
    log_total <= fixed_log2(term_count);
    log_count <= term_count;
    log_offset <= 40'(header_fixed) + header_symbols - 40'(term_cost);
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

  // F(N) partial products on the nibbles of L(N)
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
    partial_offset <= log_offset;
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

  // Term price F(N) - sum F(h) + H0 + H1 nz
  logic [39:0] term_price;
  logic        price_valid;
  logic        price_histogram;
  logic        price_last;

  always_ff @(posedge gated_clk) begin
    term_price <= 40'(partial[0]) + 40'({partial[1], 4'd0}) + 40'({partial[2], 8'd0})
                + 40'({partial[3], 12'd0}) + partial_offset;
    price_histogram <= partial_histogram;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      price_valid <= 1'b0;
      price_last <= 1'b0;
    end else begin
      price_valid <= partial_valid;
      price_last <= partial_last;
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
