module shift_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [15:0]  n10,
  input  logic [15:0]  n01,
  input  logic [7:0]   gain,
  output logic         busy,
  output logic [5:0]   shift
);

  logic [16:0] total;
  logic [15:0] difference;

  assign total      = {1'b0, n10} + {1'b0, n01};
  assign difference = (n10 >= n01) ? n10 - n01 : n01 - n10;

  logic        negative;
  logic [4:0]  step;
  logic        dividing;
  logic [7:0]  multiplier;
  logic [15:0] multiplicand;
  logic [23:0] product;
  logic [20:0] divisor;
  logic [20:0] remainder;

  // shift-right multiply step, the partial sum in the upper 16 bits of the product
  logic [16:0] partial;

  assign partial = {1'b0, product[23:8]} + {1'b0, multiplier[0] ? multiplicand : 16'd0};

  // restoring division step on {remainder, product}
  logic [21:0] trial;
  logic        borrow;
  logic [20:0] reduced;
  logic        fits;

  assign trial             = {remainder, product[23]};
  assign {borrow, reduced} = {1'b0, trial[20:0]} - {1'b0, divisor};
  assign fits              = trial[21] || !borrow;

  // the magnitude never exceeds 15.94 with an 8-bit gain, so these limits are not reached
  logic [5:0] limited;

  always_comb begin
    if (negative)
      limited = (product > 24'd32) ? 6'd32 : 6'(product);
    else
      limited = (product > 24'd31) ? 6'd31 : 6'(product);
  end

  // the total is zero exactly when both counts are, which needs no adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      shift <= '0;
    end else if (start) begin
      busy  <= (n10 | n01) != '0;
      shift <= '0;
    end else if (busy && dividing && step == 5'd24) begin
      busy  <= 1'b0;
      shift <= negative ? 6'(-limited) : limited;
    end
  end

  // capture at start, eight multiply steps, 24 divide steps, then the result
  always_ff @(posedge clk) begin
    if (start) begin
      negative     <= n01 > n10;
      step         <= '0;
      dividing     <= 1'b0;
      multiplier   <= gain;
      multiplicand <= difference;
      product      <= '0;
      divisor      <= {total, 4'b0};
      remainder    <= '0;
    end else if (busy && !dividing) begin
      multiplier <= multiplier >> 1;
      product    <= {partial, product[7:1]};
      step       <= (step == 5'd7) ? 5'd0 : step + 5'd1;
      dividing   <= (step == 5'd7);
    end else if (busy && step != 5'd24) begin
      step <= step + 5'd1;
      remainder <= fits ? reduced : trial[20:0];
      product   <= {product[22:0], fits};
    end
  end

endmodule
