module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce_next,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
`ifdef LDPC_PARITY
  input  logic         rst_n,
  input  logic         inject,
  input  logic [2:0]   inject_lane,
  input  logic         check,
  output logic         error,
  output logic [2:0]   error_lane,
  output logic [7:0]   error_addr,
`endif
  output logic [127:0] rdata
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
  logic [7:0] write_parity;
  logic [7:0] read_parity;
  logic       read_last;
  logic [7:0] access_addr;

  // read of the last cycle, whose data is now at the macros' outputs
  always_ff @(posedge clk)
    read_last <= ce && !we;

  always_ff @(posedge clk)
    if (ce && !we)
      access_addr <= addr;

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

  fakeram7_256x34 u_macro2 (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({write_parity[5:4], wdata[95:64]}),
    .rd_out  ({read_parity[5:4], rdata[95:64]})
  );

  fakeram7_256x34 u_macro3 (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({write_parity[7:6], wdata[127:96]}),
    .rd_out  ({read_parity[7:6], rdata[127:96]})
  );

  lane_parity #(.LANES(8)) u_parity (
    .clk          (clk),
    .rst_n        (rst_n),
    .wdata        (wdata),
    .inject       (inject),
    .inject_lane  (inject_lane),
    .write_parity (write_parity),
    .rdata        (rdata),
    .read_parity  (read_parity),
    .check        (check && read_last),
    .access_addr  (access_addr),
    .error        (error),
    .error_lane   (error_lane),
    .error_addr   (error_addr)
  );
`else
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );
`endif

endmodule
