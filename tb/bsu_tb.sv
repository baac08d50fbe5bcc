`timescale 1ns/1ps

// Self-checking top-level testbench of the block splitter
module bsu_tb;
  import bsu_ref_pkg::*;

  localparam real CFG_PERIOD = 5.0;
  localparam int COUNTER_LAG = 32;
  localparam int HISTORY = 512;
  localparam int INPUT_DEPTH = 4;
  localparam int HOST_TIMEOUT = 4000;

  // Edges from the rise of rst_core_n to the first one that samples mf_ready high: three
  // through the synchronizer, one to start the clear, and 64 clear writes, the last of
  // them in the cycle in which mf_ready is high. Scan mode skips the synchronizer.
  localparam int READY_EDGES = 68;

  // Clocks and resets

  real core_period = 0.909;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    half = core_period / 2.0;
    forever #(half) clk_core = ~clk_core;
  end

  // Odd start phase, so clk_cfg edges fall at varied points of the clk_core cycle.
  // While cfg_clock_held is high the clock stops low before its next rising edge,
  // and it rises at once when the hold ends.
  bit cfg_clock_held = 1'b0;

  initial begin
    #(0.37);
    forever begin
      #(CFG_PERIOD / 2.0);
      if (!clk_cfg && cfg_clock_held) wait (!cfg_clock_held);
      clk_cfg = ~clk_cfg;
    end
  end

  // Design

  logic        mf_valid = 1'b0;
  logic        mf_ready;
  logic        mf_seq_valid = 1'b0;
  logic [57:0] mf_seq = '0;
  logic [3:0]  mf_lit_valid = '0;
  logic [31:0] mf_lit_data = '0;
  logic        mf_last = 1'b0;
  logic        ec_valid;
  logic        ec_ready = 1'b0;
  logic [79:0] ec_data;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bsu dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .mf_valid     (mf_valid),
    .mf_ready     (mf_ready),
    .mf_seq_valid (mf_seq_valid),
    .mf_seq       (mf_seq),
    .mf_lit_valid (mf_lit_valid),
    .mf_lit_data  (mf_lit_data),
    .mf_last      (mf_last),
    .ec_valid     (ec_valid),
    .ec_ready     (ec_ready),
    .ec_data      (ec_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Errors and the verdict

  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns BENCH ERROR %s", $realtime, message);
    if (errors >= 30) finish_run();
  endfunction

  // A wait that runs out means the design hangs, so the run ends there
  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  // Model and core-side bookkeeping

  bsu_model model = new();

  longint cycle = 0;
  int epoch = 0;
  int reset_edges = 0;
  int release_edges = 0;
  real core_release_time = 0.0;
  real core_fall_time = 0.0;
  bit release_phase_known = 1'b0;
  bit fall_phase_known = 1'b1;
  bit ready_seen = 1'b0;
  bit ready_timeout_reported = 1'b0;

  longint seq_out_total = 0;
  longint partitions_total = 0;
  longint parity_errors_total = 0;
  longint stall_total = 0;
  longint lanes_total = 0;

  // Counter clear leaves a window of possible bases
  longint base_low [4:11];
  longint base_high [4:11];

  typedef struct {
    longint count [4:11];
    longint beats;
    bit     ready;
    int     epoch;
    bit     ready_seen;
    bit     stream_open;
    bit     stream_format;
    bit     inject_armed;
  } snapshot_t;

  snapshot_t history [HISTORY];

  // Accepted beats can wait in the input flop and the skid buffer through a stall, so near a
  // stall the intake's counters may trail the port by a few beats for any number of cycles
  longint beats_accepted = 0;
  longint beat_counts [HISTORY][4:11];

  function automatic longint counter_total(int address);
    case (address)
      ADDR_SEQ_IN:          return model.sequences_in;
      ADDR_SEQ_OUT:         return seq_out_total;
      ADDR_LIT_BYTES:       return model.literal_bytes;
      ADDR_SUPER_BLOCKS:    return model.super_blocks;
      ADDR_PARTITIONS:      return partitions_total;
      ADDR_STALL_CYCLES:    return stall_total;
      ADDR_PARITY_ERRORS:   return parity_errors_total;
      ADDR_PROTOCOL_ERRORS: return model.protocol_errors;
      default:              return 0;
    endcase
  endfunction

  function automatic void record_history();
    snapshot_t entry;
    for (int address = 4; address <= 11; address++) entry.count[address] = counter_total(address);
    entry.beats = beats_accepted;
    entry.ready = mf_ready;
    entry.epoch = epoch;
    entry.ready_seen = ready_seen;
    entry.stream_open = model.stream_open;
    entry.stream_format = model.stream_format;
    entry.inject_armed = model.inject_armed;
    history[int'(cycle % HISTORY)] = entry;
  endfunction

  function automatic void clear_bases();
    for (int address = 4; address <= 11; address++) begin
      base_low[address] = 0;
      base_high[address] = 0;
    end
  endfunction

  // Match-finder driver

  beat_t beat_queue [$];
  beat_t current_beat;
  int valid_percent = 100;
  bit traffic_hold = 1'b0;
  bit offer_in_reset = 1'b0;

  // Throughput windows, counted in accepted sequences and sent records
  longint window_first = -1;
  longint window_last = -1;
  longint intake_first_cycle = -1;
  longint intake_last_cycle = -1;
  longint intake_first_lanes = 0;
  longint intake_last_lanes = 0;
  longint release_first_cycle = -1;
  longint release_last_cycle = -1;

  // Partition sizes on the output, for the Zstandard block limit
  longint partition_bytes = 0;
  int partition_largest_sequence = 0;

  // Longest stretch of mf_ready low
  longint last_ready_low_start = -1;
  longint longest_ready_low = 0;

  function automatic beat_t junk_beat();
    beat_t beat;
    beat.seq_valid = 1'($urandom);
    beat.seq = {$urandom, $urandom};
    beat.lit_valid = 4'($urandom);
    beat.lit_data = $urandom;
    beat.last = 1'($urandom);
    return beat;
  endfunction

  function automatic void put_beat(bit valid, beat_t beat);
    mf_valid <= valid;
    mf_seq_valid <= beat.seq_valid;
    mf_seq <= beat.seq;
    mf_lit_valid <= beat.lit_valid;
    mf_lit_data <= beat.lit_data;
    mf_last <= beat.last;
  endfunction

  function automatic void note_accept(beat_t beat);
    if (beat.seq_valid && model.sequences_in - 1 == window_first) begin
      intake_first_cycle = cycle;
      intake_first_lanes = lanes_total;
    end
    lanes_total += $countones(beat.lit_valid);
    if (beat.seq_valid && model.sequences_in - 1 == window_last) begin
      intake_last_cycle = cycle;
      intake_last_lanes = lanes_total;
    end
  endfunction

  function automatic void drive_beats(bit live);
    bit accepted = live && mf_valid && mf_ready;
    if (accepted) begin
      model.accept(current_beat);
      note_accept(current_beat);
      for (int address = 4; address <= 11; address++) beat_counts[int'(beats_accepted % HISTORY)][address] = counter_total(address);
      beats_accepted++;
      void'(beat_queue.pop_front());
    end
    if (!live) begin
      beat_queue.delete();
      put_beat(offer_in_reset, junk_beat());
    end else if (mf_valid && !accepted) begin
      // hold the offered beat
    end else if (beat_queue.size() > 0 && !traffic_hold && $urandom_range(99) < valid_percent) begin
      current_beat = beat_queue[0];
      put_beat(1'b1, current_beat);
    end else begin
      put_beat(1'b0, junk_beat());
    end
  endfunction

  // Entropy-coder sink and monitor

  int ready_mode = 0;
  int ready_percent = 100;
  bit sink_hold = 1'b0;
  bit last_ec_valid = 1'b0;
  bit last_ec_ready = 1'b0;
  logic [79:0] last_ec_data = '0;

  function automatic void drive_sink();
    bit ready;
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = ($urandom_range(99) < ready_percent);
      2: ready = ~ec_ready;
      default: ready = (cycle % 64) < 40;
    endcase
    ec_ready <= ready && !sink_hold;
  endfunction

  function automatic void check_partition(bit [79:0] data, bit deflate);
    int unsigned ll = data[16:0];
    int unsigned ml = data[33:17];
    partition_bytes += ll + ml;
    if (ll + ml > partition_largest_sequence) partition_largest_sequence = ll + ml;
    if (data[78]) begin
      if (!deflate && partition_largest_sequence <= ZSTD_SEQUENCE_BYTES && partition_bytes > ZSTD_BLOCK_BYTES)
        fail($sformatf("Zstandard partition of %0d bytes ends at record %0d", partition_bytes, seq_out_total));
      partition_bytes = 0;
      partition_largest_sequence = 0;
    end
  endfunction

  function automatic void monitor_records();
    if (last_ec_valid && !last_ec_ready) begin
      if (!ec_valid) fail("ec_valid fell while ec_ready was low");
      else if (ec_data !== last_ec_data) fail($sformatf("ec_data changed while held, %h to %h", last_ec_data, ec_data));
    end
    if (ec_valid && ec_ready) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("record %0d sent with none expected: %h", seq_out_total, ec_data));
      end else begin
        bit [79:0] want = model.expected.pop_front();
        bit deflate = model.expected_format.pop_front();
        if (ec_data !== want) begin
          fail($sformatf("record %0d: got %h, want %h (flags %b, %b)", seq_out_total, ec_data, want,
                         ec_data[79:78], want[79:78]));
        end
        check_partition(ec_data, deflate);
      end
      if (seq_out_total == window_first) release_first_cycle = cycle;
      if (seq_out_total == window_last) release_last_cycle = cycle;
      seq_out_total++;
      partitions_total += ec_data[78];
      parity_errors_total += ec_data[79];
    end
    last_ec_valid = ec_valid;
    last_ec_ready = ec_ready;
    last_ec_data = ec_data;
  endfunction

  function automatic void core_reset_actions();
    epoch++;
    beats_accepted = 0;
    model.reset();
    seq_out_total = 0;
    partitions_total = 0;
    parity_errors_total = 0;
    stall_total = 0;
    partition_bytes = 0;
    partition_largest_sequence = 0;
    clear_bases();
    shadow_format = 0;
    shadow_margin = 0;
  endfunction

  // Control bits mirrored from the host's writes
  bit shadow_format = 1'b0;
  int shadow_margin = 0;

  always @(posedge rst_core_n) core_release_time = $realtime;
  always @(negedge rst_core_n) core_fall_time = $realtime;

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      if (reset_edges == 0) core_reset_actions();
      reset_edges++;
      // Judge the outputs from the third edge. The synchronizer passes the fall on at the
      // first edge, the gates are open by the second, and that edge clears every flop.
      // Scan mode skips the synchronizer, so there the second edge is judged. A pin that
      // falls right at an edge may take the next edge as its first.
      if (reset_edges == 1) fall_phase_known = ($realtime - core_fall_time > 0.05);
      if (reset_edges >= (scan_mode ? 2 : 3) + (fall_phase_known ? 0 : 1)) begin
        if (mf_ready) fail("mf_ready high during core reset");
        if (ec_valid) fail("ec_valid high during core reset");
      end
      ready_seen = 1'b0;
      ready_timeout_reported = 1'b0;
      release_edges = 0;
      last_ready_low_start = -1;
      last_ec_valid = 1'b0;
      drive_beats(1'b0);
      ec_ready <= !sink_hold && (ready_mode == 0);
    end else begin
      reset_edges = 0;
      if (!ready_seen) begin
        release_edges++;
        if (ec_valid) fail("ec_valid high before the table clear ended");
        // A pin that rises right at an edge may take either edge as its first
        if (release_edges == 1) release_phase_known = ($realtime - core_release_time > 0.05);
        if (mf_ready) begin
          ready_seen = 1'b1;
          if (release_edges < 64) fail($sformatf("mf_ready rose %0d cycles after core reset", release_edges));
          else if (release_phase_known && release_edges != (scan_mode ? READY_EDGES - 3 : READY_EDGES))
            fail($sformatf("mf_ready first high at edge %0d after core reset, scan_mode %0d", release_edges, scan_mode));
        end else if (release_edges > 100 && !ready_timeout_reported) begin
          fail("mf_ready still low 100 cycles after core reset");
          ready_timeout_reported = 1'b1;
        end
      end else if (!mf_ready) begin
        stall_total++;
      end
      if (ready_seen) begin
        if (!mf_ready && last_ready_low_start < 0) last_ready_low_start = cycle;
        if (mf_ready && last_ready_low_start >= 0) begin
          if (cycle - last_ready_low_start > longest_ready_low) longest_ready_low = cycle - last_ready_low_start;
          last_ready_low_start = -1;
        end
      end
      monitor_records();
      drive_beats(1'b1);
      drive_sink();
    end
    record_history();
  end

  // Configuration host, four-phase on clk_cfg

  typedef enum int {HOST_IDLE, HOST_REQUEST, HOST_RELEASE} host_state_t;

  host_state_t host_state = HOST_IDLE;
  int host_issued = 0;
  int host_served = 0;
  bit host_is_write = 1'b0;
  bit [5:0] host_address = '0;
  bit [31:0] host_write_data = '0;
  bit [31:0] host_read_data = '0;
  bit host_cut = 1'b0;
  bit host_checks = 1'b1;
  longint host_request_cycle = 0;
  longint host_ack_cycle = 0;
  real host_request_time = 0.0;
  real host_ack_time = 0.0;
  int host_wait = 0;
  int cfg_reset_edges = 0;
  bit last_cfg_ack = 1'b0;
  int request_low_edges = 0;
  int request_high_edges = 0;

  function automatic snapshot_t past(longint at);
    if (at < 0) at = 0;
    return history[int'(at % HISTORY)];
  endfunction

  // Every value is checked against the window from the request to the acknowledge
  function automatic void check_read(bit [5:0] address, bit [31:0] value, longint request_cycle, longint ack_cycle);
    snapshot_t early = past(request_cycle - COUNTER_LAG);
    snapshot_t late = past(ack_cycle);
    bit same_epoch = (early.epoch == late.epoch) && (ack_cycle - request_cycle + 2 * COUNTER_LAG < HISTORY - 8);
    bit ready_low = 1'b1, ready_high = 1'b1, open_low = 1'b1, open_high = 1'b1;
    bit format_low = 1'b1, format_high = 1'b1, armed_low = 1'b1, armed_high = 1'b1;
    bit stalled = 1'b0;
    if (!same_epoch) return;
    for (longint at = request_cycle - 2 * COUNTER_LAG; at <= ack_cycle; at++) stalled |= !past(at).ready;
    for (longint at = request_cycle - COUNTER_LAG; at <= ack_cycle; at++) begin
      snapshot_t entry = past(at);
      ready_low &= !entry.ready_seen;
      ready_high &= entry.ready_seen;
      open_low &= !entry.stream_open;
      open_high &= entry.stream_open;
      format_low &= !entry.stream_format;
      format_high &= entry.stream_format;
      armed_low &= !entry.inject_armed;
      armed_high &= entry.inject_armed;
    end
    case (address)
      ADDR_ID: begin
        if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
      end
      ADDR_CONTROL: begin
        if (value[0] != shadow_format || value[1] != 0 || value[31:3] != 0)
          fail($sformatf("CONTROL reads %h, format %0d expected", value, shadow_format));
        if ((armed_low && value[2]) || (armed_high && !value[2]))
          fail($sformatf("CONTROL.parity_inject reads %0d", value[2]));
      end
      ADDR_MERGE_MARGIN: begin
        if (value != shadow_margin) fail($sformatf("MERGE_MARGIN reads %h, want %h", value, shadow_margin));
      end
      ADDR_STATUS: begin
        if (value[31:5] != 0) fail($sformatf("STATUS reads %h", value));
        if ((ready_low && value[0]) || (ready_high && !value[0])) fail($sformatf("STATUS.ready reads %0d", value[0]));
        if ((open_low && value[1]) || (open_high && !value[1])) fail($sformatf("STATUS.stream_open reads %0d", value[1]));
        if (open_high && ((format_low && value[2]) || (format_high && !value[2])))
          fail($sformatf("STATUS.format reads %0d", value[2]));
      end
      ADDR_DECISION_CYCLES, ADDR_MAX_DECISION_CYCLES: begin
        if (value > DECISION_LIMIT) fail($sformatf("register %0d reads %0d, above the decision limit", address, value));
      end
      default: begin
        if (address >= 4 && address <= 11) begin
          longint low = early.count[address] - base_high[address];
          longint high = late.count[address] - base_low[address];
          longint oldest = early.beats - INPUT_DEPTH;
          if (stalled && address inside {ADDR_SEQ_IN, ADDR_LIT_BYTES, ADDR_SUPER_BLOCKS, ADDR_PROTOCOL_ERRORS})
            low = (oldest <= 0) ? 0 : beat_counts[int'((oldest - 1) % HISTORY)][address] - base_high[address];
          if (address == ADDR_STALL_CYCLES) high += 2;
          if (low < 0) low = 0;
          if (longint'(value) < low || longint'(value) > high)
            fail($sformatf("counter %0d reads %0d, expected %0d to %0d", address, value, low, high));
        end else if (value != 0) begin
          fail($sformatf("unlisted address %h reads %h", address, value));
        end
      end
    endcase
  endfunction

  function automatic void apply_write(bit [5:0] address, bit [31:0] data, longint request_cycle, longint ack_cycle);
    if (address == ADDR_CONTROL) begin
      shadow_format = data[0];
      model.control_format = data[0];
      if (data[2]) model.inject_armed = 1'b1;
      if (data[1]) begin
        for (int counter = 4; counter <= 11; counter++) begin
          base_low[counter] = past(request_cycle - COUNTER_LAG).count[counter];
          base_high[counter] = counter_total(counter);
        end
      end
    end else if (address == ADDR_MERGE_MARGIN) begin
      shadow_margin = data;
      model.merge_margin = data;
    end
  endfunction

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_edges++;
      if (cfg_reset_edges >= 3 && cfg_ack) fail("cfg_ack high during configuration reset");
      if (host_state == HOST_REQUEST) host_cut = 1'b1;
      if (host_state != HOST_IDLE) host_served++;
      host_state = HOST_IDLE;
      cfg_req <= 1'b0;
      request_low_edges = 2;
      request_high_edges = 0;
    end else begin
      cfg_reset_edges = 0;
      if (cfg_ack && !last_cfg_ack && request_low_edges >= 2) fail("cfg_ack rose without a request");
      if (!cfg_ack && last_cfg_ack && request_high_edges >= 2) fail("cfg_ack fell while cfg_req was high");
      if (cfg_req) begin
        request_high_edges++;
        request_low_edges = 0;
      end else begin
        request_low_edges++;
        request_high_edges = 0;
      end

      case (host_state)
        HOST_IDLE: begin
          if (host_served < host_issued && !cfg_ack) begin
            cfg_req <= 1'b1;
            cfg_write <= host_is_write;
            cfg_addr <= host_address;
            cfg_wdata <= host_write_data;
            host_request_cycle = cycle;
            host_request_time = $realtime;
            host_wait = 0;
            host_cut = 1'b0;
            host_state = HOST_REQUEST;
          end else if (!cfg_req) begin
            cfg_write <= 1'($urandom);
            cfg_addr <= 6'($urandom);
            cfg_wdata <= $urandom;
          end
        end
        HOST_REQUEST: begin
          if (cfg_ack) begin
            host_read_data = cfg_rdata;
            host_ack_cycle = cycle;
            host_ack_time = $realtime;
            cfg_req <= 1'b0;
            host_state = HOST_RELEASE;
            host_wait = 0;
            if (host_is_write) apply_write(host_address, host_write_data, host_request_cycle, host_ack_cycle);
            else if (host_checks) check_read(host_address, host_read_data, host_request_cycle, host_ack_cycle);
          end else if (++host_wait > HOST_TIMEOUT) begin
            fatal($sformatf("no cfg_ack for the access to %h", host_address));
          end
        end
        default: begin
          if (cfg_ack) begin
            if (!host_is_write && cfg_rdata !== host_read_data) fail("cfg_rdata changed while cfg_ack was high");
            if (++host_wait > HOST_TIMEOUT) begin
              fatal("cfg_ack stays high after cfg_req fell");
            end
          end else begin
            host_state = HOST_IDLE;
            host_served++;
            cfg_write <= 1'($urandom);
            cfg_addr <= 6'($urandom);
            cfg_wdata <= $urandom;
          end
        end
      endcase
    end
    last_cfg_ack = cfg_ack;
  end

  task automatic cfg_issue(bit write, bit [5:0] address, bit [31:0] data);
    while (host_served < host_issued) @(posedge clk_cfg);
    host_is_write = write;
    host_address = address;
    host_write_data = data;
    host_issued++;
  endtask

  task automatic cfg_wait();
    while (host_served < host_issued) @(posedge clk_cfg);
  endtask

  task automatic cfg_write_register(bit [5:0] address, bit [31:0] data);
    cfg_issue(1'b1, address, data);
    cfg_wait();
  endtask

  task automatic cfg_read_register(bit [5:0] address, output bit [31:0] data);
    cfg_issue(1'b0, address, 0);
    cfg_wait();
    data = host_read_data;
  endtask

  task automatic expect_register(bit [5:0] address, bit [31:0] want, string what);
    bit [31:0] value;
    cfg_read_register(address, value);
    if (value != want) fail($sformatf("%s: register %h reads %h, want %h", what, address, value, want));
  endtask

  // Waits

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(rst_core_n && ready_seen)) begin
      @(posedge clk_core);
      if (++waited > 2000) fatal("core never became ready");
    end
  endtask

  task automatic wait_accepted(int limit = 150000);
    int waited = 0;
    while (beat_queue.size() > 0) begin
      @(posedge clk_core);
      if (++waited > limit) fatal($sformatf("%0d beats still waiting", beat_queue.size()));
    end
    @(posedge clk_core);
  endtask

  task automatic wait_quiet(int limit = 150000);
    int waited = 0;
    wait_accepted(limit);
    while (model.expected.size() > 0) begin
      @(posedge clk_core);
      if (++waited > limit) fatal($sformatf("%0d records never sent", model.expected.size()));
    end
    core_cycles(48);
  endtask

  // Every register, at a point where nothing moves
  task automatic check_registers();
    bit [31:0] value;
    bit [31:0] decision;
    cfg_read_register(ADDR_ID, value);
    cfg_read_register(ADDR_CONTROL, value);
    cfg_read_register(ADDR_MERGE_MARGIN, value);
    cfg_read_register(ADDR_STATUS, value);
    if (value[4:3] != 0) fail($sformatf("STATUS reads %h with nothing to decide or release", value));
    for (int address = ADDR_SEQ_IN; address <= ADDR_PROTOCOL_ERRORS; address++) cfg_read_register(6'(address), value);
    cfg_read_register(ADDR_DECISION_CYCLES, decision);
    cfg_read_register(ADDR_MAX_DECISION_CYCLES, value);
    if (decision > value) fail($sformatf("DECISION_CYCLES %0d above MAX_DECISION_CYCLES %0d", decision, value));
    if (model.super_blocks > 0 && base_high[ADDR_SUPER_BLOCKS] < model.super_blocks && value < 96)
      fail($sformatf("MAX_DECISION_CYCLES %0d after %0d super-blocks", value, model.super_blocks));
    cfg_read_register(6'h0E + 6'($urandom_range(0, 49)), value);
  endtask

  // Resets

  task automatic core_reset(int cycles_low);
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    core_cycles(cycles_low);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles_low);
    @(posedge clk_cfg);
    #(CFG_PERIOD * 0.3);
    rst_cfg_n = 1'b0;
    repeat (cycles_low) @(posedge clk_cfg);
    #(CFG_PERIOD * 0.3);
    rst_cfg_n = 1'b1;
  endtask

  // Stimulus

  int palette = 0;

  function automatic bit [7:0] random_byte();
    case (palette)
      0: return 8'($urandom);
      1: return ($urandom_range(9) < 8) ? 8'(8'h61 + $urandom_range(25)) : 8'(8'h20 + $urandom_range(31));
      2: return 8'(8'h30 + $urandom_range(3));
      3: return 8'h41;
      default: return 8'($urandom_range(255) & $urandom_range(255) & $urandom_range(255));
    endcase
  endfunction

  function automatic int random_offset(bit deflate);
    case ($urandom_range(7))
      0: return $urandom_range(1, 16);
      1, 2, 3: return $urandom_range(1, 4096);
      4: return deflate ? $urandom_range(4097, 32768) : $urandom_range(4097, (1 << 22) - 1);
      default: return $urandom_range(1, 1024);
    endcase
  endfunction

  function automatic sequence_t random_sequence(bit deflate, int long_share);
    sequence_t s;
    s.literal_length = ($urandom_range(15) == 0) ? $urandom_range(0, 40) : $urandom_range(0, 8);
    if ($urandom_range(99) < long_share) s.match_length = deflate ? $urandom_range(200, 258) : $urandom_range(1000, 24000);
    else s.match_length = deflate ? $urandom_range(3, 66) : $urandom_range(3, 80);
    s.offset = random_offset(deflate);
    s.repeat_code = (!deflate && $urandom_range(7) == 0) ? $urandom_range(1, 3) : 0;
    if (deflate && $urandom_range(15) == 0) s.repeat_code = $urandom_range(1, 3);
    return s;
  endfunction

  // Lane choice: 0 four lanes, 1 one to four, 2 zero to four with empty beats
  int lane_mode = 0;

  function automatic int choose_lanes();
    case (lane_mode)
      0: return 4;
      1: return $urandom_range(1, 4);
      default: return $urandom_range(0, 4);
    endcase
  endfunction

  function automatic beat_t literal_beat(ref bit [7:0] bytes [$], ref int index, input int count);
    beat_t beat;
    beat.seq_valid = 1'b0;
    beat.seq = {$urandom, $urandom};
    beat.last = 1'b0;
    beat.lit_valid = 4'((1 << count) - 1);
    beat.lit_data = $urandom;
    for (int lane = 0; lane < count; lane++) beat.lit_data[8 * lane +: 8] = bytes[index++];
    return beat;
  endfunction

  // A sequence rides on the beat with its last literal, never leaving a later
  // sequence complete before its own beat
  function automatic void make_beats(sequence_t sequences [$], bit [7:0] bytes [$], bit end_stream,
                                     ref beat_t beats [$]);
    int index = 0;
    int pending = 0;
    foreach (sequences[i]) begin
      int remaining = sequences[i].literal_length - pending;
      int lanes = choose_lanes();
      int after_limit;
      int after;
      beat_t beat;
      while (remaining > lanes) begin
        if (lanes > 0 || lane_mode == 2) beats.push_back(literal_beat(bytes, index, lanes));
        remaining -= lanes;
        lanes = choose_lanes();
      end
      after_limit = 0;
      if (i + 1 < sequences.size() && sequences[i + 1].literal_length > 0) after_limit = sequences[i + 1].literal_length - 1;
      after = lanes - remaining;
      if (after > after_limit) after = after_limit;
      beat = literal_beat(bytes, index, remaining + after);
      beat.seq_valid = 1'b1;
      beat.seq = pack_sequence(sequences[i]);
      beat.last = end_stream && (i == sequences.size() - 1);
      beats.push_back(beat);
      pending = after;
    end
  endfunction

  function automatic void bytes_for(sequence_t sequences [$], ref bit [7:0] bytes [$]);
    foreach (sequences[i]) begin
      for (int k = 0; k < sequences[i].literal_length; k++) bytes.push_back(random_byte());
    end
  endfunction

  // Random stream of whole segments; the palette and the match mix change per segment
  function automatic void random_stream(bit deflate, int segment_count, ref beat_t beats [$]);
    sequence_t sequences [$];
    bit [7:0] bytes [$];
    for (int segment_index = 0; segment_index < segment_count; segment_index++) begin
      int count = 0;
      longint input_bytes = 0;
      // A short segment ends on the byte rule, through one long match in Zstandard, and a
      // uniform one repeats one sequence so that single code counts run past 255
      bit short_segment = ($urandom_range(2) == 0);
      bit uniform = !short_segment && ($urandom_range(3) == 0);
      int size = short_segment ? $urandom_range(1, 255) : 256;
      int long_share = (short_segment && deflate) ? 100 : 0;
      sequence_t repeated = random_sequence(deflate, 0);
      palette = $urandom_range(4);
      while (count < SEGMENT_SEQUENCES && input_bytes < SEGMENT_BYTES) begin
        sequence_t s = uniform ? repeated : random_sequence(deflate, long_share);
        if (short_segment && !deflate && count == size - 1) begin
          s.match_length = SEGMENT_BYTES - input_bytes - s.literal_length + $urandom_range(0, 3000);
          if (s.match_length < 3) s.match_length = 3;
        end
        sequences.push_back(s);
        for (int k = 0; k < s.literal_length; k++) bytes.push_back(random_byte());
        input_bytes += s.literal_length + s.match_length;
        count++;
      end
    end
    make_beats(sequences, bytes, 1'b1, beats);
  endfunction

  // Margins

  // Puts the first pair of the chosen super-block exactly on the merge threshold
  function automatic int threshold_margin(beat_t beats [$], bit deflate, int super_block, bit merge, output bit found);
    bsu_model trial = new();
    trial.control_format = deflate;
    found = 0;
    foreach (beats[i]) trial.accept(beats[i]);
    if (super_block < trial.first_deltas.size()) begin
      longint delta = trial.first_deltas[super_block];
      if (delta != FIRST_DELTA_NONE && delta > -(longint'(1) << 30) && delta < (longint'(1) << 30)) begin
        found = 1;
        return int'(delta) + (merge ? 1 : 0);
      end
    end
    return 0;
  endfunction

  task automatic set_format(bit deflate);
    if (shadow_format != deflate) cfg_write_register(ADDR_CONTROL, {31'b0, deflate});
  endtask

  task automatic set_margin(int margin);
    if (shadow_margin != margin) cfg_write_register(ADDR_MERGE_MARGIN, margin);
  endtask

  // A stream sent alone, with the margin on the first pair's threshold when it has one
  task automatic probe(beat_t beats [$], bit deflate, string what, int super_block = 0);
    bit found;
    int errors_before = errors;
    int margin = threshold_margin(beats, deflate, super_block, 1'($urandom), found);
    set_format(deflate);
    set_margin(found ? margin : 0);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet();
    if (errors > errors_before) $display("%0.3f ns errors above in %s", $realtime, what);
  endtask

  task automatic probe_both(beat_t beats [$], bit deflate, string what, int super_block = 0);
    bit found;
    int errors_before = errors;
    for (int merge = 0; merge < 2; merge++) begin
      int margin = threshold_margin(beats, deflate, super_block, 1'(merge), found);
      set_format(deflate);
      set_margin(found ? margin : 0);
      foreach (beats[i]) beat_queue.push_back(beats[i]);
      wait_quiet();
    end
    if (!found) fail($sformatf("%s: no pair to put on the threshold", what));
    if (errors > errors_before) $display("%0.3f ns errors above in %s", $realtime, what);
  endtask

  // Tests

  task automatic start_run();
    int low = 8;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (low) @(posedge clk_cfg);
    #(0.3);
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    wait_ready();
  endtask

  // Sustained Zstandard stream of full segments at full rate
  task automatic test_workload();
    int super_block_count = 8;
    int total = super_block_count * 2048;
    int previous = 4;
    longint position = 0;
    int segment_input = 0;
    int segment_count = 0;
    beat_t beats [$];
    bit [31:0] value;

    valid_percent = 100;
    ready_mode = 0;
    window_first = 2048;
    window_last = 7 * 2048 - 1;
    set_format(1'b0);
    set_margin(0);

    // Four lanes on every beat, so each sequence ends inside its own beat
    for (int i = 0; i < total; i++) begin
      sequence_t s;
      beat_t beat;
      int finish = (previous == 4 && $urandom_range(7) == 0) ? 0 : $urandom_range(1, 4);
      bit last = (i == total - 1);
      if (last && finish == 0) finish = 1;
      if (segment_count == 0) palette = $urandom_range(1, 4);
      s.literal_length = 4 + finish - previous;
      s.match_length = ($urandom_range(31) == 0) ? $urandom_range(100, 300) : $urandom_range(3, 60);
      if (segment_count < 255 && segment_input + s.literal_length + s.match_length >= SEGMENT_BYTES)
        s.match_length = 3;
      s.offset = random_offset(1'b0);
      s.repeat_code = ($urandom_range(7) == 0) ? $urandom_range(1, 3) : 0;
      beat.seq_valid = 1'b1;
      beat.seq = pack_sequence(s);
      beat.last = last;
      beat.lit_valid = last ? 4'((1 << finish) - 1) : 4'hF;
      for (int lane = 0; lane < 4; lane++) beat.lit_data[8 * lane +: 8] = random_byte();
      beats.push_back(beat);
      previous = finish;
      segment_input += s.literal_length + s.match_length;
      segment_count++;
      if (segment_count == 256 || segment_input >= SEGMENT_BYTES) begin
        segment_count = 0;
        segment_input = 0;
      end
    end
    foreach (beats[i]) beat_queue.push_back(beats[i]);

    // Reads while the stream runs
    fork
      begin
        while (beat_queue.size() > 0) begin
          cfg_read_register(6'($urandom_range(ADDR_STATUS, ADDR_MAX_DECISION_CYCLES)), value);
          core_cycles($urandom_range(50, 400));
        end
      end
    join_none
    wait_quiet();
    cfg_wait();
    check_registers();

    if (intake_first_cycle < 0 || intake_last_cycle < 0 || release_first_cycle < 0 || release_last_cycle < 0) begin
      fail("throughput window not reached");
    end else begin
      real cycles_in = real'(intake_last_cycle - intake_first_cycle + 1);
      real cycles_out = real'(release_last_cycle - release_first_cycle + 1);
      real sequences = real'(window_last - window_first + 1);
      $display("FIGURE intake_seq_per_cycle %0.4f", sequences / cycles_in);
      $display("FIGURE intake_lit_bytes_per_cycle %0.4f", real'(intake_last_lanes - intake_first_lanes) / cycles_in);
      $display("FIGURE release_seq_per_cycle %0.4f", sequences / cycles_out);
    end
    cfg_read_register(ADDR_MAX_DECISION_CYCLES, value);
    $display("FIGURE decision_cycles %0d", value);
    if (value == 0) fail("MAX_DECISION_CYCLES is 0 after the workload");
  endtask

  // Random streams with gaps and backpressure, both formats
  task automatic test_random(longint budget);
    bit [31:0] value;
    longint stop = cycle + budget;
    bit reader_done = 0;
    fork
      begin
        while (cycle < stop) begin
          cfg_read_register(6'($urandom_range(0, 15)), value);
          core_cycles($urandom_range(20, 600));
        end
        reader_done = 1;
      end
    join_none
    while (cycle < stop && errors == 0) begin
      bit deflate = 1'($urandom);
      int streams = $urandom_range(1, 3);
      beat_t batch [$];
      beat_t first [$];
      bit found;
      int margin;
      lane_mode = $urandom_range(2);
      valid_percent = ($urandom_range(3) == 0) ? 100 : $urandom_range(20, 100);
      ready_mode = $urandom_range(3);
      ready_percent = $urandom_range(10, 95);
      random_stream(deflate, $urandom_range(1, 10), first);
      margin = threshold_margin(first, deflate, 0, 1'($urandom), found);
      if (!found || $urandom_range(3) == 0) margin = $urandom_range(0, 1) ? 0 : int'($urandom_range(0, 200000)) - 100000;
      cfg_wait();
      set_format(deflate);
      set_margin(margin);
      batch = first;
      for (int k = 1; k < streams; k++) random_stream(deflate, $urandom_range(1, 4), batch);
      foreach (batch[i]) beat_queue.push_back(batch[i]);
      wait_quiet();
    end
    while (!reader_done) @(posedge clk_core);
    cfg_wait();
    check_registers();
  endtask

  // Lengths, offsets and closes at their limits
  task automatic test_limits();
    sequence_t sequences [$];
    bit [7:0] bytes [$];
    beat_t beats [$];
    int edges_ll [$] = '{0, 1, 15, 16, 17, 18, 19, 23, 24, 27, 28, 31, 32, 39, 40, 47, 48, 63, 64, 127, 128,
                         255, 256, 511, 512, 1023, 1024, 2047, 2048, 4095, 4096, 8191, 8192, 16383, 16384,
                         32767, 32768};
    int edges_ml [$] = '{3, 4, 33, 34, 35, 36, 37, 38, 41, 42, 43, 46, 47, 50, 51, 58, 59, 66, 67, 82, 83,
                         98, 99, 130, 131, 258, 259, 514, 515, 1026, 1027, 2050, 2051, 4098, 4099, 8194,
                         8195, 16386, 16387, 32770, 32771, 65538, 65539, 100000};
    int edges_offset [$] = '{0, 1, 2, 4, 5, 13, 29, 61, 125, 253, 509, 1021, 2045, 4093, 8189, 16381,
                             32765, 65533, 131069, 262141, 524285, 1048573, 2097149, 4194301, 4194303};
    int deflate_length [$] = '{3, 4, 10, 11, 12, 13, 18, 19, 22, 23, 34, 35, 66, 67, 130, 131, 226, 227, 257, 258};
    int deflate_distance [$] = '{1, 2, 4, 5, 6, 7, 8, 9, 12, 13, 16, 17, 24, 25, 48, 49, 96, 97, 192, 193,
                                 384, 385, 768, 769, 1536, 1537, 3072, 3073, 6144, 6145, 12288, 12289,
                                 24576, 24577, 32768};
    int unsigned saturation_bytes;

    valid_percent = 100;
    ready_mode = 0;
    lane_mode = 1;

    // Zstandard baselines, each edge on its own record
    palette = 1;
    foreach (edges_ll[i]) begin
      sequence_t s;
      s.literal_length = edges_ll[i];
      s.match_length = 3 + (i % 30);
      s.offset = edges_offset[i % edges_offset.size()];
      s.repeat_code = (i % 5 == 4) ? (i % 3) + 1 : 0;
      sequences.push_back(s);
    end
    foreach (edges_ml[i]) begin
      sequence_t s;
      s.literal_length = i % 7;
      s.match_length = edges_ml[i];
      s.offset = edges_offset[(i + 3) % edges_offset.size()];
      s.repeat_code = 0;
      if (s.match_length + s.literal_length <= ZSTD_SEQUENCE_BYTES) sequences.push_back(s);
    end
    foreach (edges_offset[i]) begin
      sequence_t s;
      s.literal_length = 1;
      s.match_length = 5;
      s.offset = edges_offset[i];
      s.repeat_code = 0;
      sequences.push_back(s);
    end
    bytes_for(sequences, bytes);
    make_beats(sequences, bytes, 1'b1, beats);
    probe(beats, 1'b0, "Zstandard baselines");

    // Deflate codes, then the repeat code, which Deflate ignores
    sequences.delete();
    bytes.delete();
    beats.delete();
    foreach (deflate_length[i]) begin
      sequence_t s;
      s.literal_length = i % 5;
      s.match_length = deflate_length[i];
      s.offset = deflate_distance[i % deflate_distance.size()];
      s.repeat_code = i % 4;
      sequences.push_back(s);
    end
    foreach (deflate_distance[i]) begin
      sequence_t s;
      s.literal_length = 2;
      s.match_length = 258 - i;
      s.offset = deflate_distance[i];
      s.repeat_code = 0;
      sequences.push_back(s);
    end
    bytes_for(sequences, bytes);
    make_beats(sequences, bytes, 1'b1, beats);
    probe(beats, 1'b1, "Deflate codes");

    // The largest literal length, one byte value, so the literal count saturates in its segment
    sequences.delete();
    bytes.delete();
    beats.delete();
    lane_mode = 0;
    begin
      sequence_t s;
      s.literal_length = 65536;
      s.match_length = 3;
      s.offset = 1;
      s.repeat_code = 0;
      sequences.push_back(s);
      s.literal_length = 5;
      s.match_length = 40;
      sequences.push_back(s);
    end
    palette = 3;
    bytes_for(sequences, bytes);
    make_beats(sequences, bytes, 1'b1, beats);
    probe(beats, 1'b0, "saturated segment");

    // One lane alone past 65,535 of one byte, so the lane table saturates
    beats.delete();
    for (int i = 0; i < 65600; i++) begin
      beat_t beat;
      beat.seq_valid = 1'b0;
      beat.seq = '0;
      beat.lit_valid = 4'b0001;
      beat.lit_data = 32'h0000_0055;
      beat.last = 1'b0;
      beats.push_back(beat);
    end
    beats[beats.size() - 1] = sequence_beat(65600, 3, 9, 4'b0001, 1'b0);
    beats[beats.size() - 1].lit_data = 32'h0000_0055;
    beats.push_back(sequence_beat(3, 17, 9, 4'b0111, 1'b1));
    probe(beats, 1'b0, "saturated lane");

    // Two segments whose merged literal count saturates
    sequences.delete();
    bytes.delete();
    beats.delete();
    saturation_bytes = 40000;
    for (int k = 0; k < 2; k++) begin
      sequence_t s;
      s.literal_length = saturation_bytes;
      s.match_length = 10;
      s.offset = 7;
      s.repeat_code = 0;
      sequences.push_back(s);
    end
    bytes_for(sequences, bytes);
    make_beats(sequences, bytes, 1'b1, beats);
    probe(beats, 1'b0, "saturated merge");

    // Zstandard block limit: eight 55-sequence segments of 16,500 bytes
    palette = 1;
    for (int variant = 0; variant < 3; variant++) begin
      sequences.delete();
      bytes.delete();
      beats.delete();
      for (int i = 0; i < 8 * 64; i++) begin
        sequence_t s;
        s.literal_length = 4;
        s.offset = $urandom_range(1, 1000);
        s.repeat_code = 0;
        case (variant)
          0: s.match_length = 296;
          1: s.match_length = 252;
          default: s.match_length = (i == 8 * 64 - 1) ? 253 : 252;
        endcase
        if (variant == 0 && i == 8 * 55) break;
        sequences.push_back(s);
      end
      bytes_for(sequences, bytes);
      make_beats(sequences, bytes, 1'b1, beats);
      set_format(1'b0);
      set_margin(32'h3FFF_FFFF);
      foreach (beats[i]) beat_queue.push_back(beats[i]);
      wait_quiet();
      case (variant)
        0: if (model.last_mask != 8'hC0) fail($sformatf("16,500-byte segments give mask %b", model.last_mask));
        1: if (model.last_mask != 8'h80) fail($sformatf("16,384-byte segments give mask %b", model.last_mask));
        default: if (model.last_mask != 8'hC0) fail($sformatf("131,073 bytes give mask %b", model.last_mask));
      endcase
    end

    // Last super-blocks of one to eight segments, closed by either rule
    lane_mode = 1;
    for (int count = 1; count <= 8; count++) begin
      beats.delete();
      random_stream(1'(count % 2), count, beats);
      probe(beats, 1'(count % 2), $sformatf("%0d segments", count));
      if (model.last_segments != count) fail($sformatf("stream of %0d segments closed %0d", count, model.last_segments));
    end

    // Full super-block followed by its stream's last one
    beats.delete();
    random_stream(1'b1, 11, beats);
    probe(beats, 1'b1, "eleven segments", 1);
    check_registers();
  endtask

  // Each protocol error alone, then parity injection and every register
  task automatic error_stream(string what, bit deflate, beat_t beats [$], int errors_expected);
    longint errors_counted = model.protocol_errors;
    probe(beats, deflate, what);
    if (model.protocol_errors - errors_counted != errors_expected)
      fail($sformatf("%s: model counts %0d errors", what, model.protocol_errors - errors_counted));
    check_registers();
  endtask

  function automatic beat_t sequence_beat(int ll, int ml, int offset, bit [3:0] lanes, bit last);
    beat_t beat;
    sequence_t s;
    s.literal_length = ll;
    s.match_length = ml;
    s.offset = offset;
    s.repeat_code = 0;
    beat.seq_valid = 1'b1;
    beat.seq = pack_sequence(s);
    beat.lit_valid = lanes;
    beat.lit_data = $urandom;
    beat.last = last;
    return beat;
  endfunction

  function automatic void filler(bit deflate, int count, ref beat_t beats [$]);
    sequence_t sequences [$];
    bit [7:0] bytes [$];
    for (int i = 0; i < count; i++) sequences.push_back(random_sequence(deflate, 0));
    bytes_for(sequences, bytes);
    make_beats(sequences, bytes, 1'b0, beats);
  endfunction

  function automatic void closing(bit deflate, ref beat_t beats [$]);
    sequence_t sequences [$];
    bit [7:0] bytes [$];
    for (int i = 0; i < 300; i++) sequences.push_back(random_sequence(deflate, 0));
    bytes_for(sequences, bytes);
    make_beats(sequences, bytes, 1'b1, beats);
  endfunction

  task automatic test_errors();
    beat_t beats [$];
    beat_t beat;
    bit [31:0] value;
    bit [31:0] patterns [$] = '{32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0001};

    valid_percent = 90;
    ready_mode = 1;
    ready_percent = 70;
    lane_mode = 1;
    palette = 1;

    // Every register at its reset value
    check_registers();
    expect_register(ADDR_STATUS, 32'h1, "STATUS after reset");
    foreach (patterns[i]) begin
      cfg_write_register(ADDR_MERGE_MARGIN, patterns[i]);
      expect_register(ADDR_MERGE_MARGIN, patterns[i], "MERGE_MARGIN");
    end
    for (int address = 0; address < 64; address++) begin
      if (address != ADDR_CONTROL && address != ADDR_MERGE_MARGIN) begin
        cfg_write_register(6'(address), $urandom);
        cfg_read_register(6'(address), value);
      end
    end
    cfg_write_register(ADDR_CONTROL, 32'hFFFF_FFF9);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL with upper bits written");
    cfg_write_register(ADDR_CONTROL, 32'h0);
    check_registers();

    // Last flag without a sequence
    beats.delete();
    filler(1'b0, 20, beats);
    beat.seq_valid = 1'b0;
    beat.seq = {$urandom, $urandom};
    beat.lit_valid = 4'b0000;
    beat.lit_data = $urandom;
    beat.last = 1'b1;
    beats.push_back(beat);
    set_format(1'b0);
    set_margin(0);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet();
    expect_register(ADDR_STATUS, 32'h3, "stream still open after a stray last flag");
    beats.delete();
    closing(1'b0, beats);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet();
    if (model.protocol_errors != 1) fail($sformatf("model counts %0d errors for the stray last flag", model.protocol_errors));
    check_registers();

    // Lanes not contiguous from lane 0
    beats.delete();
    filler(1'b1, 30, beats);
    for (int k = 0; k < 4; k++) begin
      bit [3:0] pattern [4] = '{4'b0101, 4'b1010, 4'b1000, 4'b0110};
      beat.seq_valid = 1'b0;
      beat.lit_valid = pattern[k];
      beat.lit_data = {8'h7A, 8'h7B, 8'h7C, 8'h7D};
      beat.last = 1'b0;
      beats.push_back(beat);
    end
    beats.push_back(sequence_beat(8, 20, 3, 4'b0001, 1'b0));
    closing(1'b1, beats);
    error_stream("lanes out of order", 1'b1, beats, 4);

    // Literal bytes that disagree with the literal length, both ways
    beats.delete();
    filler(1'b0, 40, beats);
    beats.push_back(sequence_beat(20, 30, 9, 4'b1111, 1'b0));
    beat.seq_valid = 1'b0;
    beat.lit_valid = 4'b0111;
    beat.lit_data = $urandom;
    beat.last = 1'b0;
    beats.push_back(beat);
    beats.push_back(sequence_beat(1, 30, 9, 4'b0000, 1'b0));
    closing(1'b0, beats);
    error_stream("literal length mismatch", 1'b0, beats, 2);

    // Match length 0 inside a stream
    beats.delete();
    filler(1'b0, 10, beats);
    beats.push_back(sequence_beat(0, 0, 0, 4'b0000, 1'b0));
    closing(1'b0, beats);
    error_stream("match length 0", 1'b0, beats, 1);

    // Zstandard match lengths 1 and 2, and a sequence above 114,689 bytes
    beats.delete();
    filler(1'b0, 10, beats);
    beats.push_back(sequence_beat(0, 1, 5, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 2, 5, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 114689, 5, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 114690, 5, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 131071, (1 << 22) - 1, 4'b0000, 1'b0));
    closing(1'b0, beats);
    error_stream("Zstandard lengths", 1'b0, beats, 4);

    // Deflate lengths and distances out of range
    beats.delete();
    filler(1'b1, 10, beats);
    beats.push_back(sequence_beat(0, 1, 5, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 2, 5, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 259, 5, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 131071, 5, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 10, 0, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 10, 32769, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 10, (1 << 22) - 1, 4'b0000, 1'b0));
    beats.push_back(sequence_beat(0, 258, 32768, 4'b0000, 1'b0));
    closing(1'b1, beats);
    error_stream("Deflate ranges", 1'b1, beats, 7);

    // Lanes after the last sequence's literals
    beats.delete();
    filler(1'b0, 30, beats);
    beats.push_back(sequence_beat(1, 12, 4, 4'b0111, 1'b1));
    error_stream("lanes after the last sequence", 1'b0, beats, 1);

    // Trailing literals on a last sequence without a match
    beats.delete();
    filler(1'b1, 30, beats);
    beats.push_back(sequence_beat(3, 0, 0, 4'b0111, 1'b1));
    error_stream("trailing literals", 1'b1, beats, 0);

    // Parity inject, armed twice before its record
    set_format(1'b0);
    cfg_write_register(ADDR_CONTROL, 32'h4);
    cfg_write_register(ADDR_CONTROL, 32'h4);
    expect_register(ADDR_CONTROL, 32'h4, "CONTROL while armed");
    beats.delete();
    filler(1'b0, 40, beats);
    closing(1'b0, beats);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet();
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after the inject");
    if (model.injects_used != 1) fail("parity inject not taken by the model");
    check_registers();

    // Parity inject in Deflate with a format write in the same access
    cfg_write_register(ADDR_CONTROL, 32'h5);
    beats.delete();
    closing(1'b1, beats);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet();
    check_registers();

    // Counter clear at rest, then in traffic
    cfg_write_register(ADDR_CONTROL, 32'h3);
    for (int address = ADDR_SEQ_IN; address <= ADDR_PROTOCOL_ERRORS; address++) expect_register(6'(address), 0, "counter after clear");
    expect_register(ADDR_MAX_DECISION_CYCLES, 0, "MAX_DECISION_CYCLES after clear");
    beats.delete();
    random_stream(1'b1, 4, beats);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    core_cycles(300);
    cfg_write_register(ADDR_CONTROL, 32'h3);
    wait_quiet();
    check_registers();
  endtask

  // Directed cases of the design review
  task automatic test_review();
    beat_t beats [$];
    sequence_t sequences [$];
    bit [7:0] bytes [$];
    bit [31:0] value;
    longint stalls_before;
    longint closed_before;

    valid_percent = 100;
    ready_mode = 0;
    lane_mode = 0;

    // R2: one word of every lane on both sides of each close, at full rate
    for (int i = 0; i < 600; i++) begin
      beat_t beat;
      sequence_t s;
      s.literal_length = (i == 0) ? 2 : 4;
      s.match_length = 3 + (i % 7);
      s.offset = 1 + i;
      s.repeat_code = 0;
      beat.seq_valid = 1'b1;
      beat.seq = pack_sequence(s);
      beat.lit_valid = (i == 599) ? 4'b0011 : 4'b1111;
      beat.lit_data = (i % 3 == 0) ? 32'h4342_4140 : 32'h4040_4040;
      beat.last = (i == 599);
      beats.push_back(beat);
    end
    stalls_before = stall_total;
    probe_both(beats, 1'b0, "R2 word shared across closes");
    if (stall_total != stalls_before) fail($sformatf("R2: %0d stall cycles at full rate", stall_total - stalls_before));

    // R7: the closing beat carries the next sequence's bytes, at a segment and a super-block close
    for (int variant = 0; variant < 2; variant++) begin
      beats.delete();
      for (int i = 0; i < (variant == 0 ? 300 : 2048 + 300); i++) begin
        beat_t beat;
        sequence_t s;
        s.literal_length = (i == 0) ? 1 : 4;
        s.match_length = 3 + (i % 5);
        s.offset = 2;
        s.repeat_code = 0;
        beat.seq_valid = 1'b1;
        beat.seq = pack_sequence(s);
        beat.lit_valid = 4'b1111;
        beat.lit_data = ((i + 1) % 256 == 0) ? 32'hEEEE_EE20 : 32'h2020_2020;
        beat.last = 1'b0;
        beats.push_back(beat);
      end
      beats[beats.size() - 1].lit_valid = 4'b0001;
      beats[beats.size() - 1].last = 1'b1;
      probe_both(beats, 1'b0, "R7 bytes of the next segment", variant);
    end

    // R11: segments closed after one sequence by a 20,000-byte match
    for (int variant = 0; variant < 2; variant++) begin
      beats.delete();
      sequences.delete();
      bytes.delete();
      palette = 2;
      for (int i = 0; i < (variant == 0 ? 1 : 10); i++) begin
        sequence_t s;
        s.literal_length = 3;
        s.match_length = (i == (variant == 0 ? 0 : 9)) ? 20000 : 5;
        s.offset = 100;
        s.repeat_code = 0;
        sequences.push_back(s);
      end
      for (int i = 0; i < 3; i++) begin
        sequence_t s;
        s.literal_length = 6;
        s.match_length = 20000;
        s.offset = 200 + i;
        s.repeat_code = 0;
        sequences.push_back(s);
      end
      bytes_for(sequences, bytes);
      make_beats(sequences, bytes, 1'b1, beats);
      // Three one-sequence segments close behind a running drain in each pass
      longest_ready_low = 0;
      stalls_before = stall_total;
      probe_both(beats, 1'b0, "R11 short segments");
      $display("R11 longest stall %0d cycles, %0d in two passes", longest_ready_low, stall_total - stalls_before);
      if (stall_total - stalls_before > 2 * 3 * (96 - 1 + 8))
        fail($sformatf("R11: %0d stall cycles in two passes, above the bound of %0d", stall_total - stalls_before, 2 * 3 * (96 - 1 + 8)));
      if (stall_total == stalls_before) fail("R11: no stall seen behind a one-sequence segment");
      check_registers();
    end

    // R9: a format write inside a Zstandard stream holds from the next stream
    beats.delete();
    random_stream(1'b0, 12, beats);
    set_format(1'b0);
    set_margin(0);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    while (beat_queue.size() > beats.size() / 2) @(posedge clk_core);
    cfg_write_register(ADDR_CONTROL, 32'h1);
    cfg_read_register(ADDR_STATUS, value);
    if (beat_queue.size() == 0) fail("R9: stream ended before the format write");
    if (value[2:1] != 2'b01) fail($sformatf("R9: STATUS reads %h inside the Zstandard stream", value));
    wait_quiet();
    beats.delete();
    random_stream(1'b1, 3, beats);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet();
    check_registers();

    // Margin written while a decision runs
    beats.delete();
    random_stream(1'b1, 10, beats);
    set_format(1'b1);
    set_margin(32'h8000_0000);
    closed_before = model.super_blocks;
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    while (model.super_blocks == closed_before) @(posedge clk_core);
    traffic_hold = 1'b1;
    core_cycles(300);
    cfg_read_register(ADDR_STATUS, value);
    if (!value[3]) fail($sformatf("margin test: no decision running 300 cycles after the close, STATUS %h", value));
    cfg_write_register(ADDR_MERGE_MARGIN, 32'h3FFF_FFFF);
    traffic_hold = 1'b0;
    wait_quiet();
    check_registers();

    // R10: back-to-back streams, the third bank holding a short super-block
    beats.delete();
    random_stream(1'b0, 16 + 1, beats);
    begin
      beat_t second [$];
      random_stream(1'b0, 3, second);
      foreach (second[i]) beats.push_back(second[i]);
    end
    set_format(1'b0);
    set_margin(0);
    longest_ready_low = 0;
    stalls_before = stall_total;
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet();
    $display("R10 longest stall %0d cycles, %0d counted", longest_ready_low, stall_total - stalls_before);
    if (longest_ready_low > 2 * DECISION_LIMIT) fail($sformatf("R10: stall of %0d cycles", longest_ready_low));
    check_registers();

    // R1: ready toggling every cycle and in long bursts
    for (int mode = 2; mode <= 3; mode++) begin
      ready_mode = mode;
      beats.delete();
      random_stream(1'b1, 9, beats);
      probe(beats, 1'b1, "R1 backpressure");
    end
    ready_mode = 0;
    check_registers();

    // R4: core reset mid-segment with the output held by ec_ready low
    beats.delete();
    random_stream(1'b0, 2, beats);
    set_margin(0);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    sink_hold = 1'b1;
    wait_accepted();
    core_cycles(3000);
    if (!ec_valid) fail("R4: no record waiting at the output");
    beats.delete();
    filler(1'b0, 100, beats);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_accepted();
    core_cycles(20);
    core_reset(4);
    sink_hold = 1'b0;
    wait_ready();
    check_registers();
    beats.delete();
    random_stream(1'b0, 3, beats);
    probe_both(beats, 1'b0, "R4 first super-block after reset");
    check_registers();
  endtask

  // Resets in traffic, alone and together
  task automatic background_traffic(int streams);
    beat_t beats [$];
    for (int k = 0; k < streams; k++) random_stream(1'($urandom), $urandom_range(1, 6), beats);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
  endtask

  task automatic test_resets();
    beat_t beats [$];
    bit [31:0] value;
    int margin;

    valid_percent = 80;
    ready_mode = 1;
    ready_percent = 60;
    lane_mode = 1;

    for (int round = 0; round < 6; round++) begin
      int kind = round % 3;
      int length = (round < 3) ? 4 : $urandom_range(4, 30);
      margin = $urandom;
      cfg_write_register(ADDR_MERGE_MARGIN, margin);
      set_format(1'($urandom));
      background_traffic(3);
      core_cycles($urandom_range(200, 3000));
      case (kind)
        0: core_reset(length);
        1: cfg_reset(length);
        default: begin
          fork
            core_reset(length);
            begin
              core_cycles($urandom_range(0, 6));
              cfg_reset(4);
            end
          join
        end
      endcase
      if (kind == 1) begin
        // The core kept running, so its traffic finishes and is checked
        cfg_wait();
        wait_quiet();
        expect_register(ADDR_MERGE_MARGIN, margin, "MERGE_MARGIN after a configuration reset");
      end else begin
        wait_ready();
        expect_register(ADDR_MERGE_MARGIN, 0, "MERGE_MARGIN after a core reset");
        expect_register(ADDR_STATUS, 32'h1, "STATUS after a core reset");
      end
      check_registers();
      beats.delete();
      random_stream(1'($urandom), 2, beats);
      probe(beats, 1'($urandom), "stream after reset");
      check_registers();
    end

    // An access raised in the first cycle after each reset ends
    margin = $urandom | 1;
    cfg_write_register(ADDR_MERGE_MARGIN, margin);
    fork
      core_reset(4);
      begin
        @(posedge rst_core_n);
        cfg_issue(1'b0, ADDR_MERGE_MARGIN, 0);
      end
    join
    cfg_wait();
    if (host_read_data != 0) fail($sformatf("first read after core reset gives %h", host_read_data));
    cfg_write_register(ADDR_MERGE_MARGIN, margin);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    cfg_issue(1'b0, ADDR_MERGE_MARGIN, 0);
    #(0.3);
    rst_cfg_n = 1'b1;
    cfg_wait();
    if (host_cut || host_read_data != margin) fail($sformatf("first read after configuration reset gives %h", host_read_data));
    check_registers();

    // With scan_mode high the reset pins bypass their synchronizers
    scan_mode = 1'b1;
    core_reset(4);
    wait_ready();
    cfg_reset(4);
    expect_register(ADDR_MERGE_MARGIN, 0, "MERGE_MARGIN after a core reset in scan mode");
    beats.delete();
    random_stream(1'b0, 2, beats);
    probe(beats, 1'b0, "stream in scan mode");
    check_registers();
    scan_mode = 1'b0;
  endtask

  // Each reset in each cycle of a register read and a register write
  task automatic core_reset_now(real low_ns);
    rst_core_n = 1'b0;
    #(low_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_now(real low_ns);
    rst_cfg_n = 1'b0;
    #(low_ns);
    rst_cfg_n = 1'b1;
  endtask

  real longest_latency = 0.0;

  // Writes the margin with the checks on, and keeps the slowest normal access
  task automatic set_known_margin(bit [31:0] value);
    host_checks = 1'b1;
    cfg_write_register(ADDR_MERGE_MARGIN, value);
    if (host_ack_time - host_request_time > longest_latency) longest_latency = host_ack_time - host_request_time;
  endtask

  task automatic test_reset_sweep();
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    bit [31:0] returned;
    real core_low = 4.0 * core_period + 0.05;
    real cfg_low = 4.0 * CFG_PERIOD + 0.05;

    valid_percent = 100;
    ready_mode = 0;
    for (int i = 0; i < 8; i++) set_known_margin($urandom);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 48; offset++) begin
          real delay = 0.1 + offset * core_period;
          bit done_before;
          bit cut;
          // The request needs a clk_cfg edge before the core can see it, and the
          // acknowledge takes two clk_cfg edges back, so the access lies between
          bit early = (delay < CFG_PERIOD - 0.2);
          bit late;
          old_value = $urandom | 32'h10;
          new_value = ~old_value;
          set_known_margin(old_value);
          late = (delay > longest_latency - CFG_PERIOD + 0.5);
          host_checks = 1'b0;
          cfg_issue(1'(write), ADDR_MERGE_MARGIN, new_value);
          wait (host_state == HOST_REQUEST);
          #(delay);
          done_before = (host_state != HOST_REQUEST);
          case (kind)
            0: core_reset_now(core_low);
            1: cfg_reset_now(cfg_low);
            default: fork core_reset_now(core_low); cfg_reset_now(cfg_low); join
          endcase
          cfg_wait();
          cut = host_cut;
          returned = host_read_data;
          wait_ready();
          host_checks = 1'b1;
          expect_register(ADDR_ID, ID_VALUE, "first access after a reset in a transfer");
          host_checks = 1'b0;
          cfg_read_register(ADDR_MERGE_MARGIN, value);
          host_checks = 1'b1;
          if (write) begin
            case (kind)
              0: begin
                if (value != 0 && value != new_value) fail($sformatf("core reset in a write leaves %h", value));
                if (early && value != new_value) fail($sformatf("core reset %0d cycles into a write leaves %h, the write is lost", offset, value));
                if ((late || done_before) && value != 0) fail($sformatf("core reset %0d cycles into a write leaves %h, the write ran twice", offset, value));
              end
              1: begin
                if (value != old_value && value != new_value) fail($sformatf("configuration reset in a write leaves %h", value));
                if (early && value != old_value) fail($sformatf("configuration reset %0d cycles into a write leaves %h", offset, value));
                if ((late || done_before) && value != new_value) fail($sformatf("configuration reset %0d cycles into a write drops it", offset));
              end
              default: begin
                if (value != 0 && value != new_value) fail($sformatf("both resets in a write leave %h", value));
                if ((early || late || done_before) && value != 0) fail($sformatf("both resets %0d cycles into a write leave %h", offset, value));
              end
            endcase
          end else begin
            if (kind != 1 && value != 0) fail($sformatf("MERGE_MARGIN %h after core reset", value));
            if (kind == 1 && value != old_value) fail($sformatf("configuration reset in a read leaves MERGE_MARGIN %h", value));
            if (kind == 0 && cut) fail("core reset cut the handshake");
            if (!cut) begin
              if (kind == 1 && returned != old_value) fail($sformatf("read across configuration reset gives %h", returned));
              if (kind != 1 && returned != old_value && returned != 0) fail($sformatf("read across core reset gives %h", returned));
              if (kind != 1 && early && returned != 0) fail($sformatf("read raised %0d cycles before core reset gives %h", offset, returned));
              if (kind != 1 && (late || done_before) && returned != old_value)
                fail($sformatf("read done before core reset (%0d cycles) gives %h", offset, returned));
            end
          end
          shadow_margin = value;
          model.merge_margin = value;
        end
      end
    end

    // A long core reset shows by the acknowledge time whether the read was done before it
    for (int offset = 0; offset < 40; offset++) begin
      real delay = 0.1 + offset * core_period;
      real reset_end;
      bit done_first;
      old_value = $urandom | 32'h10;
      set_known_margin(old_value);
      host_checks = 1'b0;
      cfg_issue(1'b0, ADDR_MERGE_MARGIN, 0);
      wait (host_state == HOST_REQUEST);
      #(delay);
      reset_end = $realtime + 40.0 * core_period;
      done_first = (host_state != HOST_REQUEST) || (delay > longest_latency - CFG_PERIOD + 0.5);
      fork
        core_reset_now(40.0 * core_period);
      join_none
      cfg_wait();
      if (host_ack_time < reset_end + CFG_PERIOD) done_first = 1'b1;
      if (done_first && host_read_data != old_value)
        fail($sformatf("read data held across core reset (%0d cycles in) gives %h, want %h", offset, host_read_data, old_value));
      if (!done_first && host_read_data != 0)
        fail($sformatf("read done after core reset (%0d cycles in) gives %h", offset, host_read_data));
      wait (rst_core_n);
      wait_ready();
      host_checks = 1'b1;
      shadow_margin = 0;
      model.merge_margin = 0;
    end
    $display("longest normal access %0.1f ns", longest_latency);
    check_registers();
  endtask

  // Threshold probes

  int probes_run = 0;

  // Margin that puts decision k (segment k + 1 against its open group) of a stream of one
  // super-block exactly on its threshold. The trial model decides its segments again with
  // each guess, since an earlier decision can move with the margin.
  function automatic bit decision_threshold(beat_t beats [$], bit deflate, int k, bit merge, output int margin);
    bsu_model trial = new();
    longint guess = 0;
    margin = 0;
    trial.control_format = deflate;
    trial.keep_segments = 1'b1;
    foreach (beats[i]) trial.accept(beats[i]);
    if (trial.super_blocks != 1 || trial.kept.size() < k + 2) return 0;
    for (int round = 0; round < 4; round++) begin
      bit [7:0] mask;
      longint want;
      trial.segments = trial.kept;
      mask = trial.decide(deflate, int'(guess));
      want = trial.last_deltas[k] + longint'(merge);
      if (want == guess && mask[k] == !merge) begin
        margin = int'(guess);
        return 1;
      end
      if (want <= -(longint'(1) << 31) || want >= (longint'(1) << 31)) return 0;
      guess = want;
    end
    return 0;
  endfunction

  // Sends the stream twice, with the margin just on each side of decision k
  task automatic threshold_probe(beat_t beats [$], bit deflate, int k, string what);
    int margin;
    for (int merge = 0; merge < 2; merge++) begin
      if (!decision_threshold(beats, deflate, k, 1'(merge), margin)) begin
        fail($sformatf("%s: decision %0d has no threshold to probe", what, k));
        return;
      end
      set_format(deflate);
      set_margin(margin);
      foreach (beats[i]) beat_queue.push_back(beats[i]);
      wait_quiet();
      if (model.last_mask[k] == merge[0])
        fail($sformatf("%s: margin %0d decided decision %0d the other way in the model", what, margin, k));
      probes_run++;
    end
  endtask

  function automatic void add_sequence(int ll, int ml, int offset, int repeat_code, int byte_palette,
                                       ref sequence_t sequences [$], ref bit [7:0] bytes [$]);
    sequence_t s;
    s.literal_length = ll;
    s.match_length = ml;
    s.offset = offset;
    s.repeat_code = repeat_code;
    sequences.push_back(s);
    palette = byte_palette;
    for (int i = 0; i < ll; i++) bytes.push_back(random_byte());
  endfunction

  function automatic void add_run(int ll, int ml, int offset, bit [7:0] value,
                                  ref sequence_t sequences [$], ref bit [7:0] bytes [$]);
    sequence_t s;
    s.literal_length = ll;
    s.match_length = ml;
    s.offset = offset;
    s.repeat_code = 0;
    sequences.push_back(s);
    for (int i = 0; i < ll; i++) bytes.push_back(value);
  endfunction

  // A segment of a few short sequences and one long literal run, closed by the byte rule
  function automatic void literal_segment(bit deflate, int literal_bytes, int byte_palette,
                                          ref sequence_t sequences [$], ref bit [7:0] bytes [$]);
    int left = literal_bytes;
    for (int i = 0; i < 12; i++) begin
      sequence_t s = random_sequence(deflate, 0);
      add_sequence(s.literal_length, s.match_length, s.offset, s.repeat_code, byte_palette, sequences, bytes);
      left -= s.literal_length;
    end
    // The 17-bit literal length needs a first run, short of the byte rule, above 131,071
    if (left > 131071) begin
      add_sequence(12000, 5, 77, 0, byte_palette, sequences, bytes);
      left -= 12000;
    end
    add_sequence(left, deflate ? 258 : 3, random_offset(deflate), 0, byte_palette, sequences, bytes);
  endfunction

  // A segment of 256 sequences in two halves of 128 alike, so that one code of each
  // alphabet counts 128 or 256
  function automatic void code_segment(int ll [2], int ml [2], int offset [2], int repeat_code [2],
                                       ref sequence_t sequences [$], ref bit [7:0] bytes [$]);
    for (int i = 0; i < 256; i++) begin
      int h = i / 128;
      add_sequence(ll[h], ml[h], offset[h], repeat_code[h], 1 + i % 4, sequences, bytes);
    end
  endfunction

  task automatic test_thresholds();
    int zstd_ll [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 22, 24, 28, 32, 40,
                        48, 64};
    int zstd_ml [$] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25,
                        26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99};
    int deflate_ml [$] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59, 67, 83,
                           99, 115};
    int deflate_distance [$] = '{1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385, 513, 769,
                                 1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};
    sequence_t sequences [$];
    bit [7:0] bytes [$];
    beat_t beats [$];

    valid_percent = 100;
    ready_mode = 0;
    lane_mode = 0;

    // Code counts of 128 and 256, every reachable code of both formats
    for (int deflate = 0; deflate < 2; deflate++) begin
      int blocks = deflate ? 8 : 11;
      for (int j = 0; j < blocks; j++) begin
        sequences.delete();
        bytes.delete();
        beats.delete();
        for (int segment = 0; segment < 2; segment++) begin
          int ll [2];
          int ml [2];
          int offset [2];
          int repeat_code [2];
          for (int h = 0; h < 2; h++) begin
            int index = 4 * j + 2 * segment + h;
            int code = index % 24;
            repeat_code[h] = 0;
            if (deflate) begin
              ll[h] = index % 9;
              ml[h] = deflate_ml[index % deflate_ml.size()];
              offset[h] = deflate_distance[index % deflate_distance.size()];
            end else begin
              ll[h] = zstd_ll[index % zstd_ll.size()];
              ml[h] = zstd_ml[index % zstd_ml.size()];
              // Offset codes 2 to 22 from the offset, 0 and 1 from the repeat codes
              offset[h] = (1 << code) - 3;
              if (code < 2) begin
                offset[h] = 12345;
                repeat_code[h] = code + 1;
              end else if (code > 22) begin
                offset[h] = 0;
              end
            end
          end
          // Both halves must fit the 16 KB rule
          if (ll[0] + ml[0] + ll[1] + ml[1] > 126) begin
            ll[1] = 0;
            ml[1] = 3;
          end
          code_segment(ll, ml, offset, repeat_code, sequences, bytes);
        end
        make_beats(sequences, bytes, 1'b1, beats);
        threshold_probe(beats, 1'(deflate), 0, $sformatf("code probe %0d, format %0d", j, deflate));
      end
    end

    // Large alphabet totals and large single counts. Merges in Zstandard stay within
    // the block limit, and Deflate goes past 2^17 literals and a saturated symbol.
    begin
      int plan [$][6] = '{
        '{0, 20000, 1, 45000, 4, 0},
        '{0, 60000, 0, 65000, 2, 0},
        '{1, 70000, 4, 70000, 4, 0},
        '{1, 136000, 0, 30000, 1, 0},
        '{1, 70000, 3, 40000, 2, 0},
        '{1, 30000, 1, 30000, 1, 50000}
      };
      foreach (plan[p]) begin
        bit deflate = 1'(plan[p][0]);
        sequences.delete();
        bytes.delete();
        beats.delete();
        literal_segment(deflate, plan[p][1], plan[p][2], sequences, bytes);
        literal_segment(deflate, plan[p][3], plan[p][4], sequences, bytes);
        if (plan[p][5] > 0) literal_segment(deflate, plan[p][5], 4, sequences, bytes);
        make_beats(sequences, bytes, 1'b1, beats);
        threshold_probe(beats, deflate, plan[p][5] > 0 ? 1 : 0, $sformatf("literal probe %0d", p));
      end
    end

    // One symbol of 22,500 in the group or in the merged histogram but not both, a cost
    // that carries through every level of a lane's adder tree
    for (int variant = 0; variant < 4; variant++) begin
      bit deflate = 1'(variant / 2);
      sequences.delete();
      bytes.delete();
      beats.delete();
      if (variant % 2 == 0) begin
        for (int i = 0; i < 8; i++) add_sequence(2, 4 + i, 9 + i, 0, 1, sequences, bytes);
        add_run(22500, 3, 1000, 8'h00, sequences, bytes);
        add_run(1000, 3, 1000, 8'h00, sequences, bytes);
      end else begin
        add_run(11000, 3, 1000, 8'h00, sequences, bytes);
        literal_segment(deflate, 16384, 1, sequences, bytes);
        add_run(11500, 3, 1000, 8'h00, sequences, bytes);
      end
      literal_segment(deflate, 16384, 1, sequences, bytes);
      make_beats(sequences, bytes, 1'b1, beats);
      threshold_probe(beats, deflate, 0, $sformatf("large symbol %0d", variant));
    end

    // A later decision on its threshold, after a merged group
    for (int j = 0; j < 4; j++) begin
      bit deflate = 1'(j % 2);
      int margin;
      int tries = 0;
      // The first decision can flip with the margin and move the second threshold away
      do begin
        beats.delete();
        random_stream(deflate, 3, beats);
        tries++;
      end while (tries < 20 && !(decision_threshold(beats, deflate, 1, 1'b0, margin)
                                 && decision_threshold(beats, deflate, 1, 1'b1, margin)));
      threshold_probe(beats, deflate, 1, $sformatf("third segment %0d", j));
    end

    $display("%0d threshold probes", probes_run);
    check_registers();
  endtask

  // Streams that close super-blocks back to back

  // One sequence and four literal bytes on every beat, short enough that only
  // the 256-sequence rule closes segments
  function automatic void full_rate_stream(int count, ref beat_t beats [$]);
    for (int i = 0; i < count; i++) begin
      sequence_t s;
      beat_t beat;
      s.literal_length = 4;
      s.match_length = $urandom_range(3, 50);
      s.offset = random_offset(1'b0);
      s.repeat_code = ($urandom_range(7) == 0) ? $urandom_range(1, 3) : 0;
      beat.seq_valid = 1'b1;
      beat.seq = pack_sequence(s);
      beat.lit_valid = 4'hF;
      for (int lane = 0; lane < 4; lane++) beat.lit_data[8 * lane +: 8] = random_byte();
      beat.last = (i == count - 1);
      beats.push_back(beat);
    end
  endfunction

  function automatic void one_sequence_streams(int count, ref beat_t beats [$]);
    for (int i = 0; i < count; i++) beats.push_back(sequence_beat(0, 4, 1, 4'b0000, 1'b1));
  endfunction

  // Ten one-sequence streams from reset with the output held, so that the
  // later ones close while no sequence-buffer bank is free
  task automatic test_late_close_held();
    beat_t beats [$];
    valid_percent = 100;
    ready_mode = 0;
    one_sequence_streams(10, beats);
    sink_hold = 1'b1;
    fork
      core_reset(4);
      begin
        @(posedge rst_core_n);
        foreach (beats[i]) beat_queue.push_back(beats[i]);
      end
    join
    wait_ready();
    core_cycles(3000);
    sink_hold = 1'b0;
    wait_quiet(20000);
    closes_go_on();
  endtask

  // Two full super-blocks at full rate, then ten one-sequence streams
  task automatic test_late_close_full();
    beat_t beats [$];
    valid_percent = 100;
    ready_mode = 0;
    palette = 1;
    set_format(1'b0);
    full_rate_stream(2048, beats);
    full_rate_stream(2048, beats);
    one_sequence_streams(10, beats);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet(20000);
    closes_go_on();
  endtask

  // The block takes and releases streams after the late closes
  task automatic closes_go_on();
    beat_t beats [$];
    one_sequence_streams(10, beats);
    random_stream(1'b1, 3, beats);
    full_rate_stream(300, beats);
    set_format(1'b0);
    set_margin(0);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet(20000);
    check_registers();
  endtask

  // Streams A to E: A and C full, B, D and E of one sequence. D and E wait
  // for a free bank until A's release ends, then close while C's decision runs,
  // so three closes wait for their decisions at once. A hold of the output
  // during A's release moves D and E closer to the end of C's decision.
  task automatic close_queue_pass(int hold_cycles);
    beat_t beats [$];
    bit [31:0] value;
    longint first = beats_accepted;
    longint sent = seq_out_total;
    longint c_last_accept;
    longint c_first_record;
    // Last drain, single pass and seven pair passes
    int shortest = 96 + 48 + 7 * 101;

    valid_percent = 100;
    ready_mode = 0;
    palette = 1;
    set_format(1'b0);
    set_margin(0);
    full_rate_stream(2048, beats);
    one_sequence_streams(1, beats);
    full_rate_stream(2048, beats);
    one_sequence_streams(2, beats);
    cfg_wait();
    foreach (beats[i]) beat_queue.push_back(beats[i]);

    if (hold_cycles > 0) begin
      wait (seq_out_total == sent + 1);
      sink_hold = 1'b1;
      core_cycles(hold_cycles);
      sink_hold = 1'b0;
    end
    wait (beats_accepted == first + 2 * 2048 + 1);
    c_last_accept = cycle;

    // D's decision starts right after C's and runs at least its single pass,
    // so a read raised as C's first record leaves lands while the register
    // still holds C's time
    wait (seq_out_total == sent + 2048 + 2);
    c_first_record = cycle;
    cfg_read_register(ADDR_DECISION_CYCLES, value);
    $display("close_queue: output held %0d cycles, C's last beat in cycle %0d, its first record in %0d, DECISION_CYCLES %0d",
             hold_cycles, c_last_accept, c_first_record, value);
    if (value < shortest || value > c_first_record - c_last_accept)
      fail($sformatf("DECISION_CYCLES reads %0d after the decision of a full super-block, want %0d to %0d",
                     value, shortest, c_first_record - c_last_accept));
    wait_quiet(20000);
  endtask

  task automatic test_close_queue();
    close_queue_pass(0);
    close_queue_pass(600);
    check_registers();
  endtask

  // Both resets at their minimum lengths with a write of CONTROL = 5 in the
  // crossing. The request either waits in a core reset that began before it,
  // as power-up can leave the crossing, or is on its way when both pins fall
  // together. The first clk_cfg edge comes late after the fall, and either pin
  // may rise first. Afterwards every register holds its reset value.
  task automatic reset_start_round(bit waiting, real delay, real phase, bit cfg_first);
    bit [31:0] margin = $urandom | 1;
    int errors_before = errors;
    beat_t beats [$];
    real fall;
    real first_edge;
    string what;
    string first_pin;

    cfg_wait();
    cfg_write_register(ADDR_MERGE_MARGIN, margin);
    cfg_write_register(ADDR_CONTROL, 32'h1);
    if (waiting) begin
      @(posedge clk_core);
      #(core_period * 0.3);
      rst_core_n = 1'b0;
      core_cycles(4);
    end
    cfg_issue(1'b1, ADDR_CONTROL, 32'h5);
    wait (host_state == HOST_REQUEST);
    if (waiting) begin
      // Long enough for the request to reach the core's synchronizer
      repeat (6) @(posedge clk_cfg);
      cfg_clock_held = 1'b1;
      #(CFG_PERIOD);
      @(posedge clk_core);
      #(core_period * 0.3);
    end else begin
      #(delay);
      cfg_clock_held = 1'b1;
    end

    fall = $realtime;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        #(phase);
        cfg_clock_held = 1'b0;
      end
      begin
        @(posedge clk_cfg);
        first_edge = $realtime - fall;
      end
      begin
        #(4.0 * CFG_PERIOD + 0.05);
        rst_cfg_n = 1'b1;
      end
      begin
        if (cfg_first) #(4.0 * CFG_PERIOD + 0.05 + $urandom_range(1, 3) * core_period);
        else #(4.0 * core_period + 0.05);
        rst_core_n = 1'b1;
      end
    join

    if (waiting) what = "request waiting in a core reset";
    else what = $sformatf("pins fall %0.2f ns into a request", delay);
    first_pin = cfg_first ? "rst_cfg_n" : "rst_core_n";
    what = $sformatf("%s, first clk_cfg edge %0.2f ns after the fall, %s rises first", what, first_edge, first_pin);
    wait_ready();
    cfg_wait();
    expect_register(ADDR_CONTROL, 32'h0, what);
    expect_register(ADDR_MERGE_MARGIN, 32'h0, what);
    expect_register(ADDR_STATUS, 32'h1, what);
    check_registers();
    full_rate_stream(8, beats);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    wait_quiet(5000);
    if (errors > errors_before) $display("%0.3f ns errors above after %s", $realtime, what);
  endtask

  task automatic test_reset_start();
    real phases [$] = '{0.1, 0.9, 1.7, 2.5, 3.3, 4.1, 4.8, 4.9};
    valid_percent = 100;
    ready_mode = 0;
    palette = 1;
    foreach (phases[i]) begin
      for (int cfg_first = 0; cfg_first < 2; cfg_first++) reset_start_round(1'b1, 0.0, phases[i], 1'(cfg_first));
    end
    // Every 0.5 ns from the request to beyond its acknowledge
    for (int step = 0; step < 80; step++) begin
      reset_start_round(1'b0, 0.1 + 0.5 * step, 0.1 * $urandom_range(1, 49), 1'(step % 2));
    end
  endtask

  // Run selection and watchdog

  // One test, or several separated by commas, run in turn
  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "random":          test_random(60000);
      "limits":          test_limits();
      "errors":          test_errors();
      "review":          test_review();
      "resets":          test_resets();
      "reset_sweep":     test_reset_sweep();
      "thresholds":      test_thresholds();
      "late_close_held": test_late_close_held();
      "late_close_full": test_late_close_full();
      "close_queue":     test_close_queue();
      "reset_start":     test_reset_start();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    real limit_ns = 0.0;
    string names [$];
    int start = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_bases();
    for (int i = 0; i < HISTORY; i++) history[i].epoch = -1;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      case (names[i])
        "workload":   limit_ns += 60000.0;
        "limits":     limit_ns += 400000.0;
        "thresholds": limit_ns += 800000.0;
        default:      limit_ns += 250000.0;
      endcase
    end
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog at %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
    start_run();
    foreach (names[i]) run_test(names[i]);
    wait_quiet();
    cfg_wait();
    finish_run();
  end

endmodule
