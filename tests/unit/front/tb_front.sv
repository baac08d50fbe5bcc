// Unit testbench of the front end: intake, literal histogram and code counts
`timescale 1ns / 1ps
module tb_front;

  // Clock and ports
  logic        clk = 1'b0;
  logic        rst;
  logic        mf_valid;
  logic        mf_ready;
  logic        mf_seq_valid;
  logic [57:0] mf_seq;
  logic [3:0]  mf_lit_valid;
  logic [31:0] mf_lit_data;
  logic        mf_last;
  logic        fill_ready;
  logic        rec_valid;
  logic [10:0] rec_addr;
  logic [77:0] rec_data;
  logic        sb_close;
  logic [11:0] sb_nrec;
  logic [3:0]  sb_nseg;
  logic [87:0] sb_seg_last;
  logic        drain_valid;
  logic        drain_bank;
  logic [2:0]  drain_slot;
  logic [6:0]  drain_word;
  logic [63:0] drain_data;
  logic        dec_start;
  logic        dec_bank;
  logic [3:0]  dec_nseg;
  logic        dec_format;
  logic        dec_busy;
  logic        dec_done;
  logic        cfg_format;
  logic        inject_armed;
  logic        inject_used;
  logic        ev_seq_in;
  logic [2:0]  ev_lit_bytes;
  logic        ev_stall;
  logic        ev_protocol_error;
  logic        status_ready;
  logic        status_stream_open;
  logic        status_stream_format;

  logic [3:0]  lit_valid;
  logic [31:0] lit_data;
  logic [3:0]  lit_table;
  logic        lit_drain_read;
  logic        lit_drain_table;
  logic [5:0]  lit_drain_addr;
  logic        lit_clear;
  logic [63:0] lit_drain_sum;
  logic        code_count_ll;
  logic [5:0]  code_ll;
  logic        code_count_ml;
  logic [5:0]  code_ml;
  logic        code_count_of;
  logic [4:0]  code_of;
  logic        code_seg_close;
  logic        code_word_read;
  logic [4:0]  code_word_select;
  logic [63:0] code_word_data;

  always #0.4545 clk = ~clk;

  bsu_intake u_intake (.*, .scan_en(1'b0));

  bsu_lit_hist u_lit_hist (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .byte_valid  (lit_valid),
    .byte_data   (lit_data),
    .byte_table  (lit_table),
    .drain_read  (lit_drain_read),
    .drain_table (lit_drain_table),
    .drain_addr  (lit_drain_addr),
    .clear       (lit_clear),
    .drain_sum   (lit_drain_sum)
  );

  bsu_code_count u_code_count (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .count_ll    (code_count_ll),
    .ll_code     (code_ll),
    .count_ml    (code_count_ml),
    .ml_code     (code_ml),
    .count_of    (code_count_of),
    .of_code     (code_of),
    .seg_close   (code_seg_close),
    .word_read   (code_word_read),
    .word_select (code_word_select),
    .word_data   (code_word_data)
  );

  // Reference codes, from the formats' own definitions
  function automatic int floor_log2(input longint value);
    int result;
    result = 0;
    while (value > 1) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic int ref_zstd_ll(input int value);
    int small_base [9] = '{16, 18, 20, 22, 24, 28, 32, 40, 48};
    int code;
    if (value < 16) begin
      return value;
    end
    if (value >= 64) begin
      return 19 + floor_log2(value);
    end
    code = 16;
    for (int i = 0; i < 9; i++) begin
      if (value >= small_base[i]) begin
        code = 16 + i;
      end
    end
    return code;
  endfunction

  function automatic int ref_zstd_ml(input int value);
    int mid_base [11] = '{35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99};
    int code;
    if (value < 3) begin
      return 0;
    end
    if (value < 35) begin
      return value - 3;
    end
    if (value >= 131) begin
      return 36 + floor_log2(value - 3);
    end
    code = 32;
    for (int i = 0; i < 11; i++) begin
      if (value >= mid_base[i]) begin
        code = 32 + i;
      end
    end
    return code;
  endfunction

  function automatic int ref_zstd_of(input int offset, input int repeat_code);
    if (repeat_code != 0) begin
      return floor_log2(repeat_code);
    end
    return floor_log2(longint'(offset) + 3);
  endfunction

  function automatic int ref_deflate_length(input int length);
    int v;
    int h;
    if (length < 3) begin
      return 0;
    end
    if (length >= 258) begin
      return 28;
    end
    v = length - 3;
    if (v < 8) begin
      return v;
    end
    h = floor_log2(v);
    return 4 * (h - 1) + ((v >> (h - 2)) & 3);
  endfunction

  function automatic int ref_deflate_distance(input int distance);
    int v;
    int h;
    if (distance == 0) begin
      return 0;
    end
    if (distance > 32768) begin
      return 29;
    end
    v = distance - 1;
    if (v < 4) begin
      return v;
    end
    h = floor_log2(v);
    return 2 * h + ((v >> (h - 1)) & 1);
  endfunction

  // Beats and streams
  typedef struct packed {
    bit        seq_valid;
    bit [57:0] seq;
    bit [3:0]  lit_valid;
    bit [31:0] lit_data;
    bit        last;
  } beat_s;

  localparam int MAX_BEATS = 262144;
  beat_s beat_list [MAX_BEATS];
  int    beat_head = 0;
  int    beat_tail = 0;
  int    gap_percent = 0;
  int    errors = 0;

  function automatic bit [57:0] pack_seq(input int ll, input int ml, input int offset, input int repeat_code);
    return {2'(repeat_code), 22'(offset), 17'(ml), 17'(ll)};
  endfunction

  // A stream of sequences is cut into beats by the link rules: a sequence
  // rides on the beat with its last literal, and later lanes of that beat
  // carry bytes of the next sequence, never its last one.
  int ll [$];
  int ml [$];
  int offset [$];
  int repeat_code [$];

  task automatic add_sequence(input int literal_length, input int match_length, input int offset_value, input int repeat_value);
    ll.push_back(literal_length);
    ml.push_back(match_length);
    offset.push_back(offset_value);
    repeat_code.push_back(repeat_value);
  endtask

  // Cuts the queued sequences into beats and empties the queues
  task automatic add_stream(input int fill_percent);
    int index = 0;
    int remaining = ll[0];
    while (index < ll.size()) begin
      beat_s beat;
      bit [3:0] lane_bits;
      int lanes = 0;
      bit placed = 0;
      lane_bits = '0;
      beat.seq_valid = 0;
      beat.seq = '0;
      beat.lit_valid = '0;
      beat.lit_data = $urandom;
      beat.last = 0;
      while (lanes < 4 && index < ll.size()) begin
        if (!placed && remaining == 0) begin
          beat.seq_valid = 1;
          beat.seq = pack_seq(ll[index], ml[index], offset[index], repeat_code[index]);
          beat.last = index == ll.size() - 1;
          placed = 1;
          index++;
          remaining = index < ll.size() ? ll[index] : 0;
        end else if (!placed) begin
          lane_bits[lanes] = 1;
          remaining--;
          lanes++;
        end else if (remaining > 1 && ($urandom % 100) < fill_percent) begin
          lane_bits[lanes] = 1;
          remaining--;
          lanes++;
        end else begin
          break;
        end
        if (!placed && ($urandom % 100) >= fill_percent && remaining != 0) begin
          break;
        end
      end
      beat.lit_valid = lane_bits;
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
    end
    ll.delete();
    ml.delete();
    offset.delete();
    repeat_code.delete();
  endtask

  task automatic random_stream(input int count, input int max_literal, input int max_match, input bit deflate, input int fill_percent);
    for (int i = 0; i < count; i++) begin
      ll.push_back($urandom % (max_literal + 1));
      if (deflate) begin
        ml.push_back(3 + $urandom % (max_match < 256 ? max_match : 256));
        offset.push_back(1 + $urandom % 32768);
        repeat_code.push_back(0);
      end else begin
        ml.push_back(3 + $urandom % max_match);
        offset.push_back($urandom % 4194304);
        repeat_code.push_back(($urandom % 4 == 0) ? 1 + $urandom % 3 : 0);
      end
    end
    ml[count - 1] = $urandom % 2 ? 0 : ml[count - 1];
    add_stream(fill_percent);
  endtask

  // Reference model of the intake, fed with each beat that moves
  localparam int MAX_SEGMENTS = 1024;
  localparam int MAX_RECORDS = 65536;

  // Expected segments, in drain order
  int        seg_literal [MAX_SEGMENTS][256];
  int        seg_code [MAX_SEGMENTS][124];
  int        seg_sequences [MAX_SEGMENTS];
  int        seg_input [MAX_SEGMENTS];
  int        seg_literals [MAX_SEGMENTS];
  bit        seg_bank [MAX_SEGMENTS];
  int        seg_slot [MAX_SEGMENTS];
  int        seg_head = 0;
  int        seg_tail = 0;

  // Open segments by table, each with its own slot in the arrays above
  int        open_slot [2];

  // Expected super-blocks and decisions
  int        block_nrec [1024];
  int        block_nseg [1024];
  int        block_last [1024][8];
  bit        block_bank [1024];
  bit        block_format [1024];
  int        block_head = 0;
  int        block_tail = 0;
  int        decision_head = 0;

  bit [77:0] expected_record [MAX_RECORDS];
  int        expected_addr [MAX_RECORDS];
  int        record_head = 0;
  int        record_tail = 0;

  int        current_table = 0;
  bit        stream_open = 0;
  bit        stream_format = 0;
  int        pending = 0;
  int        seg_index = 0;
  int        sb_bank = 0;
  int        rec_index = 0;
  int        expected_errors = 0;
  int        expected_literals = 0;
  int        expected_sequences = 0;
  int        next_slot = 0;

  function automatic void open_segment(input int table_index);
    int slot;
    slot = next_slot % MAX_SEGMENTS;
    next_slot++;
    for (int i = 0; i < 256; i++) begin
      seg_literal[slot][i] = 0;
    end
    for (int i = 0; i < 124; i++) begin
      seg_code[slot][i] = 0;
    end
    seg_sequences[slot] = 0;
    seg_input[slot] = 0;
    seg_literals[slot] = 0;
    open_slot[table_index] = slot;
  endfunction

  function automatic void count_byte(input int table_index, input int value);
    if (seg_literal[open_slot[table_index]][value] < 65535) begin
      seg_literal[open_slot[table_index]][value]++;
    end
    expected_literals++;
  endfunction

  function automatic void count_code(input int table_index, input int index);
    if (seg_code[open_slot[table_index]][index] < 65535) begin
      seg_code[open_slot[table_index]][index]++;
    end
  endfunction

  function automatic void model_reset();
    next_slot = 0;
    seg_head = 0;
    seg_tail = 0;
    block_head = 0;
    block_tail = 0;
    decision_head = 0;
    record_head = 0;
    record_tail = 0;
    open_segment(0);
    open_segment(1);
    current_table = 0;
    stream_open = 0;
    pending = 0;
    seg_index = 0;
    sb_bank = 0;
    rec_index = 0;
  endfunction

  function automatic void model_beat(input beat_s beat, input bit format_now);
    int  ll;
    int  ml;
    int  offset;
    int  repeat_code;
    int  own;
    int  rank;
    int  valid_lanes;
    int  next_lanes;
    bit  format;
    bit  error;
    bit  closes;
    bit  last;
    bit [75:0] d;
    bit [3:0]  lane_bits;
    bit [31:0] lane_data;
    int  ll_code;
    int  ml_code;
    int  of_code;

    format = stream_open ? stream_format : format_now;
    ll = beat.seq[16:0];
    ml = beat.seq[33:17];
    offset = beat.seq[55:34];
    repeat_code = beat.seq[57:56];
    last = beat.last && beat.seq_valid;
    error = !(beat.lit_valid == 4'b0000 || beat.lit_valid == 4'b0001 || beat.lit_valid == 4'b0011
           || beat.lit_valid == 4'b0111 || beat.lit_valid == 4'b1111);
    error |= beat.last && !beat.seq_valid;
    lane_bits = beat.lit_valid;
    lane_data = beat.lit_data;
    valid_lanes = 0;
    for (int k = 0; k < 4; k++) begin
      valid_lanes += lane_bits[k];
    end
    own = ll - pending;
    closes = 0;

    if (beat.seq_valid) begin
      closes = seg_sequences[open_slot[current_table]] == 255
            || seg_input[open_slot[current_table]] + ll + ml >= 16384
            || beat.last;
      error |= own < 0 || own > valid_lanes;
      error |= ml == 0 && !beat.last;
      error |= format == 0 && (ml == 1 || ml == 2);
      error |= format == 0 && ll + ml > 114689;
      error |= format == 1 && ml != 0 && (ml < 3 || ml > 258);
      error |= format == 1 && ml != 0 && (offset == 0 || offset > 32768);
    end

    // Lanes in stream order
    rank = 0;
    next_lanes = 0;
    for (int k = 0; k < 4; k++) begin
      if (lane_bits[k]) begin
        if (!beat.seq_valid || rank < own) begin
          count_byte(current_table, lane_data[8 * k +: 8]);
        end else begin
          next_lanes++;
          if (!last) begin
            count_byte(closes ? 1 - current_table : current_table, lane_data[8 * k +: 8]);
          end
        end
        rank++;
      end
    end
    error |= last && next_lanes != 0;

    if (!beat.seq_valid) begin
      pending = pending + valid_lanes;
    end else begin
      pending = last ? 0 : next_lanes;
    end
    if (error) begin
      expected_errors++;
    end
    if (!stream_open) begin
      stream_format = format;
    end
    stream_open = !last;

    if (beat.seq_valid) begin
      expected_sequences++;
      ll_code = 0;
      ml_code = 0;
      of_code = 0;
      if (ml != 0) begin
        if (format == 0) begin
          ll_code = ref_zstd_ll(ll);
          ml_code = ref_zstd_ml(ml);
          of_code = ref_zstd_of(offset, repeat_code);
          count_code(current_table, ll_code);
        end else begin
          ml_code = ref_deflate_length(ml);
          of_code = ref_deflate_distance(offset);
        end
        count_code(current_table, 36 + ml_code);
        count_code(current_table, 89 + of_code);
      end
      d = {last, 5'(of_code), 6'(ml_code), 6'(ll_code), beat.seq};
      expected_record[record_tail % MAX_RECORDS] = {^d[75:38], d[75:38], ^d[37:0], d[37:0]};
      expected_addr[record_tail % MAX_RECORDS] = rec_index;
      record_tail++;
      seg_sequences[open_slot[current_table]]++;
      seg_input[open_slot[current_table]] += ll + ml;
      seg_literals[open_slot[current_table]] += ll;
      if (closes) begin
        int slot;
        slot = open_slot[current_table];
        seg_bank[slot] = sb_bank;
        seg_slot[slot] = seg_index;
        if (slot != seg_tail % MAX_SEGMENTS) begin
          $display("MISMATCH testbench segment order");
        end
        seg_tail++;
        block_last[block_tail % 1024][seg_index] = rec_index;
        if (last || seg_index == 7) begin
          block_nrec[block_tail % 1024] = rec_index + 1;
          block_nseg[block_tail % 1024] = seg_index + 1;
          block_bank[block_tail % 1024] = sb_bank;
          block_format[block_tail % 1024] = format;
          block_tail++;
          seg_index = 0;
          sb_bank = 1 - sb_bank;
          rec_index = 0;
        end else begin
          seg_index++;
          rec_index++;
        end
        // The other table's segment already holds bytes of the next one
        open_segment(current_table);
        current_table = 1 - current_table;
      end else begin
        rec_index++;
      end
    end
  endfunction

  // Link driver
  int  stall_cycles = 0;
  int  moved = 0;
  bit  took = 0;
  longint cycle_count = 0;

  always @(posedge clk) begin
    cycle_count++;
    took = !rst && mf_valid && mf_ready;
    if (took) begin
      model_beat(beat_list[beat_head % MAX_BEATS], cfg_format);
      beat_head++;
      moved++;
    end
    if (!rst && status_ready && !mf_ready) begin
      stall_cycles++;
    end
  end

  always @(posedge clk) begin
    #0.05;
    if (rst || beat_head == beat_tail) begin
      mf_valid <= 1'b0;
    end else begin
      // A beat that was offered stays offered until it moves
      if ((mf_valid && !took) || ($urandom % 100) >= gap_percent) begin
        beat_s next_beat;
        next_beat = beat_list[beat_head % MAX_BEATS];
        mf_valid     <= 1'b1;
        mf_seq_valid <= next_beat.seq_valid;
        mf_seq       <= next_beat.seq;
        mf_lit_valid <= next_beat.lit_valid;
        mf_lit_data  <= next_beat.lit_data;
        mf_last      <= next_beat.last;
      end else begin
        mf_valid <= 1'b0;
      end
    end
  end

  // Sequence buffer model
  int fill_hold = 0;
  int fill_percent_low = 0;
  int fill_low_max = 0;
  int records_seen = 0;
  int blocks_seen = 0;

  always @(posedge clk) begin
    if (rec_valid) begin
      records_seen++;
      if (record_head == record_tail) begin
        errors++;
        $display("MISMATCH record %0d not expected", records_seen);
      end else begin
        bit [77:0] want;
        want = expected_record[record_head % MAX_RECORDS];
        if (inject_used) begin
          want[38] = !want[38];
        end
        if (rec_data !== want || rec_addr !== 11'(expected_addr[record_head % MAX_RECORDS])) begin
          errors++;
          if (errors < 20) begin
            $display("MISMATCH record %0d addr %0d/%0d data %h expected %h", records_seen, rec_addr, expected_addr[record_head % MAX_RECORDS], rec_data, want);
          end
        end
        record_head++;
      end
    end
    if (sb_close) begin
      blocks_seen++;
      if (block_head == block_tail) begin
        errors++;
        $display("MISMATCH super-block close not expected");
      end else begin
        int b;
        b = block_head % 1024;
        if (sb_nrec !== 12'(block_nrec[b]) || sb_nseg !== 4'(block_nseg[b])) begin
          errors++;
          $display("MISMATCH super-block %0d nrec %0d/%0d nseg %0d/%0d", blocks_seen, sb_nrec, block_nrec[b], sb_nseg, block_nseg[b]);
        end
        for (int i = 0; i < block_nseg[b]; i++) begin
          if (sb_seg_last[11 * i +: 11] !== 11'(block_last[b][i])) begin
            errors++;
            $display("MISMATCH super-block %0d segment %0d last %0d/%0d", blocks_seen, i, sb_seg_last[11 * i +: 11], block_last[b][i]);
          end
        end
        block_head++;
      end
    end
  end

  // Outputs are sampled at the edge, and the model answers just after it
  bit closed;

  always @(posedge clk) begin
    closed = sb_close;
    #0.05;
    if (rst) begin
      fill_ready <= 1'b1;
      fill_hold = 0;
    end else if (closed && ($urandom % 100) < fill_percent_low) begin
      fill_ready <= 1'b0;
      fill_hold = 1 + $urandom % (fill_low_max + 1);
    end else if (fill_hold > 0) begin
      fill_hold--;
      if (fill_hold == 0) begin
        fill_ready <= 1'b1;
      end
    end
  end

  // Segment store model: every drained word against the reference
  int words_seen = 0;
  int segments_seen = 0;

  function automatic bit [63:0] expected_word(input int slot, input int word);
    bit [63:0] value;
    if (word < 64) begin
      for (int k = 0; k < 4; k++) begin
        value[16 * k +: 16] = 16'(seg_literal[slot][4 * word + k]);
      end
    end else if (word < 95) begin
      for (int k = 0; k < 4; k++) begin
        value[16 * k +: 16] = 16'(seg_code[slot][4 * (word - 64) + k]);
      end
    end else begin
      value = {24'(seg_literals[slot]), 24'(seg_input[slot]), 16'(seg_sequences[slot])};
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (drain_valid) begin
      if (seg_head == seg_tail) begin
        errors++;
        $display("MISMATCH drain word not expected");
      end else begin
        int slot;
        slot = seg_head % MAX_SEGMENTS;
        if (drain_word !== 7'(words_seen) || drain_bank !== seg_bank[slot] || drain_slot !== 3'(seg_slot[slot])) begin
          errors++;
          if (errors < 20) begin
            $display("MISMATCH drain segment %0d word %0d/%0d bank %0d slot %0d/%0d", segments_seen, drain_word, words_seen, drain_bank, drain_slot, seg_slot[slot]);
          end
        end
        if (drain_data !== expected_word(slot, words_seen)) begin
          errors++;
          if (errors < 20) begin
            $display("MISMATCH drain segment %0d word %0d data %h expected %h", segments_seen, words_seen, drain_data, expected_word(slot, words_seen));
          end
        end
        words_seen++;
        if (words_seen == 96) begin
          words_seen = 0;
          segments_seen++;
          seg_head++;
        end
      end
    end
  end

  // Merge control model
  int decision_length = 40;
  int decision_left = 0;
  int decisions_seen = 0;

  always @(posedge clk) begin
    if (dec_start) begin
      decisions_seen++;
      if (dec_busy) begin
        errors++;
        $display("MISMATCH dec_start while busy");
      end
      if (decision_head == block_tail) begin
        errors++;
        $display("MISMATCH decision not expected");
      end else begin
        int b;
        b = decision_head % 1024;
        if (dec_bank !== block_bank[b] || dec_nseg !== 4'(block_nseg[b]) || dec_format !== block_format[b]) begin
          errors++;
          $display("MISMATCH decision %0d bank %0d nseg %0d format %0d", decisions_seen, dec_bank, dec_nseg, dec_format);
        end
        decision_head++;
      end
    end
  end

  bit started;

  always @(posedge clk) begin
    started = dec_start;
    #0.05;
    dec_done <= 1'b0;
    if (rst) begin
      dec_busy <= 1'b0;
      decision_left = 0;
    end else if (started) begin
      dec_busy <= 1'b1;
      decision_left = decision_length;
    end else if (decision_left > 0) begin
      decision_left--;
      if (decision_left == 0) begin
        dec_busy <= 1'b0;
        dec_done <= 1'b1;
      end
    end
  end

  // Event counters
  int errors_counted = 0;
  int literals_counted = 0;
  int sequences_counted = 0;
  int injects = 0;

  // The arm clears in the cycle of its use, as the registers do
  always @(posedge clk) begin
    if (inject_used) begin
      #0.05;
      inject_armed = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      errors_counted += ev_protocol_error;
      literals_counted += ev_lit_bytes;
      sequences_counted += ev_seq_in;
      injects += inject_used;
    end
  end

  task automatic reset_block();
    rst <= 1'b1;
    beat_head = beat_tail;
    repeat (4) @(posedge clk);
    model_reset();
    words_seen = 0;
    rst <= 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while ((beat_head != beat_tail || record_head != record_tail || seg_head != seg_tail || decision_head != block_tail || dec_busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (waited >= limit) begin
      errors++;
      $display("MISMATCH timeout: beats %0d records %0d segments %0d decisions %0d", beat_tail - beat_head, record_tail - record_head, seg_tail - seg_head, block_tail - decision_head);
    end
  endtask

  task automatic check_counts(input string label);
    if (errors_counted != expected_errors || literals_counted != expected_literals || sequences_counted != expected_sequences) begin
      errors++;
      $display("MISMATCH %s counters: errors %0d/%0d literals %0d/%0d sequences %0d/%0d", label, errors_counted, expected_errors, literals_counted, expected_literals, sequences_counted, expected_sequences);
    end
  endtask

  // Streams with every code at and around each baseline
  task automatic code_edges(input bit deflate);
    int zll [35] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 22, 24, 28, 32, 40, 48,
                     64, 128, 256, 512, 1024, 2048, 4096, 8192, 16384, 32768, 65536};
    int zml [52] = '{4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26,
                     27, 28, 29, 30, 31, 32, 33, 34, 35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99, 131, 259,
                     515, 1027, 2051, 4099, 8195, 16387, 32771, 65539};
    int dml [28] = '{4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59, 67, 83, 99, 115,
                     131, 163, 195, 227, 258};
    int dof [29] = '{2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769, 1025, 1537,
                     2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};
    if (!deflate) begin
      // Literal lengths above 2,048 ride without their bytes, which the
      // intake counts as a protocol error and codes all the same
      foreach (zll[i]) begin
        for (int delta = -1; delta <= 1; delta++) begin
          if (zll[i] + delta <= 2048) begin
            ll.push_back(zll[i] + delta);
            ml.push_back(3);
            offset.push_back(0);
            repeat_code.push_back(0);
          end else begin
            beat_s beat;
            beat = {1'b1, pack_seq(zll[i] + delta, 3, 0, 0), 4'b0000, 32'h0, 1'b0};
            beat_list[beat_tail % MAX_BEATS] = beat;
            beat_tail++;
          end
        end
      end
      foreach (zml[i]) begin
        for (int delta = -1; delta <= 1; delta++) begin
          ll.push_back(0);
          ml.push_back(zml[i] + delta);
          offset.push_back(5);
          repeat_code.push_back(0);
        end
      end
      for (int k = 1; k <= 22; k++) begin
        for (int delta = -1; delta <= 1; delta++) begin
          longint value;
          value = (longint'(1) << k) - 3 + delta;
          if (value >= 0 && value < 4194304) begin
            ll.push_back(1);
            ml.push_back(3);
            offset.push_back(int'(value));
            repeat_code.push_back(0);
          end
        end
      end
      for (int r = 1; r <= 3; r++) begin
        ll.push_back(0);
        ml.push_back(4);
        offset.push_back(4194303);
        repeat_code.push_back(r);
      end
      ll.push_back(0);
      ml.push_back(131071);
      offset.push_back(4194303);
      repeat_code.push_back(0);
    end else begin
      foreach (dml[i]) begin
        for (int delta = -1; delta <= 1; delta++) begin
          ll.push_back(2);
          ml.push_back(dml[i] + delta);
          offset.push_back(100);
          repeat_code.push_back(0);
        end
      end
      foreach (dof[i]) begin
        for (int delta = -1; delta <= 1; delta++) begin
          ll.push_back(0);
          ml.push_back(10);
          offset.push_back(dof[i] + delta);
          repeat_code.push_back(0);
        end
      end
      ll.push_back(0);
      ml.push_back(258);
      offset.push_back(32768);
      repeat_code.push_back(0);
    end
    ll.push_back(3);
    ml.push_back(0);
    offset.push_back(0);
    repeat_code.push_back(0);
    add_stream(70);
  endtask

  string test_name;
  int    seed = 1;
  int    first_ready;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "codes";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst          = 1'b1;
    mf_valid     = 1'b0;
    mf_seq_valid = 1'b0;
    mf_seq       = '0;
    mf_lit_valid = '0;
    mf_lit_data  = '0;
    mf_last      = 1'b0;
    fill_ready   = 1'b1;
    dec_busy     = 1'b0;
    dec_done     = 1'b0;
    cfg_format   = 1'b0;
    inject_armed = 1'b0;
    model_reset();
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // Table clear after reset: no beat before all 64 words are cleared
    first_ready = 0;
    while (!mf_ready) begin
      @(posedge clk);
      first_ready++;
      if (status_ready && first_ready < 64) begin
        errors++;
        $display("MISMATCH status ready after %0d cycles", first_ready);
      end
    end
    if (first_ready < 65) begin
      errors++;
      $display("MISMATCH mf_ready after %0d cycles", first_ready);
    end

    if (test_name == "codes") begin
      cfg_format = 1'b0;
      code_edges(1'b0);
      wait_idle(20000);
      cfg_format = 1'b1;
      code_edges(1'b1);
      wait_idle(20000);
      check_counts("codes");
    end

    else if (test_name == "tagging") begin
      // Closing beat of each segment carries bytes of the next sequence
      for (int i = 0; i < 700; i++) begin
        ll.push_back(i % 256 == 255 ? 1 : (i % 256 == 0 ? 6 : 2));
        ml.push_back(3 + i % 7);
        offset.push_back(i);
        repeat_code.push_back(0);
      end
      ml[699] = 0;
      add_stream(100);
      wait_idle(20000);
      check_counts("tagging");
    end

    else if (test_name == "stall") begin
      // A segment closed by one 20,000-byte match right after a full one
      int stall_start;
      int stall_window;
      for (int i = 0; i < 256; i++) begin
        ll.push_back(4);
        ml.push_back(4);
        offset.push_back(7);
        repeat_code.push_back(0);
      end
      ll.push_back(4);
      ml.push_back(20000);
      offset.push_back(7);
      repeat_code.push_back(0);
      for (int i = 0; i < 456; i++) begin
        ll.push_back(4);
        ml.push_back(4);
        offset.push_back(7);
        repeat_code.push_back(0);
      end
      ml[712] = 0;
      add_stream(100);
      stall_start = stall_cycles;
      wait_idle(20000);
      stall_window = stall_cycles - stall_start;
      $display("FIGURE stall_after_one_sequence %0d", stall_window);
      if (stall_window > 96 - 1 + 8) begin
        errors++;
        $display("MISMATCH stall %0d above the bound %0d", stall_window, 96 - 1 + 8);
      end
      if (stall_window < 90) begin
        errors++;
        $display("MISMATCH stall %0d, the drain should have held the close", stall_window);
      end
      check_counts("stall");
    end

    else if (test_name == "fullrate") begin
      // Full segments at one beat a cycle across segment and super-block closes
      int start_moved;
      longint start_cycle;
      for (int i = 0; i < 6000; i++) begin
        ll.push_back(4);
        ml.push_back(3 + $urandom % 40);
        offset.push_back($urandom % 65536);
        repeat_code.push_back(0);
      end
      ml[5999] = 0;
      add_stream(100);
      repeat (200) @(posedge clk);
      start_moved = moved;
      start_cycle = cycle_count;
      repeat (4500) @(posedge clk);
      $display("FIGURE intake_beats_per_cycle %0.4f", real'(moved - start_moved) / real'(cycle_count - start_cycle));
      if (moved - start_moved != cycle_count - start_cycle) begin
        errors++;
        $display("MISMATCH %0d beats in %0d cycles", moved - start_moved, cycle_count - start_cycle);
      end
      wait_idle(40000);
      check_counts("fullrate");
    end

    else if (test_name == "errors") begin
      beat_s beat;
      cfg_format = 1'b1;
      // Deflate stream with each kind of protocol error
      beat = {1'b1, pack_seq(0, 2, 10, 0), 4'b0000, 32'h01020304, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b1, pack_seq(0, 300, 10, 0), 4'b0000, 32'h01020304, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b1, pack_seq(0, 10, 0, 0), 4'b0000, 32'h01020304, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b1, pack_seq(0, 10, 40000, 0), 4'b0000, 32'h01020304, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b0, 58'd0, 4'b0000, 32'h0, 1'b1};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b0, 58'd0, 4'b0101, 32'h11223344, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b1, pack_seq(1, 10, 9, 0), 4'b0001, 32'h55, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b1, pack_seq(9, 10, 9, 0), 4'b0011, 32'h6677, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b1, pack_seq(0, 0, 9, 0), 4'b0000, 32'h0, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b1, pack_seq(1, 0, 9, 0), 4'b1111, 32'h8899aabb, 1'b1};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      wait_idle(20000);
      // Zstandard stream with its own errors
      cfg_format = 1'b0;
      beat = {1'b1, pack_seq(0, 1, 10, 0), 4'b0000, 32'h0, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b1, pack_seq(100000, 20000, 10, 0), 4'b0000, 32'h0, 1'b0};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      beat = {1'b1, pack_seq(0, 6, 10, 0), 4'b0000, 32'h0, 1'b1};
      beat_list[beat_tail % MAX_BEATS] = beat;
      beat_tail++;
      wait_idle(20000);
      $display("FIGURE protocol_errors %0d", errors_counted);
      if (expected_errors != 12) begin
        errors++;
        $display("MISMATCH reference counted %0d errors", expected_errors);
      end
      check_counts("errors");
    end

    else if (test_name == "random") begin
      gap_percent = 20;
      fill_percent_low = 50;
      fill_low_max = 300;
      decision_length = 300;
      for (int i = 0; i < 8; i++) begin
        cfg_format = 1'($urandom % 2);
        random_stream(200 + $urandom % 1000, i % 3 == 0 ? 200 : 12, i % 4 == 0 ? 3000 : 60, cfg_format, 75);
        if (i % 2 == 0) begin
          wait_idle(200000);
        end
      end
      wait_idle(200000);
      check_counts("random");
    end

    else if (test_name == "inject") begin
      for (int i = 0; i < 4; i++) begin
        ll.push_back(i + 1);
        ml.push_back(i == 3 ? 0 : i + 3);
        offset.push_back(i + 1);
        repeat_code.push_back(0);
      end
      inject_armed = 1'b1;
      add_stream(100);
      wait_idle(20000);
      if (injects != 1) begin
        errors++;
        $display("MISMATCH %0d injects", injects);
      end
    end

    else if (test_name == "reset") begin
      // Reset in mid-traffic, then a full stream from a clean state
      random_stream(3000, 8, 30, 1'b0, 90);
      repeat (1500) @(posedge clk);
      reset_block();
      errors_counted = 0;
      literals_counted = 0;
      sequences_counted = 0;
      expected_errors = 0;
      expected_literals = 0;
      expected_sequences = 0;
      first_ready = 0;
      while (!mf_ready) begin
        @(posedge clk);
        first_ready++;
      end
      if (first_ready < 65) begin
        errors++;
        $display("MISMATCH mf_ready %0d cycles after reset", first_ready);
      end
      random_stream(1500, 8, 30, 1'b0, 90);
      wait_idle(40000);
      check_counts("reset");
    end

    else begin
      errors++;
      $display("MISMATCH unknown test %s", test_name);
    end

    $display("records %0d super-blocks %0d segments %0d decisions %0d stalls %0d", records_seen, blocks_seen, segments_seen, decisions_seen, stall_cycles);
    if (errors == 0) begin
      $display("TEST PASS tb_front %s", test_name);
    end else begin
      $display("TEST FAIL tb_front %s errors %0d", test_name, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL tb_front watchdog");
    $finish;
  end

endmodule
