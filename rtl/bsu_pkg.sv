// Shared constants and arithmetic of the decision engine
package bsu_pkg;

  // Summary word of a store slot
  localparam int unsigned SUMMARY_WORD = 95;

  // Zstandard block limit in input bytes
  localparam int unsigned ZSTD_BLOCK_BYTES = 131072;

  // Cycles from a lane's count input to its cost output
  localparam int unsigned LANE_LATENCY = 2;

  // Alphabet tags of the Zstandard layout
  localparam logic [1:0] ALPHABET_LITERAL = 2'd0;
  localparam logic [1:0] ALPHABET_LITERAL_LENGTH = 2'd1;
  localparam logic [1:0] ALPHABET_MATCH_LENGTH = 2'd2;
  localparam logic [1:0] ALPHABET_OFFSET = 2'd3;

  // Last store word of each alphabet
  localparam logic [6:0] LAST_WORD_LITERAL = 7'd63;
  localparam logic [6:0] LAST_WORD_LITERAL_LENGTH = 7'd72;
  localparam logic [6:0] LAST_WORD_MATCH_LENGTH = 7'd86;
  localparam logic [6:0] LAST_WORD_OFFSET = 7'd94;

  // Header constants in 1/256 bit
  localparam logic [14:0] HEADER_ZSTD_LITERAL = 15'd16384;
  localparam logic [14:0] HEADER_ZSTD_CODE = 15'd2048;
  localparam logic [14:0] HEADER_DEFLATE_LITERAL = 15'd18944;
  localparam logic [14:0] HEADER_DEFLATE_DISTANCE = 15'd0;

  function automatic logic [1:0] word_macro(input logic [6:0] word);
    return 2'(word % 7'd3);
  endfunction

  function automatic logic [4:0] word_row(input logic [6:0] word);
    return 5'(word / 7'd3);
  endfunction

  function automatic logic at_most_one(input logic [3:0] requests);
    return (requests & (requests - 4'd1)) == 4'd0;
  endfunction

  function automatic logic [1:0] symbol_alphabet(input logic [6:0] word, input logic [1:0] position);
    if (word <= LAST_WORD_LITERAL) begin
      return ALPHABET_LITERAL;
    end
    if (word <= LAST_WORD_LITERAL_LENGTH) begin
      return ALPHABET_LITERAL_LENGTH;
    end
    if (word < LAST_WORD_MATCH_LENGTH || (word == LAST_WORD_MATCH_LENGTH && position == 2'd0)) begin
      return ALPHABET_MATCH_LENGTH;
    end
    return ALPHABET_OFFSET;
  endfunction

  // T[m] = round(256 log2(1 + m/64))
  function automatic logic [7:0] log_fraction(input logic [5:0] m);
    logic [7:0] table_value;
    case (m)
      6'd0: table_value = 8'd0;
      6'd1: table_value = 8'd6;
      6'd2: table_value = 8'd11;
      6'd3: table_value = 8'd17;
      6'd4: table_value = 8'd22;
      6'd5: table_value = 8'd28;
      6'd6: table_value = 8'd33;
      6'd7: table_value = 8'd38;
      6'd8: table_value = 8'd44;
      6'd9: table_value = 8'd49;
      6'd10: table_value = 8'd54;
      6'd11: table_value = 8'd59;
      6'd12: table_value = 8'd63;
      6'd13: table_value = 8'd68;
      6'd14: table_value = 8'd73;
      6'd15: table_value = 8'd78;
      6'd16: table_value = 8'd82;
      6'd17: table_value = 8'd87;
      6'd18: table_value = 8'd92;
      6'd19: table_value = 8'd96;
      6'd20: table_value = 8'd100;
      6'd21: table_value = 8'd105;
      6'd22: table_value = 8'd109;
      6'd23: table_value = 8'd113;
      6'd24: table_value = 8'd118;
      6'd25: table_value = 8'd122;
      6'd26: table_value = 8'd126;
      6'd27: table_value = 8'd130;
      6'd28: table_value = 8'd134;
      6'd29: table_value = 8'd138;
      6'd30: table_value = 8'd142;
      6'd31: table_value = 8'd146;
      6'd32: table_value = 8'd150;
      6'd33: table_value = 8'd154;
      6'd34: table_value = 8'd157;
      6'd35: table_value = 8'd161;
      6'd36: table_value = 8'd165;
      6'd37: table_value = 8'd169;
      6'd38: table_value = 8'd172;
      6'd39: table_value = 8'd176;
      6'd40: table_value = 8'd179;
      6'd41: table_value = 8'd183;
      6'd42: table_value = 8'd186;
      6'd43: table_value = 8'd190;
      6'd44: table_value = 8'd193;
      6'd45: table_value = 8'd197;
      6'd46: table_value = 8'd200;
      6'd47: table_value = 8'd203;
      6'd48: table_value = 8'd207;
      6'd49: table_value = 8'd210;
      6'd50: table_value = 8'd213;
      6'd51: table_value = 8'd216;
      6'd52: table_value = 8'd220;
      6'd53: table_value = 8'd223;
      6'd54: table_value = 8'd226;
      6'd55: table_value = 8'd229;
      6'd56: table_value = 8'd232;
      6'd57: table_value = 8'd235;
      6'd58: table_value = 8'd238;
      6'd59: table_value = 8'd241;
      6'd60: table_value = 8'd244;
      6'd61: table_value = 8'd247;
      6'd62: table_value = 8'd250;
      default: table_value = 8'd253;
    endcase
    return table_value;
  endfunction

  // Position of the leading one of x, zero for x < 2
  function automatic logic [4:0] log_exponent(input logic [24:0] x);
    logic [4:0] exponent;
    exponent = '0;
    for (int i = 1; i < 25; i++) begin
      if (x[i]) begin
        exponent = 5'(i);
      end
    end
    return exponent;
  endfunction

  // The six bits below the leading one, taken after normalizing that one to
  // bit 24, which zero-fills them for small x
  function automatic logic [5:0] log_mantissa(input logic [24:0] x);
    logic [24:0] normalized;
    normalized = x << (5'd24 - log_exponent(x));
    return normalized[23:18];
  endfunction

  // L(x) = 256 e + T[m]
  function automatic logic [12:0] fixed_log2(input logic [24:0] x);
    return {log_exponent(x), log_fraction(log_mantissa(x))};
  endfunction

  // Carry-save adder. A sum kept as two vectors stays exact when it is cut to
  // any width that holds its true value, because both vectors are then below
  // that bound too.
  function automatic logic [39:0] csa_sum(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [39:0] csa_carry(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[38:0], 1'b0};
  endfunction

  // Six operands to a carry-save pair {sum, carry} in three 3:2 levels
  function automatic logic [79:0] csa_six(input logic [39:0] a, input logic [39:0] b, input logic [39:0] more [4]);
    logic [39:0] level1 [4];
    logic [39:0] level2 [3];
    level1[0] = csa_sum(a, b, more[0]);
    level1[1] = csa_carry(a, b, more[0]);
    level1[2] = csa_sum(more[1], more[2], more[3]);
    level1[3] = csa_carry(more[1], more[2], more[3]);
    level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    return {csa_sum(level2[0], level2[1], level2[2]), csa_carry(level2[0], level2[1], level2[2])};
  endfunction

endpackage
