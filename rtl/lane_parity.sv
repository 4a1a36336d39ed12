module lane_parity #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [16*LANES-1:0] wdata,
  input  logic                inject,
  // the table's four lanes leave bit 2 of the lane unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          inject_lane,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0]    write_parity,
  input  logic [16*LANES-1:0] rdata,
  input  logic [LANES-1:0]    read_parity,
  input  logic                check,
  input  logic [7:0]          access_addr,
  output logic                error,
  output logic [2:0]          error_lane,
  output logic [7:0]          error_addr
);

  localparam int LANE_BITS = $clog2(LANES);

  // write parity, one lane inverted on an injected write
  always_comb
    for (int l = 0; l < LANES; l++)
      write_parity[l] = (^wdata[16*l +: 16]) ^ (inject && inject_lane[LANE_BITS-1:0] == LANE_BITS'(l));

  // lane check
  logic [LANES-1:0] lane_error;
  logic [2:0]       lowest_lane;

  always_comb begin
    lowest_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      lane_error[l] = (^rdata[16*l +: 16]) ^ read_parity[l];
      if (lane_error[l])
        lowest_lane = 3'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      error <= 1'b0;
    else
      error <= check && (|lane_error);
  end

  // lane and address of a checked read
  always_ff @(posedge clk) begin
    if (check) begin
      error_lane <= lowest_lane;
      error_addr <= access_addr;
    end
  end

endmodule
