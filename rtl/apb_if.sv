module apb_if (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_apb_n,
  // byte lanes are ignored, so apb_paddr[1:0] is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_err
);

  // apb side
  logic        req;
  logic        pending;
  logic        setup_seen;
  logic [2:0]  settle;
  logic [11:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_sync;

  // core side
  logic        req_sync;
  logic        busy;
  logic        ack;
  logic        stale;
  logic [31:0] ack_rdata;
  logic        ack_err;

  logic        handshake_idle;
  logic        access_wait;
  logic        start;
  logic        answer_error;
  logic        answer_done;
  logic        core_start;
  logic        core_reject;

  sync_2ff u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // apb access control
  assign handshake_idle = ~req & ~ack_sync & (settle == 3'd0);
  assign access_wait = apb_psel & apb_penable & ~apb_pready;
  assign start = apb_psel & (~apb_penable | setup_seen) & ~apb_pready & ~pending & handshake_idle & core_rst_apb_n;
  assign answer_error = access_wait & (~core_rst_apb_n | ~setup_seen);
  assign answer_done = access_wait & pending & req & ack_sync & core_rst_apb_n;

  // After an apb reset the request stays low long enough for the core to
  // finish an access it may have started, so its late acknowledge is never
  // taken for the next access.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
      pending <= 1'b0;
      settle <= 3'd4;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      if (settle != 3'd0)
        settle <= settle - 3'd1;

      // a request stays high until acknowledged, even after its access ended
      if (start)
        req <= 1'b1;
      else if (ack_sync)
        req <= 1'b0;

      // a new setup phase means the master has given up the pending access
      pending <= start | (pending & ~answer_error & ~answer_done & ~(apb_psel & ~apb_penable));

      apb_pready <= answer_error | answer_done;
      apb_pslverr <= answer_error | (answer_done & ack_err);
      if (answer_error)
        apb_prdata <= 32'd0;
      else if (answer_done)
        apb_prdata <= ack_rdata;
    end
  end

  // An access phase whose setup came before an apb reset is refused, so a
  // transfer cut by the reset is never started twice. The reset clears the
  // setup only while apb_psel is low, because the synchronized reset is still
  // low when the host sets up its first access at the port's release, and the
  // host holds apb_psel low through the port's reset.
  always_ff @(posedge apb_clk) begin
    if (apb_psel & ~apb_penable)
      setup_seen <= 1'b1;
    else if ((~apb_rst_n & ~apb_psel) | apb_pready)
      setup_seen <= 1'b0;
  end

  always_ff @(posedge apb_clk) begin
    if (start) begin
      req_addr <= apb_paddr[11:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // core access control
  assign core_start = req_sync & ~busy & ~ack & ~stale;
  assign core_reject = req_sync & ~busy & ~ack & stale;

  // A request found high on leaving reset may be one the apb side has
  // already ended with an error, so it is acknowledged with an error and
  // not executed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack <= 1'b0;
      stale <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= core_start;

      if (core_start)
        busy <= 1'b1;
      else if (cfg_done)
        busy <= 1'b0;

      if ((busy & cfg_done) | core_reject)
        ack <= 1'b1;
      else if (~req_sync)
        ack <= 1'b0;

      if (~req_sync)
        stale <= 1'b0;
    end
  end

  assign cfg_addr[1:0] = 2'b00;

  always_ff @(posedge clk) begin
    if (core_start) begin
      cfg_addr[11:2] <= req_addr;
      cfg_write <= req_write;
      cfg_wdata <= req_wdata;
    end

    if (core_reject) begin
      ack_rdata <= 32'd0;
      ack_err <= 1'b1;
    end else if (busy & cfg_done) begin
      ack_rdata <= cfg_rdata;
      ack_err <= cfg_err;
    end
  end

endmodule
