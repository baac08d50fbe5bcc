// Intake of the match-finder link. Beats pass a two-entry skid buffer into
// the head stage, which tags each literal lane with its table and closes
// segments and super-blocks. Sequences then get their codes and parity and
// are written to the sequence buffer, while closed segments are drained
// into the segment store and each complete super-block is handed to merge
// control.
module bsu_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        mf_valid,
  output logic        mf_ready,
  input  logic        mf_seq_valid,
  input  logic [57:0] mf_seq,
  input  logic [3:0]  mf_lit_valid,
  input  logic [31:0] mf_lit_data,
  input  logic        mf_last,

  input  logic        fill_ready,
  output logic        rec_valid,
  output logic [10:0] rec_addr,
  output logic [77:0] rec_data,
  output logic        sb_close,
  output logic [11:0] sb_nrec,
  output logic [3:0]  sb_nseg,
  output logic [87:0] sb_seg_last,

  output logic        drain_valid,
  output logic        drain_bank,
  output logic [2:0]  drain_slot,
  output logic [6:0]  drain_word,
  output logic [63:0] drain_data,

  output logic        dec_start,
  output logic        dec_bank,
  output logic [3:0]  dec_nseg,
  output logic        dec_format,
  input  logic        dec_busy,
  input  logic        dec_done,

  input  logic        cfg_format,
  input  logic        inject_armed,
  output logic        inject_used,
  output logic        ev_seq_in,
  output logic [2:0]  ev_lit_bytes,
  output logic        ev_stall,
  output logic        ev_protocol_error,
  output logic        status_ready,
  output logic        status_stream_open,
  output logic        status_stream_format,

  output logic [3:0]  lit_valid,
  output logic [31:0] lit_data,
  output logic [3:0]  lit_table,
  output logic        lit_drain_read,
  output logic        lit_drain_table,
  output logic [5:0]  lit_drain_addr,
  output logic        lit_clear,
  input  logic [63:0] lit_drain_sum,

  output logic        code_count_ll,
  output logic [5:0]  code_ll,
  output logic        code_count_ml,
  output logic [5:0]  code_ml,
  output logic        code_count_of,
  output logic [4:0]  code_of,
  output logic        code_seg_close,
  output logic        code_word_read,
  output logic [4:0]  code_word_select,
  input  logic [63:0] code_word_data
);

  localparam logic ZSTD    = 1'b0;
  localparam logic DEFLATE = 1'b1;

  // Baselines of the codes
  function automatic int zstd_ll_base(input int code);
    if (code < 16) begin
      zstd_ll_base = code;
    end else if (code < 20) begin
      zstd_ll_base = 16 + 2 * (code - 16);
    end else if (code < 22) begin
      zstd_ll_base = 24 + 4 * (code - 20);
    end else if (code < 25) begin
      zstd_ll_base = 32 + 8 * (code - 22);
    end else begin
      zstd_ll_base = 1 << (code - 19);
    end
  endfunction

  function automatic int zstd_ml_base(input int code);
    case (code)
      32: zstd_ml_base = 35;
      33: zstd_ml_base = 37;
      34: zstd_ml_base = 39;
      35: zstd_ml_base = 41;
      36: zstd_ml_base = 43;
      37: zstd_ml_base = 47;
      38: zstd_ml_base = 51;
      39: zstd_ml_base = 59;
      40: zstd_ml_base = 67;
      41: zstd_ml_base = 83;
      42: zstd_ml_base = 99;
      default: zstd_ml_base = code < 32 ? code + 3 : (1 << (code - 36)) + 3;
    endcase
  endfunction

  // Deflate length code n covers 3 + ((4 | m) << (h - 1)) for n = 4 h + m
  function automatic int deflate_length_base(input int code);
    if (code < 8) begin
      deflate_length_base = code + 3;
    end else if (code == 28) begin
      deflate_length_base = 258;
    end else begin
      deflate_length_base = 3 + ((4 + code % 4) << (code / 4 - 1));
    end
  endfunction

  function automatic int deflate_distance_base(input int code);
    if (code < 4) begin
      deflate_distance_base = code + 1;
    end else begin
      deflate_distance_base = 1 + ((2 + code % 2) << (code / 2 - 1));
    end
  endfunction

  typedef struct packed {
    logic        format;
    logic        last;
    logic [31:0] lit_data;
    logic [3:0]  lit_valid;
    logic [57:0] seq;
    logic        seq_valid;
    logic        pair_high;
    logic [14:0] pair_low;
  } beat_t;

  // Code tables
  // Each code is the highest one whose baseline the value reaches. The
  // baselines are compared in parallel and the last step found is encoded.
  function automatic logic [5:0] zstd_ll_code(input logic [16:0] value);
    logic [36:0] reached;
    reached = '0;
    for (int i = 0; i < 36; i++) begin
      reached[i] = value >= 17'(zstd_ll_base(i));
    end
    zstd_ll_code = '0;
    for (int i = 1; i < 36; i++) begin
      if (reached[i] && !reached[i + 1]) begin
        zstd_ll_code = zstd_ll_code | 6'(i);
      end
    end
  endfunction

  function automatic logic [5:0] zstd_ml_code(input logic [16:0] value);
    logic [53:0] reached;
    reached = '0;
    for (int i = 0; i < 53; i++) begin
      reached[i] = value >= 17'(zstd_ml_base(i));
    end
    zstd_ml_code = '0;
    for (int i = 1; i < 53; i++) begin
      if (reached[i] && !reached[i + 1]) begin
        zstd_ml_code = zstd_ml_code | 6'(i);
      end
    end
  endfunction

  // The offset value is offset + 3, so code k is reached at offset 2^k - 3
  function automatic logic [4:0] zstd_offset_code(input logic [21:0] offset, input logic [1:0] repeat_code);
    logic [23:0] reached;
    reached = '0;
    for (int k = 2; k < 23; k++) begin
      reached[k] = offset >= 22'((1 << k) - 3);
    end
    zstd_offset_code = reached[2] ? 5'd0 : 5'd1;
    for (int k = 2; k < 23; k++) begin
      if (reached[k] && !reached[k + 1]) begin
        zstd_offset_code = zstd_offset_code | 5'(k);
      end
    end
    if (repeat_code != 2'd0) begin
      zstd_offset_code = {4'd0, repeat_code[1]};
    end
  endfunction

  function automatic logic [5:0] deflate_length_code(input logic [16:0] value);
    logic [29:0] reached;
    reached = '0;
    for (int i = 0; i < 29; i++) begin
      reached[i] = value >= 17'(deflate_length_base(i));
    end
    deflate_length_code = '0;
    for (int i = 1; i < 29; i++) begin
      if (reached[i] && !reached[i + 1]) begin
        deflate_length_code = deflate_length_code | 6'(i);
      end
    end
  endfunction

  function automatic logic [4:0] deflate_distance_code(input logic [21:0] value);
    logic [30:0] reached;
    reached = '0;
    for (int i = 0; i < 30; i++) begin
      reached[i] = value >= 22'(deflate_distance_base(i));
    end
    deflate_distance_code = '0;
    for (int i = 1; i < 30; i++) begin
      if (reached[i] && !reached[i + 1]) begin
        deflate_distance_code = deflate_distance_code | 5'(i);
      end
    end
  endfunction

  // Carry out of a 14-bit sum, as a parallel prefix of generate and propagate
  function automatic logic carry_out(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] carry_generate;
    logic [13:0] carry_propagate;
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    for (int level = 1; level < 14; level = level * 2) begin
      for (int i = 13; i >= level; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - level]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - level];
      end
    end
    carry_out = carry_generate[13];
  endfunction

  // Difference ll - pending, with the borrow formed by a parallel prefix
  function automatic logic [19:0] difference(input logic [16:0] minuend, input logic [17:0] subtrahend);
    logic [19:0] a;
    logic [19:0] b;
    logic [19:0] carry_generate;
    logic [19:0] carry_propagate;
    a = 20'(minuend);
    b = ~20'(subtrahend);
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    carry_generate[0] = carry_generate[0] | carry_propagate[0];
    for (int level = 1; level < 20; level = level * 2) begin
      for (int i = 19; i >= level; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - level]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - level];
      end
    end
    difference = (a ^ b) ^ {carry_generate[18:0], 1'b1};
  endfunction

  // Port registers
  logic        port_valid;
  logic        ready_taken;
  logic        port_format;
  logic        port_last;
  logic [31:0] port_lit_data;
  logic [3:0]  port_lit_valid;
  logic [57:0] port_seq;
  logic        port_seq_valid;
  beat_t       port_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid  <= 1'b0;
      ready_taken <= 1'b0;
    end else begin
      port_valid  <= mf_valid;
      ready_taken <= mf_ready;
    end
  end

  // The format is sampled with every beat, so a stream takes the value
  // that CONTROL held in the cycle its first beat moved.
  always_ff @(posedge clk) begin
    port_format    <= cfg_format;
    port_last      <= mf_last;
    port_lit_data  <= mf_lit_data;
    port_lit_valid <= mf_lit_valid;
    port_seq       <= mf_seq;
    port_seq_valid <= mf_seq_valid;
  end

  // Low part of ll + ml, so that the head adds only two operands
  assign port_beat.format    = port_format;
  assign port_beat.last      = port_last;
  assign port_beat.lit_data  = port_lit_data;
  assign port_beat.lit_valid = port_lit_valid;
  assign port_beat.seq       = port_seq;
  assign port_beat.seq_valid = port_seq_valid;
  assign port_beat.pair_high = (|port_seq[16:14]) || (|port_seq[33:31]);
  assign port_beat.pair_low  = 15'(port_seq[13:0]) + 15'(port_seq[30:17]);

  // Skid buffer
  logic        arrived;
  logic [1:0]  held;
  logic [1:0]  held_next;
  logic        write_slot;
  logic        read_slot;
  beat_t       entry0;
  beat_t       entry1;
  beat_t       source;
  logic        source_valid;
  logic        push;
  logic        pop;
  logic        head_may_stall;
  logic        entry_open;
  logic        entry0_clk;
  logic        entry1_clk;
  logic        head_load;
  logic        fire;
  logic        may_close;
  logic        head_stall;
  logic        en_cw;
  logic        drain_busy;
  logic        head_valid;
  logic        clear_done;
  logic        clear_ending;

  assign arrived      = port_valid && ready_taken;
  assign source_valid = held != 2'd0 || arrived;
  assign source       = held == 2'd0 ? port_beat : read_slot ? entry1 : entry0;
  assign pop          = head_load && held != 2'd0;
  assign push         = arrived && !(head_load && held == 2'd0);

  always_comb begin
    held_next = held;
    if (push && !pop) begin
      held_next = held + 2'd1;
    end else if (pop && !push) begin
      held_next = held - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      mf_ready   <= 1'b0;
    end else begin
      held     <= held_next;
      mf_ready <= (clear_done || clear_ending) && held_next == 2'd0;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // The entries form a two-slot ring, and every arrival that may be pushed
  // is written into the free slot. That keeps head_load off the gate enables,
  // because a write that is not pushed only fills a slot that stays free.
  assign head_may_stall = head_valid && (!en_cw || (drain_busy && may_close));
  assign entry_open     = arrived && (held != 2'd0 || head_may_stall);

  bsu_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (entry_open && !write_slot),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  bsu_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (entry_open && write_slot),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= port_beat;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= port_beat;
  end

  assert property (@(posedge clk) disable iff (rst) !(arrived && held == 2'd2));

  // Head register
  beat_t       head;
  logic        head_clk;

  assign head_load = !head_valid || fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= source_valid;
    end
  end

  // The gate leaves out the close stall, which only the load mux sees. While
  // the gate is open, head_load reduces to the missing stall, so the mux
  // select is that shorter term.
  bsu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (source_valid && (!head_valid || en_cw)),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!(head_valid && head_stall)) begin
      head <= source;
    end
  end

  // Head stage state
  logic        stream_open;
  logic        stream_format;
  logic [17:0] pending;
  logic        current_table;
  logic [8:0]  seg_count;
  logic        seg_full;
  logic [13:0] seg_bytes;
  logic [13:0] seg_literals;
  logic [2:0]  seg_index;
  logic        sb_bank;

  // Head stage decode
  logic        format;
  logic        has_seq;
  logic        is_last;
  logic [16:0] literal_length;
  logic [16:0] match_length;
  logic [21:0] offset;
  logic [1:0]  repeat_code;
  logic [17:0] pair_bytes;
  logic [13:0] low_sum;
  logic [18:0] input_bytes;
  logic [18:0] literal_bytes;
  logic        close_seg;
  logic        close_sb;
  logic [3:0]  upper_sum;

  assign format         = stream_open ? stream_format : head.format;
  assign has_seq        = head.seq_valid;
  assign is_last        = head.last && head.seq_valid;
  assign literal_length = head.seq[16:0];
  assign match_length   = head.seq[33:17];
  assign offset         = head.seq[55:34];
  assign repeat_code    = head.seq[57:56];
  assign pair_bytes     = {4'(literal_length[16:14]) + 4'(match_length[16:14]) + 4'(head.pair_low[14]), head.pair_low[13:0]};
  assign low_sum        = seg_bytes + head.pair_low[13:0];
  assign input_bytes    = 19'(seg_bytes) + 19'(pair_bytes);
  assign literal_bytes  = 19'(seg_literals) + 19'(literal_length);

  // A segment that stays open holds less than 16,384 bytes, so 14 bits of
  // the running sums are enough and the close test is one carry.
  assign close_seg  = has_seq && (seg_full || head.pair_high || head.pair_low[14] || carry_out(seg_bytes, head.pair_low[13:0]) || head.last);
  assign close_sb   = close_seg && (seg_index == 3'd7 || head.last);
  assign head_stall = close_seg && drain_busy;
  assign fire       = head_valid && en_cw && !head_stall;

  // Close estimate for the gate enables
  // The 14-bit sum can only carry out when its upper three bits do with a
  // carry in, so may_close is set whenever close_seg is and is a few gates deep.
  assign upper_sum = 4'(seg_bytes[13:11]) + 4'(head.pair_low[13:11]) + 4'd1;
  assign may_close = has_seq && (seg_full || head.pair_high || head.pair_low[14] || upper_sum[3] || head.last);

  // Literal lane tagging
  // Lanes are ranked among the valid ones, so a gap in lit_valid still gives
  // the stream order. The first ll - pending lanes belong to this sequence.
  logic [3:0]  head_lanes;
  logic [2:0]  lane_rank [4];
  logic [2:0]  valid_lanes;
  logic [19:0] own;
  logic        own_negative;
  logic [18:0] own_count;
  logic [3:0]  lane_this;
  logic [3:0]  lane_next;
  logic [3:0]  lane_counted;
  logic [2:0]  next_lanes;
  logic [2:0]  counted_lanes;
  logic [17:0] pending_next;
  logic [18:0] pending_sum;

  assign head_lanes = head.lit_valid;

  always_comb begin
    lane_rank[0] = 3'd0;
    for (int k = 1; k < 4; k++) begin
      lane_rank[k] = lane_rank[k - 1] + 3'(head_lanes[k - 1]);
    end
  end

  assign valid_lanes = lane_rank[3] + 3'(head_lanes[3]);
  assign own          = difference(literal_length, pending);
  assign own_negative = own[19];
  assign own_count    = own[18:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_this[k] = head_lanes[k] && (!has_seq || (!own_negative && own_count > 19'(lane_rank[k])));
      lane_next[k] = head_lanes[k] && has_seq && !(!own_negative && own_count > 19'(lane_rank[k]));
    end
  end

  assign lane_counted  = lane_this | (lane_next & {4{!is_last}});
  assign next_lanes    = 3'(lane_next[0]) + 3'(lane_next[1]) + 3'(lane_next[2]) + 3'(lane_next[3]);
  assign counted_lanes = 3'(lane_counted[0]) + 3'(lane_counted[1]) + 3'(lane_counted[2]) + 3'(lane_counted[3]);
  assign pending_sum   = 19'(pending) + 19'(valid_lanes);

  always_comb begin
    if (!has_seq) begin
      pending_next = pending_sum[18] ? 18'h3ffff : pending_sum[17:0];
    end else if (is_last) begin
      pending_next = '0;
    end else begin
      pending_next = 18'(next_lanes);
    end
  end

  assign lit_valid = lane_counted & {4{fire}};
  assign lit_data  = head.lit_data;
  assign lit_table = {4{current_table}} ^ (lane_next & {4{close_seg}});

  // Protocol errors
  logic        beat_error;
  logic        contiguous;

  assign contiguous = head_lanes == 4'b0000 || head_lanes == 4'b0001 || head_lanes == 4'b0011
                   || head_lanes == 4'b0111 || head_lanes == 4'b1111;

  always_comb begin
    beat_error = !contiguous || (head.last && !has_seq);
    if (has_seq) begin
      if (own_negative || own_count > 19'(valid_lanes)) begin
        beat_error = 1'b1;
      end
      if (match_length == '0 && !head.last) begin
        beat_error = 1'b1;
      end
      if (is_last && next_lanes != 3'd0) begin
        beat_error = 1'b1;
      end
      if (format == ZSTD && (match_length == 17'd1 || match_length == 17'd2)) begin
        beat_error = 1'b1;
      end
      if (format == ZSTD && pair_bytes > 18'd114689) begin
        beat_error = 1'b1;
      end
      if (format == DEFLATE && match_length != '0 && (match_length < 17'd3 || match_length > 17'd258)) begin
        beat_error = 1'b1;
      end
      if (format == DEFLATE && match_length != '0 && (offset == '0 || offset > 22'd32768)) begin
        beat_error = 1'b1;
      end
    end
  end

  // Head stage update
  logic        head_close;

  assign head_close = fire && close_seg;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_open   <= 1'b0;
      stream_format <= ZSTD;
      pending       <= '0;
      current_table <= 1'b0;
      seg_count     <= '0;
      seg_full      <= 1'b0;
      seg_bytes     <= '0;
      seg_literals  <= '0;
      seg_index     <= '0;
      sb_bank       <= 1'b0;
    end else if (fire) begin
      stream_open   <= !is_last;
      stream_format <= format;
      pending       <= pending_next;
      if (close_seg) begin
        current_table <= !current_table;
        seg_count     <= '0;
        seg_full      <= 1'b0;
        seg_bytes     <= '0;
        seg_literals  <= '0;
        seg_index     <= close_sb ? 3'd0 : seg_index + 3'd1;
        sb_bank       <= sb_bank ^ close_sb;
      end else if (has_seq) begin
        seg_count     <= seg_count + 9'd1;
        seg_full      <= seg_count == 9'd254;
        seg_bytes     <= low_sum;
        seg_literals  <= literal_bytes[13:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_seq_in         <= 1'b0;
      ev_lit_bytes      <= '0;
      ev_protocol_error <= 1'b0;
    end else begin
      ev_seq_in         <= fire && has_seq;
      ev_lit_bytes      <= fire ? counted_lanes : 3'd0;
      ev_protocol_error <= fire && beat_error;
    end
  end

  assign status_ready         = clear_done;
  assign status_stream_open   = stream_open;
  assign status_stream_format = stream_format;
  assign ev_stall             = clear_done && !mf_ready;

  // Code stage
  logic        c_valid;
  logic [75:0] c_data;
  logic        c_counts;
  logic        c_format;
  logic        c_close_seg;
  logic        c_close_sb;
  logic        c_fire;
  logic        c_clk;
  logic        c_load;
  logic        match_zero;
  logic [5:0]  ll_code;
  logic [5:0]  ml_code;
  logic [4:0]  of_code;
  logic [5:0]  zstd_ll;
  logic [5:0]  zstd_ml;
  logic [4:0]  zstd_of;
  logic [5:0]  deflate_length;
  logic [4:0]  deflate_distance;

  assign zstd_ll          = zstd_ll_code(literal_length);
  assign zstd_ml          = zstd_ml_code(match_length);
  assign zstd_of          = zstd_offset_code(offset, repeat_code);
  assign deflate_length   = deflate_length_code(match_length);
  assign deflate_distance = deflate_distance_code(offset);
  assign match_zero       = match_length == '0;

  always_comb begin
    ll_code = '0;
    ml_code = '0;
    of_code = '0;
    if (!match_zero && format == ZSTD) begin
      ll_code = zstd_ll;
      ml_code = zstd_ml;
      of_code = zstd_of;
    end else if (!match_zero) begin
      ml_code = deflate_length;
      of_code = deflate_distance;
    end
  end

  assign c_load = fire && has_seq;
  assign c_fire = c_valid && en_cw;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else if (en_cw) begin
      c_valid <= c_load;
    end
  end

  // The gate opens for any sequence in the head while the stage can move,
  // which keeps the close test off the enable. Data loaded by a head that
  // then stalls sits behind a cleared c_valid.
  bsu_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (head_valid && has_seq && en_cw),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_data      <= {is_last, of_code, ml_code, ll_code, head.seq};
    c_counts    <= !match_zero;
    c_format    <= format;
    c_close_seg <= close_seg;
    c_close_sb  <= close_sb;
  end

  assign code_count_ll  = c_fire && c_counts && c_format == ZSTD;
  assign code_count_ml  = c_fire && c_counts;
  assign code_count_of  = c_fire && c_counts;
  assign code_ll        = c_data[63:58];
  assign code_ml        = c_data[69:64];
  assign code_of        = c_data[74:70];
  assign code_seg_close = c_fire && c_close_seg;

  // Write stage
  logic        w_valid;
  logic [77:0] w_record;
  logic        w_close_seg;
  logic        w_close_sb;
  logic        w_clk;
  logic [2:0]  w_seg;
  logic [10:0] seg_last [8];

  assign en_cw = !w_valid || fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else if (en_cw) begin
      w_valid <= c_valid;
    end
  end

  bsu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (c_fire),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_record    <= {^c_data[75:38], c_data[75:38], ^c_data[37:0], c_data[37:0]};
    w_close_seg <= c_close_seg;
    w_close_sb  <= c_close_sb;
  end

  // The inject goes into the first record written while it is armed
  assign rec_valid   = w_valid && fill_ready;
  assign rec_data    = {w_record[77:39], w_record[38] ^ inject_armed, w_record[37:0]};
  assign inject_used = rec_valid && inject_armed;
  assign sb_close    = rec_valid && w_close_sb;
  assign sb_nrec     = 12'(rec_addr) + 12'd1;
  assign sb_nseg     = 4'(w_seg) + 4'd1;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      sb_seg_last[11 * s +: 11] = 3'(s) == w_seg ? rec_addr : seg_last[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_addr <= '0;
      w_seg    <= '0;
    end else if (rec_valid) begin
      rec_addr <= w_close_sb ? 11'd0 : rec_addr + 11'd1;
      if (w_close_seg) begin
        w_seg <= w_close_sb ? 3'd0 : w_seg + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid && w_close_seg) begin
      seg_last[w_seg] <= rec_addr;
    end
  end

  // Drain job
  logic        job_pending;
  logic        job_codes_ready;
  logic [1:0]  flush_wait;
  logic [2:0]  job_slot;
  logic        job_bank;
  logic        job_table;
  logic        job_last;
  logic        job_format;
  logic [63:0] job_summary;
  logic        job_clk;
  logic [1:0]  store_busy;
  logic        drain_running;
  logic        clear_running;
  logic [6:0]  drain_index;
  logic        drain_go;
  logic        dec_pending;

  // The job registers are read only while drain_busy is high, and in the
  // cycle after it falls. We let them follow the head while the drain is idle
  // and the head may close, so the gate needs no exact close test.
  bsu_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (head_valid && !drain_busy && may_close),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_slot    <= seg_index;
    job_bank    <= sb_bank;
    job_table   <= current_table;
    job_last    <= close_sb;
    job_format  <= format;
    job_summary <= {5'd0, literal_bytes, 5'd0, input_bytes, 7'd0, seg_count + 9'd1};
  end

  // The lanes write a byte four cycles after the head passes it, so the
  // drain of a table waits for the last bytes of its segment to land. The
  // last drain of a super-block also waits while the one before it has a
  // decision pending, which the decision start holds.
  assign drain_go = job_pending && !drain_running && flush_wait == 2'd0 && job_codes_ready
                 && (job_slot != 3'd0 || !store_busy[job_bank]) && !(job_last && dec_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_pending     <= 1'b0;
      job_codes_ready <= 1'b0;
      flush_wait      <= '0;
    end else begin
      if (head_close) begin
        job_pending     <= 1'b1;
        job_codes_ready <= 1'b0;
        flush_wait      <= 2'd3;
      end else begin
        if (drain_go) begin
          job_pending <= 1'b0;
        end
        if (flush_wait != 2'd0) begin
          flush_wait <= flush_wait - 2'd1;
        end
        if (code_seg_close) begin
          job_codes_ready <= 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(head_close && code_seg_close));

  // Table clear and drain sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_running <= 1'b1;
      clear_done    <= 1'b0;
      drain_running <= 1'b0;
      drain_index   <= '0;
    end else if (clear_running) begin
      drain_index <= drain_index + 7'd1;
      if (drain_index == 7'd63) begin
        clear_running <= 1'b0;
        clear_done    <= 1'b1;
        drain_index   <= '0;
      end
    end else if (drain_go) begin
      drain_running <= 1'b1;
      drain_index   <= '0;
    end else if (drain_running) begin
      drain_index <= drain_index + 7'd1;
      if (drain_index == 7'd95) begin
        drain_running <= 1'b0;
      end
    end
  end

  // Ready rises in the cycle of the last zero write, three cycles before a
  // first byte can read its table
  assign clear_ending    = clear_running && drain_index == 7'd63;
  assign lit_clear       = clear_running;
  assign lit_drain_read  = drain_running && !drain_index[6];
  assign lit_drain_table = job_table;
  assign lit_drain_addr  = drain_index[5:0];

  // Drain pipeline
  logic        d1_valid;
  logic [6:0]  d1_index;
  logic        d2_valid;
  logic [6:0]  d2_index;
  logic        d3_valid;
  logic [6:0]  d3_index;
  logic        drain_clk;
  logic [63:0] drain_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
    end else begin
      d1_valid <= drain_running;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_index <= drain_index;
    d2_index <= d1_index;
    d3_index <= d2_index;
  end

  assign code_word_read   = d1_valid && d1_index[6] && d1_index != 7'd95;
  assign code_word_select = d1_index[4:0];

  // The next close may take the job registers from the cycle in which
  // word 95 reaches the last stage, since that stage reads them combinationally.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy <= 1'b0;
    end else if (head_close) begin
      drain_busy <= 1'b1;
    end else if (d2_valid && d2_index == 7'd95) begin
      drain_busy <= 1'b0;
    end
  end

  always_comb begin
    if (!d3_index[6]) begin
      drain_next = lit_drain_sum;
    end else if (d3_index == 7'd95) begin
      drain_next = job_summary;
    end else begin
      drain_next = code_word_data;
    end
  end

  bsu_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (d3_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= drain_next;
    drain_word <= d3_index;
    drain_slot <= job_slot;
    drain_bank <= job_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= d3_valid;
    end
  end

  // Decision start
  // A super-block is decided only after it has closed, that is after its
  // last record is written to the sequence buffer, because the buffer and
  // the registers pair each decision with the oldest close. The write stage
  // can hold that record behind fill_ready long after the last drain, so we
  // count the closes that wait for their decision.
  logic        deciding_bank;
  logic [1:0]  closes_waiting;
  logic        last_drain_end;

  assign last_drain_end = d3_valid && d3_index == 7'd95 && job_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_pending    <= 1'b0;
      dec_start      <= 1'b0;
      closes_waiting <= '0;
    end else begin
      dec_start      <= 1'b0;
      closes_waiting <= closes_waiting + 2'(sb_close) - 2'(dec_start);
      if (last_drain_end) begin
        dec_pending <= 1'b1;
      end else if (dec_pending && !dec_busy && !dec_start && closes_waiting != 2'd0) begin
        dec_pending <= 1'b0;
        dec_start   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_drain_end) begin
      dec_bank   <= job_bank;
      dec_nseg   <= 4'(job_slot) + 4'd1;
      dec_format <= job_format;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(dec_pending && last_drain_end));
  // Each waiting close holds a sequence-buffer bank, and there are three
  assert property (@(posedge clk) disable iff (rst) !(closes_waiting == 2'd3 && sb_close && !dec_start));

  // Store bank use
  always_ff @(posedge clk) begin
    if (rst) begin
      store_busy    <= '0;
      deciding_bank <= 1'b0;
    end else begin
      if (dec_start) begin
        deciding_bank <= dec_bank;
      end
      if (dec_done) begin
        store_busy[deciding_bank] <= 1'b0;
      end
      if (drain_go && job_slot == 3'd0) begin
        store_busy[job_bank] <= 1'b1;
      end
    end
  end

endmodule
