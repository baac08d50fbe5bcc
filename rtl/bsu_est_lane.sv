// One estimator lane: the cost F(x) = x L(x) of one symbol count per cycle
module bsu_est_lane
  import bsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] in_count,
  input  logic [1:0]  in_alphabet,
  output logic [27:0] out_cost,
  output logic [15:0] out_count,
  output logic        out_nonzero,
  output logic [3:0]  out_alphabet_select
);

  logic gated_clk;

  bsu_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Logarithm
  logic [15:0] log_count;
  logic [1:0]  log_alphabet;
  logic [11:0] log_value;

  always_ff @(posedge gated_clk) begin
    log_count <= in_count;
    log_alphabet <= in_alphabet;
    log_value <= 12'(fixed_log2({9'd0, in_count}));
  end

  // Partial products on the three nibbles of L
  logic [15:0] product_count;
  logic [1:0]  product_alphabet;
  logic [19:0] product_low;
  logic [19:0] product_middle;
  logic [19:0] product_high;

  always_ff @(posedge gated_clk) begin
    product_count <= log_count;
    product_alphabet <= log_alphabet;
    product_low <= log_count * log_value[3:0];
    product_middle <= log_count * log_value[7:4];
    product_high <= log_count * log_value[11:8];
  end

  // Cost, with the alphabet decoded for the masks behind the lane
  always_ff @(posedge gated_clk) begin
    out_count <= product_count;
    out_alphabet_select <= 4'b0001 << product_alphabet;
    out_nonzero <= |product_count;
    out_cost <= 28'(product_low) + {4'd0, product_middle, 4'd0} + {product_high, 8'd0};
  end

endmodule
