`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 1024;
  localparam real PERIOD_NS = 10.0;

  // both clocks at the shift period, in phase
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  // functional inputs idle, resets released
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [63:0] sts_data;
  wire sts_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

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
    .m_axis_tready(1'b0),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_ready(1'b0),
    .apb_paddr(12'h0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a different pseudo-random pattern for each chain
  bit pattern [CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;
  int failed = 0;

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    end
  end

  // Inputs change and outputs are sampled at the falling edge. After the rising edge
  // of cycle c the last flip-flop of a chain of n holds bit c - n + 1 of its pattern.
  initial begin
    int bit_index;
    logic expected;
    for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle - LENGTH[chain];
        if (cycle > 0 && bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: first mismatch at bit %0d of the pattern, expected %b got %b",
                       chain, bit_index, expected, scan_out[chain]);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flip-flops, %0d bits compared, %0d mismatches", chain, LENGTH[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS)
        failed++;
    end
    $display("shift: %0d cycles at %0.1f ns, %0d-bit pattern", longest + PATTERN_BITS, PERIOD_NS,
             PATTERN_BITS);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
