// One byte lane of the literal histogram, with two tables of 64 words that
// hold four 16-bit counts each. A byte is read from its table in the cycle
// after it arrives, incremented two cycles later and written back in the
// cycle after that. Bytes still in flight to the same word and table are
// forwarded, so the lane takes any byte pattern at one byte per cycle.
module bsu_lit_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        byte_valid,
  input  logic [7:0]  byte_value,
  input  logic        byte_table,
  input  logic        drain_read,
  input  logic        drain_table,
  input  logic [5:0]  drain_addr,
  input  logic        clear,
  output logic [63:0] drain_data
);

  logic        s0_valid;
  logic        s0_table;
  logic [5:0]  s0_addr;
  logic [1:0]  s0_field;

  logic        s1_valid;
  logic        s1_table;
  logic [5:0]  s1_addr;
  logic [1:0]  s1_field;
  logic        s1_hit2;
  logic        s1_hit3;

  logic        s2_valid;
  logic        s2_table;
  logic [5:0]  s2_addr;
  logic [3:0]  s2_pick;
  logic        s2_hit1;
  logic [63:0] s2_word;

  logic        w_valid;
  logic        w_table;
  logic [5:0]  w_addr;
  logic [63:0] w_word;
  logic [63:0] w2_word;

  logic        zero_valid;
  logic        zero_both;
  logic        zero_table;
  logic [5:0]  zero_addr;
  logic        drain_capture;

  logic [63:0] rd_data [2];
  logic [63:0] table_word;
  logic [63:0] read_word;
  logic [63:0] base_word;
  logic [63:0] updated_word;

  logic        pipe_clk;
  logic        drain_clk;

  // Byte stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= byte_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_table <= byte_table;
    s0_addr  <= byte_value[7:2];
    s0_field <= byte_value[1:0];
  end

  // Read stage
  // The forwarding selects are compared here, one stage ahead of their use.
  // Byte c-2 sits in s2 and byte c-3 in w while byte c is in s0.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_table <= s0_table;
    s1_addr  <= s0_addr;
    s1_field <= s0_field;
    s1_hit2  <= s0_valid && s2_valid && s0_table == s2_table && s0_addr == s2_addr;
    s1_hit3  <= s0_valid && w_valid && s0_table == w_table && s0_addr == w_addr;
  end

  // Forwarding into the read register
  // A byte that matches the write of byte c-3 was read while that write met
  // it in the macro, so its read data is unknown and w2_word is taken instead.
  assign table_word = s1_table ? rd_data[1] : rd_data[0];
  assign read_word  = s1_hit2 ? w_word : (s1_hit3 ? w2_word : table_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_table <= s1_table;
    s2_addr  <= s1_addr;
    s2_pick  <= 4'b0001 << s1_field;
    s2_hit1  <= s1_valid && s2_valid && s1_table == s2_table && s1_addr == s2_addr;
  end

  // Count loop
  // Every field has its own incrementer, so no field select sits between
  // the forwarded word and the adder.
  assign base_word = s2_hit1 ? w_word : s2_word;

  for (genvar k = 0; k < 4; k++) begin : g_field
    logic [15:0] count;
    logic [15:0] incremented;

    assign count       = base_word[16 * k +: 16];
    assign incremented = (&count) ? count : count + 16'd1;
    assign updated_word[16 * k +: 16] = s2_pick[k] ? incremented : count;
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_table <= s2_table;
    w_addr  <= s2_addr;
  end

  // Count words
  bsu_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (s1_valid | s2_valid | w_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    s2_word <= read_word;
    w_word  <= updated_word;
    w2_word <= w_word;
  end

  // Drain and clear
  // The zero write of a drained word follows its read by one cycle, so that
  // the read never meets a write of the same word.
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_valid    <= 1'b0;
      drain_capture <= 1'b0;
    end else begin
      zero_valid    <= drain_read | clear;
      drain_capture <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    zero_both  <= clear;
    zero_table <= drain_table;
    zero_addr  <= drain_addr;
  end

  bsu_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_capture),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= zero_table ? rd_data[1] : rd_data[0];
  end

  // Tables
  for (genvar t = 0; t < 2; t++) begin : g_table
    logic       drain_here;
    logic       count_write;
    logic       zero_write;
    logic       rd_en;
    logic [5:0] rd_addr;
    logic       wr_en;
    logic [5:0] wr_addr;
    logic [63:0] wr_data;

    assign drain_here  = drain_read && drain_table == t;
    assign count_write = w_valid && w_table == t;
    assign zero_write  = zero_valid && (zero_both || zero_table == t);

    assign rd_en   = drain_here || (s0_valid && s0_table == t);
    assign rd_addr = drain_here ? drain_addr : s0_addr;
    assign wr_en   = count_write || zero_write;
    assign wr_addr = count_write ? w_addr : zero_addr;
    assign wr_data = count_write ? w_word : 64'd0;

    bsu_regfile_64x64 u_table (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[t]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data)
    );

    // A table that is drained or cleared takes no count traffic
    assert property (@(posedge clk) disable iff (rst) !(drain_here && s0_valid && s0_table == t));
    assert property (@(posedge clk) disable iff (rst) !(count_write && zero_write));
  end

endmodule
