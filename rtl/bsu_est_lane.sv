// One estimator lane: the cost F(x) = x L(x) of one symbol count per cycle,
// left as a carry-save pair for the adder trees behind the lane
module bsu_est_lane
  import bsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] in_count,
  input  logic [1:0]  in_alphabet,
  input  logic [3:0]  open_select,
  output logic [27:0] out_cost_sum,
  output logic [27:0] out_cost_carry,
  output logic [15:0] out_count,
  output logic        out_nonzero,
  output logic        out_open,
  output logic        out_next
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

  // Partial products, one per bit of L, reduced to two in five 3:2 levels
  logic [39:0] partial [12];
  logic [39:0] level1 [8];
  logic [39:0] level2 [6];
  logic [39:0] level3 [4];
  logic [39:0] level4 [3];

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      partial[j] = log_value[j] ? 40'(log_count) << j : 40'd0;
    end

    for (int g = 0; g < 4; g++) begin
      level1[2*g] = csa_sum(partial[3*g], partial[3*g+1], partial[3*g+2]);
      level1[2*g+1] = csa_carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end

    level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = csa_sum(level1[3], level1[4], level1[5]);
    level2[3] = csa_carry(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = csa_sum(level2[3], level2[4], level2[5]);
    level3[3] = csa_carry(level2[3], level2[4], level2[5]);

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  // Cost and the sums it joins. The open alphabet is the one the estimator
  // takes at this same edge, so the masks line up with the cost.
  logic [3:0] alphabet_select;

  assign alphabet_select = 4'b0001 << log_alphabet;

  always_ff @(posedge gated_clk) begin
    out_cost_sum <= 28'(csa_sum(level4[0], level4[1], level4[2]));
    out_cost_carry <= 28'(csa_carry(level4[0], level4[1], level4[2]));
    out_count <= log_count;
    out_nonzero <= |log_count;
    out_open <= |(alphabet_select & open_select);
    out_next <= |(alphabet_select & {open_select[2:0], 1'b0});
  end

endmodule
