// Literal histogram: four byte lanes and the saturating sum of their drained words
module bsu_lit_hist (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  byte_valid,
  input  logic [31:0] byte_data,
  input  logic [3:0]  byte_table,
  input  logic        drain_read,
  input  logic        drain_table,
  input  logic [5:0]  drain_addr,
  input  logic        clear,
  output logic [63:0] drain_sum
);

  logic [63:0] lane_data [4];
  logic        read_delay1;
  logic        read_delay2;
  logic        sum_clk;

  // Lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    bsu_lit_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .byte_valid  (byte_valid[k]),
      .byte_value  (byte_data[8 * k +: 8]),
      .byte_table  (byte_table[k]),
      .drain_read  (drain_read),
      .drain_table (drain_table),
      .drain_addr  (drain_addr),
      .clear       (clear),
      .drain_data  (lane_data[k])
    );
  end

  // Lane words are ready two cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
    end else begin
      read_delay1 <= drain_read;
      read_delay2 <= read_delay1;
    end
  end

  // Saturating sum per byte
  bsu_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (read_delay2),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  for (genvar f = 0; f < 4; f++) begin : g_field
    logic [17:0] total;

    assign total = 18'(lane_data[0][16 * f +: 16])
                 + 18'(lane_data[1][16 * f +: 16])
                 + 18'(lane_data[2][16 * f +: 16])
                 + 18'(lane_data[3][16 * f +: 16]);

    always_ff @(posedge sum_clk) begin
      drain_sum[16 * f +: 16] <= (|total[17:16]) ? 16'hffff : total[15:0];
    end
  end

endmodule
