module error_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            status_write,
  input  logic            count_write,
  input  logic            inject_write,
  // registers take bits 8, 6:4 and 2:0 of a write at most
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     status_value,
  output logic [31:0]     count_value,
  output logic [31:0]     inject_value,
  input  logic [5:0]      error,
  input  logic [5:0][2:0] error_lane,
  input  logic [5:0][7:0] error_addr,
  input  logic [5:0]      write_last,
  output logic [5:0]      inject,
  output logic [2:0]      inject_lane
);

  // first error, lowest memory code of a cycle
  logic       held;
  logic [2:0] held_mem;
  logic [2:0] held_lane;
  logic [7:0] held_addr;
  logic [2:0] first_mem;
  logic       status_clear;

  always_comb begin
    first_mem = '0;
    for (int m = 5; m >= 0; m--)
      if (error[m])
        first_mem = 3'(m);
  end

  assign status_clear = status_write && wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_mem <= '0;
      held_lane <= '0;
      held_addr <= '0;
    end else if ((|error) && (!held || status_clear)) begin
      held <= 1'b1;
      held_mem <= first_mem;
      held_lane <= error_lane[first_mem];
      held_addr <= error_addr[first_mem];
    end else if (status_clear) begin
      held <= 1'b0;
      held_mem <= '0;
      held_lane <= '0;
      held_addr <= '0;
    end
  end

  assign status_value = {8'd0, held_addr, 5'd0, held_lane, 1'b0, held_mem, 3'd0, held};

  // error count, saturating
  logic [15:0] count;
  logic [2:0]  found;
  logic [2:0]  found_last;
  logic [16:0] sum;
  logic [15:0] count_now;

  always_comb begin
    found = '0;
    for (int m = 0; m < 6; m++)
      found = found + 3'(error[m]);
  end

  // A cycle's errors are added in the next cycle, to keep the adder off the checkers' paths, and
  // the register reads the sum, so the delay is not seen. A write takes that cycle's errors as the
  // new count, so they are not added again.
  assign sum = {1'b0, count} + 17'(found_last);
  assign count_now = sum[16] ? 16'hffff : sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (count_write)
      count <= 16'(found);
    else if (|found_last)
      count <= count_now;
  end

  assign count_value = {16'd0, count_now};

  // injection into the next write of one memory
  logic       pending;
  logic [2:0] inject_mem;
  logic [5:0] inject_last;
  logic       arm_last;
  logic       taken;
  logic       history_load;

  // The last cycle's errors and injection load only while one of them or its next value can be
  // set, so that synthesis can gate their clock. Otherwise they all hold zero.
  assign history_load = (|error) || (|found_last) || pending || (|inject_last) || inject_write || arm_last;

  // The table's write strobe settles late behind the decoder's refetch, so the writes come in a
  // cycle late and the one that took the injection clears pending then. It masks the injection
  // in that cycle, and a register write in the write's own cycle arms a new one that it keeps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_last <= '0;
      inject_last <= '0;
      arm_last <= 1'b0;
    end else if (history_load) begin
      found_last <= count_write ? '0 : found;
      inject_last <= inject;
      arm_last <= inject_write;
    end
  end

  assign taken = (|(inject_last & write_last)) && !arm_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      inject_mem <= '0;
      inject_lane <= '0;
    end else if (inject_write) begin
      pending <= wdata[8];
      inject_mem <= wdata[2:0];
      inject_lane <= wdata[6:4];
    end else if (taken) begin
      pending <= 1'b0;
    end
  end

  always_comb
    for (int m = 0; m < 6; m++)
      inject[m] = pending && !taken && inject_mem == 3'(m);

  assign inject_value = {23'd0, pending && !taken, 1'b0, inject_lane, 1'b0, inject_mem};

endmodule
