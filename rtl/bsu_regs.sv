// Core side of the configuration crossing, with the registers and counters.
// The synchronized request starts exactly one access, which reads or writes
// in a single core cycle and loads the read data hold; xack rises a cycle
// after the access and falls after the request has fallen. A core reset only
// keeps a new access from starting, so the handshake flops have no reset.
// The configuration reset, synchronized to the core clock as port_rst, also
// keeps an access from starting, so that a request level left from before
// that reset is never performed.
module bsu_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  // Configuration port
  input  logic        xreq,
  input  logic        xwrite,
  input  logic [5:0]  xaddr,
  input  logic [31:0] xwdata,
  output logic        xack,
  output logic [31:0] xrdata,

  // Intake
  output logic        cfg_format,
  output logic        inject_armed,
  input  logic        inject_used,
  input  logic        ev_seq_in,
  input  logic [2:0]  ev_lit_bytes,
  input  logic        ev_stall,
  input  logic        ev_protocol_error,
  input  logic        sb_close,
  input  logic        status_ready,
  input  logic        status_stream_open,
  input  logic        status_stream_format,

  // Merge control
  output logic [31:0] dec_margin,
  input  logic        dec_busy,
  input  logic        dec_done,

  // Release
  input  logic        ev_seq_out,
  input  logic        ev_partition,
  input  logic        ev_parity_error,
  input  logic        release_busy
);

  localparam logic [5:0] ADDR_ID                  = 6'h00;
  localparam logic [5:0] ADDR_CONTROL             = 6'h01;
  localparam logic [5:0] ADDR_MERGE_MARGIN        = 6'h02;
  localparam logic [5:0] ADDR_STATUS              = 6'h03;
  localparam logic [5:0] ADDR_SEQ_IN              = 6'h04;
  localparam logic [5:0] ADDR_SEQ_OUT             = 6'h05;
  localparam logic [5:0] ADDR_LIT_BYTES           = 6'h06;
  localparam logic [5:0] ADDR_SUPER_BLOCKS        = 6'h07;
  localparam logic [5:0] ADDR_PARTITIONS          = 6'h08;
  localparam logic [5:0] ADDR_STALL_CYCLES        = 6'h09;
  localparam logic [5:0] ADDR_PARITY_ERRORS       = 6'h0A;
  localparam logic [5:0] ADDR_PROTOCOL_ERRORS     = 6'h0B;
  localparam logic [5:0] ADDR_DECISION_CYCLES     = 6'h0C;
  localparam logic [5:0] ADDR_MAX_DECISION_CYCLES = 6'h0D;

  localparam logic [31:0] BLOCK_ID = 32'h4253_5501;

  // Counter order: SEQ_IN, SEQ_OUT, LIT_BYTES, SUPER_BLOCKS, PARTITIONS,
  // STALL_CYCLES, PARITY_ERRORS, PROTOCOL_ERRORS
  localparam int COUNTERS = 8;

  logic req_sync;
  logic ack_pending;
  logic access;
  logic write_access;
  logic read_access;
  logic write_control;
  logic write_margin;
  logic counter_clear;

  logic        seq_in_q;
  logic [2:0]  lit_bytes_q;
  logic        stall_q;
  logic        protocol_error_q;
  logic        sb_close_q;
  logic        dec_done_q;
  logic        seq_out_q;
  logic        partition_q;
  logic        parity_error_q;

  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [31:0] counter      [COUNTERS];
  logic [2:0]  counter_step [COUNTERS];

  logic [31:0] now;
  logic [31:0] close_time [3];
  logic [1:0]  close_head;
  logic [1:0]  close_tail;
  logic [31:0] elapsed;
  logic        elapsed_valid;
  logic [31:0] decision_cycles;
  logic [31:0] max_decision_cycles;

  // Handshake
  // Either reset enters the handshake only through the access strobe, so a
  // reset can block an access but never cut xack once the access is done.
  // Both change only at a core edge, so an access loads all of the read
  // data hold or none of it.
  bsu_sync u_req_sync (
    .clk (clk),
    .d   (xreq),
    .q   (req_sync)
  );

  assign access = req_sync && !ack_pending && !xack && !rst && !port_rst;

  always_ff @(posedge clk) begin
    ack_pending <= access;
    xack        <= req_sync && (xack || ack_pending);
  end

  assign write_access  = access && xwrite;
  assign read_access   = access && !xwrite;
  assign write_control = write_access && xaddr == ADDR_CONTROL;
  assign write_margin  = write_access && xaddr == ADDR_MERGE_MARGIN;
  assign counter_clear = write_control && xwdata[1];

  // Read data hold
  always_ff @(posedge clk) begin
    if (read_access) begin
      xrdata <= read_value;
    end
  end

  assign status_word = {27'd0, release_busy, dec_busy, status_stream_format, status_stream_open, status_ready};

  always_comb begin
    case (xaddr)
      ADDR_ID                  : read_value = BLOCK_ID;
      ADDR_CONTROL             : read_value = {29'd0, inject_armed, 1'b0, cfg_format};
      ADDR_MERGE_MARGIN        : read_value = dec_margin;
      ADDR_STATUS              : read_value = status_word;
      ADDR_SEQ_IN              : read_value = counter[0];
      ADDR_SEQ_OUT             : read_value = counter[1];
      ADDR_LIT_BYTES           : read_value = counter[2];
      ADDR_SUPER_BLOCKS        : read_value = counter[3];
      ADDR_PARTITIONS          : read_value = counter[4];
      ADDR_STALL_CYCLES        : read_value = counter[5];
      ADDR_PARITY_ERRORS       : read_value = counter[6];
      ADDR_PROTOCOL_ERRORS     : read_value = counter[7];
      ADDR_DECISION_CYCLES     : read_value = decision_cycles;
      ADDR_MAX_DECISION_CYCLES : read_value = max_decision_cycles;
      default                  : read_value = 32'd0;
    endcase
  end

  // Control
  // An arm written in the cycle that uses the previous one stays armed for
  // the next record.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_format   <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      if (write_control) begin
        cfg_format <= xwdata[0];
      end
      inject_armed <= (write_control && xwdata[2]) || (inject_armed && !inject_used);
    end
  end

  // Merge margin
  logic margin_clk;

  bsu_clock_gate u_margin_gate (
    .clk       (clk),
    .enable    (write_margin),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    if (rst) begin
      dec_margin <= 32'd0;
    end else begin
      dec_margin <= xwdata;
    end
  end

  // Event inputs
  // Events come from units across the block, so we register them before
  // counting. A count then lands one cycle after its event, which no read can
  // tell apart. Only inject_used acts at once, so that an arm is used once.
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_in_q         <= 1'b0;
      lit_bytes_q      <= 3'd0;
      stall_q          <= 1'b0;
      protocol_error_q <= 1'b0;
      sb_close_q       <= 1'b0;
      dec_done_q       <= 1'b0;
      seq_out_q        <= 1'b0;
      partition_q      <= 1'b0;
      parity_error_q   <= 1'b0;
    end else begin
      seq_in_q         <= ev_seq_in;
      lit_bytes_q      <= ev_lit_bytes;
      stall_q          <= ev_stall;
      protocol_error_q <= ev_protocol_error;
      sb_close_q       <= sb_close;
      dec_done_q       <= dec_done;
      seq_out_q        <= ev_seq_out;
      partition_q      <= ev_partition;
      parity_error_q   <= ev_parity_error;
    end
  end

  // Event counters
  assign counter_step[0] = {2'd0, seq_in_q};
  assign counter_step[1] = {2'd0, seq_out_q};
  assign counter_step[2] = lit_bytes_q;
  assign counter_step[3] = {2'd0, sb_close_q};
  assign counter_step[4] = {2'd0, partition_q};
  assign counter_step[5] = {2'd0, stall_q};
  assign counter_step[6] = {2'd0, parity_error_q};
  assign counter_step[7] = {2'd0, protocol_error_q};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;

    bsu_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_step[i] != 3'd0 || counter_clear),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    logic [31:0] count_q;

    always_ff @(posedge counter_clk) begin
      if (rst || counter_clear) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + 32'(counter_step[i]);
      end
    end

    assign counter[i] = count_q;
  end

  // Decision timing
  // Each closed super-block holds a sequence-buffer bank until its decision,
  // so up to three wait, and decisions come in the order of the closes.
  // Their close times form a queue of three.
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      now        <= 32'd0;
      close_head <= 2'd0;
      close_tail <= 2'd0;
    end else begin
      now <= now + 32'd1;
      if (sb_close_q) begin
        close_tail <= next_slot(close_tail);
      end
      if (dec_done_q) begin
        close_head <= next_slot(close_head);
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_close_time
    logic close_clk;

    bsu_clock_gate u_close_gate (
      .clk       (clk),
      .enable    (sb_close_q && close_tail == 2'(i)),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (close_clk)
    );

    logic [31:0] time_q;

    always_ff @(posedge close_clk) begin
      time_q <= now;
    end

    assign close_time[i] = time_q;
  end

  logic elapsed_clk;

  bsu_clock_gate u_elapsed_gate (
    .clk       (clk),
    .enable    (dec_done_q),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (elapsed_clk)
  );

  always_ff @(posedge elapsed_clk) begin
    elapsed <= now - close_time[close_head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed_valid <= 1'b0;
    end else begin
      elapsed_valid <= dec_done_q;
    end
  end

  logic decision_clk;

  bsu_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (elapsed_valid || counter_clear),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (rst || counter_clear) begin
      decision_cycles     <= 32'd0;
      max_decision_cycles <= 32'd0;
    end else begin
      decision_cycles <= elapsed;
      if (elapsed > max_decision_cycles) begin
        max_decision_cycles <= elapsed;
      end
    end
  end

endmodule
