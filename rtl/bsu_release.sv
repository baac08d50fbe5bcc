// The release reads the decided banks in order, one record per cycle, and
// sends each record to the entropy coder with its partition-end and
// parity-error bits. We issue a read whenever the queue has room for all
// reads in flight, so the three-cycle buffer read costs no throughput, and
// take the next bank in the cycle of the current bank's last read. ec_ready is
// used without a flop, because it opens the output stage gate and pops the
// queue in its own cycle.
module bsu_release (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Sequence buffer, bank hand-over
  input  logic        rel_valid,
  input  logic [1:0]  rel_bank,
  input  logic [3:0]  rel_nseg,
  input  logic [87:0] rel_seg_last,
  input  logic [7:0]  rel_mask,
  output logic        rel_take,

  // Sequence buffer, reads
  output logic        rd_valid,
  output logic [1:0]  rd_bank,
  output logic [10:0] rd_addr,
  output logic        rd_last,
  input  logic [77:0] rd_data,

  // Entropy coder
  output logic        ec_valid,
  input  logic        ec_ready,
  output logic [79:0] ec_data,

  // Registers
  output logic        ev_seq_out,
  output logic        ev_partition,
  output logic        ev_parity_error,
  output logic        release_busy
);

  // Five entries cover the three reads in flight, the record being popped
  // and the cycle the pop takes to free its credit.
  localparam int QUEUE_DEPTH = 5;

  logic        bank_active;
  logic [1:0]  bank_index;
  logic [10:0] read_addr;
  logic [87:0] seg_last;
  logic [7:0]  seg_mask;
  logic [3:0]  segs_left;

  logic segment_end;
  logic bank_end;
  logic issue;

  logic [2:0] flight_valid;
  logic [2:0] flight_partition;

  logic [2:0]  credits_used;
  logic [2:0]  credits_next;
  logic        credit_free;
  logic [2:0]  queue_count;
  logic [QUEUE_DEPTH-1:0] write_select;
  logic [2:0]  read_ptr;
  logic [79:0] queue_data [QUEUE_DEPTH];

  logic        push;
  logic        pop;
  logic        output_load;
  logic        output_active;
  logic        parity_error;
  logic        transfer;
  logic        output_clk;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    next_slot = (slot == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // Read issue
  assign segment_end = read_addr == seg_last[10:0];
  assign bank_end    = segment_end && segs_left == 4'd1;
  assign issue       = bank_active && credit_free;
  assign rel_take    = rel_valid && (!bank_active || (issue && bank_end));

  assign rd_valid = issue;
  assign rd_bank  = bank_index;
  assign rd_addr  = read_addr;
  assign rd_last  = bank_end;

  // Current bank
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_active <= 1'b0;
    end else if (rel_take) begin
      bank_active <= 1'b1;
    end else if (issue && bank_end) begin
      bank_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_take) begin
      bank_index <= rel_bank;
      read_addr  <= 11'd0;
      seg_last   <= rel_seg_last;
      seg_mask   <= rel_mask;
      segs_left  <= rel_nseg;
    end else if (issue) begin
      read_addr <= read_addr + 11'd1;
      if (segment_end) begin
        seg_last  <= {11'd0, seg_last[87:11]};
        seg_mask  <= {1'b0, seg_mask[7:1]};
        segs_left <= segs_left - 4'd1;
      end
    end
  end

  // Reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_partition <= {flight_partition[1:0], segment_end & seg_mask[0]};
  end

  // Queue
  assign push         = flight_valid[2];
  assign output_load  = !ec_valid || ec_ready;
  assign pop          = output_load && queue_count != 3'd0;
  assign parity_error = ^rd_data[38:0] || ^rd_data[77:39];

  // The free credit is registered from the next count, which keeps the
  // compare off rd_valid and the port gates of the buffer.
  assign credits_next = credits_used + 3'(issue) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
      credit_free  <= 1'b1;
      queue_count  <= '0;
      write_select <= {{(QUEUE_DEPTH - 1){1'b0}}, 1'b1};
      read_ptr     <= '0;
    end else begin
      credits_used <= credits_next;
      credit_free  <= credits_next < 3'(QUEUE_DEPTH);
      queue_count  <= queue_count + 3'(push) - 3'(pop);
      if (push) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= next_slot(read_ptr);
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    bsu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_select[i]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [79:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= {parity_error, flight_partition[2], rd_data};
    end

    assign queue_data[i] = entry_q;
  end

  // Output stage
  // ec_ready arrives late and the gate's clock early, so the gate opens
  // whenever a record is held or waiting, and ec_ready only steers the mux.
  assign output_active = ec_valid || queue_count != 3'd0;

  bsu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_active),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      ec_valid <= 1'b0;
    end else if (output_load) begin
      ec_valid <= queue_count != 3'd0;
    end
  end

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      ec_data <= queue_data[read_ptr];
    end
  end

  // Events
  // Events leave a cycle after the transfer, which keeps ec_ready out of the
  // counters in the registers.
  assign transfer = ec_valid && ec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_seq_out      <= 1'b0;
      ev_partition    <= 1'b0;
      ev_parity_error <= 1'b0;
    end else begin
      ev_seq_out      <= transfer;
      ev_partition    <= transfer && ec_data[78];
      ev_parity_error <= transfer && ec_data[79];
    end
  end

  assign release_busy = bank_active || credits_used != 3'd0 || ec_valid;

  queue_never_overflows : assert property (@(posedge clk) disable iff (rst) !push || queue_count < 3'(QUEUE_DEPTH));

endmodule
