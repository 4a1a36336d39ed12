`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real CORE_RESET_NS = 15.2;
  localparam real APB_RESET_NS = 10.2;

  // A domain's outputs are judged, in reset too, from the last edge at which the interface lets
  // its reset act. That is the third apb_clk edge behind the two-flop synchronizer, and one clk
  // edge later in the core because of the register that follows its synchronizer.
  localparam int APB_JUDGE_EDGE = 3;
  localparam int CORE_JUDGE_EDGE = APB_JUDGE_EDGE + 1;

  localparam int RUN_CYCLES = 3000;
  localparam int ACCESS_LIMIT = 40;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ITER = 12'h008;
  localparam logic [11:0] WEIGHT = 12'h00C;
  localparam logic [11:0] THRESH0 = 12'h010;
  localparam logic [11:0] THRESH1 = 12'h014;
  localparam logic [11:0] UNMAPPED = 12'h018;
  localparam logic [11:0] TABLE_LO = 12'h800;
  localparam logic [11:0] TABLE_HI = 12'h804;
`ifdef LDPC_PARITY
  localparam logic [11:0] ERR_STATUS = 12'h100;
  localparam logic [11:0] ERR_COUNT = 12'h104;
  localparam logic [11:0] ERR_INJECT = 12'h108;
`endif

  // clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // resets from power-up, for the minimum time; other inputs idle
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [63:0] sts_data;
  wire sts_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [16:0] scan_out;

  initial #(APB_RESET_NS) apb_rst_n = 1'b1;
  initial #(CORE_RESET_NS) rst_n = 1'b1;

  ldpc_dec dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .s_axis_tdata(128'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_ready(1'b1),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(17'h0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int core_edges = 0;
  int apb_edges = 0;
  int core_judged = 0;
  int apb_judged = 0;
  int accesses = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // edges since power-up
  always @(posedge clk)
    core_edges++;

  always @(posedge apb_clk)
    apb_edges++;

  always @(negedge clk) begin
    if (core_edges >= CORE_JUDGE_EDGE) begin
      core_judged++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, sts_valid}))
        fail($sformatf("core control output unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b sts_valid %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, sts_valid));
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= APB_JUDGE_EDGE) begin
      apb_judged++;
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("APB control output unknown: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

  // APB master, driving between edges
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge apb_clk);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < ACCESS_LIMIT);
    read_data = apb_prdata;
    error = apb_pslverr;
    accesses++;
    if (apb_pready !== 1'b1)
      fail($sformatf("%s of 0x%03h got no PREADY in %0d cycles", write ? "write" : "read", address, ACCESS_LIMIT));
    else if ($isunknown(apb_pslverr))
      fail($sformatf("%s of 0x%03h: PSLVERR unknown at PREADY", write ? "write" : "read", address));
    else if (!write && !apb_pslverr && $isunknown(apb_prdata))
      fail($sformatf("read of 0x%03h: PRDATA %h at PREADY", address, apb_prdata));
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b0, address, 32'h0, read_data, error);
  endtask

  // accesses after both resets, reset values first
  initial begin
    #(CORE_RESET_NS);
    repeat (4) @(posedge apb_clk);
    apb_read(CTRL);
    apb_read(STATUS);
    apb_read(ITER);
    apb_read(WEIGHT);
    apb_read(THRESH0);
    apb_read(THRESH1);
    apb_read(UNMAPPED);
`ifdef LDPC_PARITY
    apb_read(ERR_STATUS);
    apb_read(ERR_COUNT);
    apb_read(ERR_INJECT);
`endif
    apb_write(STATUS, 32'h0);

    // registers and one table column written and read back
    apb_write(ITER, 32'h0000_0302);
    apb_write(WEIGHT, 32'h0000_1802);
    apb_write(THRESH0, 32'h2233_4455);
    apb_write(THRESH1, 32'h6677_8899);
    apb_write(TABLE_LO, 32'h0102_0304);
    apb_write(TABLE_HI, 32'h0506_0708);
    apb_read(ITER);
    apb_read(WEIGHT);
    apb_read(THRESH0);
    apb_read(THRESH1);
    apb_read(TABLE_LO);
    apb_read(TABLE_HI);

    // enabled with the streams idle, then disabled
    apb_write(CTRL, 32'h1);
    apb_read(STATUS);
    apb_read(TABLE_LO);
    repeat (200) @(posedge clk);
    apb_write(CTRL, 32'h0);
    apb_read(STATUS);
    apb_read(CTRL);

    while (core_edges < RUN_CYCLES)
      @(posedge clk);
    $display("xprop: core outputs judged in %0d cycles from clk edge %0d and APB outputs in %0d from apb_clk edge %0d; %0d accesses",
             core_judged, CORE_JUDGE_EDGE, apb_judged, APB_JUDGE_EDGE, accesses);
    if (errors == 0 && core_judged > 0 && apb_judged > 0 && accesses > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d errors", errors);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
