// Reset synchronizer: the pin clears the first two stages at once, and a
// third stage without reset passes their level on at the next edge, so the
// reset rises one edge after the pin falls and falls three edges after it
// rises, and changes only at an edge of its clock
module bsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  always_ff @(posedge clk) begin
    stage3_n <= stage2_n;
  end

  // Scan test drives the reset straight from its pin
  assign rst = scan_mode ? ~rst_n : ~stage3_n;

endmodule
