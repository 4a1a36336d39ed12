module page_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         page0_ce,
  output logic         page0_we,
  output logic [7:0]   page0_addr,
  output logic [127:0] page0_wdata,
  input  logic [127:0] page0_rdata,
  output logic         page1_ce,
  output logic         page1_we,
  output logic [7:0]   page1_addr,
  output logic [127:0] page1_wdata,
  input  logic [127:0] page1_rdata,
  output logic         frame_valid,
  output logic         frame_error,
  output logic         frame_page,
  input  logic         frame_release,
  input  logic         dec_rd_en,
  input  logic         dec_rd_page,
  input  logic [7:0]   dec_rd_addr,
  output logic [127:0] dec_rd_data,
  output logic         loader_idle
);

  // framing state
  logic         in_frame;
  logic         dropping;
  logic [7:0]   beat;
  logic         fill_page;
  logic [1:0]   page_full;
  logic [1:0]   page_error;
  logic         head_page;

  // write stage ahead of the page buffers
  logic         write_valid;
  logic         write_page;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         close_valid;
  logic         close_error;

  logic         read_page;

  logic         accept;
  logic         store;
  logic         last_beat;
  logic         close;
  logic         in_frame_next;
  logic         dropping_next;
  logic         fill_page_next;
  logic [1:0]   page_full_next;
  logic         ready_next;

  // beat classification
  assign accept = s_axis_tvalid & s_axis_tready;
  assign store = accept & ~dropping;
  assign last_beat = (beat == 8'd255);
  assign close = store & (s_axis_tlast | last_beat);

  // next state
  always_comb begin
    in_frame_next = in_frame;
    if (store)
      in_frame_next = ~close;

    dropping_next = dropping;
    if (store & last_beat & ~s_axis_tlast)
      dropping_next = 1'b1;
    if (accept & dropping & s_axis_tlast)
      dropping_next = 1'b0;

    fill_page_next = fill_page ^ close;

    page_full_next = page_full;
    if (frame_release)
      page_full_next[head_page] = 1'b0;
    if (close_valid)
      page_full_next[write_page] = 1'b1;

    // a new frame starts only when enabled and its page is free
    ready_next = in_frame_next | dropping_next | (enable & ~page_full_next[fill_page_next]);
  end

  // framing registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      beat <= 8'd0;
      fill_page <= 1'b0;
      page_full <= 2'b00;
      head_page <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      dropping <= dropping_next;
      if (store)
        beat <= close ? 8'd0 : beat + 8'd1;
      fill_page <= fill_page_next;
      page_full <= page_full_next;
      head_page <= head_page ^ frame_release;
      s_axis_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      page_error <= 2'b00;
    else if (close_valid)
      page_error[write_page] <= close_error;
  end

  // write stage, so the macro pins start from flip-flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      write_valid <= store;
      close_valid <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_page <= fill_page;
      write_addr <= beat;
      write_data <= s_axis_tdata;
      close_error <= ~(s_axis_tlast & last_beat);
    end
  end

  // oldest closed frame, visible once its last word is written
  assign frame_valid = page_full[head_page];
  assign frame_error = page_error[head_page];
  assign frame_page = head_page;

  assign loader_idle = ~in_frame & ~dropping & ~write_valid & ~(|page_full);

  // page buffer ports, loader writes and decoder reads
  assign page0_ce = (write_valid & ~write_page) | (dec_rd_en & ~dec_rd_page);
  assign page0_we = write_valid & ~write_page;
  assign page0_addr = page0_we ? write_addr : dec_rd_addr;
  assign page0_wdata = write_data;

  assign page1_ce = (write_valid & write_page) | (dec_rd_en & dec_rd_page);
  assign page1_we = write_valid & write_page;
  assign page1_addr = page1_we ? write_addr : dec_rd_addr;
  assign page1_wdata = write_data;

  always_ff @(posedge clk) begin
    read_page <= dec_rd_page;
  end

  assign dec_rd_data = read_page ? page1_rdata : page0_rdata;

endmodule
