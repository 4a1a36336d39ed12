module flip_pipe #(
  parameter int FWD_SPLIT = 4,
  parameter int REV_SPLIT = 4
) (
  input  logic                            clk,

  // stage valids, L1 to the second output hold
  input  logic                            read_valid,
  input  logic                            decide_valid,
  input  logic                            return_valid,
  input  logic                            write_valid,
  input  logic                            hold_valid,

  // L1 read
  input  logic [3:0][127:0]               rd_data,
  input  logic [3:0][6:FWD_SPLIT][15:0]    fwd_high_shift,
  input  logic [127:0]                    y_word,
  input  logic [127:0]                    f_word,

  // L2 decide
  input  logic [3:0][FWD_SPLIT-1:0][15:0]  fwd_low_shift,

  // L3 return
  input  logic [15:0]                     decide_synd,
  input  logic [15:0][4:0]                decide_mask0,
  input  logic [15:0][4:0]                decide_mask1,
  input  logic [3:0][6:REV_SPLIT][15:0]    rev_high_shift,

  // L4 write
  input  logic [3:0][REV_SPLIT-1:0][15:0]  rev_low_shift,
  output logic [3:0][127:0]               wr_data,

  // to the counters, during L3
  output logic [127:0]                    flip_vector,
  output logic [127:0]                    decision,
  output logic [3:0][127:0]               at_least,

  // flag and output words
  output logic [127:0]                    new_flags,
  output logic [127:0]                    out_word
);

  logic [3:0][127:0] l1_rot;
  logic [127:0]      l1_y;
  logic [127:0]      l1_f;

  logic [3:0][127:0] l2_at_least;
  logic [127:0]      l2_y;
  logic [127:0]      l2_f;

  logic [3:0][127:0] l3_rev;
  logic [127:0]      l3_out;
  logic [127:0]      l3_flags;

  logic [127:0]      out_hold1;
  logic [127:0]      out_hold2;

  // L1 high forward rotation
  for (genvar g = 0; g < 4; g++) begin : g_fwd_high
    logic [127:0] rotated;

    qc_rotate #(.LOW(FWD_SPLIT), .HIGH(6), .REVERSE(1'b0)) u_rotate (
      .data_in  (rd_data[g]),
      .shift    (fwd_high_shift[g]),
      .data_out (rotated)
    );

    always_ff @(posedge clk)
      if (read_valid)
        l1_rot[g] <= rotated;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      l1_y <= y_word;
      l1_f <= f_word;
    end
  end

  // L2 low forward rotation and check counts
  logic [3:0][127:0] unsatisfied;

  for (genvar g = 0; g < 4; g++) begin : g_fwd_low
    qc_rotate #(.LOW(0), .HIGH(FWD_SPLIT-1), .REVERSE(1'b0)) u_rotate (
      .data_in  (l1_rot[g]),
      .shift    (fwd_low_shift[g]),
      .data_out (unsatisfied[g])
    );
  end

  for (genvar k = 0; k < 128; k++) begin : g_count
    logic u0;
    logic u1;
    logic u2;
    logic u3;

    assign u0 = unsatisfied[0][k];
    assign u1 = unsatisfied[1][k];
    assign u2 = unsatisfied[2][k];
    assign u3 = unsatisfied[3][k];

    always_ff @(posedge clk) begin
      if (decide_valid) begin
        l2_at_least[0][k] <= u0 | u1 | u2 | u3;
        l2_at_least[1][k] <= (u0 & u1) | (u0 & u2) | (u0 & u3) | (u1 & u2) | (u1 & u3) | (u2 & u3);
        l2_at_least[2][k] <= (u0 & u1 & u2) | (u0 & u1 & u3) | (u0 & u2 & u3) | (u1 & u2 & u3);
        l2_at_least[3][k] <= u0 & u1 & u2 & u3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      l2_y <= l1_y;
      l2_f <= l1_f;
    end
  end

  // L3 threshold, flip and high reverse rotation
  for (genvar k = 0; k < 128; k++) begin : g_decide
    logic [4:0] counts;
    logic       flip_clear;
    logic       flip_set;

    assign counts     = {l2_at_least[3][k], l2_at_least[2][k], l2_at_least[1][k], l2_at_least[0][k], 1'b1};
    assign flip_clear = |(counts & decide_mask0[k/8]);
    assign flip_set   = |(counts & decide_mask1[k/8]);

    assign flip_vector[k] = decide_synd[k/8] ? l2_y[k] : (l2_f[k] ? flip_set : flip_clear);
  end

  assign decision = l2_y ^ l2_f;
  assign at_least = l2_at_least;

  for (genvar g = 0; g < 4; g++) begin : g_rev_high
    logic [127:0] rotated;

    qc_rotate #(.LOW(REV_SPLIT), .HIGH(6), .REVERSE(1'b1)) u_rotate (
      .data_in  (flip_vector),
      .shift    (rev_high_shift[g]),
      .data_out (rotated)
    );

    always_ff @(posedge clk)
      if (return_valid)
        l3_rev[g] <= rotated;
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      l3_out   <= decision ^ flip_vector;
      l3_flags <= l2_f ^ flip_vector;
    end
  end

  // L4 low reverse rotation into the register file
  for (genvar g = 0; g < 4; g++) begin : g_rev_low
    qc_rotate #(.LOW(0), .HIGH(REV_SPLIT-1), .REVERSE(1'b1)) u_rotate (
      .data_in  (l3_rev[g]),
      .shift    (rev_low_shift[g]),
      .data_out (wr_data[g])
    );
  end

  assign new_flags = l3_flags;

  // Output words wait until a squashed pass can no longer reach the buffer. A squash clears only the
  // valids that follow these holds, so a squashed word may still be loaded but is never written.
  always_ff @(posedge clk) begin
    if (write_valid)
      out_hold1 <= l3_out;
    if (hold_valid)
      out_hold2 <= out_hold1;
  end

  assign out_word = out_hold2;

endmodule
