// Integrated clock gate, held open while its domain is in reset
module bsu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Flops behind the gate reset synchronously, so reset must pass edges
  logic open_request;

  assign open_request = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
