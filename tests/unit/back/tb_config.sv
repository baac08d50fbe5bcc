// Unit testbench of the configuration port and the core registers
`timescale 1ps / 1ps

module tb_config;

  localparam int CORE_PERIOD = 909;
  localparam int CFG_PERIOD  = 5000;

  // Clocks, asynchronous with a random phase
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  int   cfg_phase;
  int   seed;

  always begin
    #454 clk_core = 1'b1;
    #455 clk_core = 1'b0;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cfg_phase = $urandom % CFG_PERIOD;
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2) clk_cfg = 1'b1;
      #(CFG_PERIOD / 2) clk_cfg = 1'b0;
    end
  end

  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic rst_core;
  logic rst_cfg;
  logic rst_port;

  bsu_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (1'b0),
    .rst       (rst_core)
  );

  bsu_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .scan_mode (1'b0),
    .rst       (rst_cfg)
  );

  bsu_reset_sync u_port_reset (
    .clk       (clk_core),
    .rst_n     (rst_cfg_n),
    .scan_mode (1'b0),
    .rst       (rst_port)
  );

  // Unit signals
  logic        cfg_req;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        xreq;
  logic        xwrite;
  logic [5:0]  xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;
  logic        cfg_format;
  logic        inject_armed;
  logic        inject_used;
  logic        ev_seq_in;
  logic [2:0]  ev_lit_bytes;
  logic        ev_stall;
  logic        ev_protocol_error;
  logic        sb_close;
  logic        status_ready;
  logic        status_stream_open;
  logic        status_stream_format;
  logic [31:0] dec_margin;
  logic        dec_busy;
  logic        dec_done;
  logic        ev_seq_out;
  logic        ev_partition;
  logic        ev_parity_error;
  logic        release_busy;

  bsu_cfg_port u_cfg_port (
    .clk       (clk_cfg),
    .rst       (rst_cfg),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .xreq      (xreq),
    .xwrite    (xwrite),
    .xaddr     (xaddr),
    .xwdata    (xwdata),
    .xack      (xack),
    .xrdata    (xrdata)
  );

  bsu_regs u_regs (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .port_rst             (rst_port),
    .scan_en              (1'b0),
    .xreq                 (xreq),
    .xwrite               (xwrite),
    .xaddr                (xaddr),
    .xwdata               (xwdata),
    .xack                 (xack),
    .xrdata               (xrdata),
    .cfg_format           (cfg_format),
    .inject_armed         (inject_armed),
    .inject_used          (inject_used),
    .ev_seq_in            (ev_seq_in),
    .ev_lit_bytes         (ev_lit_bytes),
    .ev_stall             (ev_stall),
    .ev_protocol_error    (ev_protocol_error),
    .sb_close             (sb_close),
    .status_ready         (status_ready),
    .status_stream_open   (status_stream_open),
    .status_stream_format (status_stream_format),
    .dec_margin           (dec_margin),
    .dec_busy             (dec_busy),
    .dec_done             (dec_done),
    .ev_seq_out           (ev_seq_out),
    .ev_partition         (ev_partition),
    .ev_parity_error      (ev_parity_error),
    .release_busy         (release_busy)
  );

  int errors = 0;

  // Core-side stimulus
  int   event_mode;
  int   waiting_decisions;
  logic armed_seen;

  always @(negedge clk_core) begin
    case (event_mode)
      0: {ev_seq_in, ev_lit_bytes, ev_stall, ev_protocol_error, ev_seq_out, ev_partition, ev_parity_error} <= '0;
      1: {ev_seq_in, ev_lit_bytes, ev_stall, ev_protocol_error, ev_seq_out, ev_partition, ev_parity_error} <= {1'b1, 3'd4, 6'h3F};
      default: begin
        ev_seq_in         <= $urandom % 2;
        ev_lit_bytes      <= $urandom % 5;
        ev_stall          <= $urandom % 2;
        ev_protocol_error <= $urandom % 2;
        ev_seq_out        <= $urandom % 2;
        ev_partition      <= $urandom % 2;
        ev_parity_error   <= $urandom % 2;
      end
    endcase
    status_ready         <= $urandom % 2;
    status_stream_open   <= $urandom % 2;
    status_stream_format <= $urandom % 2;
    dec_busy             <= $urandom % 2;
    release_busy         <= $urandom % 2;
    inject_used          <= !rst_core && inject_armed && ($urandom % 4 == 0);
    if (rst_core) begin
      sb_close          <= 1'b0;
      dec_done          <= 1'b0;
      waiting_decisions <= 0;
    end else begin
      sb_close <= waiting_decisions + (dec_done ? -1 : 0) + (sb_close ? 1 : 0) < 2 && ($urandom % 30 == 0);
      dec_done <= waiting_decisions + (dec_done ? -1 : 0) + (sb_close ? 1 : 0) > 0 && ($urandom % 25 == 0);
      waiting_decisions <= waiting_decisions + (sb_close ? 1 : 0) - (dec_done ? 1 : 0);
    end
  end

  // Register model, stepped on the DUT's own access strobe. Events count
  // one cycle after they arrive, as in the design.
  logic [31:0] model_counter [8];
  logic [31:0] model_step [8];
  logic        model_sb_close;
  logic        model_dec_done;
  logic        model_format;
  logic        model_armed;
  logic [31:0] model_margin;
  logic [31:0] model_now;
  logic [31:0] model_close [$];
  logic [31:0] model_decision;
  logic [31:0] model_max_decision;
  logic [31:0] model_elapsed;
  logic        model_elapsed_valid;
  int          access_count = 0;
  logic        last_write;
  logic [5:0]  last_addr;
  logic [31:0] last_wdata;
  logic [31:0] last_expected;

  function automatic logic [31:0] model_value(input logic [5:0] addr);
    case (addr)
      6'h00: model_value = 32'h4253_5501;
      6'h01: model_value = {29'd0, model_armed, 1'b0, model_format};
      6'h02: model_value = model_margin;
      6'h03: model_value = {27'd0, release_busy, dec_busy, status_stream_format, status_stream_open, status_ready};
      6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B: model_value = model_counter[addr - 6'h04];
      6'h0C: model_value = model_decision;
      6'h0D: model_value = model_max_decision;
      default: model_value = 32'd0;
    endcase
  endfunction

  always @(posedge clk_core) begin : model_update
    logic clear;
    if (rst_core) begin
      for (int i = 0; i < 8; i++) begin
        model_counter[i] <= 32'd0;
        model_step[i]    <= 32'd0;
      end
      model_sb_close      <= 1'b0;
      model_dec_done      <= 1'b0;
      model_format        <= 1'b0;
      model_armed         <= 1'b0;
      model_margin        <= 32'd0;
      model_now           <= 32'd0;
      model_close.delete();
      model_decision      <= 32'd0;
      model_max_decision  <= 32'd0;
      model_elapsed_valid <= 1'b0;
    end else begin
      clear = u_regs.access && u_regs.xwrite && u_regs.xaddr == 6'h01 && u_regs.xwdata[1];
      if (u_regs.access) begin
        access_count  = access_count + 1;
        last_write    = u_regs.xwrite;
        last_addr     = u_regs.xaddr;
        last_wdata    = u_regs.xwdata;
        last_expected = model_value(u_regs.xaddr);
      end
      for (int i = 0; i < 8; i++) begin
        model_counter[i] <= clear ? 32'd0 : model_counter[i] + model_step[i];
      end
      model_step[0] <= 32'(ev_seq_in);
      model_step[1] <= 32'(ev_seq_out);
      model_step[2] <= 32'(ev_lit_bytes);
      model_step[3] <= 32'(sb_close);
      model_step[4] <= 32'(ev_partition);
      model_step[5] <= 32'(ev_stall);
      model_step[6] <= 32'(ev_parity_error);
      model_step[7] <= 32'(ev_protocol_error);
      model_sb_close <= sb_close;
      model_dec_done <= dec_done;
      if (u_regs.access && u_regs.xwrite && u_regs.xaddr == 6'h01) begin
        model_format <= u_regs.xwdata[0];
      end
      if (u_regs.access && u_regs.xwrite && u_regs.xaddr == 6'h02) begin
        model_margin <= u_regs.xwdata;
      end
      model_armed <= (u_regs.access && u_regs.xwrite && u_regs.xaddr == 6'h01 && u_regs.xwdata[2]) ||
                     (model_armed && !inject_used);
      model_now <= model_now + 32'd1;
      if (model_sb_close) begin
        model_close.push_back(model_now);
      end
      model_elapsed_valid <= model_dec_done;
      if (model_dec_done) begin
        model_elapsed <= model_now - model_close.pop_front();
      end
      if (clear) begin
        model_decision     <= 32'd0;
        model_max_decision <= 32'd0;
      end else if (model_elapsed_valid) begin
        model_decision <= model_elapsed;
        if (model_elapsed > model_max_decision) begin
          model_max_decision <= model_elapsed;
        end
      end
    end
  end

  // Core outputs against the model
  always @(posedge clk_core) begin
    if (!rst_core && (cfg_format !== model_format || inject_armed !== model_armed || dec_margin !== model_margin)) begin
      $display("ERROR: core outputs %b %b %h, model %b %b %h at %0t", cfg_format, inject_armed, dec_margin,
               model_format, model_armed, model_margin, $time);
      errors = errors + 1;
    end
  end

  // Port checks
  logic rst_cfg_before;
  logic checks_on = 1'b0;

  always @(posedge clk_cfg) begin
    rst_cfg_before <= rst_cfg;
    if (rst_cfg && rst_cfg_before && cfg_ack !== 1'b0) begin
      $display("ERROR: cfg_ack high during configuration reset at %0t", $time);
      errors = errors + 1;
    end
    if (checks_on && (^{cfg_ack, xreq}) === 1'bx) begin
      $display("ERROR: unknown port control output at %0t", $time);
      errors = errors + 1;
    end
  end

  always @(posedge clk_core) begin
    if (checks_on && (^{xack, cfg_format, inject_armed}) === 1'bx) begin
      $display("ERROR: unknown core control output at %0t", $time);
      errors = errors + 1;
    end
  end

  // Host
  int completed = 0;
  int aborted = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  logic [31:0] host_rdata;

  initial begin
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  // A request cut by a reset is checked when the next one starts: if it was
  // performed, it was performed once and with its own address and data
  logic        cut_pending = 1'b0;
  int          cut_start;
  logic        cut_write;
  logic [5:0]  cut_addr;
  logic [31:0] cut_wdata;

  task automatic check_cut_request;
    if (cut_pending) begin
      if (access_count - cut_start > 1) begin
        $display("ERROR: cut request performed %0d times at %0t", access_count - cut_start, $time);
        errors = errors + 1;
      end else if (access_count - cut_start == 1 &&
                   (last_addr !== cut_addr || last_write !== cut_write || (cut_write && last_wdata !== cut_wdata))) begin
        $display("ERROR: cut request %b %h %h performed as %b %h %h at %0t", cut_write, cut_addr, cut_wdata,
                 last_write, last_addr, last_wdata, $time);
        errors = errors + 1;
      end
      cut_pending = 1'b0;
    end
  endtask

  // One access, abandoned when the configuration reset comes
  task automatic host_access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                             output logic done);
    int   start_count;
    int   start_time;
    int   waited;
    check_cut_request();
    start_count = access_count;
    start_time  = $time;
    done        = 1'b0;
    cfg_write   = write;
    cfg_addr    = addr;
    cfg_wdata   = wdata;
    cfg_req     = 1'b1;
    waited      = 0;
    while (!done && rst_cfg_n && waited < 200) begin
      @(posedge clk_cfg);
      #1;
      waited = waited + 1;
      if (cfg_ack === 1'b1 && rst_cfg_n) begin
        done = 1'b1;
      end
    end
    if (done) begin
      host_rdata = cfg_rdata;
      latency_min = ($time - start_time < latency_min) ? $time - start_time : latency_min;
      latency_max = ($time - start_time > latency_max) ? $time - start_time : latency_max;
      if (access_count - start_count != 1) begin
        $display("ERROR: %0d accesses for one request to %h at %0t", access_count - start_count, addr, $time);
        errors = errors + 1;
      end else if (last_addr !== addr || last_write !== write || (write && last_wdata !== wdata)) begin
        $display("ERROR: access %b %h %h served request %b %h %h at %0t", last_write, last_addr, last_wdata,
                 write, addr, wdata, $time);
        errors = errors + 1;
      end else if (!write && host_rdata !== last_expected) begin
        $display("ERROR: read of %h returned %h, value at the access %h at %0t", addr, host_rdata, last_expected, $time);
        errors = errors + 1;
      end
      completed = completed + 1;
    end else if (waited >= 200) begin
      $display("ERROR: no acknowledge for %b %h at %0t", write, addr, $time);
      errors = errors + 1;
    end else begin
      aborted     = aborted + 1;
      cut_pending = 1'b1;
      cut_start   = start_count;
      cut_write   = write;
      cut_addr    = addr;
      cut_wdata   = wdata;
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 200) begin
      @(posedge clk_cfg);
      #1;
      waited = waited + 1;
    end
    if (waited >= 200) begin
      $display("ERROR: cfg_ack stuck high at %0t", $time);
      errors = errors + 1;
    end
    @(negedge clk_cfg);
  endtask

  task automatic host_wait_reset;
    while (!rst_cfg_n) begin
      @(negedge clk_cfg);
    end
  endtask

  task automatic access_checked(input logic write, input logic [5:0] addr, input logic [31:0] wdata);
    logic done;
    host_access(write, addr, wdata, done);
    if (!done) begin
      host_wait_reset();
    end
  endtask

  // Resets at their minimum lengths
  task automatic pulse_core_reset;
    rst_core_n = 1'b0;
    #(4 * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset;
    rst_cfg_n = 1'b0;
    #(4 * CFG_PERIOD);
    rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_resets(input int which);
    fork
      if (which != 1) pulse_core_reset();
      if (which != 0) pulse_cfg_reset();
    join
  endtask

  // Reset sweep over one access
  int sweep_step;
  int sweep_trials = 0;

  task automatic reset_trial(input int which, input logic write, input int offset);
    logic done;
    logic [5:0] addr;
    logic [31:0] data;
    addr = write ? 6'h02 : ((offset % 2 == 0) ? 6'h02 : 6'h04);
    data = 32'(sweep_trials) * 32'h01010101 ^ 32'h5A00_0000;
    fork
      host_access(write, addr, data, done);
      begin
        #(offset);
        pulse_resets(which);
      end
    join
    host_wait_reset();
    // The next access starts in the first cycle after the reset ends
    host_access(1'b0, 6'h02, 32'd0, done);
    if (!done) begin
      $display("ERROR: access after a reset was cut at %0t", $time);
      errors = errors + 1;
    end
    sweep_trials = sweep_trials + 1;
  endtask

  logic done_flag;
  int   saved_completed;

  initial begin
    event_mode = 2;
    #(3 * CFG_PERIOD + 1234);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #(4 * CFG_PERIOD);
    checks_on = 1'b1;
    @(negedge clk_cfg);

    // Register map
    access_checked(1'b0, 6'h00, 32'd0);
    if (host_rdata !== 32'h4253_5501) begin
      $display("ERROR: ID reads %h", host_rdata);
      errors = errors + 1;
    end
    for (int a = 0; a < 64; a++) begin
      access_checked(1'b0, 6'(a), 32'd0);
      access_checked(1'b1, 6'(a), $urandom & 32'hFFFF_FFF9);
      access_checked(1'b0, 6'(a), 32'd0);
    end
    access_checked(1'b1, 6'h02, 32'h8000_0123);
    access_checked(1'b0, 6'h02, 32'd0);
    if (host_rdata !== 32'h8000_0123 || dec_margin !== 32'h8000_0123) begin
      $display("ERROR: MERGE_MARGIN reads %h, drives %h", host_rdata, dec_margin);
      errors = errors + 1;
    end

    // Counter orderings: every event counts in every cycle
    event_mode = 1;
    for (int i = 0; i < 20; i++) begin
      access_checked(1'b0, 6'h04 + 6'($urandom % 10), 32'd0);
      access_checked(1'b1, 6'h01, 32'h2 | ($urandom & 32'h1));
      access_checked(1'b0, 6'h04 + 6'($urandom % 10), 32'd0);
    end

    // Parity inject arm and use
    event_mode = 2;
    for (int i = 0; i < 30; i++) begin
      access_checked(1'b1, 6'h01, 32'h4 | ($urandom & 32'h1));
      access_checked(1'b0, 6'h01, 32'd0);
    end

    // Random traffic, decision times included
    for (int i = 0; i < 300; i++) begin
      event_mode = $urandom % 3;
      if ($urandom % 3 == 0) begin
        access_checked(1'b1, 6'($urandom % 16), $urandom);
      end else begin
        access_checked(1'b0, 6'($urandom % 16), 32'd0);
      end
    end
    access_checked(1'b0, 6'h0D, 32'd0);
    $display("FIGURE max_decision_cycles_read %0d", host_rdata);
    if (host_rdata == 0) begin
      $display("ERROR: no decision was timed");
      errors = errors + 1;
    end

    // Each reset alone and both together, stepped through a read and a write
    // in core-cycle steps from the request to past the acknowledge
    event_mode = 1;
    for (int which = 0; which < 3; which++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < 70; step++) begin
          reset_trial(which, 1'(write), step * CORE_PERIOD + $urandom % CORE_PERIOD);
        end
      end
    end
    $display("reset sweep: %0d trials, %0d accesses completed, %0d cut", sweep_trials, completed, aborted);

    // A request raised around the end of a core reset
    for (int step = -4; step < 10; step++) begin
      access_checked(1'b1, 6'h02, 32'h1234_0000 + 32'(step + 4));
      fork
        pulse_core_reset();
        begin
          #(4 * CORE_PERIOD + step * CORE_PERIOD + $urandom % CORE_PERIOD);
          access_checked(1'b0, 6'h02, 32'd0);
        end
      join
      access_checked(1'b0, 6'h02, 32'd0);
      if (host_rdata !== 32'd0) begin
        $display("ERROR: MERGE_MARGIN %h after a core reset", host_rdata);
        errors = errors + 1;
      end
    end

    $display("FIGURE cfg_access_latency_min_ns %0d.%03d", latency_min / 1000, latency_min % 1000);
    $display("FIGURE cfg_access_latency_max_ns %0d.%03d", latency_max / 1000, latency_max % 1000);
    $display("accesses completed %0d, cut by reset %0d", completed, aborted);
    if (errors == 0) begin
      $display("TEST PASS tb_config");
    end else begin
      $display("TEST FAIL tb_config, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #500_000_000;
    $display("TEST FAIL tb_config, watchdog");
    $finish;
  end

endmodule
