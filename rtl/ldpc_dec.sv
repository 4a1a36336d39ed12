module ldpc_dec (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,

  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,

  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  output logic          m_axis_tlast,
  input  logic          m_axis_tready,

  output logic [63:0]   sts_data,
  output logic          sts_valid,
  input  logic          sts_ready,

  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // shift bits 6 down to the split are applied in L1 and L3
  localparam int FWD_SPLIT = 4;
  localparam int REV_SPLIT = 5;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_sync_n;
  logic core_rst_apb_n;

  sync_2ff u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  // One register after the synchronizer carries the core reset to every unit. The flow copies it
  // by location to hold its fanout, which it must never do to the synchronizer's own stages. The
  // stream ports' flip-flops also take the synchronizer's output, so that they fall at the same
  // edge as core_reset_n and no transfer is taken at the edge that resets the units behind them.
  logic core_reset_n;

  always_ff @(posedge clk)
    core_reset_n <= core_rst_n;

  sync_2ff u_apb_rst_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_sync_n)
  );

  sync_2ff u_core_rst_apb_sync (
    .clk (apb_clk),
    .d   (rst_n),
    .q   (core_rst_apb_n)
  );

  // configuration
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        cfg_err;

  logic        enable;
  logic [3:0]  max_iter_m1;
  logic [3:0]  abort_window;
  logic [1:0]  weight;
  logic [7:0]  gain;
  logic [63:0] thresholds;
  logic        block_idle;

  logic        table_ce;
  logic        table_ce_next;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic        dec_tbl_rd_en;
  logic        dec_tbl_rd_en_next;
  logic [7:0]  dec_tbl_addr;
  logic [63:0] dec_tbl_data;

`ifdef LDPC_PARITY
  // parity errors and injection, by memory code
  localparam int MEM_PAGE0  = 0;
  localparam int MEM_PAGE1  = 1;
  localparam int MEM_FLAG0  = 2;
  localparam int MEM_FLAG1  = 3;
  localparam int MEM_OUTBUF = 4;
  localparam int MEM_TABLE  = 5;

  logic [5:0]      mem_error;
  logic [5:0][2:0] mem_error_lane;
  logic [5:0][7:0] mem_error_addr;
  logic [5:0]      mem_write_last;
  logic [4:0]      buffer_write_last;
  logic [5:0]      mem_inject;
  logic [2:0]      inject_lane;

  logic        table_check;
  logic        table_taken;
  logic        table_write_last;
  logic [7:0]  table_access_addr;
  logic        dec_tbl_fetched;
  logic [7:0]  dec_tbl_fetch_col;
  logic        dec_tbl_used;
  logic        err_status_write;
  logic        err_count_write;
  logic        err_inject_write;
  logic [31:0] err_status;
  logic [31:0] err_count;
  logic [31:0] err_inject;
  logic        column_read;
  logic        drain_check;
`endif

  apb_if u_apb (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_sync_n),
    .core_rst_apb_n (core_rst_apb_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .cfg_err        (cfg_err)
  );

  cfg_regs u_cfg (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata),
    .cfg_err            (cfg_err),
    .enable             (enable),
    .max_iter_m1        (max_iter_m1),
    .abort_window       (abort_window),
    .weight             (weight),
    .gain               (gain),
    .thresholds         (thresholds),
    .block_idle         (block_idle),
    .table_ce           (table_ce),
    .table_ce_next      (table_ce_next),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .dec_tbl_rd_en      (dec_tbl_rd_en),
    .dec_tbl_rd_en_next (dec_tbl_rd_en_next),
    .dec_tbl_addr       (dec_tbl_addr),
`ifdef LDPC_PARITY
    .dec_tbl_fetched    (dec_tbl_fetched),
    .dec_tbl_fetch_col  (dec_tbl_fetch_col),
    .dec_tbl_used       (dec_tbl_used),
    .table_check        (table_check),
    .table_taken        (table_taken),
    .table_access_addr  (table_access_addr),
    .table_write_last   (table_write_last),
    .err_status_write   (err_status_write),
    .err_count_write    (err_count_write),
    .err_inject_write   (err_inject_write),
    .err_status         (err_status),
    .err_count          (err_count),
    .err_inject         (err_inject),
`endif
    .dec_tbl_data       (dec_tbl_data)
  );

  sram_256x64 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_next (table_ce_next),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata),
`ifdef LDPC_PARITY
    .rst_n       (core_reset_n),
    .inject      (mem_inject[MEM_TABLE]),
    .inject_lane (inject_lane),
    .check       (table_check),
    .data_taken  (table_taken),
    .access_addr (table_access_addr),
    .error       (mem_error[MEM_TABLE]),
    .error_lane  (mem_error_lane[MEM_TABLE]),
    .error_addr  (mem_error_addr[MEM_TABLE]),
`endif
    .rdata   (table_rdata)
  );

  // page loader and page buffers
  logic         page0_ce;
  logic         page0_ce_next;
  logic         page0_we;
  logic [7:0]   page0_addr;
  logic [127:0] page0_wdata;
  logic [127:0] page0_rdata;
  logic         page1_ce;
  logic         page1_ce_next;
  logic         page1_we;
  logic [7:0]   page1_addr;
  logic [127:0] page1_wdata;
  logic [127:0] page1_rdata;

  logic         frame_valid;
  logic         frame_error;
  logic         frame_long;
  logic         frame_page;
  logic         frame_release;
  logic         dec_rd_en;
  logic         dec_rd_page;
  logic         dec_rd_en_next;
  logic         dec_rd_page_next;
  logic [7:0]   dec_rd_addr;
  logic [127:0] dec_rd_data;
  logic         loader_idle;

  page_loader u_loader (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (core_rst_n),
    .enable        (enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .page0_ce      (page0_ce),
    .page0_ce_next (page0_ce_next),
    .page0_we      (page0_we),
    .page0_addr    (page0_addr),
    .page0_wdata   (page0_wdata),
    .page0_rdata   (page0_rdata),
    .page1_ce      (page1_ce),
    .page1_ce_next (page1_ce_next),
    .page1_we      (page1_we),
    .page1_addr    (page1_addr),
    .page1_wdata   (page1_wdata),
    .page1_rdata   (page1_rdata),
    .frame_valid   (frame_valid),
    .frame_error   (frame_error),
    .frame_long    (frame_long),
    .frame_page    (frame_page),
    .frame_release (frame_release),
    .dec_rd_en     (dec_rd_en),
    .dec_rd_page   (dec_rd_page),
    .dec_rd_en_next (dec_rd_en_next),
    .dec_rd_page_next (dec_rd_page_next),
    .dec_rd_addr   (dec_rd_addr),
    .dec_rd_data   (dec_rd_data),
    .loader_idle   (loader_idle)
  );

  sram_256x128 u_page0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_next (page0_ce_next),
    .ce      (page0_ce),
    .we      (page0_we),
    .addr    (page0_addr),
    .wdata   (page0_wdata),
`ifdef LDPC_PARITY
    .rst_n       (core_reset_n),
    .inject      (mem_inject[MEM_PAGE0]),
    .inject_lane (inject_lane),
    .check       (column_read),
    .error       (mem_error[MEM_PAGE0]),
    .error_lane  (mem_error_lane[MEM_PAGE0]),
    .error_addr  (mem_error_addr[MEM_PAGE0]),
`endif
    .rdata   (page0_rdata)
  );

  sram_256x128 u_page1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_next (page1_ce_next),
    .ce      (page1_ce),
    .we      (page1_we),
    .addr    (page1_addr),
    .wdata   (page1_wdata),
`ifdef LDPC_PARITY
    .rst_n       (core_reset_n),
    .inject      (mem_inject[MEM_PAGE1]),
    .inject_lane (inject_lane),
    .check       (column_read),
    .error       (mem_error[MEM_PAGE1]),
    .error_lane  (mem_error_lane[MEM_PAGE1]),
    .error_addr  (mem_error_addr[MEM_PAGE1]),
`endif
    .rdata   (page1_rdata)
  );

  // flag banks
  logic         flag0_ce;
  logic         flag0_ce_next;
  logic         flag0_we;
  logic [7:0]   flag0_addr;
  logic [127:0] flag0_rdata;
  logic         flag1_ce;
  logic         flag1_ce_next;
  logic         flag1_we;
  logic [7:0]   flag1_addr;
  logic [127:0] flag1_rdata;
  logic [127:0] new_flags;

  sram_256x128 u_flag0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_next (flag0_ce_next),
    .ce      (flag0_ce),
    .we      (flag0_we),
    .addr    (flag0_addr),
    .wdata   (new_flags),
`ifdef LDPC_PARITY
    .rst_n       (core_reset_n),
    .inject      (mem_inject[MEM_FLAG0]),
    .inject_lane (inject_lane),
    .check       (column_read),
    .error       (mem_error[MEM_FLAG0]),
    .error_lane  (mem_error_lane[MEM_FLAG0]),
    .error_addr  (mem_error_addr[MEM_FLAG0]),
`endif
    .rdata   (flag0_rdata)
  );

  sram_256x128 u_flag1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_next (flag1_ce_next),
    .ce      (flag1_ce),
    .we      (flag1_we),
    .addr    (flag1_addr),
    .wdata   (new_flags),
`ifdef LDPC_PARITY
    .rst_n       (core_reset_n),
    .inject      (mem_inject[MEM_FLAG1]),
    .inject_lane (inject_lane),
    .check       (column_read),
    .error       (mem_error[MEM_FLAG1]),
    .error_lane  (mem_error_lane[MEM_FLAG1]),
    .error_addr  (mem_error_addr[MEM_FLAG1]),
`endif
    .rdata   (flag1_rdata)
  );

  // syndrome loop
  logic [3:0][7:0][7:0]            rd_select;
  logic [3:0][127:0]               rd_data;
  logic [3:0][7:0]                 wr_row;
  logic [3:0][127:0]               wr_data;
  logic [3:0]                      synd_clear;
  logic [3:0][6:FWD_SPLIT][15:0]    fwd_high_shift;
  logic [3:0][FWD_SPLIT-1:0][15:0]  fwd_low_shift;
  logic [15:0]                     decide_synd;
  logic [15:0][4:0]                decide_mask0;
  logic [15:0][4:0]                decide_mask1;
  logic [3:0][6:REV_SPLIT][15:0]    rev_high_shift;
  logic [3:0][REV_SPLIT-1:0][15:0]  rev_low_shift;
  logic [127:0]                    f_word;
  logic [127:0]                    flip_vector;
  logic [127:0]                    decision;
  logic [3:0][127:0]               at_least;
  logic [127:0]                    out_word;
  logic                            read_valid;
  logic                            decide_valid;
  logic                            return_valid;
  logic                            write_valid;
  logic                            hold_valid;

`ifdef LDPC_PARITY
  // page and flag reads are used when their column enters L1
  assign column_read = read_valid;
`endif

  synd_regfile u_synd (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .rd_select (rd_select),
    .rd_data   (rd_data),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .clear     (synd_clear)
  );

  flip_pipe #(.FWD_SPLIT(FWD_SPLIT), .REV_SPLIT(REV_SPLIT)) u_flip (
    .clk            (clk),
    .read_valid     (read_valid),
    .decide_valid   (decide_valid),
    .return_valid   (return_valid),
    .write_valid    (write_valid),
    .hold_valid     (hold_valid),
    .rd_data        (rd_data),
    .fwd_high_shift (fwd_high_shift),
    .y_word         (dec_rd_data),
    .f_word         (f_word),
    .fwd_low_shift  (fwd_low_shift),
    .decide_synd    (decide_synd),
    .decide_mask0   (decide_mask0),
    .decide_mask1   (decide_mask1),
    .rev_high_shift (rev_high_shift),
    .rev_low_shift  (rev_low_shift),
    .wr_data        (wr_data),
    .flip_vector    (flip_vector),
    .decision       (decision),
    .at_least       (at_least),
    .new_flags      (new_flags),
    .out_word       (out_word)
  );

  // counters and estimator
  logic        count_valid;
  logic        count_flips;
  logic        count_last;
  logic        count_flush;
  logic [12:0] syndrome_weight;
  logic [15:0] n10;
  logic [15:0] n01;
  logic        pass_end;

  logic        est_start;
  logic [15:0] est_n10;
  logic [15:0] est_n01;
  logic [7:0]  est_gain;
  logic        est_busy;
  logic [5:0]  est_shift;

  decode_counters u_count (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .flush       (count_flush),
    .in_valid    (count_valid),
    .in_flips    (count_flips),
    .in_last     (count_last),
    .flip_vector (flip_vector),
    .decision    (decision),
    .at_least    (at_least),
    .weight      (syndrome_weight),
    .n10         (n10),
    .n01         (n01),
    .pass_end    (pass_end)
  );

  shift_est u_shift (
    .clk   (clk),
    .rst_n (core_reset_n),
    .start (est_start),
    .n10   (est_n10),
    .n01   (est_n01),
    .gain  (est_gain),
    .busy  (est_busy),
    .shift (est_shift)
  );

  // iteration control
  logic         dec_wr_en;
  logic [7:0]   dec_wr_addr;
  logic         ob_busy;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_has_data;
  logic         rec_ready;
  logic         decoder_idle;

  iter_ctrl #(.FWD_SPLIT(FWD_SPLIT), .REV_SPLIT(REV_SPLIT)) u_ctrl (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .max_iter_m1     (max_iter_m1),
    .abort_window    (abort_window),
    .weight          (weight),
    .gain            (gain),
    .thresholds      (thresholds),
    .frame_valid     (frame_valid),
    .frame_error     (frame_error),
    .frame_long      (frame_long),
    .frame_page      (frame_page),
    .frame_release   (frame_release),
    .dec_rd_en       (dec_rd_en),
    .dec_rd_page     (dec_rd_page),
    .dec_rd_addr     (dec_rd_addr),
    .dec_rd_en_next  (dec_rd_en_next),
    .dec_rd_page_next (dec_rd_page_next),
    .dec_tbl_rd_en   (dec_tbl_rd_en),
    .dec_tbl_addr    (dec_tbl_addr),
    .dec_tbl_data    (dec_tbl_data),
    .dec_tbl_rd_en_next (dec_tbl_rd_en_next),
    .flag0_ce        (flag0_ce),
    .flag0_we        (flag0_we),
    .flag0_addr      (flag0_addr),
    .flag0_rdata     (flag0_rdata),
    .flag1_ce        (flag1_ce),
    .flag1_we        (flag1_we),
    .flag1_addr      (flag1_addr),
    .flag1_rdata     (flag1_rdata),
    .new_flags       (new_flags),
    .flag0_ce_next   (flag0_ce_next),
    .flag1_ce_next   (flag1_ce_next),
    .f_word          (f_word),
    .rd_select       (rd_select),
    .fwd_high_shift  (fwd_high_shift),
    .fwd_low_shift   (fwd_low_shift),
    .decide_synd     (decide_synd),
    .decide_mask0    (decide_mask0),
    .decide_mask1    (decide_mask1),
    .rev_high_shift  (rev_high_shift),
    .rev_low_shift   (rev_low_shift),
    .wr_row          (wr_row),
    .synd_clear      (synd_clear),
    .read_valid      (read_valid),
    .decide_valid    (decide_valid),
    .return_valid    (return_valid),
    .write_valid     (write_valid),
    .hold_valid      (hold_valid),
    .count_valid     (count_valid),
    .count_flips     (count_flips),
    .count_last      (count_last),
    .count_flush     (count_flush),
    .syndrome_weight (syndrome_weight),
    .n10             (n10),
    .n01             (n01),
    .pass_end        (pass_end),
    .dec_wr_en       (dec_wr_en),
    .dec_wr_addr     (dec_wr_addr),
    .ob_busy         (ob_busy),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_has_data    (rec_has_data),
    .rec_ready       (rec_ready),
    .est_start       (est_start),
    .est_n10         (est_n10),
    .est_n01         (est_n01),
    .est_gain        (est_gain),
    .est_busy        (est_busy),
    .est_shift       (est_shift),
`ifdef LDPC_PARITY
    .dec_tbl_fetched (dec_tbl_fetched),
    .dec_tbl_fetch_col (dec_tbl_fetch_col),
    .dec_tbl_used    (dec_tbl_used),
    .decode_error    (|{mem_error[MEM_TABLE], mem_error[MEM_FLAG1:MEM_PAGE0]}),
`endif
    .decoder_idle    (decoder_idle)
  );

  // output streamer and buffer
  logic         outbuf_ce;
  logic         outbuf_ce_next;
  logic         outbuf_we;
  logic [7:0]   outbuf_addr;
  logic [127:0] outbuf_wdata;
  logic [127:0] outbuf_rdata;
  logic         streamer_idle;

  out_streamer u_stream (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sts_data      (sts_data),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
    .outbuf_ce     (outbuf_ce),
    .outbuf_ce_next (outbuf_ce_next),
    .outbuf_we     (outbuf_we),
    .outbuf_addr   (outbuf_addr),
    .outbuf_wdata  (outbuf_wdata),
    .outbuf_rdata  (outbuf_rdata),
    .dec_wr_en     (dec_wr_en),
    .dec_wr_addr   (dec_wr_addr),
    .dec_wr_data   (out_word),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_has_data  (rec_has_data),
    .rec_ready     (rec_ready),
    .ob_busy       (ob_busy),
`ifdef LDPC_PARITY
    .drain_check   (drain_check),
    .drain_error   (mem_error[MEM_OUTBUF]),
`endif
    .streamer_idle (streamer_idle)
  );

  sram_256x128 u_outbuf (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_next (outbuf_ce_next),
    .ce      (outbuf_ce),
    .we      (outbuf_we),
    .addr    (outbuf_addr),
    .wdata   (outbuf_wdata),
`ifdef LDPC_PARITY
    .rst_n       (core_reset_n),
    .inject      (mem_inject[MEM_OUTBUF]),
    .inject_lane (inject_lane),
    .check       (drain_check),
    .error       (mem_error[MEM_OUTBUF]),
    .error_lane  (mem_error_lane[MEM_OUTBUF]),
    .error_addr  (mem_error_addr[MEM_OUTBUF]),
`endif
    .rdata   (outbuf_rdata)
  );

  assign block_idle = loader_idle && decoder_idle && streamer_idle;

`ifdef LDPC_PARITY
  // error report and injection
  // writes of the last cycle, where every write enable implies its memory's ce
  always_ff @(posedge clk)
    buffer_write_last <= {outbuf_we, flag1_we, flag0_we, page1_we, page0_we};

  assign mem_write_last = {table_write_last, buffer_write_last};

  error_regs u_errors (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .status_write (err_status_write),
    .count_write  (err_count_write),
    .inject_write (err_inject_write),
    .wdata        (cfg_wdata),
    .status_value (err_status),
    .count_value  (err_count),
    .inject_value (err_inject),
    .error        (mem_error),
    .error_lane   (mem_error_lane),
    .error_addr   (mem_error_addr),
    .write_last   (mem_write_last),
    .inject       (mem_inject),
    .inject_lane  (inject_lane)
  );
`endif

endmodule
