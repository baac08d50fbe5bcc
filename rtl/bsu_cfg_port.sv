// Configuration port: host side of the four-phase crossing to the core
// registers. A request is taken only once the core's acknowledge of the
// previous one has fallen; we load the holds, raise xreq a cycle later, and
// drop xreq as soon as the synchronized acknowledge arrives, while cfg_ack
// stays high until the host drops cfg_req.
module bsu_cfg_port (
  input  logic        clk,
  input  logic        rst,

  // Host
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Core registers
  output logic        xreq,
  output logic        xwrite,
  output logic [5:0]  xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata
);

  logic        req_in;
  logic        write_in;
  logic [5:0]  addr_in;
  logic [31:0] wdata_in;

  logic ack_sync;
  logic armed;
  logic take;
  logic complete;

  // Port inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_in <= cfg_write;
    addr_in  <= cfg_addr;
    wdata_in <= cfg_wdata;
  end

  bsu_sync u_ack_sync (
    .clk (clk),
    .d   (xack),
    .q   (ack_sync)
  );

  // Handshake
  assign take     = req_in && !ack_sync && !armed && !xreq && !cfg_ack;
  assign complete = xreq && ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed   <= 1'b0;
      xreq    <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      armed <= take;
      if (armed) begin
        xreq <= 1'b1;
      end else if (complete) begin
        xreq <= 1'b0;
      end
      if (complete) begin
        cfg_ack <= 1'b1;
      end else if (!req_in) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Holds
  // These have no reset and load only through their enables, because a
  // configuration reset can come while the core is still reading them.
  always_ff @(posedge clk) begin
    if (take) begin
      xwrite <= write_in;
      xaddr  <= addr_in;
      xwdata <= wdata_in;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && !xwrite) begin
      cfg_rdata <= xrdata;
    end
  end

endmodule
