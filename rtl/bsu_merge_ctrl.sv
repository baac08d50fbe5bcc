// Merge control: decides where the partitions of one super-block end. A
// single pass prices segment 0, then one pair pass per later segment s reads
// the open group's slot g and slot s, streams their saturated sum and s to the
// estimator, and writes the sum back into slot g. The merge is taken when the
// merged price beats the two prices plus the margin, and for Zstandard only
// while the group stays within its 131,072-byte block limit.
module bsu_merge_ctrl
  import bsu_pkg::*;
#(
  parameter int ESTIMATOR_LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        dec_start,
  input  logic        dec_bank,
  input  logic [3:0]  dec_nseg,
  input  logic        dec_format,
  input  logic [31:0] dec_margin,
  output logic        dec_busy,
  output logic        dec_done,
  output logic [7:0]  dec_mask,

  output logic        pass_bank,
  output logic        pass_read0_valid,
  output logic [2:0]  pass_read0_slot,
  output logic [6:0]  pass_read0_word,
  output logic        pass_read1_valid,
  output logic [2:0]  pass_read1_slot,
  output logic [6:0]  pass_read1_word,
  output logic        pass_write_valid,
  output logic [2:0]  pass_write_slot,
  output logic [6:0]  pass_write_word,
  output logic [63:0] pass_write_data,
  input  logic [63:0] pass_read0_data,
  input  logic [63:0] pass_read1_data,

  output logic        est_start,
  output logic        est_pair,
  output logic        est_format,
  output logic        est_valid,
  output logic [6:0]  est_word0,
  output logic [63:0] est_data0,
  output logic [6:0]  est_word1,
  output logic [63:0] est_data1,
  input  logic        est_price_valid,
  input  logic [39:0] est_price0,
  input  logic [39:0] est_price1
);

  // Slot numbers of the pass schedule. A pair pass reads g[w] in slot w and
  // s[w] in slot w + 1, and writes the sum into g[w] in slot w + 5.
  localparam logic [6:0] SINGLE_LAST_SLOT = 7'd47;
  localparam logic [6:0] PAIR_LAST_READ0 = 7'd95;
  localparam logic [6:0] PAIR_LAST_READ1 = 7'd96;
  localparam logic [6:0] WRITE_DELAY = 7'd5;
  localparam logic [6:0] PAIR_LAST_SLOT = 7'd100;

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    COMPARE
  } state_t;

  state_t     state;
  logic [3:0] segments;
  logic [2:0] group;
  logic [2:0] segment;
  logic       pass_start;
  logic       next_pair;
  logic [2:0] next_group;
  logic [2:0] next_segment;
  logic       merge;
  logic       last_segment;

  // Decision state
  logic [31:0] margin;
  logic [39:0] group_price;
  logic [42:0] threshold;
  logic [42:0] unmerged_price;
  logic [39:0] merged_price;
  logic [39:0] segment_price;
  logic [23:0] merged_input_bytes;
  logic        within_block;

  assign last_segment = 4'(segment) + 4'd1 >= segments;
  assign within_block = est_format || merged_input_bytes <= 24'(ZSTD_BLOCK_BYTES);
  assign merge = est_pair && within_block && $signed(43'(merged_price)) < $signed(unmerged_price);

  always_comb begin
    pass_start = 1'b0;
    next_pair = 1'b1;
    next_group = merge ? group : segment;
    next_segment = segment + 3'd1;
    if (state == IDLE && dec_start) begin
      pass_start = 1'b1;
      next_pair = 1'b0;
      next_group = '0;
      next_segment = '0;
    end else if (state == COMPARE && !last_segment) begin
      pass_start = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      dec_busy <= 1'b0;
      dec_done <= 1'b0;
      dec_mask <= '0;
      pass_bank <= 1'b0;
      est_format <= 1'b0;
      est_pair <= 1'b0;
      segments <= '0;
      group <= '0;
      segment <= '0;
    end else begin
      dec_done <= 1'b0;
      if (dec_done) begin
        dec_busy <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (dec_start) begin
            state <= PASS;
            dec_busy <= 1'b1;
            dec_mask <= '0;
            pass_bank <= dec_bank;
            est_format <= dec_format;
            segments <= dec_nseg;
          end
        end

        PASS: begin
          if (est_price_valid) begin
            state <= COMPARE;
          end
        end

        default: begin
          if (est_pair && !merge) begin
            dec_mask[segment - 3'd1] <= 1'b1;
          end
          if (last_segment) begin
            state <= IDLE;
            dec_done <= 1'b1;
            dec_mask[segment] <= 1'b1;
          end else begin
            state <= PASS;
          end
        end
      endcase

      if (pass_start) begin
        est_pair <= next_pair;
        group <= next_group;
        segment <= next_segment;
      end
    end
  end

  // Prices, margin and block size are data registers behind the pass gate
  logic gated_clk;

  bsu_clock_gate u_gate (
    .clk       (clk),
    .enable    (dec_busy | dec_start),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (state == IDLE && dec_start) begin
      margin <= dec_margin;
    end

    // P(G) plus the margin is ready long before the pass ends
    threshold <= 43'(group_price) + 43'($signed(margin));

    if (est_price_valid) begin
      unmerged_price <= threshold + 43'(est_price1);
      merged_price <= est_price0;
      segment_price <= est_price1;
    end

    if (state == COMPARE) begin
      group_price <= !est_pair || merge ? merged_price : segment_price;
    end
  end

  // Slot sequencer
  logic       running;
  logic       idle_cycle;
  logic [6:0] slot;
  logic [1:0] slot_phase;
  logic       next_running;
  logic       next_idle;
  logic [6:0] next_slot;
  logic [1:0] next_phase;
  logic       pause_after;
  logic [6:0] last_slot;
  logic       request_pair;

  assign last_slot = est_pair ? PAIR_LAST_SLOT : SINGLE_LAST_SLOT;
  assign request_pair = pass_start ? next_pair : est_pair;

  // With 6 lanes the estimator takes three words in four cycles. The pause
  // follows every third slot that delivers stream data, which starts at slot
  // 1 in a pair pass and at slot 0 in a single pass.
  if (ESTIMATOR_LANES == 6) begin : g_pause
    assign pause_after = est_pair ? slot_phase == 2'd0 : slot_phase == 2'd2;
  end else begin : g_no_pause
    assign pause_after = 1'b0;
  end

  always_comb begin
    next_running = running;
    next_idle = 1'b0;
    next_slot = slot;
    next_phase = slot_phase;
    if (pass_start) begin
      next_running = 1'b1;
      next_slot = '0;
      next_phase = '0;
    end else if (running) begin
      if (!idle_cycle && slot == last_slot) begin
        next_running = 1'b0;
      end else if (!idle_cycle && pause_after) begin
        next_idle = 1'b1;
      end else begin
        next_slot = slot + 7'd1;
        next_phase = slot_phase == 2'd2 ? 2'd0 : slot_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      idle_cycle <= 1'b0;
      slot <= '0;
      slot_phase <= '0;
      est_start <= 1'b0;
      pass_read0_valid <= 1'b0;
      pass_read1_valid <= 1'b0;
      pass_write_valid <= 1'b0;
      pass_read0_word <= '0;
      pass_read1_word <= '0;
      pass_write_word <= '0;
    end else begin
      running <= next_running;
      idle_cycle <= next_idle;
      slot <= next_slot;
      slot_phase <= next_phase;
      est_start <= pass_start;
      if (request_pair) begin
        pass_read0_valid <= next_running && !next_idle && next_slot <= PAIR_LAST_READ0;
        pass_read1_valid <= next_running && !next_idle && next_slot != 7'd0 && next_slot <= PAIR_LAST_READ1;
        pass_write_valid <= next_running && !next_idle && next_slot >= WRITE_DELAY;
        pass_read0_word <= next_slot;
        pass_read1_word <= next_slot - 7'd1;
      end else begin
        pass_read0_valid <= next_running && !next_idle;
        pass_read1_valid <= next_running && !next_idle;
        pass_write_valid <= 1'b0;
        pass_read0_word <= {next_slot[5:0], 1'b0};
        pass_read1_word <= {next_slot[5:0], 1'b1};
      end
      pass_write_word <= next_slot - WRITE_DELAY;
    end
  end

  assign pass_read0_slot = group;
  assign pass_read1_slot = est_pair ? segment : group;
  assign pass_write_slot = group;

  // Read data returns three cycles after its request
  logic [2:0] return0_valid;
  logic [2:0] return1_valid;
  logic [6:0] return1_word [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      return0_valid <= '0;
      return1_valid <= '0;
      return1_word[0] <= '0;
      return1_word[1] <= '0;
      return1_word[2] <= '0;
    end else begin
      return0_valid <= {return0_valid[1:0], pass_read0_valid};
      return1_valid <= {return1_valid[1:0], pass_read1_valid};
      return1_word[0] <= pass_read1_word;
      return1_word[1] <= return1_word[0];
      return1_word[2] <= return1_word[1];
    end
  end

  // Merged words. Counts saturate at 65,535, and the summary fields add
  // without saturation because a super-block can't fill them.
  logic [63:0] group_word;
  logic [63:0] merged_word;
  logic [16:0] count_sum [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count_sum[k] = 17'(group_word[16*k +: 16]) + 17'(pass_read1_data[16*k +: 16]);
    end
    if (return1_word[2] == 7'(SUMMARY_WORD)) begin
      merged_word[15:0] = group_word[15:0] + pass_read1_data[15:0];
      merged_word[39:16] = group_word[39:16] + pass_read1_data[39:16];
      merged_word[63:40] = group_word[63:40] + pass_read1_data[63:40];
    end else begin
      for (int k = 0; k < 4; k++) begin
        merged_word[16*k +: 16] = count_sum[k][16] ? 16'hffff : count_sum[k][15:0];
      end
    end
  end

  // Estimator streams
  logic stream_merged;

  always_ff @(posedge gated_clk) begin
    if (return0_valid[2]) begin
      group_word <= pass_read0_data;
    end

    if (est_pair) begin
      est_data0 <= merged_word;
      est_word0 <= return1_word[2];
    end else begin
      est_data0 <= pass_read0_data;
      est_word0 <= {return1_word[2][6:1], 1'b0};
    end
    est_data1 <= pass_read1_data;
    est_word1 <= return1_word[2];

    if (est_pair && return1_valid[2] && return1_word[2] == 7'(SUMMARY_WORD)) begin
      merged_input_bytes <= merged_word[39:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
      stream_merged <= 1'b0;
    end else begin
      est_valid <= return1_valid[2];
      stream_merged <= est_pair & return1_valid[2];
    end
  end

  // Write-back queue. At 8 lanes a merged word is due at the macro in the
  // cycle it leaves the merge register, so an empty queue passes est_data0
  // straight through. The pauses at 6 lanes leave words waiting, and two
  // entries are enough at either lane count.
  logic [63:0] queue [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;

  always_ff @(posedge gated_clk) begin
    if (stream_merged) begin
      queue[queue_tail] <= est_data0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      if (stream_merged) begin
        queue_tail <= ~queue_tail;
      end
      if (pass_write_valid) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + 2'(stream_merged) - 2'(pass_write_valid);
    end
  end

  assign pass_write_data = queue_count == 2'd0 ? est_data0 : queue[queue_head];

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(pass_write_valid && queue_count == 2'd0 && !stream_merged));
      assert (!(stream_merged && !pass_write_valid && queue_count == 2'd2));
      assert (!(dec_start && dec_busy));
    end
  end

endmodule
