// Segment store: two banks of three 256x64 macros holding the summed counts
// of eight segments each. The drain writes the bank that is filling while the
// decision reads and writes the other one, up to three accesses a cycle. Word w
// of slot s is placed in macro w mod 3 at row 32 s + w / 3. Every macro
// output is registered before the read ports select from it, and the ports
// are registered again, so read data arrives three cycles after the request.
module bsu_seg_store
  import bsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        drain_valid,
  input  logic        drain_bank,
  input  logic [2:0]  drain_slot,
  input  logic [6:0]  drain_word,
  input  logic [63:0] drain_data,

  input  logic        pass_bank,
  input  logic        pass_read0_valid,
  input  logic [2:0]  pass_read0_slot,
  input  logic [6:0]  pass_read0_word,
  input  logic        pass_read1_valid,
  input  logic [2:0]  pass_read1_slot,
  input  logic [6:0]  pass_read1_word,
  input  logic        pass_write_valid,
  input  logic [2:0]  pass_write_slot,
  input  logic [6:0]  pass_write_word,
  input  logic [63:0] pass_write_data,
  output logic [63:0] pass_read0_data,
  output logic [63:0] pass_read1_data
);

  localparam int REQUESTS = 4;
  localparam int DRAIN = 0;
  localparam int READ0 = 1;
  localparam int READ1 = 2;
  localparam int WRITE = 3;

  // Requests
  logic [REQUESTS-1:0] request_valid;
  logic [REQUESTS-1:0] request_bank;
  logic [1:0]          request_macro [REQUESTS];
  logic [7:0]          request_row [REQUESTS];

  assign request_valid = {pass_write_valid, pass_read1_valid, pass_read0_valid, drain_valid};
  assign request_bank = {pass_bank, pass_bank, pass_bank, drain_bank};

  assign request_macro[DRAIN] = word_macro(drain_word);
  assign request_macro[READ0] = word_macro(pass_read0_word);
  assign request_macro[READ1] = word_macro(pass_read1_word);
  assign request_macro[WRITE] = word_macro(pass_write_word);

  assign request_row[DRAIN] = {drain_slot, word_row(drain_word)};
  assign request_row[READ0] = {pass_read0_slot, word_row(pass_read0_word)};
  assign request_row[READ1] = {pass_read1_slot, word_row(pass_read1_word)};
  assign request_row[WRITE] = {pass_write_slot, word_row(pass_write_word)};

  // Macro pins, indexed by bank * 3 + macro
  logic [REQUESTS-1:0] hit [6];
  logic                macro_ce [6];
  logic                macro_we [6];
  logic [7:0]          macro_addr [6];
  logic [63:0]         macro_wdata [6];
  logic [63:0]         macro_rdata [6];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      for (int r = 0; r < REQUESTS; r++) begin
        hit[index][r] = request_valid[r]
                      && request_bank[r] == 1'(index / 3)
                      && request_macro[r] == 2'(index % 3);
      end
    end
  end

  // The schedule keeps the hits of a macro one-hot, so the pins are an AND-OR
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      macro_ce[index] = |hit[index];
      macro_we[index] = hit[index][DRAIN] | hit[index][WRITE];
      macro_addr[index] = '0;
      for (int r = 0; r < REQUESTS; r++) begin
        macro_addr[index] |= hit[index][r] ? request_row[r] : 8'd0;
      end
      macro_wdata[index] = hit[index][DRAIN] ? drain_data : pass_write_data;
    end
  end

  // Macros
  bsu_sram_256x64 u_bank0_macro0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  bsu_sram_256x64 u_bank0_macro1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  bsu_sram_256x64 u_bank0_macro2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  bsu_sram_256x64 u_bank1_macro0 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3])
  );

  bsu_sram_256x64 u_bank1_macro1 (
    .clk   (clk),
    .ce    (macro_ce[4]),
    .we    (macro_we[4]),
    .addr  (macro_addr[4]),
    .wdata (macro_wdata[4]),
    .rdata (macro_rdata[4])
  );

  bsu_sram_256x64 u_bank1_macro2 (
    .clk   (clk),
    .ce    (macro_ce[5]),
    .we    (macro_we[5]),
    .addr  (macro_addr[5]),
    .wdata (macro_wdata[5]),
    .rdata (macro_rdata[5])
  );

  // Read data registers, each clocked only after a read of its macro
  logic        read_issued [6];
  logic [63:0] read_data [6];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (rst) begin
        read_issued[index] <= 1'b0;
      end else begin
        read_issued[index] <= macro_ce[index] & ~macro_we[index];
      end
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_read_register
    logic gated_clk;

    bsu_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_issued[index]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [63:0] held;

    always_ff @(posedge gated_clk) begin
      held <= macro_rdata[index];
    end

    assign read_data[index] = held;
  end

  // Read ports follow their macro through the macro and the register, and
  // are registered once more so that merge control starts from flops
  logic [2:0] read0_source [2];
  logic [2:0] read1_source [2];
  logic       port_load;
  logic       port_clk;

  always_ff @(posedge clk) begin
    read0_source[0] <= 3'(pass_bank) * 3'd3 + 3'(request_macro[READ0]);
    read1_source[0] <= 3'(pass_bank) * 3'd3 + 3'(request_macro[READ1]);
    read0_source[1] <= read0_source[0];
    read1_source[1] <= read1_source[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_load <= 1'b0;
    end else begin
      port_load <= read_issued[0] | read_issued[1] | read_issued[2]
                 | read_issued[3] | read_issued[4] | read_issued[5];
    end
  end

  bsu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    pass_read0_data <= read_data[read0_source[1]];
    pass_read1_data <= read_data[read1_source[1]];
  end

  // No macro may see two accesses in one cycle
  always @(posedge clk) begin
    if (!rst) begin
      for (int index = 0; index < 6; index++) begin
        assert (at_most_one(hit[index]));
      end
    end
  end

endmodule
