module out_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic [63:0]  sts_data,
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic         outbuf_ce,
  output logic         outbuf_ce_next,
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
`ifdef LDPC_PARITY
  output logic         drain_check,
  input  logic         drain_error,
`endif
  output logic         streamer_idle
);

  // record slots, read and written by pointer
  logic [1:0]   slot_valid;
  logic [1:0]   slot_wait;
  logic         slot_head;
  logic         slot_tail;
  logic [63:0]  slot0_data;
  logic [63:0]  slot1_data;

  // drain of the output buffer
  logic [7:0]   read_addr;
  logic         issue_valid;
  logic         issue_last;
  logic         data_valid;
  logic         data_last;

  // output queue, read and written by one-hot pointer
  logic [2:0]   entry_valid;
  logic [2:0]   entry_last;
  logic [2:0]   entry_head;
  logic [2:0]   entry_tail;
  logic [127:0] entry0_data;
  logic [127:0] entry1_data;
  logic [127:0] entry2_data;

  typedef struct packed {
    logic [1:0] valid;
    logic [1:0] waiting;
    logic       head;
    logic       tail;
    logic       offered;
    logic       ready;
    logic       idle;
  } slots_t;

  typedef struct packed {
    logic [2:0] valid;
    logic [2:0] head;
    logic       offered;
    logic       offered_last;
  } queue_t;

  // record slots after one cycle
  function automatic slots_t slots_after(input logic [1:0] valid, input logic [1:0] waiting, input logic head,
                                         input logic tail, input logic pop, input logic last_pop, input logic take,
                                         input logic has_data);
    slots_t next;

    next.valid = valid;
    next.waiting = waiting;
    next.head = head;
    next.tail = tail;

    // the last beat of a codeword releases the oldest waiting record
    if (last_pop) begin
      if (waiting[head])
        next.waiting[head] = 1'b0;
      else
        next.waiting[~head] = 1'b0;
    end

    if (pop) begin
      next.valid[head] = 1'b0;
      next.head = ~head;
    end

    if (take) begin
      next.valid[tail] = 1'b1;
      next.waiting[tail] = has_data;
      next.tail = ~tail;
    end

    next.offered = next.valid[next.head] & ~next.waiting[next.head];
    next.ready = ~(&next.valid);
    next.idle = ~(|next.valid);
    return next;
  endfunction

  // output queue after one cycle, with the tail entry of a push given
  function automatic queue_t queue_after(input logic [2:0] valid, input logic [2:0] last, input logic [2:0] head,
                                         input logic [2:0] tail, input logic pop, input logic push,
                                         input logic push_last);
    queue_t     next;
    logic [2:0] next_last;

    next.valid = valid;
    next.head = head;
    if (pop) begin
      next.valid = valid & ~head;
      next.head = {head[1:0], head[2]};
    end

    next_last = last;
    if (push) begin
      next.valid = next.valid | tail;
      next_last = (last & ~tail) | (push_last ? tail : 3'b000);
    end

    next.offered = |(next.valid & next.head);
    next.offered_last = |(next.valid & next_last & next.head);
    return next;
  endfunction

  // The stored words and records load from the block's side only, on enables made of registers, and
  // the ports read them through registered pointers. sts_ready and m_axis_tready therefore reach
  // only the valid bits, the pointers and the drain control, where they pick between the outcomes
  // built from registers for each of their values.

  logic         record_take;
  logic         last_offered;
  logic [2:0]   occupancy;
  logic         last_read;
  logic         issue_held;
  logic         issue_taken;

  assign record_take = rec_valid & rec_ready;
  assign last_offered = m_axis_tvalid & m_axis_tlast;
  assign last_read = (read_addr == 8'd255);

  // reads in flight and words held must fit the three entries
  assign occupancy = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(data_valid) + 3'(issue_valid);
  assign issue_held = ob_busy & (occupancy <= 3'd2);
  assign issue_taken = ob_busy & ((occupancy <= 3'd2) | ((occupancy == 3'd3) & m_axis_tvalid));

  // record slots, indexed by sts_ready and m_axis_tready
  slots_t slots_case [2][2];
  slots_t slots_next;

  always_comb begin
    for (int status = 0; status < 2; status++)
      for (int stream = 0; stream < 2; stream++)
        slots_case[status][stream] = slots_after(slot_valid, slot_wait, slot_head, slot_tail, (status != 0) & sts_valid,
                                                 (stream != 0) & last_offered, record_take, rec_has_data);
    slots_next = sts_ready ? slots_case[1][m_axis_tready] : slots_case[0][m_axis_tready];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_wait <= 2'b00;
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
      rec_ready <= 1'b0;
      streamer_idle <= 1'b1;
    end else begin
      slot_valid <= slots_next.valid;
      slot_wait <= slots_next.waiting;
      slot_head <= slots_next.head;
      slot_tail <= slots_next.tail;
      rec_ready <= slots_next.ready;
      streamer_idle <= slots_next.idle;
    end
  end

  // The port flip-flops also reset from port_rst_n, which falls one edge ahead of rst_n, so that no
  // beat or record is offered at the edge that resets the streamer.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      sts_valid <= 1'b0;
    else
      sts_valid <= slots_next.offered;
  end

  // records
`ifdef LDPC_PARITY
  // A drain's read errors set bit 13 of its record, which waits in its slot until the last beat
  // has left. The last read's error arrives no later than that beat can be taken.
  logic drain_slot;

  always_ff @(posedge clk) begin
    if (record_take && rec_has_data)
      drain_slot <= slot_tail;
  end

  always_ff @(posedge clk) begin
    if (record_take && !slot_tail)
      slot0_data <= rec_data;
    else if (drain_error && !drain_slot)
      slot0_data[13] <= 1'b1;
    if (record_take && slot_tail)
      slot1_data <= rec_data;
    else if (drain_error && drain_slot)
      slot1_data[13] <= 1'b1;
  end
`else
  always_ff @(posedge clk) begin
    if (record_take && !slot_tail)
      slot0_data <= rec_data;
    if (record_take && slot_tail)
      slot1_data <= rec_data;
  end
`endif

  assign sts_data = slot_head ? slot1_data : slot0_data;

  // drain control, ob_busy covers the reads still to be issued
  (* keep *) logic [7:0] read_addr_next;

  assign read_addr_next = m_axis_tready ? read_addr + 8'(issue_taken) : read_addr + 8'(issue_held);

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
      end else if (ob_busy) begin
        ob_busy <= m_axis_tready ? ~(issue_taken & last_read) : ~(issue_held & last_read);
        read_addr <= read_addr_next;
      end
      issue_valid <= m_axis_tready ? issue_taken : issue_held;
      issue_last <= m_axis_tready ? issue_taken & last_read : issue_held & last_read;
      data_valid <= issue_valid;
      data_last <= issue_last;
    end
  end

  // output buffer pins, drain reads or the decoder's writes
  assign outbuf_ce_next = rst_n & (m_axis_tready ? issue_taken | dec_wr_en : issue_held | dec_wr_en);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outbuf_ce <= 1'b0;
      outbuf_we <= 1'b0;
    end else begin
      outbuf_ce <= outbuf_ce_next;
      outbuf_we <= dec_wr_en;
    end
  end

  // the address loads on ob_busy, which covers every issue
  always_ff @(posedge clk) begin
    if (ob_busy || dec_wr_en)
      outbuf_addr <= m_axis_tready ? (issue_taken ? read_addr : dec_wr_addr)
                                   : (issue_held ? read_addr : dec_wr_addr);
    if (dec_wr_en)
      outbuf_wdata <= dec_wr_data;
  end

  // output queue, indexed by m_axis_tready
  queue_t queue_held;
  queue_t queue_taken;
  queue_t queue_next;

  assign queue_held = queue_after(entry_valid, entry_last, entry_head, entry_tail, 1'b0, data_valid, data_last);
  assign queue_taken = queue_after(entry_valid, entry_last, entry_head, entry_tail, m_axis_tvalid, data_valid, data_last);
  assign queue_next = m_axis_tready ? queue_taken : queue_held;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      entry_valid <= 3'b000;
      entry_head <= 3'b001;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      entry_valid <= queue_next.valid;
      entry_head <= queue_next.head;
      m_axis_tvalid <= queue_next.offered;
      m_axis_tlast <= queue_next.offered_last;
    end
  end

  // the tail moves on every returning word, which always finds its entry free
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      entry_tail <= 3'b001;
    else if (data_valid)
      entry_tail <= {entry_tail[1:0], entry_tail[2]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      entry_last <= 3'b000;
    else if (data_valid)
      entry_last <= (entry_last & ~entry_tail) | (data_last ? entry_tail : 3'b000);
  end

`ifdef LDPC_PARITY
  assign drain_check = data_valid;
`endif

  // queue words
  always_ff @(posedge clk) begin
    if (data_valid && entry_tail[0])
      entry0_data <= outbuf_rdata;
    if (data_valid && entry_tail[1])
      entry1_data <= outbuf_rdata;
    if (data_valid && entry_tail[2])
      entry2_data <= outbuf_rdata;
  end

  assign m_axis_tdata = ({128{entry_head[0]}} & entry0_data) | ({128{entry_head[1]}} & entry1_data)
                      | ({128{entry_head[2]}} & entry2_data);

endmodule
