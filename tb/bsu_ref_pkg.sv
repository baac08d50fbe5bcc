// Reference model of the block splitter, at the level of accepted beats
package bsu_ref_pkg;

  localparam int unsigned ID_VALUE = 32'h4253_5501;

  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CONTROL = 'h01;
  localparam int ADDR_MERGE_MARGIN = 'h02;
  localparam int ADDR_STATUS = 'h03;
  localparam int ADDR_SEQ_IN = 'h04;
  localparam int ADDR_SEQ_OUT = 'h05;
  localparam int ADDR_LIT_BYTES = 'h06;
  localparam int ADDR_SUPER_BLOCKS = 'h07;
  localparam int ADDR_PARTITIONS = 'h08;
  localparam int ADDR_STALL_CYCLES = 'h09;
  localparam int ADDR_PARITY_ERRORS = 'h0A;
  localparam int ADDR_PROTOCOL_ERRORS = 'h0B;
  localparam int ADDR_DECISION_CYCLES = 'h0C;
  localparam int ADDR_MAX_DECISION_CYCLES = 'h0D;

  localparam int SEGMENT_SEQUENCES = 256;
  localparam int SEGMENT_BYTES = 16384;
  localparam int SUPER_BLOCK_SEGMENTS = 8;
  localparam int ZSTD_BLOCK_BYTES = 131072;
  localparam int ZSTD_SEQUENCE_BYTES = 114689;
  localparam int COUNT_MAX = 65535;
  localparam int DECISION_LIMIT = 2048;
  localparam longint FIRST_DELTA_NONE = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    bit        seq_valid;
    bit [57:0] seq;
    bit [3:0]  lit_valid;
    bit [31:0] lit_data;
    bit        last;
  } beat_t;

  typedef struct {
    int unsigned literal_length;
    int unsigned match_length;
    int unsigned offset;
    int unsigned repeat_code;
  } sequence_t;

  function automatic bit [57:0] pack_sequence(sequence_t s);
    bit [57:0] value;
    value[16:0] = s.literal_length[16:0];
    value[33:17] = s.match_length[16:0];
    value[55:34] = s.offset[21:0];
    value[57:56] = s.repeat_code[1:0];
    return value;
  endfunction

  // Codes

  function automatic int zstd_ll_code(int unsigned value);
    int unsigned base [36] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15,
                              16, 18, 20, 22, 24, 28, 32, 40, 48,
                              64, 128, 256, 512, 1024, 2048, 4096, 8192, 16384, 32768, 65536};
    int code = 0;
    for (int i = 0; i < 36; i++) begin
      if (base[i] <= value) code = i;
    end
    return code;
  endfunction

  function automatic int zstd_ml_code(int unsigned value);
    int unsigned base [53];
    int code = 0;
    for (int i = 0; i < 32; i++) base[i] = 3 + i;
    base[32] = 35; base[33] = 37; base[34] = 39; base[35] = 41; base[36] = 43;
    base[37] = 47; base[38] = 51; base[39] = 59; base[40] = 67; base[41] = 83;
    base[42] = 99; base[43] = 131; base[44] = 259; base[45] = 515; base[46] = 1027;
    base[47] = 2051; base[48] = 4099; base[49] = 8195; base[50] = 16387;
    base[51] = 32771; base[52] = 65539;
    for (int i = 0; i < 53; i++) begin
      if (base[i] <= value) code = i;
    end
    return code;
  endfunction

  function automatic int floor_log2(longint unsigned value);
    int result = 0;
    while (value > 1) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic int zstd_of_code(int unsigned offset, int unsigned repeat_code);
    longint unsigned value = (repeat_code == 0) ? longint'(offset) + 3 : longint'(repeat_code);
    return floor_log2(value);
  endfunction

  function automatic int deflate_length_code(int unsigned length);
    int v, h;
    if (length < 3) return 0;
    if (length >= 258) return 28;
    v = length - 3;
    if (v < 8) return v;
    h = floor_log2(v);
    return 4 * (h - 1) + ((v >> (h - 2)) & 3);
  endfunction

  function automatic int deflate_distance_code(int unsigned distance);
    int v, h;
    if (distance == 0) return 0;
    if (distance > 32768) return 29;
    v = distance - 1;
    if (v < 4) return v;
    h = floor_log2(v);
    return 2 * h + ((v >> (h - 1)) & 1);
  endfunction

  // Prices, in 1/256 bit

  function automatic longint log_value(longint unsigned x);
    int log_table [64] = '{
      0, 6, 11, 17, 22, 28, 33, 38,
      44, 49, 54, 59, 63, 68, 73, 78,
      82, 87, 92, 96, 100, 105, 109, 113,
      118, 122, 126, 130, 134, 138, 142, 146,
      150, 154, 157, 161, 165, 169, 172, 176,
      179, 183, 186, 190, 193, 197, 200, 203,
      207, 210, 213, 216, 220, 223, 226, 229,
      232, 235, 238, 241, 244, 247, 250, 253};
    int e, m;
    if (x == 0) return 0;
    e = floor_log2(x);
    if (e < 6) m = int'((x << (6 - e)) & 63);
    else m = int'((x >> (e - 6)) & 63);
    return 256 * e + log_table[m];
  endfunction

  function automatic longint f_value(longint unsigned x);
    if (x <= 1) return 0;
    return longint'(x) * log_value(x);
  endfunction

  function automatic int saturate(longint unsigned value);
    return (value > COUNT_MAX) ? COUNT_MAX : int'(value);
  endfunction

  // Segment histogram as the store slot holds it
  class histogram;
    int lane_count [4][256];
    int code_count [124];
    int sequences;
    longint input_bytes;
    longint literal_bytes;

    function int literal(int symbol);
      longint unsigned sum = 0;
      for (int lane = 0; lane < 4; lane++) sum += lane_count[lane][symbol];
      return saturate(sum);
    endfunction

    function void count_byte(int lane, int symbol);
      if (lane_count[lane][symbol] < COUNT_MAX) lane_count[lane][symbol]++;
    endfunction

    function void count_code(int index);
      if (code_count[index] < COUNT_MAX) code_count[index]++;
    endfunction

    // Group sums keep lane 0 as the saturated symbol count
    function histogram merged(histogram other);
      histogram result = new();
      for (int symbol = 0; symbol < 256; symbol++) begin
        result.lane_count[0][symbol] = saturate(longint'(literal(symbol)) + other.literal(symbol));
      end
      for (int i = 0; i < 124; i++) begin
        result.code_count[i] = saturate(longint'(code_count[i]) + other.code_count[i]);
      end
      result.sequences = sequences + other.sequences;
      result.input_bytes = input_bytes + other.input_bytes;
      result.literal_bytes = literal_bytes + other.literal_bytes;
      return result;
    endfunction

    function longint alphabet_price(int counts[$], longint h0, longint h1);
      longint unsigned total = 0;
      longint symbol_sum = 0;
      int nonzero = 0;
      foreach (counts[i]) begin
        total += counts[i];
        symbol_sum += f_value(counts[i]);
        if (counts[i] != 0) nonzero++;
      end
      return f_value(total) - symbol_sum + h0 + h1 * nonzero;
    endfunction

    function longint price(bit deflate);
      int counts [$];
      longint result = 0;
      if (!deflate) begin
        for (int s = 0; s < 256; s++) counts.push_back(literal(s));
        result += alphabet_price(counts, 16384, 1024);
        counts.delete();
        for (int i = 0; i <= 35; i++) counts.push_back(code_count[i]);
        result += alphabet_price(counts, 2048, 1280);
        counts.delete();
        for (int i = 36; i <= 88; i++) counts.push_back(code_count[i]);
        result += alphabet_price(counts, 2048, 1280);
        counts.delete();
        for (int i = 89; i <= 123; i++) counts.push_back(code_count[i]);
        result += alphabet_price(counts, 2048, 1280);
      end else begin
        for (int s = 0; s < 256; s++) counts.push_back(literal(s));
        counts.push_back(1);
        for (int i = 0; i <= 88; i++) counts.push_back(code_count[i]);
        result += alphabet_price(counts, 18944, 1280);
        counts.delete();
        for (int i = 89; i <= 123; i++) counts.push_back(code_count[i]);
        result += alphabet_price(counts, 0, 1280);
      end
      return result;
    endfunction
  endclass

  // Beat-level model of intake, decision and release
  class bsu_model;
    // registers that the bench mirrors
    bit control_format;
    int merge_margin;
    bit inject_armed;

    // stream and intake state
    bit stream_open;
    bit stream_format;
    int pending;
    histogram segment;
    histogram segments [$];
    bit [77:0] records [$];
    int segment_last [$];
    bit record_injected [$];

    // counts
    longint sequences_in;
    longint literal_bytes;
    longint protocol_errors;
    longint super_blocks;
    longint injects_used;

    // what leaves on ec_data, in order, with each record's format
    bit [79:0] expected [$];
    bit expected_format [$];

    // decisions, for directed checks
    longint first_deltas [$];
    longint last_deltas [$];
    bit [7:0] last_mask;
    int last_segments;

    // a trial model keeps the last super-block's segments to decide them again
    bit keep_segments;
    histogram kept [$];

    function new();
      reset();
    endfunction

    function void reset();
      control_format = 0;
      merge_margin = 0;
      inject_armed = 0;
      stream_open = 0;
      stream_format = 0;
      pending = 0;
      segment = new();
      segments.delete();
      records.delete();
      segment_last.delete();
      record_injected.delete();
      sequences_in = 0;
      literal_bytes = 0;
      protocol_errors = 0;
      super_blocks = 0;
      injects_used = 0;
      expected.delete();
      expected_format.delete();
      first_deltas.delete();
    endfunction

    function bit [75:0] record_data(bit [57:0] seq, bit stream_end, bit deflate);
      bit [75:0] d = '0;
      int unsigned ll = seq[16:0];
      int unsigned ml = seq[33:17];
      int unsigned offset = seq[55:34];
      int unsigned repeat_code = seq[57:56];
      d[57:0] = seq;
      if (ml != 0) begin
        if (!deflate) begin
          d[63:58] = 6'(zstd_ll_code(ll));
          d[69:64] = 6'(zstd_ml_code(ml));
          d[74:70] = 5'(zstd_of_code(offset, repeat_code));
        end else begin
          d[69:64] = 6'(deflate_length_code(ml));
          d[74:70] = 5'(deflate_distance_code(offset));
        end
      end
      d[75] = stream_end;
      return d;
    endfunction

    function bit [77:0] stored_record(bit [75:0] d, bit invert_p0);
      bit p0 = ^d[37:0];
      bit p1 = ^d[75:38];
      if (invert_p0) p0 = ~p0;
      return {p1, d[75:38], p0, d[37:0]};
    endfunction

    function void close_segment();
      segments.push_back(segment);
      segment_last.push_back(records.size() - 1);
      segment = new();
    endfunction

    function void close_super_block();
      bit [7:0] mask;
      mask = decide(stream_format, merge_margin);
      foreach (records[i]) begin
        bit partition_end = 0;
        foreach (segment_last[s]) begin
          if (segment_last[s] == i && mask[s]) partition_end = 1;
        end
        expected.push_back({record_injected[i], partition_end, records[i]});
        expected_format.push_back(stream_format);
      end
      super_blocks++;
      if (keep_segments) kept = segments;
      segments.delete();
      records.delete();
      segment_last.delete();
      record_injected.delete();
    endfunction

    // Left-to-right merge over the closed super-block's segments
    function bit [7:0] decide(bit deflate, int margin);
      histogram group = segments[0];
      longint group_price = group.price(deflate);
      bit [7:0] mask = '0;
      last_deltas.delete();
      for (int s = 1; s < segments.size(); s++) begin
        histogram candidate = group.merged(segments[s]);
        longint merged_price = candidate.price(deflate);
        longint single_price = segments[s].price(deflate);
        bit merge;
        last_deltas.push_back(merged_price - group_price - single_price);
        merge = (merged_price < group_price + single_price + longint'(margin));
        if (!deflate && group.input_bytes + segments[s].input_bytes > ZSTD_BLOCK_BYTES) merge = 0;
        if (merge) begin
          group = candidate;
          group_price = merged_price;
        end else begin
          mask[s - 1] = 1;
          group = segments[s];
          group_price = single_price;
        end
      end
      mask[segments.size() - 1] = 1;
      first_deltas.push_back(last_deltas.size() > 0 ? last_deltas[0] : FIRST_DELTA_NONE);
      last_mask = mask;
      last_segments = segments.size();
      return mask;
    endfunction

    function void count_lane(int lane, bit [31:0] data);
      segment.count_byte(lane, int'(data[8 * lane +: 8]));
      literal_bytes++;
    endfunction

    function void accept(beat_t beat);
      int lanes [$];
      bit error = 0;
      int to_sequence = 0;
      bit stream_end;

      if (!stream_open) begin
        stream_open = 1;
        stream_format = control_format;
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (beat.lit_valid[lane]) lanes.push_back(lane);
      end
      if (!(beat.lit_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) error = 1;
      if (beat.last && !beat.seq_valid) error = 1;

      if (!beat.seq_valid) begin
        foreach (lanes[i]) count_lane(lanes[i], beat.lit_data);
        pending += lanes.size();
      end else begin
        int unsigned ll = beat.seq[16:0];
        int unsigned ml = beat.seq[33:17];
        int unsigned offset = beat.seq[55:34];
        int difference = int'(ll) - pending;
        bit [75:0] d;

        if (difference < 0) begin
          to_sequence = 0;
          error = 1;
        end else if (difference > lanes.size()) begin
          to_sequence = lanes.size();
          error = 1;
        end else begin
          to_sequence = difference;
        end
        for (int i = 0; i < to_sequence; i++) count_lane(lanes[i], beat.lit_data);

        // codes and errors of the sequence
        stream_end = beat.last;
        if (ml == 0 && !stream_end) error = 1;
        if (!stream_format) begin
          if (ml == 1 || ml == 2) error = 1;
          if (ll + ml > ZSTD_SEQUENCE_BYTES) error = 1;
          if (ml != 0) begin
            segment.count_code(zstd_ll_code(ll));
            segment.count_code(36 + zstd_ml_code(ml));
            segment.count_code(89 + zstd_of_code(offset, beat.seq[57:56]));
          end
        end else if (ml != 0) begin
          if (ml < 3 || ml > 258) error = 1;
          if (offset == 0 || offset > 32768) error = 1;
          segment.count_code(36 + deflate_length_code(ml));
          segment.count_code(89 + deflate_distance_code(offset));
        end

        d = record_data(beat.seq, stream_end, stream_format);
        records.push_back(stored_record(d, inject_armed));
        record_injected.push_back(inject_armed);
        if (inject_armed) injects_used++;
        inject_armed = 0;
        sequences_in++;
        segment.sequences++;
        segment.input_bytes += ll + ml;
        segment.literal_bytes += ll;

        // closes
        if (segment.sequences == SEGMENT_SEQUENCES || segment.input_bytes >= SEGMENT_BYTES || stream_end) begin
          close_segment();
          if (segments.size() == SUPER_BLOCK_SEGMENTS || stream_end) close_super_block();
        end

        // lanes after the sequence belong to the next one
        if (stream_end) begin
          if (lanes.size() > to_sequence) error = 1;
          pending = 0;
          stream_open = 0;
        end else begin
          for (int i = to_sequence; i < lanes.size(); i++) count_lane(lanes[i], beat.lit_data);
          pending = lanes.size() - to_sequence;
        end
      end

      if (error) protocol_errors++;
    endfunction
  endclass

endpackage
