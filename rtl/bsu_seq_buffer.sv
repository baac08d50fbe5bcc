// The sequence buffer holds three banks of 2,048 records, each bank being two
// 2048x39 macros for word 0 and word 1 of a record. Banks rotate 0, 1, 2
// through FILL, DECIDE and RELEASE and keep their segment ends and, once
// decided, their boundary mask. The release takes the oldest decided bank with
// rel_take and reads it through rd_*, and we free the bank once its last read
// has passed the macros. Macro inputs and outputs are registered in the bank's
// pin channel, so rd_data is valid three cycles after rd_valid.
module bsu_seq_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Intake
  output logic        fill_ready,
  input  logic        rec_valid,
  input  logic [10:0] rec_addr,
  input  logic [77:0] rec_data,
  input  logic        sb_close,
  input  logic [11:0] sb_nrec,
  input  logic [3:0]  sb_nseg,
  input  logic [87:0] sb_seg_last,

  // Merge control
  input  logic        dec_done,
  input  logic [7:0]  dec_mask,

  // Release, bank hand-over
  output logic        rel_valid,
  output logic [1:0]  rel_bank,
  output logic [3:0]  rel_nseg,
  output logic [87:0] rel_seg_last,
  output logic [7:0]  rel_mask,
  input  logic        rel_take,

  // Release, reads
  input  logic        rd_valid,
  input  logic [1:0]  rd_bank,
  input  logic [10:0] rd_addr,
  input  logic        rd_last,
  output logic [77:0] rd_data
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILL    = 2'd1;
  localparam logic [1:0] DECIDE  = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  logic [2:0][1:0] bank_state;
  logic [2:0][1:0] bank_state_next;
  logic [2:0] bank_reading;
  logic [2:0] fill_select;
  logic [2:0] fill_select_next;
  logic       fill_ready_next;
  logic [1:0] decide_ptr;
  logic [1:0] release_ptr;

  logic [3:0]  bank_nseg     [3];
  logic [87:0] bank_seg_last [3];
  logic [7:0]  bank_mask     [3];

  logic [2:0] write_hit;
  logic [2:0] read_hit;
  logic [2:0] close_hit;
  logic [2:0] decide_hit;
  logic [2:0] take_hit;
  logic [2:0] last_read;
  logic [2:0] macro_read;
  logic [2:0] macro_rdata_valid;
  logic [1:0] read_select;

  logic        mem_ce    [3];
  logic        mem_we    [3];
  logic [10:0] mem_addr  [3];
  logic [77:0] mem_wdata [3];
  logic [77:0] mem_rdata [3];
  logic [77:0] bank_rdata [3];

  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    next_bank = (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  // Bank decode
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      write_hit[b]  = rec_valid && fill_select[b];
      close_hit[b]  = sb_close && fill_select[b];
      decide_hit[b] = dec_done && decide_ptr == 2'(b);
      take_hit[b]   = rel_take && release_ptr == 2'(b);
      read_hit[b]   = rd_valid && rd_bank == 2'(b);
    end
  end

  // The fill pointer is one-hot, so the write gates decode no bank number
  assign fill_select_next = sb_close ? {fill_select[1:0], fill_select[2]} : fill_select;

  // Bank states
  // A bank freed in this cycle goes straight to FILL when it is next in
  // line, so the intake does not lose a cycle at full rate.
  always_comb begin
    bank_state_next = bank_state;
    for (int b = 0; b < 3; b++) begin
      if (close_hit[b]) begin
        bank_state_next[b] = DECIDE;
      end else if (decide_hit[b]) begin
        bank_state_next[b] = RELEASE;
      end else if ((bank_state[b] == FREE || last_read[b]) && fill_select_next[b]) begin
        bank_state_next[b] = FILL;
      end else if (last_read[b]) begin
        bank_state_next[b] = FREE;
      end
    end
  end

  // fill_ready is registered from the next state, because it reaches the
  // write and metadata gates here and the write stage gates of the intake.
  always_comb begin
    fill_ready_next = 1'b0;
    for (int b = 0; b < 3; b++) begin
      fill_ready_next = fill_ready_next | (fill_select_next[b] && bank_state_next[b] == FILL);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_state[0] <= FILL;
      bank_state[1] <= FREE;
      bank_state[2] <= FREE;
      bank_reading  <= '0;
      fill_ready    <= 1'b1;
    end else begin
      bank_state <= bank_state_next;
      fill_ready <= fill_ready_next;
      for (int b = 0; b < 3; b++) begin
        // A taken bank stays in RELEASE until its last read, so we mark it to
        // keep rel_valid from offering it a second time
        if (take_hit[b]) begin
          bank_reading[b] <= 1'b1;
        end else if (last_read[b]) begin
          bank_reading[b] <= 1'b0;
        end
      end
    end
  end

  // Rotation pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_select <= 3'b001;
      decide_ptr  <= 2'd0;
      release_ptr <= 2'd0;
    end else begin
      fill_select <= fill_select_next;
      if (dec_done) begin
        decide_ptr <= next_bank(decide_ptr);
      end
      if (rel_take) begin
        release_ptr <= next_bank(release_ptr);
      end
    end
  end

  // Bank metadata
  for (genvar b = 0; b < 3; b++) begin : g_meta
    logic meta_clk;

    bsu_clock_gate u_meta_gate (
      .clk       (clk),
      .enable    (close_hit[b]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (meta_clk)
    );

    logic [3:0]  nseg_q;
    logic [87:0] seg_last_q;
    logic [7:0]  mask_q;

    always_ff @(posedge meta_clk) begin
      nseg_q     <= sb_nseg;
      seg_last_q <= sb_seg_last;
    end

    always_ff @(posedge clk) begin
      if (decide_hit[b]) begin
        mask_q <= dec_mask;
      end
    end

    assign bank_nseg[b]     = nseg_q;
    assign bank_seg_last[b] = seg_last_q;
    assign bank_mask[b]     = mask_q;
  end

  // Hand-over to the release
  assign rel_valid    = bank_state[release_ptr] == RELEASE && !bank_reading[release_ptr];
  assign rel_bank     = release_ptr;
  assign rel_nseg     = bank_nseg[release_ptr];
  assign rel_seg_last = bank_seg_last[release_ptr];
  assign rel_mask     = bank_mask[release_ptr];

  // Channel registers
  for (genvar b = 0; b < 3; b++) begin : g_channel
    logic port_clk;
    logic wdata_clk;
    logic rdata_clk;

    bsu_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (write_hit[b] | read_hit[b]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    bsu_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (write_hit[b]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (wdata_clk)
    );

    bsu_clock_gate u_rdata_gate (
      .clk       (clk),
      .enable    (macro_rdata_valid[b]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (rdata_clk)
    );

    logic        ce_q;
    logic        we_q;
    logic [10:0] addr_q;
    logic [77:0] wdata_q;
    logic [77:0] rdata_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q <= 1'b0;
      end else begin
        ce_q <= write_hit[b] | read_hit[b];
      end
    end

    always_ff @(posedge port_clk) begin
      we_q   <= write_hit[b];
      addr_q <= write_hit[b] ? rec_addr : rd_addr;
    end

    always_ff @(posedge wdata_clk) begin
      wdata_q <= rec_data;
    end

    always_ff @(posedge rdata_clk) begin
      rdata_q <= mem_rdata[b];
    end

    assign mem_ce[b]     = ce_q;
    assign mem_we[b]     = we_q;
    assign mem_addr[b]   = addr_q;
    assign mem_wdata[b]  = wdata_q;
    assign bank_rdata[b] = rdata_q;
  end

  // Bank macros
  bsu_sram_2048x39 u_bank0_word0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0][38:0]),
    .rdata (mem_rdata[0][38:0])
  );

  bsu_sram_2048x39 u_bank0_word1 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0][77:39]),
    .rdata (mem_rdata[0][77:39])
  );

  bsu_sram_2048x39 u_bank1_word0 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1][38:0]),
    .rdata (mem_rdata[1][38:0])
  );

  bsu_sram_2048x39 u_bank1_word1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1][77:39]),
    .rdata (mem_rdata[1][77:39])
  );

  bsu_sram_2048x39 u_bank2_word0 (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2][38:0]),
    .rdata (mem_rdata[2][38:0])
  );

  bsu_sram_2048x39 u_bank2_word1 (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2][77:39]),
    .rdata (mem_rdata[2][77:39])
  );

  // Read pipeline
  // The bank is freed at the edge where its macros take the last read, and
  // the first write after that reaches them one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_read         <= '0;
      macro_read        <= '0;
      macro_rdata_valid <= '0;
      read_select       <= '0;
    end else begin
      last_read         <= read_hit & {3{rd_last}};
      macro_read        <= read_hit;
      macro_rdata_valid <= macro_read;
      read_select       <= macro_rdata_valid[1:0];
    end
  end

  // Read data towards the release
  assign rd_data = read_select[0] ? bank_rdata[0] :
                   read_select[1] ? bank_rdata[1] :
                                    bank_rdata[2];

  // Interface rules
  sb_close_in_fill : assert property (@(posedge clk) disable iff (rst) !sb_close || fill_ready);
  rec_valid_in_fill : assert property (@(posedge clk) disable iff (rst) !rec_valid || fill_ready);
  dec_done_in_decide : assert property (@(posedge clk) disable iff (rst) !dec_done || bank_state[decide_ptr] == DECIDE);
  take_when_valid : assert property (@(posedge clk) disable iff (rst) !rel_take || rel_valid);
  read_in_release : assert property (@(posedge clk) disable iff (rst)
    !rd_valid || (bank_state[rd_bank] == RELEASE && bank_reading[rd_bank]));
  last_segment_ends_bank : assert property (@(posedge clk) disable iff (rst)
    !sb_close || sb_seg_last[11 * (sb_nseg - 4'd1) +: 11] == 11'(sb_nrec - 12'd1));

endmodule
