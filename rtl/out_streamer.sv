module out_streamer (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic [63:0]  sts_data,
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic         outbuf_ce,
  output logic         outbuf_we,
  output logic [7:0]   outbuf_addr,
  output logic [127:0] outbuf_wdata,
  input  logic [127:0] outbuf_rdata,
  input  logic         dec_wr_en,
  input  logic [7:0]   dec_wr_addr,
  input  logic [127:0] dec_wr_data,
  input  logic         rec_valid,
  input  logic [63:0]  rec_data,
  input  logic         rec_has_data,
  output logic         rec_ready,
  output logic         ob_busy,
  output logic         streamer_idle
);

  // record slots, slot 0 is the one at the status port
  logic [1:0]   slot_valid;
  logic [1:0]   slot_wait;
  logic [63:0]  slot1_data;

  // drain of the output buffer
  logic [7:0]   read_addr;
  logic         issue_valid;
  logic         issue_last;
  logic         data_valid;
  logic         data_last;

  // output queue, entry 0 drives the stream
  logic [2:0]   entry_valid;
  logic [2:0]   entry_last;
  logic [127:0] entry1_data;
  logic [127:0] entry2_data;

  logic         beat_pop;
  logic         last_pop;
  logic         record_pop;
  logic         record_take;
  logic [2:0]   occupancy;
  logic         issue;

  logic [1:0]   slot_valid_shift;
  logic [1:0]   slot_wait_mark;
  logic [1:0]   slot_wait_shift;
  logic         take_slot;
  logic [1:0]   slot_valid_next;
  logic [1:0]   slot_wait_next;

  logic [2:0]   entry_valid_shift;
  logic [2:0]   entry_last_shift;
  logic [1:0]   push_slot;
  logic [2:0]   entry_valid_next;
  logic [2:0]   entry_last_next;

  // handshakes
  assign beat_pop = m_axis_tvalid & m_axis_tready;
  assign last_pop = beat_pop & m_axis_tlast;
  assign record_pop = sts_valid & sts_ready;
  assign record_take = rec_valid & rec_ready;

  // reads in flight and words held must fit the three entries
  assign occupancy = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(data_valid) + 3'(issue_valid);
  assign issue = ob_busy & ((occupancy <= 3'd2) | ((occupancy == 3'd3) & beat_pop));

  // record slots next state
  always_comb begin
    // the last beat of a codeword releases the oldest waiting record
    slot_wait_mark = slot_wait;
    if (last_pop) begin
      if (slot_wait[0])
        slot_wait_mark[0] = 1'b0;
      else
        slot_wait_mark[1] = 1'b0;
    end

    slot_valid_shift = slot_valid;
    slot_wait_shift = slot_wait_mark;
    if (record_pop) begin
      slot_valid_shift = {1'b0, slot_valid[1]};
      slot_wait_shift = {1'b0, slot_wait_mark[1]};
    end

    take_slot = slot_valid_shift[0];
    slot_valid_next = slot_valid_shift;
    slot_wait_next = slot_wait_shift;
    if (record_take) begin
      slot_valid_next[take_slot] = 1'b1;
      slot_wait_next[take_slot] = rec_has_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_wait <= 2'b00;
      sts_valid <= 1'b0;
      rec_ready <= 1'b0;
      streamer_idle <= 1'b1;
    end else begin
      slot_valid <= slot_valid_next;
      slot_wait <= slot_wait_next;
      sts_valid <= slot_valid_next[0] & ~slot_wait_next[0];
      rec_ready <= ~(&slot_valid_next);
      streamer_idle <= ~(|slot_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop & slot_valid[1])
      sts_data <= slot1_data;
    else if (record_take & ~take_slot)
      sts_data <= rec_data;

    if (record_take & take_slot)
      slot1_data <= rec_data;
  end

  // drain control, ob_busy covers the reads still to be issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_busy <= 1'b0;
      read_addr <= 8'd0;
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      data_valid <= 1'b0;
      data_last <= 1'b0;
    end else begin
      if (record_take & rec_has_data) begin
        ob_busy <= 1'b1;
        read_addr <= 8'd0;
      end else if (issue) begin
        ob_busy <= (read_addr != 8'd255);
        read_addr <= read_addr + 8'd1;
      end
      issue_valid <= issue;
      issue_last <= issue & (read_addr == 8'd255);
      data_valid <= issue_valid;
      data_last <= issue_last;
    end
  end

  // output buffer pins, drain reads or the decoder's writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outbuf_ce <= 1'b0;
      outbuf_we <= 1'b0;
    end else begin
      outbuf_ce <= issue | dec_wr_en;
      outbuf_we <= dec_wr_en;
    end
  end

  // issue settles too late to enable a clock gate, so the address loads on ob_busy, which covers it
  always_ff @(posedge clk) begin
    if (ob_busy || dec_wr_en)
      outbuf_addr <= issue ? read_addr : dec_wr_addr;
    if (dec_wr_en)
      outbuf_wdata <= dec_wr_data;
  end

  // output queue next state
  always_comb begin
    entry_valid_shift = entry_valid;
    entry_last_shift = entry_last;
    if (beat_pop) begin
      entry_valid_shift = {1'b0, entry_valid[2:1]};
      entry_last_shift = {1'b0, entry_last[2:1]};
    end

    if (!entry_valid_shift[0])
      push_slot = 2'd0;
    else if (!entry_valid_shift[1])
      push_slot = 2'd1;
    else
      push_slot = 2'd2;

    entry_valid_next = entry_valid_shift;
    entry_last_next = entry_last_shift;
    if (data_valid) begin
      entry_valid_next[push_slot] = 1'b1;
      entry_last_next[push_slot] = data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 3'b000;
      entry_last <= 3'b000;
    end else begin
      entry_valid <= entry_valid_next;
      entry_last <= entry_last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid & (push_slot == 2'd0))
      m_axis_tdata <= outbuf_rdata;
    else if (beat_pop)
      m_axis_tdata <= entry1_data;

    if (data_valid & (push_slot == 2'd1))
      entry1_data <= outbuf_rdata;
    else if (beat_pop)
      entry1_data <= entry2_data;

    if (data_valid & (push_slot == 2'd2))
      entry2_data <= outbuf_rdata;
  end

  assign m_axis_tvalid = entry_valid[0];
  assign m_axis_tlast = entry_last[0];

endmodule
