module decode_counters (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  // one column during L3
  input  logic                in_valid,
  input  logic                in_flips,
  input  logic                in_last,
  input  logic [127:0]        flip_vector,
  input  logic [127:0]        decision,
  input  logic [3:0][127:0]   at_least,

  output logic [12:0]         weight,
  output logic [15:0]         n10,
  output logic [15:0]         n01,
  output logic                pass_end
);

  function automatic logic [3:0] count8(input logic [7:0] bits);
    count8 = '0;
    for (int i = 0; i < 8; i++)
      count8 = count8 + 4'(bits[i]);
  endfunction

  function automatic logic [7:0] count_chunks(input logic [15:0][3:0] chunks);
    count_chunks = '0;
    for (int i = 0; i < 16; i++)
      count_chunks = count_chunks + 8'(chunks[i]);
  endfunction

  // flips, flips of ones and zeros, flipped bits' check count in binary
  logic [127:0] flip_one;
  logic [127:0] flip_zero;
  logic [127:0] flip_count0;
  logic [127:0] flip_count1;
  logic [127:0] flip_count2;

  assign flip_one    = flip_vector & decision;
  assign flip_zero   = flip_vector & ~decision;
  assign flip_count0 = flip_vector & (at_least[0] ^ at_least[1] ^ at_least[2] ^ at_least[3]);
  assign flip_count1 = flip_vector & at_least[1] & ~at_least[3];
  assign flip_count2 = flip_vector & at_least[3];

  // counts of 8-bit chunks
  logic               c1_valid;
  logic               c1_flips;
  logic               c1_last;
  logic [15:0][3:0]   c1_all;
  logic [15:0][3:0]   c1_ones;
  logic [15:0][3:0]   c1_zeros;
  logic [15:0][3:0]   c1_count0;
  logic [15:0][3:0]   c1_count1;
  logic [15:0][3:0]   c1_count2;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      c1_valid <= 1'b0;
    else
      c1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      c1_flips <= in_flips;
      c1_last  <= in_last;
      for (int c = 0; c < 16; c++) begin
        c1_all[c]    <= count8(flip_vector[8*c +: 8]);
        c1_ones[c]   <= count8(flip_one[8*c +: 8]);
        c1_zeros[c]  <= count8(flip_zero[8*c +: 8]);
        c1_count0[c] <= count8(flip_count0[8*c +: 8]);
        c1_count1[c] <= count8(flip_count1[8*c +: 8]);
        c1_count2[c] <= count8(flip_count2[8*c +: 8]);
      end
    end
  end

  // column totals
  logic        c2_valid;
  logic        c2_flips;
  logic        c2_last;
  logic [7:0]  c2_all;
  logic [7:0]  c2_ones;
  logic [7:0]  c2_zeros;
  logic [7:0]  c2_count0;
  logic [7:0]  c2_count1;
  logic [7:0]  c2_count2;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_flips  <= c1_flips;
      c2_last   <= c1_last;
      c2_all    <= count_chunks(c1_all);
      c2_ones   <= count_chunks(c1_ones);
      c2_zeros  <= count_chunks(c1_zeros);
      c2_count0 <= count_chunks(c1_count0);
      c2_count1 <= count_chunks(c1_count1);
      c2_count2 <= count_chunks(c1_count2);
    end
  end

  // running weight and saturating flip counts
  logic [12:0] weight_next;
  logic [16:0] n10_sum;
  logic [16:0] n01_sum;

  // the weight stays within 0 to 4096, so 13-bit wrap-around arithmetic is exact
  assign weight_next = weight + {3'b0, c2_all, 2'b0} - {4'b0, c2_count0, 1'b0}
                     - {3'b0, c2_count1, 2'b0} - {2'b0, c2_count2, 3'b0};
  assign n10_sum     = {1'b0, n10} + {9'b0, c2_ones};
  assign n01_sum     = {1'b0, n01} + {9'b0, c2_zeros};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      weight   <= '0;
      n10      <= '0;
      n01      <= '0;
      pass_end <= 1'b0;
    end else begin
      pass_end <= c2_valid & c2_last;
      if (c2_valid) begin
        weight <= weight_next;
        if (c2_flips) begin
          n10 <= n10_sum[16] ? 16'hffff : n10_sum[15:0];
          n01 <= n01_sum[16] ? 16'hffff : n01_sum[15:0];
        end
      end
    end
  end

endmodule
