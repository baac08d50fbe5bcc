// Windermere-BSU block splitter: intake, histograms, decision, buffer, release
module bsu #(
  parameter int ESTIMATOR_LANES = 6
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic        mf_valid,
  output logic        mf_ready,
  input  logic        mf_seq_valid,
  input  logic [57:0] mf_seq,
  input  logic [3:0]  mf_lit_valid,
  input  logic [31:0] mf_lit_data,
  input  logic        mf_last,

  output logic        ec_valid,
  input  logic        ec_ready,
  output logic [79:0] ec_data,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  // The core also takes the configuration reset through a synchronizer of
  // its own, which keeps it from performing a request that was raised
  // before the configuration side was reset.
  logic core_rst;
  logic cfg_rst;
  logic port_rst;

  bsu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  bsu_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  bsu_reset_sync u_port_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst       (port_rst)
  );

  // Chains are stitched in the layout, so the outputs start tied low
  assign scan_out = '0;

  // Intake to sequence buffer
  logic        fill_ready;
  logic        rec_valid;
  logic [10:0] rec_addr;
  logic [77:0] rec_data;
  logic        sb_close;
  logic [11:0] sb_nrec;
  logic [3:0]  sb_nseg;
  logic [87:0] sb_seg_last;

  // Drain
  logic        drain_valid;
  logic        drain_bank;
  logic [2:0]  drain_slot;
  logic [6:0]  drain_word;
  logic [63:0] drain_data;

  // Decision
  logic        dec_start;
  logic        dec_bank;
  logic [3:0]  dec_nseg;
  logic        dec_format;
  logic [31:0] dec_margin;
  logic        dec_busy;
  logic        dec_done;
  logic [7:0]  dec_mask;

  // Registers and events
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
  logic        ev_seq_out;
  logic        ev_partition;
  logic        ev_parity_error;
  logic        release_busy;

  // Literal lanes
  logic [3:0]  lit_valid;
  logic [31:0] lit_data;
  logic [3:0]  lit_table;
  logic        lit_drain_read;
  logic        lit_drain_table;
  logic [5:0]  lit_drain_addr;
  logic        lit_clear;
  logic [63:0] lit_drain_sum;

  // Code counters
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

  bsu_intake u_intake (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .mf_valid             (mf_valid),
    .mf_ready             (mf_ready),
    .mf_seq_valid         (mf_seq_valid),
    .mf_seq               (mf_seq),
    .mf_lit_valid         (mf_lit_valid),
    .mf_lit_data          (mf_lit_data),
    .mf_last              (mf_last),
    .fill_ready           (fill_ready),
    .rec_valid            (rec_valid),
    .rec_addr             (rec_addr),
    .rec_data             (rec_data),
    .sb_close             (sb_close),
    .sb_nrec              (sb_nrec),
    .sb_nseg              (sb_nseg),
    .sb_seg_last          (sb_seg_last),
    .drain_valid          (drain_valid),
    .drain_bank           (drain_bank),
    .drain_slot           (drain_slot),
    .drain_word           (drain_word),
    .drain_data           (drain_data),
    .dec_start            (dec_start),
    .dec_bank             (dec_bank),
    .dec_nseg             (dec_nseg),
    .dec_format           (dec_format),
    .dec_busy             (dec_busy),
    .dec_done             (dec_done),
    .cfg_format           (cfg_format),
    .inject_armed         (inject_armed),
    .inject_used          (inject_used),
    .ev_seq_in            (ev_seq_in),
    .ev_lit_bytes         (ev_lit_bytes),
    .ev_stall             (ev_stall),
    .ev_protocol_error    (ev_protocol_error),
    .status_ready         (status_ready),
    .status_stream_open   (status_stream_open),
    .status_stream_format (status_stream_format),
    .lit_valid            (lit_valid),
    .lit_data             (lit_data),
    .lit_table            (lit_table),
    .lit_drain_read       (lit_drain_read),
    .lit_drain_table      (lit_drain_table),
    .lit_drain_addr       (lit_drain_addr),
    .lit_clear            (lit_clear),
    .lit_drain_sum        (lit_drain_sum),
    .code_count_ll        (code_count_ll),
    .code_ll              (code_ll),
    .code_count_ml        (code_count_ml),
    .code_ml              (code_ml),
    .code_count_of        (code_count_of),
    .code_of              (code_of),
    .code_seg_close       (code_seg_close),
    .code_word_read       (code_word_read),
    .code_word_select     (code_word_select),
    .code_word_data       (code_word_data)
  );

  bsu_lit_hist u_lit_hist (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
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
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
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

  // Decision engine
  logic        pass_bank;
  logic        pass_read0_valid;
  logic [2:0]  pass_read0_slot;
  logic [6:0]  pass_read0_word;
  logic        pass_read1_valid;
  logic [2:0]  pass_read1_slot;
  logic [6:0]  pass_read1_word;
  logic        pass_write_valid;
  logic [2:0]  pass_write_slot;
  logic [6:0]  pass_write_word;
  logic [63:0] pass_write_data;
  logic [63:0] pass_read0_data;
  logic [63:0] pass_read1_data;
  logic        est_start;
  logic        est_pair;
  logic        est_format;
  logic        est_valid;
  logic [6:0]  est_word0;
  logic [63:0] est_data0;
  logic [6:0]  est_word1;
  logic [63:0] est_data1;
  logic        est_price_valid;
  logic [39:0] est_price0;
  logic [39:0] est_price1;

  bsu_seg_store u_seg_store (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .drain_valid      (drain_valid),
    .drain_bank       (drain_bank),
    .drain_slot       (drain_slot),
    .drain_word       (drain_word),
    .drain_data       (drain_data),
    .pass_bank        (pass_bank),
    .pass_read0_valid (pass_read0_valid),
    .pass_read0_slot  (pass_read0_slot),
    .pass_read0_word  (pass_read0_word),
    .pass_read1_valid (pass_read1_valid),
    .pass_read1_slot  (pass_read1_slot),
    .pass_read1_word  (pass_read1_word),
    .pass_write_valid (pass_write_valid),
    .pass_write_slot  (pass_write_slot),
    .pass_write_word  (pass_write_word),
    .pass_write_data  (pass_write_data),
    .pass_read0_data  (pass_read0_data),
    .pass_read1_data  (pass_read1_data)
  );

  bsu_estimator #(
    .ESTIMATOR_LANES (ESTIMATOR_LANES)
  ) u_estimator (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .est_start       (est_start),
    .est_pair        (est_pair),
    .est_format      (est_format),
    .est_valid       (est_valid),
    .est_word0       (est_word0),
    .est_data0       (est_data0),
    .est_word1       (est_word1),
    .est_data1       (est_data1),
    .est_price_valid (est_price_valid),
    .est_price0      (est_price0),
    .est_price1      (est_price1)
  );

  bsu_merge_ctrl #(
    .ESTIMATOR_LANES (ESTIMATOR_LANES)
  ) u_merge_ctrl (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .dec_start        (dec_start),
    .dec_bank         (dec_bank),
    .dec_nseg         (dec_nseg),
    .dec_format       (dec_format),
    .dec_margin       (dec_margin),
    .dec_busy         (dec_busy),
    .dec_done         (dec_done),
    .dec_mask         (dec_mask),
    .pass_bank        (pass_bank),
    .pass_read0_valid (pass_read0_valid),
    .pass_read0_slot  (pass_read0_slot),
    .pass_read0_word  (pass_read0_word),
    .pass_read1_valid (pass_read1_valid),
    .pass_read1_slot  (pass_read1_slot),
    .pass_read1_word  (pass_read1_word),
    .pass_write_valid (pass_write_valid),
    .pass_write_slot  (pass_write_slot),
    .pass_write_word  (pass_write_word),
    .pass_write_data  (pass_write_data),
    .pass_read0_data  (pass_read0_data),
    .pass_read1_data  (pass_read1_data),
    .est_start        (est_start),
    .est_pair         (est_pair),
    .est_format       (est_format),
    .est_valid        (est_valid),
    .est_word0        (est_word0),
    .est_data0        (est_data0),
    .est_word1        (est_word1),
    .est_data1        (est_data1),
    .est_price_valid  (est_price_valid),
    .est_price0       (est_price0),
    .est_price1       (est_price1)
  );

  // Sequence buffer and release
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

  bsu_seq_buffer u_seq_buffer (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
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
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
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

  // Configuration port and registers
  logic        xreq;
  logic        xwrite;
  logic [5:0]  xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;

  bsu_cfg_port u_cfg_port (
    .clk       (clk_cfg),
    .rst       (cfg_rst),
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
    .rst                  (core_rst),
    .port_rst             (port_rst),
    .scan_en              (scan_en),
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

endmodule
