`timescale 1ns/1ps

module gating_monitor;

  localparam int REPORT_LIMIT = 10;

  // scan_en is forced high for these free-clock edges, while the core is still in reset
  localparam int SCAN_FIRST_EDGE = 6;
  localparam int SCAN_EDGES = 10;

`ifdef LDPC_PARITY
  // every 34-bit macro of a wrapper, each on the wrapper's one gated clock
  localparam int MACROS = 22;

  string names [MACROS] = '{
    "u_page0.u_macro0",
    "u_page0.u_macro1",
    "u_page0.u_macro2",
    "u_page0.u_macro3",
    "u_page1.u_macro0",
    "u_page1.u_macro1",
    "u_page1.u_macro2",
    "u_page1.u_macro3",
    "u_flag0.u_macro0",
    "u_flag0.u_macro1",
    "u_flag0.u_macro2",
    "u_flag0.u_macro3",
    "u_flag1.u_macro0",
    "u_flag1.u_macro1",
    "u_flag1.u_macro2",
    "u_flag1.u_macro3",
    "u_outbuf.u_macro0",
    "u_outbuf.u_macro1",
    "u_outbuf.u_macro2",
    "u_outbuf.u_macro3",
    "u_table.u_macro0",
    "u_table.u_macro1"
  };

  wire [MACROS-1:0] macro_clk = {
    ldpc_dec_tb.dut.u_table.u_macro1.clk,
    ldpc_dec_tb.dut.u_table.u_macro0.clk,
    ldpc_dec_tb.dut.u_outbuf.u_macro3.clk,
    ldpc_dec_tb.dut.u_outbuf.u_macro2.clk,
    ldpc_dec_tb.dut.u_outbuf.u_macro1.clk,
    ldpc_dec_tb.dut.u_outbuf.u_macro0.clk,
    ldpc_dec_tb.dut.u_flag1.u_macro3.clk,
    ldpc_dec_tb.dut.u_flag1.u_macro2.clk,
    ldpc_dec_tb.dut.u_flag1.u_macro1.clk,
    ldpc_dec_tb.dut.u_flag1.u_macro0.clk,
    ldpc_dec_tb.dut.u_flag0.u_macro3.clk,
    ldpc_dec_tb.dut.u_flag0.u_macro2.clk,
    ldpc_dec_tb.dut.u_flag0.u_macro1.clk,
    ldpc_dec_tb.dut.u_flag0.u_macro0.clk,
    ldpc_dec_tb.dut.u_page1.u_macro3.clk,
    ldpc_dec_tb.dut.u_page1.u_macro2.clk,
    ldpc_dec_tb.dut.u_page1.u_macro1.clk,
    ldpc_dec_tb.dut.u_page1.u_macro0.clk,
    ldpc_dec_tb.dut.u_page0.u_macro3.clk,
    ldpc_dec_tb.dut.u_page0.u_macro2.clk,
    ldpc_dec_tb.dut.u_page0.u_macro1.clk,
    ldpc_dec_tb.dut.u_page0.u_macro0.clk
  };

  wire [MACROS-1:0] ce = {
    ldpc_dec_tb.dut.u_table.u_macro1.ce_in,
    ldpc_dec_tb.dut.u_table.u_macro0.ce_in,
    ldpc_dec_tb.dut.u_outbuf.u_macro3.ce_in,
    ldpc_dec_tb.dut.u_outbuf.u_macro2.ce_in,
    ldpc_dec_tb.dut.u_outbuf.u_macro1.ce_in,
    ldpc_dec_tb.dut.u_outbuf.u_macro0.ce_in,
    ldpc_dec_tb.dut.u_flag1.u_macro3.ce_in,
    ldpc_dec_tb.dut.u_flag1.u_macro2.ce_in,
    ldpc_dec_tb.dut.u_flag1.u_macro1.ce_in,
    ldpc_dec_tb.dut.u_flag1.u_macro0.ce_in,
    ldpc_dec_tb.dut.u_flag0.u_macro3.ce_in,
    ldpc_dec_tb.dut.u_flag0.u_macro2.ce_in,
    ldpc_dec_tb.dut.u_flag0.u_macro1.ce_in,
    ldpc_dec_tb.dut.u_flag0.u_macro0.ce_in,
    ldpc_dec_tb.dut.u_page1.u_macro3.ce_in,
    ldpc_dec_tb.dut.u_page1.u_macro2.ce_in,
    ldpc_dec_tb.dut.u_page1.u_macro1.ce_in,
    ldpc_dec_tb.dut.u_page1.u_macro0.ce_in,
    ldpc_dec_tb.dut.u_page0.u_macro3.ce_in,
    ldpc_dec_tb.dut.u_page0.u_macro2.ce_in,
    ldpc_dec_tb.dut.u_page0.u_macro1.ce_in,
    ldpc_dec_tb.dut.u_page0.u_macro0.ce_in
  };
`else
  localparam int MACROS = 6;

  string names [MACROS] = '{"u_page0", "u_page1", "u_flag0", "u_flag1", "u_outbuf", "u_table"};

  wire [MACROS-1:0] macro_clk = {
    ldpc_dec_tb.dut.u_table.u_macro.clk,
    ldpc_dec_tb.dut.u_outbuf.u_macro.clk,
    ldpc_dec_tb.dut.u_flag1.u_macro.clk,
    ldpc_dec_tb.dut.u_flag0.u_macro.clk,
    ldpc_dec_tb.dut.u_page1.u_macro.clk,
    ldpc_dec_tb.dut.u_page0.u_macro.clk
  };

  wire [MACROS-1:0] ce = {
    ldpc_dec_tb.dut.u_table.u_macro.ce_in,
    ldpc_dec_tb.dut.u_outbuf.u_macro.ce_in,
    ldpc_dec_tb.dut.u_flag1.u_macro.ce_in,
    ldpc_dec_tb.dut.u_flag0.u_macro.ce_in,
    ldpc_dec_tb.dut.u_page1.u_macro.ce_in,
    ldpc_dec_tb.dut.u_page0.u_macro.ce_in
  };
`endif

  wire clk = ldpc_dec_tb.dut.clk;
  wire rst_n = ldpc_dec_tb.dut.rst_n;
  wire scan_en = ldpc_dec_tb.dut.scan_en;

  // options
  bit deposit = 1'b1;
  string trace_file = "";
  int trace = 0;

  initial begin
    if ($test$plusargs("gating_keep_output"))
      deposit = 1'b0;
    if ($value$plusargs("gating_trace=%s", trace_file)) begin
      trace = $fopen(trace_file, "w");
      if (trace == 0)
        $display("GATING FAIL: cannot write %s", trace_file);
      else begin
        $fwrite(trace, "macros");
        for (int m = 0; m < MACROS; m++)
          $fwrite(trace, " %s", names[m]);
        $fwrite(trace, "\n");
      end
    end
  end

  // tallies
  longint edges = 0;
  longint scan_checked = 0;
  longint open_cycles [MACROS];
  longint ce_cycles [MACROS];
  longint idle_open [MACROS];
  int misses [MACROS];
  int scan_misses [MACROS];
  int stray_edges [MACROS];
  int violations = 0;

  // cases the gate enable must foresee
  longint bursts [MACROS];
  longint reset_accesses [MACROS];
  int releases = 0;
  int since_release = 0;
  bit [MACROS-1:0] awaiting = '0;
  int first_access [MACROS];

  function automatic void violation(input string message);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("%0.3f ns: gating: %s", $realtime, message);
  endfunction

  initial
    for (int m = 0; m < MACROS; m++) begin
      open_cycles[m] = 0;
      ce_cycles[m] = 0;
      idle_open[m] = 0;
      misses[m] = 0;
      scan_misses[m] = 0;
      stray_edges[m] = 0;
      bursts[m] = 0;
      reset_accesses[m] = 0;
      first_access[m] = -1;
    end

  // scan window
  initial begin
    repeat (SCAN_FIRST_EDGE) @(negedge clk);
    force ldpc_dec_tb.dut.scan_en = 1'b1;
    repeat (SCAN_EDGES) @(negedge clk);
    release ldpc_dec_tb.dut.scan_en;
  end

  // Edges of the macro clocks are collected while the free-clock edge settles and judged when the
  // toggle below lands, one delta later, because the gated edge and this monitor's own wake-up on
  // clk fall in the same time step in no fixed order. An edge after that, or in the low phase, is
  // stray.
  logic [MACROS-1:0] rose = '0;
  logic [MACROS-1:0] ce_at_edge = '0;
  logic [MACROS-1:0] ce_before = '0;
  logic scan_at_edge = 1'b0;
  logic reset_at_edge = 1'b0;
  logic settle = 1'b0;
  bit judged = 1'b0;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    always @(posedge macro_clk[m]) begin
      if (clk !== 1'b1 || judged) begin
        stray_edges[m]++;
        violation($sformatf("%s clock rose away from a free-clock edge", names[m]));
      end
      rose[m] = 1'b1;
    end
  end

  always @(posedge clk) begin
    ce_at_edge = ce;
    scan_at_edge = scan_en;
    reset_at_edge = rst_n !== 1'b1;
    settle <= !settle;
  end

  always @(negedge clk)
    judged = 1'b0;

  logic [MACROS-1:0] closed;

  always @(settle) begin
    edges++;
    closed = ~rose;
    rose = '0;
    judged = 1'b1;

    for (int m = 0; m < MACROS; m++) begin
      if (!closed[m])
        open_cycles[m]++;
      if (ce_at_edge[m] === 1'b1)
        ce_cycles[m]++;
      if (!closed[m] && ce_at_edge[m] !== 1'b1)
        idle_open[m]++;
      if (ce_at_edge[m] !== 1'b0 && closed[m]) begin
        misses[m]++;
        violation($sformatf("%s has ce %b but its gate passed no edge", names[m], ce_at_edge[m]));
      end
      if (scan_at_edge === 1'b1 && closed[m]) begin
        scan_misses[m]++;
        violation($sformatf("%s gate passed no edge with scan_en high", names[m]));
      end
    end
    if (scan_at_edge === 1'b1)
      scan_checked++;

    // first access after each release of rst_n, reads and writes under reset, access bursts
    if (reset_at_edge) begin
      since_release = 0;
      awaiting = '1;
    end else
      since_release++;
    if (since_release == 1)
      releases++;
    for (int m = 0; m < MACROS; m++) begin
      if (ce_at_edge[m] === 1'b1 && ce_before[m] !== 1'b1)
        bursts[m]++;
      if (ce_at_edge[m] === 1'b1 && reset_at_edge)
        reset_accesses[m]++;
      if (ce_at_edge[m] === 1'b1 && !reset_at_edge && awaiting[m]) begin
        awaiting[m] = 1'b0;
        if (first_access[m] < 0 || since_release < first_access[m])
          first_access[m] = since_release;
      end
    end
    ce_before = ce_at_edge;

    if (trace != 0)
      $fdisplay(trace, "%0d %h %h", longint'($realtime * 1000.0), ~closed, ce_at_edge);

    // the model's own X for a clocked cycle with ce low, given to cycles that had no edge
    if (deposit) begin
`ifdef LDPC_PARITY
      if (closed[0])
        ldpc_dec_tb.dut.u_page0.u_macro0.rd_out <= 'x;
      if (closed[1])
        ldpc_dec_tb.dut.u_page0.u_macro1.rd_out <= 'x;
      if (closed[2])
        ldpc_dec_tb.dut.u_page0.u_macro2.rd_out <= 'x;
      if (closed[3])
        ldpc_dec_tb.dut.u_page0.u_macro3.rd_out <= 'x;
      if (closed[4])
        ldpc_dec_tb.dut.u_page1.u_macro0.rd_out <= 'x;
      if (closed[5])
        ldpc_dec_tb.dut.u_page1.u_macro1.rd_out <= 'x;
      if (closed[6])
        ldpc_dec_tb.dut.u_page1.u_macro2.rd_out <= 'x;
      if (closed[7])
        ldpc_dec_tb.dut.u_page1.u_macro3.rd_out <= 'x;
      if (closed[8])
        ldpc_dec_tb.dut.u_flag0.u_macro0.rd_out <= 'x;
      if (closed[9])
        ldpc_dec_tb.dut.u_flag0.u_macro1.rd_out <= 'x;
      if (closed[10])
        ldpc_dec_tb.dut.u_flag0.u_macro2.rd_out <= 'x;
      if (closed[11])
        ldpc_dec_tb.dut.u_flag0.u_macro3.rd_out <= 'x;
      if (closed[12])
        ldpc_dec_tb.dut.u_flag1.u_macro0.rd_out <= 'x;
      if (closed[13])
        ldpc_dec_tb.dut.u_flag1.u_macro1.rd_out <= 'x;
      if (closed[14])
        ldpc_dec_tb.dut.u_flag1.u_macro2.rd_out <= 'x;
      if (closed[15])
        ldpc_dec_tb.dut.u_flag1.u_macro3.rd_out <= 'x;
      if (closed[16])
        ldpc_dec_tb.dut.u_outbuf.u_macro0.rd_out <= 'x;
      if (closed[17])
        ldpc_dec_tb.dut.u_outbuf.u_macro1.rd_out <= 'x;
      if (closed[18])
        ldpc_dec_tb.dut.u_outbuf.u_macro2.rd_out <= 'x;
      if (closed[19])
        ldpc_dec_tb.dut.u_outbuf.u_macro3.rd_out <= 'x;
      if (closed[20])
        ldpc_dec_tb.dut.u_table.u_macro0.rd_out <= 'x;
      if (closed[21])
        ldpc_dec_tb.dut.u_table.u_macro1.rd_out <= 'x;
`else
      if (closed[0])
        ldpc_dec_tb.dut.u_page0.u_macro.rd_out <= 'x;
      if (closed[1])
        ldpc_dec_tb.dut.u_page1.u_macro.rd_out <= 'x;
      if (closed[2])
        ldpc_dec_tb.dut.u_flag0.u_macro.rd_out <= 'x;
      if (closed[3])
        ldpc_dec_tb.dut.u_flag1.u_macro.rd_out <= 'x;
      if (closed[4])
        ldpc_dec_tb.dut.u_outbuf.u_macro.rd_out <= 'x;
      if (closed[5])
        ldpc_dec_tb.dut.u_table.u_macro.rd_out <= 'x;
`endif
    end
  end

  // summary
  final begin
    if (trace != 0)
      $fclose(trace);
    if (scan_checked == 0)
      violation("no edge was checked with scan_en high");
    for (int m = 0; m < MACROS; m++)
      $display("gating: %s %0d edges, gate open %0d, ce %0d, open without ce %0d, ce missed %0d, scan missed %0d, stray %0d, bursts %0d, ce in reset %0d, soonest access %0d edges after a reset",
               names[m], edges, open_cycles[m], ce_cycles[m], idle_open[m], misses[m], scan_misses[m],
               stray_edges[m], bursts[m], reset_accesses[m], first_access[m]);
    $display("gating: %0d releases of rst_n", releases);
    $display("gating: %0d edges checked with scan_en high, X %s", scan_checked,
             deposit ? "deposited after closed edges" : "not deposited");
    if (violations == 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL: %0d violations", violations);
  end

endmodule
