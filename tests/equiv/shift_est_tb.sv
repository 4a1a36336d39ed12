module shift_est_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [15:0] n10 = '0;
  logic [15:0] n01 = '0;
  logic [7:0]  gain = '0;

  logic        reference_busy;
  logic [5:0]  reference_shift;
  logic        unit_busy;
  logic [5:0]  unit_shift;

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

  always #5 clk = ~clk;

  int trials;
  int failures;
  int restarts;
  int zero_totals;
  int reference_cycles;
  int unit_cycles;

  // counts and gain of the trial in progress
  logic [15:0] trial_n10;
  logic [15:0] trial_n01;
  logic [7:0]  trial_gain;

  // the estimate from the counts, truncated toward zero
  function automatic logic [5:0] expected(input logic [15:0] count10, input logic [15:0] count01,
                                          input logic [7:0] factor);
    longint magnitude;
    longint total;
    longint quotient;

    total = longint'(count10) + longint'(count01);
    if (total == 0)
      return 6'd0;
    magnitude = (count10 >= count01) ? longint'(count10) - longint'(count01) : longint'(count01) - longint'(count10);
    quotient = (magnitude * longint'(factor)) / (total * 16);
    if (count01 > count10)
      return 6'(-((quotient > 32) ? 32 : quotient));
    return 6'((quotient > 31) ? 31 : quotient);
  endfunction

  task automatic check(input string what, input logic condition);
    if (!condition) begin
      failures++;
      if (failures <= 10)
        $display("shift_est_tb: %s, trial %0d, n10 %0d, n01 %0d, gain %0d", what, trials, trial_n10,
                 trial_n01, trial_gain);
    end
  endtask

  // counts and gain of one trial, with the corners drawn more often than chance gives them
  task automatic draw();
    int kind;

    kind = $urandom_range(0, 9);
    n10 = 16'($urandom);
    n01 = 16'($urandom);
    gain = 8'($urandom);
    case (kind)
      0: begin n10 = '0; n01 = '0; end
      1: n01 = n10;
      2: n10 = '0;
      3: n01 = '0;
      4: begin n10 = 16'hffff; n01 = 16'($urandom_range(0, 3)); end
      5: begin n01 = 16'hffff; n10 = 16'($urandom_range(0, 3)); end
      6: gain = (gain[0]) ? 8'hff : 8'h00;
      7: begin n10 = 16'($urandom_range(0, 40)); n01 = 16'($urandom_range(0, 40)); end
      default: ;
    endcase
  endtask

  // both units run side by side, and every cycle their ports must agree
  always @(posedge clk) begin
    if (rst_n) begin
      check("busy differs", reference_busy === unit_busy);
      check("shift differs", reference_shift === unit_shift);
    end
  end

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (trials = 0; trials < 4000; trials++) begin
      draw();
      trial_n10 = n10;
      trial_n01 = n01;
      trial_gain = gain;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      // the counts and the gain may change once start has gone
      n10 = 16'($urandom);
      n01 = 16'($urandom);
      gain = 8'($urandom);

      // now and then a new start cuts the estimate short
      if ($urandom_range(0, 19) == 0) begin
        repeat ($urandom_range(0, 30)) @(negedge clk);
        restarts++;
        continue;
      end

      reference_cycles = 1;
      unit_cycles = 1;
      while (reference_busy || unit_busy) begin
        if (reference_busy)
          reference_cycles++;
        if (unit_busy)
          unit_cycles++;
        @(negedge clk);
        if (reference_cycles > 100 || unit_cycles > 100)
          break;
      end

      if (trial_n10 == 0 && trial_n01 == 0) begin
        zero_totals++;
        check("zero total gives a cycle of busy", reference_cycles == 1 && unit_cycles == 1);
      end else begin
        check("reference latency is not 34 cycles", reference_cycles == 34);
      end
      check("latency differs", unit_cycles == reference_cycles);
      check("reference differs from the model", reference_shift == expected(trial_n10, trial_n01, trial_gain));
      check("unit differs from the model", unit_shift == expected(trial_n10, trial_n01, trial_gain));
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end

    $display("shift_est_tb: %0d trials, %0d cut short by a new start, %0d with both counts 0",
             trials, restarts, zero_totals);
    if (failures == 0)
      $display("shift_est_tb: PASS");
    else
      $display("shift_est_tb: FAIL, %0d checks failed", failures);
    $finish;
  end

endmodule
