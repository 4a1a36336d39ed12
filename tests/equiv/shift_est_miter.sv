module shift_est_miter (
  input  logic        clk,
  input  logic [15:0] n10,
  input  logic [15:0] n01,
  input  logic [7:0]  gain,
  output logic        differ
);

  // reset in cycle 0, start in cycle 1, then neither
  logic [1:0] cycle = 2'd0;
  logic       rst_n;
  logic       start;

  assign rst_n = cycle != 2'd0;
  assign start = cycle == 2'd1;

  always_ff @(posedge clk)
    if (cycle != 2'd2)
      cycle <= cycle + 2'd1;

  logic       reference_busy;
  logic [5:0] reference_shift;
  logic       unit_busy;
  logic [5:0] unit_shift;

  shift_est_reference u_reference (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .n10   (n10),
    .n01   (n01),
    .gain  (gain),
    .busy  (reference_busy),
    .shift (reference_shift)
  );

  shift_est u_unit (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .n10   (n10),
    .n01   (n01),
    .gain  (gain),
    .busy  (unit_busy),
    .shift (unit_shift)
  );

  // the outputs of cycle 0 are the free initial state
  assign differ = rst_n && (reference_busy != unit_busy || reference_shift != unit_shift);

endmodule
