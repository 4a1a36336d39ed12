module qc_rotate #(
  parameter int LOW = 0,
  parameter int HIGH = 6,
  parameter bit REVERSE = 1'b0
) (
  input  logic [127:0]             data_in,
  input  logic [HIGH:LOW][15:0]    shift,
  output logic [127:0]             data_out
);

  // each shift bit comes as 16 copies, one per 8-lane slice of the output
  logic [HIGH+1:LOW][127:0] level;

  assign level[LOW] = data_in;

  for (genvar b = LOW; b <= HIGH; b++) begin : g_level
    for (genvar k = 0; k < 128; k++) begin : g_lane
      localparam int SOURCE = REVERSE ? (k + (1 << b)) % 128 : (k + 128 - (1 << b)) % 128;
      assign level[b+1][k] = shift[b][k/8] ? level[b][SOURCE] : level[b][k];
    end
  end

  assign data_out = level[HIGH+1];

endmodule
