// Length and offset code counts of the open segment, with the drain copy of
// the segment before it. Code index i is literal length i (0 to 35), match
// length i - 36 (36 to 88) or offset i - 89 (89 to 120). At a segment close
// the counts, with any increment of that cycle, move to the copy and the
// counters restart from zero.
module bsu_code_count (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        count_ll,
  input  logic [5:0]  ll_code,
  input  logic        count_ml,
  input  logic [5:0]  ml_code,
  input  logic        count_of,
  input  logic [4:0]  of_code,
  input  logic        seg_close,
  input  logic        word_read,
  input  logic [4:0]  word_select,
  output logic [63:0] word_data
);

  localparam int CODES = 121;
  localparam int WORDS = 31;

  logic        inc_ll;
  logic        inc_ml;
  logic        inc_of;
  logic        close;
  logic [5:0]  ll_index;
  logic [5:0]  ml_index;
  logic [4:0]  of_index;
  logic [15:0] word_count [4 * WORDS];
  logic        copy_clk [3];
  logic        read_pending;
  logic [WORDS-1:0] word_pick;
  logic [63:0] selected_word;
  logic        word_clk;

  // Input stage
  // The increments are taken a cycle late so that the decode into 121 clock
  // gate enables starts from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_ll <= 1'b0;
      inc_ml <= 1'b0;
      inc_of <= 1'b0;
      close  <= 1'b0;
    end else begin
      inc_ll <= count_ll;
      inc_ml <= count_ml;
      inc_of <= count_of;
      close  <= seg_close;
    end
  end

  always_ff @(posedge clk) begin
    ll_index <= ll_code;
    ml_index <= ml_code;
    of_index <= of_code;
  end

  // Counters
  for (genvar i = 0; i < CODES; i++) begin : g_code
    logic        hit;
    logic [15:0] count;
    logic [15:0] total;
    logic [15:0] copy;
    logic        count_clk;

    if (i < 36) begin : g_ll
      assign hit = inc_ll && ll_index == 6'(i);
    end else if (i < 89) begin : g_ml
      assign hit = inc_ml && ml_index == 6'(i - 36);
    end else begin : g_of
      assign hit = inc_of && of_index == 5'(i - 89);
    end

    assign total = count + 16'(hit && !(&count));

    bsu_clock_gate u_gate (
      .clk       (clk),
      .enable    (hit | close),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || close) begin
        count <= '0;
      end else begin
        count <= total;
      end
    end

    // Drain copy, one clock gate per alphabet
    always_ff @(posedge copy_clk[i < 36 ? 0 : (i < 89 ? 1 : 2)]) begin
      copy <= total;
    end

    assign word_count[i] = copy;
  end

  for (genvar a = 0; a < 3; a++) begin : g_copy_gate
    bsu_clock_gate u_gate (
      .clk       (clk),
      .enable    (close),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (copy_clk[a])
    );
  end

  // Drain word select
  for (genvar j = CODES; j < 4 * WORDS; j++) begin : g_unused
    assign word_count[j] = '0;
  end

  // The select is decoded a cycle ahead, so the word mux starts from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= word_read;
    end
  end

  always_ff @(posedge clk) begin
    word_pick <= WORDS'(1) << word_select;
  end

  always_comb begin
    selected_word = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (word_pick[w]) begin
        selected_word = selected_word | {word_count[4 * w + 3], word_count[4 * w + 2], word_count[4 * w + 1], word_count[4 * w]};
      end
    end
  end

  bsu_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_pending),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= selected_word;
  end

endmodule
