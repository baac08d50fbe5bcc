// Unit testbench of the sequence buffer and the release
`timescale 1ps / 1ps

module tb_release;

  localparam int MAX_SB = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #454 clk = !clk;

  bsu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst       (rst)
  );

  // Unit signals
  logic        fill_ready;
  logic        rec_valid;
  logic [10:0] rec_addr;
  logic [77:0] rec_data;
  logic        sb_close;
  logic [11:0] sb_nrec;
  logic [3:0]  sb_nseg;
  logic [87:0] sb_seg_last;
  logic        dec_done;
  logic [7:0]  dec_mask;
  logic        rel_valid;
  logic [1:0]  rel_bank;
  logic [3:0]  rel_nseg;
  logic [87:0] rel_seg_last;
  logic [7:0]  rel_mask;
  logic        rel_take;
  logic        rd_valid;
  logic [1:0]  rd_bank;
  logic [10:0] rd_addr;
  logic        rd_last;
  logic [77:0] rd_data;
  logic        ec_valid;
  logic        ec_ready;
  logic [79:0] ec_data;
  logic        ev_seq_out;
  logic        ev_partition;
  logic        ev_parity_error;
  logic        release_busy;

  bsu_seq_buffer u_seq_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .fill_ready   (fill_ready),
    .rec_valid    (rec_valid),
    .rec_addr     (rec_addr),
    .rec_data     (rec_data),
    .sb_close     (sb_close),
    .sb_nrec      (sb_nrec),
    .sb_nseg      (sb_nseg),
    .sb_seg_last  (sb_seg_last),
    .dec_done     (dec_done),
    .dec_mask     (dec_mask),
    .rel_valid    (rel_valid),
    .rel_bank     (rel_bank),
    .rel_nseg     (rel_nseg),
    .rel_seg_last (rel_seg_last),
    .rel_mask     (rel_mask),
    .rel_take     (rel_take),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_last      (rd_last),
    .rd_data      (rd_data)
  );

  bsu_release u_release (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .rel_valid       (rel_valid),
    .rel_bank        (rel_bank),
    .rel_nseg        (rel_nseg),
    .rel_seg_last    (rel_seg_last),
    .rel_mask        (rel_mask),
    .rel_take        (rel_take),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_last         (rd_last),
    .rd_data         (rd_data),
    .ec_valid        (ec_valid),
    .ec_ready        (ec_ready),
    .ec_data         (ec_data),
    .ev_seq_out      (ev_seq_out),
    .ev_partition    (ev_partition),
    .ev_parity_error (ev_parity_error),
    .release_busy    (release_busy)
  );

  // Super-block plans
  int          plan_nrec [MAX_SB];
  int          plan_nseg [MAX_SB];
  logic [87:0] plan_seg_last [MAX_SB];
  logic [7:0]  plan_mask [MAX_SB];
  int          plan_count;
  int          errors;

  function automatic logic [75:0] record_bits(input int sb, input int index);
    logic [31:0] h0;
    logic [31:0] h1;
    logic [31:0] h2;
    h0 = 32'(sb) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA77;
    h1 = h0 * 32'hC2B2AE3D ^ (h0 >> 15);
    h2 = h1 * 32'h27D4EB2F ^ (h1 >> 13);
    record_bits = {h2[11:0], h1, h0 ^ h2};
  endfunction

  // One record in 61 has a parity fault, in word 0 or word 1
  function automatic logic [77:0] stored_record(input int sb, input int index);
    logic [75:0] d;
    logic [38:0] word0;
    logic [38:0] word1;
    int          fault;
    d = record_bits(sb, index);
    word0 = {^d[37:0], d[37:0]};
    word1 = {^d[75:38], d[75:38]};
    fault = (sb * 7 + index * 13) % 61;
    if (fault == 0) begin
      word0[38] = !word0[38];
    end else if (fault == 1) begin
      word1[index % 39] = !word1[index % 39];
    end
    stored_record = {word1, word0};
  endfunction

  function automatic logic expected_parity_error(input int sb, input int index);
    int fault;
    fault = (sb * 7 + index * 13) % 61;
    expected_parity_error = fault == 0 || fault == 1;
  endfunction

  function automatic logic expected_partition_end(input int sb, input int index);
    expected_partition_end = 1'b0;
    for (int s = 0; s < plan_nseg[sb]; s++) begin
      if (plan_seg_last[sb][11 * s +: 11] == 11'(index) && plan_mask[sb][s]) begin
        expected_partition_end = 1'b1;
      end
    end
  endfunction

  // Cut n records into up to eight segments
  task automatic make_plan(input int sb, input int nrec, input int nseg_max);
    int nseg;
    int cut;
    int left;
    nseg = 1 + $urandom % nseg_max;
    if (nseg > nrec) begin
      nseg = nrec;
    end
    plan_nrec[sb] = nrec;
    plan_nseg[sb] = nseg;
    plan_seg_last[sb] = '0;
    cut = -1;
    for (int s = 0; s < nseg - 1; s++) begin
      left = nrec - 1 - cut - (nseg - 1 - s);
      cut = cut + 1 + $urandom % left;
      plan_seg_last[sb][11 * s +: 11] = 11'(cut);
    end
    plan_seg_last[sb][11 * (nseg - 1) +: 11] = 11'(nrec - 1);
    plan_mask[sb] = 8'($urandom) | (8'd1 << (nseg - 1));
    plan_mask[sb] = plan_mask[sb] & ((16'd1 << nseg) - 16'd1);
  endtask

  // Traffic settings
  int write_percent;
  int ready_percent;
  int decision_delay_min;
  int decision_delay_max;
  int late_close_percent;
  logic hold_decisions;
  logic sink_enabled;
  logic ready_override;
  logic ready_override_value;

  // Intake model
  int   fill_sb;
  int   fill_index;
  logic fill_want;
  logic close_pending;
  logic close_late;
  int   closed_count;

  always_comb begin
    rec_valid   = fill_want && !close_pending && fill_ready && !rst && fill_sb < plan_count;
    rec_addr    = 11'(fill_index);
    rec_data    = stored_record(fill_sb, fill_index);
    sb_close    = 1'b0;
    sb_nrec     = 12'(plan_nrec[fill_sb]);
    sb_nseg     = 4'(plan_nseg[fill_sb]);
    sb_seg_last = plan_seg_last[fill_sb];
    if (close_pending && fill_ready && !rst) begin
      sb_close = 1'b1;
    end else if (rec_valid && fill_index == plan_nrec[fill_sb] - 1 && !close_late) begin
      sb_close = 1'b1;
    end
  end

  always @(posedge clk) begin
    fill_want <= ($urandom % 100) < write_percent;
    if (rst) begin
      fill_index    <= 0;
      close_pending <= 1'b0;
      close_late    <= 1'b0;
    end else begin
      if (sb_close) begin
        fill_sb       <= fill_sb + 1;
        fill_index    <= 0;
        close_pending <= 1'b0;
        closed_count  <= closed_count + 1;
        close_late    <= ($urandom % 100) < late_close_percent;
      end else if (rec_valid) begin
        fill_index <= fill_index + 1;
        if (fill_index == plan_nrec[fill_sb] - 1) begin
          close_pending <= 1'b1;
        end
      end
    end
  end

  // Merge control model
  int decided_count;
  int decision_timer;

  assign dec_done = !rst && !hold_decisions && decided_count < closed_count && decision_timer == 0;
  assign dec_mask = plan_mask[decided_count];

  always @(posedge clk) begin
    if (rst) begin
      decision_timer <= decision_delay_min;
    end else if (dec_done) begin
      decided_count  <= decided_count + 1;
      decision_timer <= decision_delay_min + $urandom % (decision_delay_max - decision_delay_min + 1);
    end else if (decision_timer > 0 && decided_count < closed_count) begin
      decision_timer <= decision_timer - 1;
    end
  end

  // Entropy-coder model and scoreboard
  int   sent_sb;
  int   sent_index;
  int   sent_count;
  int   partition_count;
  int   parity_count;
  int   event_seq_count;
  int   event_partition_count;
  int   event_parity_count;
  logic held_valid;
  logic [79:0] held_data;
  logic [79:0] expected;
  logic rst_before;

  always @(posedge clk) begin
    if (ready_override) begin
      ec_ready <= ready_override_value;
    end else begin
      ec_ready <= sink_enabled && ($urandom % 100) < ready_percent;
    end
  end

  always @(posedge clk) begin
    rst_before <= rst;

    if (rst && rst_before && ec_valid !== 1'b0) begin
      $display("ERROR: ec_valid %b during core reset at %0t", ec_valid, $time);
      errors = errors + 1;
    end

    if (!rst && held_valid && (ec_valid !== 1'b1 || ec_data !== held_data)) begin
      $display("ERROR: ec_data changed while stalled at %0t", $time);
      errors = errors + 1;
    end
    held_valid <= ec_valid && !ec_ready && !rst;
    held_data  <= ec_data;

    if (!rst && (^{ec_valid, fill_ready, rel_valid, rel_take, rd_valid, release_busy}) === 1'bx) begin
      $display("ERROR: unknown control output at %0t: %b", $time, {ec_valid, fill_ready, rel_valid, rel_take, rd_valid, release_busy});
      errors = errors + 1;
    end

    if (ev_seq_out && !rst) begin
      event_seq_count <= event_seq_count + 1;
    end
    if (ev_partition && !rst) begin
      event_partition_count <= event_partition_count + 1;
    end
    if (ev_parity_error && !rst) begin
      event_parity_count <= event_parity_count + 1;
    end

    if (ec_valid && ec_ready && !rst) begin
      expected = {expected_parity_error(sent_sb, sent_index), expected_partition_end(sent_sb, sent_index),
                  stored_record(sent_sb, sent_index)};
      if (sent_sb >= plan_count || ec_data !== expected) begin
        $display("ERROR: record %0d of super-block %0d: got %h, expected %h at %0t",
                 sent_index, sent_sb, ec_data, expected, $time);
        errors = errors + 1;
        for (int sb = 0; sb < plan_count; sb++) begin
          for (int i = 0; i < plan_nrec[sb]; i++) begin
            if (stored_record(sb, i) == ec_data[77:0]) begin
              $display("  the record sent is record %0d of super-block %0d", i, sb);
            end
          end
        end
      end
      sent_count <= sent_count + 1;
      if (ec_data[78]) begin
        partition_count <= partition_count + 1;
      end
      if (ec_data[79]) begin
        parity_count <= parity_count + 1;
      end
      if (sent_index == plan_nrec[sent_sb] - 1) begin
        sent_sb    <= sent_sb + 1;
        sent_index <= 0;
      end else begin
        sent_index <= sent_index + 1;
      end
    end
  end

  // Throughput window over the records of super-blocks window_first to window_last
  int   window_first;
  int   window_last;
  int   window_records;
  int   gap_cycles;

  always @(posedge clk) begin
    if (!rst && sent_sb >= window_first && sent_sb <= window_last) begin
      if (ec_valid && ec_ready) begin
        window_records <= window_records + 1;
      end else if (window_records > 0) begin
        gap_cycles <= gap_cycles + 1;
      end
    end
  end

  task automatic measure(input int first, input int last);
    window_first   = first;
    window_last    = last;
    window_records = 0;
    gap_cycles     = 0;
  endtask

  // Phase control
  task automatic start_phase(input int first_sb);
    fill_sb       = first_sb;
    sent_sb       = first_sb;
    sent_index    = 0;
    decided_count = first_sb;
    closed_count  = first_sb;
  endtask

  // The models restart with new super-blocks while the reset is still held
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    ready_override = 1'b0;
    start_phase(plan_count);
    rst_n = 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((sent_sb < plan_count || release_busy) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    @(negedge clk);
    if (waited >= limit) begin
      $display("ERROR: stream not drained, super-block %0d record %0d of %0d planned", sent_sb, sent_index, plan_count);
      errors = errors + 1;
    end
  endtask

  task automatic check_events(input string phase);
    repeat (3) @(negedge clk);
    if (event_seq_count != sent_count || event_partition_count != partition_count || event_parity_count != parity_count) begin
      $display("ERROR: %s events %0d %0d %0d, link %0d %0d %0d", phase, event_seq_count, event_partition_count,
               event_parity_count, sent_count, partition_count, parity_count);
      errors = errors + 1;
    end
  endtask

  int seed;
  int phase_first;
  int reset_cycle;

  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    plan_count           = 0;
    write_percent        = 100;
    ready_percent        = 100;
    decision_delay_min   = 2;
    decision_delay_max   = 2;
    late_close_percent   = 0;
    hold_decisions       = 1'b1;
    sink_enabled         = 1'b1;
    ready_override       = 1'b0;
    ready_override_value = 1'b0;
    measure(MAX_SB, MAX_SB);
    sent_count = 0;
    partition_count = 0;
    parity_count = 0;
    event_seq_count = 0;
    event_partition_count = 0;
    event_parity_count = 0;
    held_valid = 1'b0;
    start_phase(0);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Full rate across bank changes: three banks wait decided, then small
    // banks are filled and decided behind the release
    make_plan(0, 2048, 8);
    make_plan(1, 1, 1);
    make_plan(2, 300, 8);
    make_plan(3, 1, 1);
    make_plan(4, 1, 1);
    make_plan(5, 2, 2);
    make_plan(6, 700, 8);
    plan_count = 7;
    measure(0, 4);
    wait (closed_count == 3);
    @(negedge clk);
    hold_decisions = 1'b0;
    wait_drained(20000);
    $display("FIGURE release_bank_change_records %0d", window_records);
    $display("FIGURE release_bank_change_gaps %0d", gap_cycles);
    if (window_records != 2048 + 1 + 300 + 1 + 1 || gap_cycles != 0) begin
      $display("ERROR: bank changes at full rate: %0d records, %0d idle cycles", window_records, gap_cycles);
      errors = errors + 1;
    end

    // Sustained full rate with full super-blocks and the planned decision time
    decision_delay_min = 980;
    decision_delay_max = 980;
    phase_first = plan_count;
    for (int sb = 0; sb < 10; sb++) begin
      make_plan(plan_count, 2048, 8);
      plan_count = plan_count + 1;
    end
    // The first of them waits a whole decision behind a short one
    measure(phase_first + 1, plan_count - 1);
    wait_drained(40000);
    $display("FIGURE release_sustained_records %0d", window_records);
    $display("FIGURE release_sustained_gaps %0d", gap_cycles);
    if (window_records != 9 * 2048 || gap_cycles != 0) begin
      $display("ERROR: sustained release: %0d records, %0d idle cycles", window_records, gap_cycles);
      errors = errors + 1;
    end
    check_events("full rate");

    // Random ec_ready, intake gaps and decision times
    for (int round = 0; round < 6; round++) begin
      phase_first = plan_count;
      for (int sb = 0; sb < 40; sb++) begin
        case ($urandom % 4)
          0: make_plan(plan_count, 1 + $urandom % 4, 4);
          1: make_plan(plan_count, 1 + $urandom % 200, 8);
          2: make_plan(plan_count, 1 + $urandom % 2048, 8);
          default: make_plan(plan_count, 2048, 8);
        endcase
        plan_count = plan_count + 1;
      end
      write_percent      = (round == 0) ? 100 : 30 + $urandom % 71;
      ready_percent      = (round == 1) ? 100 : 10 + $urandom % 85;
      decision_delay_min = $urandom % 20;
      decision_delay_max = decision_delay_min + $urandom % 400;
      late_close_percent = 30;
      wait_drained(40 * 2048 * 20);
      $display("round %0d: write %0d%%, ready %0d%%, sent %0d records", round, write_percent, ready_percent, sent_count);
    end
    check_events("random");
    if (parity_count == 0) begin
      $display("ERROR: no parity error was seen");
      errors = errors + 1;
    end

    // Core reset in mid-traffic, with ec_ready high, random and held low
    for (int trial = 0; trial < 24; trial++) begin
      phase_first = plan_count;
      for (int sb = 0; sb < 4; sb++) begin
        make_plan(plan_count, 1 + $urandom % 600, 8);
        plan_count = plan_count + 1;
      end
      write_percent      = 50 + $urandom % 51;
      ready_percent      = (trial % 3 == 0) ? 100 : 20 + $urandom % 80;
      decision_delay_min = 1;
      decision_delay_max = 30;
      reset_cycle = 1 + $urandom % 1500;
      repeat (reset_cycle) @(negedge clk);
      if (trial % 3 == 2) begin
        ready_override_value = 1'b0;
        ready_override       = 1'b1;
      end
      core_reset(4 + $urandom % 3);
      // The first super-block after the reset starts writing at once
      for (int sb = 0; sb < 3; sb++) begin
        make_plan(plan_count, 1 + $urandom % 300, 8);
        plan_count = plan_count + 1;
      end
      wait_drained(100000);
    end
    $display("reset trials done, sent %0d records", sent_count);

    $display("FIGURE parity_errors_seen %0d", parity_count);
    if (errors == 0) begin
      $display("TEST PASS tb_release");
    end else begin
      $display("TEST FAIL tb_release, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000_000;
    $display("TEST FAIL tb_release, watchdog");
    $finish;
  end

endmodule
