module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  // byte lanes are ignored, so cfg_addr[1:0] is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,
  output logic        enable,
  output logic [3:0]  max_iter_m1,
  output logic [3:0]  abort_window,
  output logic [1:0]  weight,
  output logic [7:0]  gain,
  output logic [63:0] thresholds,
  input  logic        block_idle,
  output logic        table_ce,
  output logic        table_ce_next,
  output logic        table_we,
  output logic [7:0]  table_addr,
  output logic [63:0] table_wdata,
  input  logic [63:0] table_rdata,
  input  logic        dec_tbl_rd_en,
  input  logic        dec_tbl_rd_en_next,
  input  logic [7:0]  dec_tbl_addr,
`ifdef LDPC_PARITY
  input  logic        dec_tbl_fetched,
  input  logic [7:0]  dec_tbl_fetch_col,
  input  logic        dec_tbl_used,
  output logic        table_check,
  output logic        table_taken,
  output logic [7:0]  table_access_addr,
  output logic        table_write_last,
  output logic        err_status_write,
  output logic        err_count_write,
  output logic        err_inject_write,
  input  logic [31:0] err_status,
  input  logic [31:0] err_count,
  input  logic [31:0] err_inject,
`endif
  output logic [63:0] dec_tbl_data
);

  localparam logic [8:0] WORD_CTRL    = 9'd0;
  localparam logic [8:0] WORD_STATUS  = 9'd1;
  localparam logic [8:0] WORD_ITER    = 9'd2;
  localparam logic [8:0] WORD_WEIGHT  = 9'd3;
  localparam logic [8:0] WORD_THRESH0 = 9'd4;
  localparam logic [8:0] WORD_THRESH1 = 9'd5;
`ifdef LDPC_PARITY
  localparam logic [8:0] WORD_ERR_STATUS = 9'h040;
  localparam logic [8:0] WORD_ERR_COUNT  = 9'h041;
  localparam logic [8:0] WORD_ERR_INJECT = 9'h042;
`endif

  logic [31:0] thresh0;
  logic [31:0] thresh1;
  logic [31:0] staging;

  logic        table_pending;
  logic        table_read_wait;

  logic        table_space;
  logic [8:0]  word;
  logic        table_high;
  logic        table_allowed;
  logic        access_error;
  logic        staging_write;
  logic        table_access;
  logic        register_write;
  logic        table_issue;
  logic [31:0] read_value;

  // address decode
  assign table_space = cfg_addr[11];
  assign word = cfg_addr[10:2];
  assign table_high = cfg_addr[2];
  assign table_allowed = ~enable & block_idle;

  always_comb begin
    if (table_space)
      access_error = ~table_allowed;
    else if (word > WORD_THRESH1)
`ifdef LDPC_PARITY
      access_error = word < WORD_ERR_STATUS || word > WORD_ERR_INJECT;
`else
      access_error = 1'b1;
`endif
    else
      access_error = cfg_write & (word == WORD_STATUS);
  end

  assign register_write = cfg_req & cfg_write & ~access_error & ~table_space;
  assign staging_write = cfg_req & cfg_write & ~access_error & table_space & ~table_high;
  assign table_access = cfg_req & ~access_error & table_space & ~staging_write;

  // register read mux
  always_comb begin
    read_value = 32'd0;
    if (!table_space) begin
      case (word)
        WORD_CTRL:    read_value = {31'd0, enable};
        WORD_STATUS:  read_value = {31'd0, block_idle};
        WORD_ITER:    read_value = {20'd0, abort_window, 4'd0, max_iter_m1};
        WORD_WEIGHT:  read_value = {16'd0, gain, 6'd0, weight};
        WORD_THRESH0: read_value = thresh0;
        WORD_THRESH1: read_value = thresh1;
`ifdef LDPC_PARITY
        WORD_ERR_STATUS: read_value = err_status;
        WORD_ERR_COUNT:  read_value = err_count;
        WORD_ERR_INJECT: read_value = err_inject;
`endif
        default:      read_value = 32'd0;
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      max_iter_m1 <= 4'd15;
      abort_window <= 4'd2;
      weight <= 2'd1;
      gain <= 8'h10;
      thresh0 <= 32'h3333_4444;
      thresh1 <= 32'h3333_3333;
      staging <= 32'd0;
    end else begin
      if (register_write && word == WORD_CTRL)
        enable <= cfg_wdata[0];
      if (register_write && word == WORD_ITER) begin
        max_iter_m1 <= cfg_wdata[3:0];
        abort_window <= cfg_wdata[11:8];
      end
      if (register_write && word == WORD_WEIGHT) begin
        weight <= cfg_wdata[1:0];
        gain <= cfg_wdata[15:8];
      end
      if (register_write && word == WORD_THRESH0)
        thresh0 <= cfg_wdata;
      if (register_write && word == WORD_THRESH1)
        thresh1 <= cfg_wdata;
      if (staging_write)
        staging <= cfg_wdata;
    end
  end

  assign thresholds = {thresh1, thresh0};

`ifdef LDPC_PARITY
  // error register writes
  assign err_status_write = register_write && word == WORD_ERR_STATUS;
  assign err_count_write = register_write && word == WORD_ERR_COUNT;
  assign err_inject_write = register_write && word == WORD_ERR_INJECT;
`endif

  // Table port, shared with the decoder's reads. A decoder read wins the
  // cycle and the pending apb access is issued in the next free one, so
  // neither is lost.
  assign table_issue = table_pending & ~dec_tbl_rd_en;

  assign table_ce = dec_tbl_rd_en | table_pending;
  assign table_ce_next = dec_tbl_rd_en_next | (rst_n & (table_access | (table_pending & ~table_issue)));
  assign table_we = table_issue & cfg_write;
  assign table_addr = dec_tbl_rd_en ? dec_tbl_addr : cfg_addr[10:3];
  assign table_wdata = {cfg_wdata, staging};
  assign dec_tbl_data = table_rdata;
`ifdef LDPC_PARITY
  // The table's address and write enable settle late behind the decoder's refetch, so the
  // checker takes the access of the last cycle from the fetch registers and from this interface.
  assign table_write_last = cfg_done && cfg_write && table_space && table_high && !cfg_err;
  assign table_access_addr = dec_tbl_fetched ? dec_tbl_fetch_col : cfg_addr[10:3];

  // Words written since the last core reset. An apb read's word cannot be written during its
  // access, so its bit is looked up a cycle early, off the checker's path.
  logic [255:0] table_written;
  logic         read_word_written;

  // The written bits load in groups of eight on one enable, each bit taking its own value or its
  // decode of the word, so that synthesis gates their clocks outside table writes and reset. Each
  // bit is assigned by itself, because a group assigned as one OR lost its shared enable.
  always_ff @(posedge clk) begin
    if (!rst_n)
      table_written <= '0;
    else
      for (int g = 0; g < 32; g++)
        if (table_write_last && cfg_addr[10:6] == 5'(g))
          for (int b = 0; b < 8; b++)
            table_written[8*g+b] <= table_written[8*g+b] | (cfg_addr[5:3] == 3'(b));
  end

  always_ff @(posedge clk)
    read_word_written <= table_written[cfg_addr[10:3]];

  assign table_check = (dec_tbl_fetched && table_written[dec_tbl_fetch_col]) || (table_read_wait && read_word_written);
  assign table_taken = !dec_tbl_fetched || dec_tbl_used;
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_read_wait <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      if (table_access)
        table_pending <= 1'b1;
      else if (table_issue)
        table_pending <= 1'b0;
      table_read_wait <= table_issue & ~cfg_write;
      cfg_done <= (cfg_req & ~table_access) | (table_issue & cfg_write) | table_read_wait;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (cfg_req) begin
      cfg_err <= access_error;
      cfg_rdata <= read_value;
    end else if (table_read_wait) begin
      cfg_rdata <= table_high ? table_rdata[63:32] : table_rdata[31:0];
    end
  end

endmodule
