module sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce_next,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
`ifdef LDPC_PARITY
  input  logic         rst_n,
  input  logic         inject,
  input  logic [2:0]   inject_lane,
  input  logic         check,
  input  logic         data_taken,
  input  logic [7:0]   access_addr,
  output logic         error,
  output logic [2:0]   error_lane,
  output logic [7:0]   error_addr,
`endif
  output logic [63:0]  rdata
);

  logic gate_enable;
  logic macro_clk;

  // The macro's clock is tapped early, which leaves the gate's enable a short setup window, so the
  // enable comes straight from a flip-flop that registers the access of the next cycle.
  always_ff @(posedge clk)
    gate_enable <= ce_next;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

`ifdef LDPC_PARITY
  logic [3:0] write_parity;
  logic [3:0] read_parity;
  logic       parity_error;
  logic       taken_last;

  // macro k holds data bits [32k+31:32k] and the parity of lanes 2k and 2k+1
  fakeram7_256x34 u_macro0 (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({write_parity[1:0], wdata[31:0]}),
    .rd_out  ({read_parity[1:0], rdata[31:0]})
  );

  fakeram7_256x34 u_macro1 (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({write_parity[3:2], wdata[63:32]}),
    .rd_out  ({read_parity[3:2], rdata[63:32]})
  );

  lane_parity #(.LANES(4)) u_parity (
    .clk          (clk),
    .rst_n        (rst_n),
    .wdata        (wdata),
    .inject       (inject),
    .inject_lane  (inject_lane),
    .write_parity (write_parity),
    .rdata        (rdata),
    .read_parity  (read_parity),
    .check        (check),
    .access_addr  (access_addr),
    .error        (parity_error),
    .error_lane   (error_lane),
    .error_addr   (error_addr)
  );

  // Whether the decoder took a fetched word settles late behind its stall, so it is registered
  // beside the checker's result and qualifies it there.
  always_ff @(posedge clk)
    taken_last <= data_taken;

  assign error = parity_error && taken_last;
`else
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );
`endif

endmodule
