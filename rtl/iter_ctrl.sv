module iter_ctrl #(
  parameter int FWD_SPLIT = 4,
  parameter int REV_SPLIT = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // configuration
  input  logic [3:0]                      max_iter_m1,
  input  logic [3:0]                      abort_window,
  input  logic [1:0]                      weight,
  input  logic [7:0]                      gain,
  input  logic [63:0]                     thresholds,

  // frames and page reads
  input  logic                            frame_valid,
  input  logic                            frame_error,
  input  logic                            frame_long,
  input  logic                            frame_page,
  output logic                            frame_release,
  output logic                            dec_rd_en,
  output logic                            dec_rd_page,
  output logic [7:0]                      dec_rd_addr,
  output logic                            dec_rd_en_next,
  output logic                            dec_rd_page_next,

  // parity-check table
  output logic                            dec_tbl_rd_en,
  output logic [7:0]                      dec_tbl_addr,
  output logic                            dec_tbl_rd_en_next,
  input  logic [63:0]                     dec_tbl_data,

  // flag banks
  output logic                            flag0_ce,
  output logic                            flag0_we,
  output logic [7:0]                      flag0_addr,
  input  logic [127:0]                    flag0_rdata,
  output logic                            flag1_ce,
  output logic                            flag1_we,
  output logic [7:0]                      flag1_addr,
  input  logic [127:0]                    flag1_rdata,
  input  logic [127:0]                    new_flags,
  output logic                            flag0_ce_next,
  output logic                            flag1_ce_next,
  output logic [127:0]                    f_word,

  // loop control copies, per 16-lane slice for row selects and per 8-lane slice for the rest
  output logic [3:0][7:0][7:0]            rd_select,
  output logic [3:0][6:FWD_SPLIT][15:0]    fwd_high_shift,
  output logic [3:0][FWD_SPLIT-1:0][15:0]  fwd_low_shift,
  output logic [15:0]                     decide_synd,
  output logic [15:0][4:0]                decide_mask0,
  output logic [15:0][4:0]                decide_mask1,
  output logic [3:0][6:REV_SPLIT][15:0]    rev_high_shift,
  output logic [3:0][REV_SPLIT-1:0][15:0]  rev_low_shift,
  output logic [3:0][7:0]                 wr_row,
  output logic [3:0]                      synd_clear,

  // flip pipeline loads
  output logic                            read_valid,
  output logic                            decide_valid,
  output logic                            return_valid,
  output logic                            write_valid,
  output logic                            hold_valid,

  // counters
  output logic                            count_valid,
  output logic                            count_flips,
  output logic                            count_last,
  output logic                            count_flush,
  input  logic [12:0]                     syndrome_weight,
  input  logic [15:0]                     n10,
  input  logic [15:0]                     n01,
  input  logic                            pass_end,

  // output buffer
  output logic                            dec_wr_en,
  output logic [7:0]                      dec_wr_addr,
  input  logic                            ob_busy,

  // status records
  output logic                            rec_valid,
  output logic [63:0]                     rec_data,
  output logic                            rec_has_data,
  input  logic                            rec_ready,

  // shift estimator
  output logic                            est_start,
  output logic [15:0]                     est_n10,
  output logic [15:0]                     est_n01,
  output logic [7:0]                      est_gain,
  input  logic                            est_busy,
  input  logic [5:0]                      est_shift,

`ifdef LDPC_PARITY
  // parity checks
  output logic                            dec_tbl_fetched,
  output logic [7:0]                      dec_tbl_fetch_col,
  output logic                            dec_tbl_used,
  input  logic                            decode_error,
`endif

  output logic                            decoder_idle
);

  localparam logic [1:0] KIND_SYND = 2'd0;
  localparam logic [1:0] KIND_ITER = 2'd1;
  localparam logic [1:0] KIND_COPY = 2'd2;

  localparam logic [1:0] SOURCE_NONE  = 2'd0;
  localparam logic [1:0] SOURCE_BANK0 = 2'd1;
  localparam logic [1:0] SOURCE_BANK1 = 2'd2;
  localparam logic [1:0] SOURCE_TAIL  = 2'd3;

  localparam logic [1:0] OUTCOME_CORRECTED = 2'd0;
  localparam logic [1:0] OUTCOME_ABORT     = 2'd1;
  localparam logic [1:0] OUTCOME_LIMIT     = 2'd2;
  localparam logic [1:0] OUTCOME_FRAMING   = 2'd3;

  // squash and the register file's clear are held during reset
  logic squash;

  // codeword configuration, copied when its syndrome pass starts
  logic [4:0]  cw_max_iter;
  logic [3:0]  cw_abort;
  logic [1:0]  cw_weight;
  logic [7:0]  cw_gain;
  logic [63:0] cw_thresholds;

  // record slot
  logic        rec_pending;
  logic [1:0]  rec_outcome;
  logic [4:0]  rec_iterations;
  logic [12:0] rec_weight;
  logic [15:0] rec_n10;
  logic [15:0] rec_n01;

  logic ob_free;

  assign ob_free = !ob_busy && !rec_pending;

  // next column to fetch

  logic       next_valid;
  logic [7:0] next_col;
  logic [1:0] next_kind;
  logic [4:0] next_iter;
  logic       next_page;

  // table read issued last cycle
  logic       fetch_valid;
  logic [7:0] fetch_col;
  logic [1:0] fetch_kind;
  logic [4:0] fetch_iter;
  logic       fetch_page;

  // table word held in L0
  logic            pre_valid;
  logic [7:0]      pre_col;
  logic [1:0]      pre_kind;
  logic [4:0]      pre_iter;
  logic            pre_page;
  logic [3:0][2:0] pre_row;
  logic [3:0][6:0] pre_shift;

  // single copies of each column's control in L1, L2 and L3
  logic            l0_valid;
  logic [7:0]      l0_col;
  logic [1:0]      l0_kind;
  logic            l0_bank;
  logic [3:0][2:0] l0_row;
  logic [3:0][6:0] l0_shift;
  logic [1:0]      l0_source;
  logic            l0_synd;
  logic [4:0]      l0_mask0;
  logic [4:0]      l0_mask1;

  logic            l1_valid;
  logic [7:0]      l1_col;
  logic [1:0]      l1_kind;
  logic            l1_bank;
  logic [3:0][2:0] l1_row;
  logic [3:0][6:0] l1_shift;
  logic            l1_synd;
  logic [4:0]      l1_mask0;
  logic [4:0]      l1_mask1;

  logic            l2_valid;
  logic [7:0]      l2_col;
  logic [1:0]      l2_kind;
  logic            l2_bank;
  logic [3:0][2:0] l2_row;
  logic [3:0][6:0] l2_shift;

  logic            l3_valid;
  logic [7:0]      l3_col;
  logic [1:0]      l3_kind;
  logic            l3_bank;
  logic [3:0][7:0] l3_row_hot;

  // output-buffer write delay
  logic       out1_valid;
  logic [7:0] out1_col;
  logic       out2_valid;
  logic [7:0] out2_col;

  // hazard interlock against the three columns in L1 to L3
  logic hazard;
  logic first_write;
  logic stall;
  logic advance;
  logic pre_load;
  logic refetch;
  logic issue;

  always_comb begin
    hazard = 1'b0;
    for (int g = 0; g < 4; g++) begin
      if (l0_valid && pre_row[g] == l0_row[g])
        hazard = 1'b1;
      if (l1_valid && pre_row[g] == l1_row[g])
        hazard = 1'b1;
      if (l2_valid && pre_row[g] == l2_row[g])
        hazard = 1'b1;
    end
  end

  assign first_write = pre_col == 8'd0 && (pre_kind == KIND_COPY || (pre_kind == KIND_ITER && pre_iter == 5'd1));
  assign stall       = pre_valid && (hazard || (first_write && !ob_free));
  assign advance     = pre_valid && !stall && !squash;
  assign pre_load    = !pre_valid || !stall;
  assign refetch     = fetch_valid && !pre_load && !squash;
  assign issue       = !refetch && next_valid;

  assign dec_tbl_rd_en = refetch || issue;
  assign dec_tbl_addr  = refetch ? fetch_col : next_col;

`ifdef LDPC_PARITY
  // a fetch is used when its word loads into L0, so a refetched one is checked once
  assign dec_tbl_fetched   = fetch_valid;
  assign dec_tbl_fetch_col = fetch_col;
  assign dec_tbl_used      = fetch_valid && pre_load && !squash;
`endif

  // the pass after a syndrome pass or a non-final iteration is issued speculatively
  logic       next_last;
  logic       next_continues;

  assign next_last      = next_col == 8'd255;
  assign next_continues = next_kind == KIND_SYND || (next_kind == KIND_ITER && next_iter != cw_max_iter);

  // decision at the end of each pass

  logic        state_run;
  logic [1:0]  decide_kind;
  logic [4:0]  decide_iter;
  logic [12:0] previous_weight;
  logic [4:0]  run_length;
  logic        release_pending;

  logic        weight_zero;
  logic [4:0]  run_next;
  logic        abort_hit;
  logic        limit_hit;
  logic        decide_now;
  logic        go_copy;
  logic        go_stop;
  logic [1:0]  stop_outcome;

  assign weight_zero = syndrome_weight == 13'd0;
  assign run_next    = (syndrome_weight >= previous_weight) ? run_length + 5'd1 : 5'd0;
  assign abort_hit   = cw_abort != 4'd0 && run_next == {1'b0, cw_abort};
  assign limit_hit   = decide_iter == cw_max_iter;
  assign decide_now  = state_run && pass_end;

  always_comb begin
    go_copy      = 1'b0;
    go_stop      = 1'b0;
    stop_outcome = OUTCOME_CORRECTED;
    if (decide_now) begin
      case (decide_kind)
        KIND_SYND: go_copy = weight_zero;
        KIND_ITER: begin
          go_stop = weight_zero || abort_hit || limit_hit;
          if (weight_zero)
            stop_outcome = OUTCOME_CORRECTED;
          else if (abort_hit)
            stop_outcome = OUTCOME_ABORT;
          else
            stop_outcome = OUTCOME_LIMIT;
        end
        default: go_stop = 1'b1;
      endcase
    end
  end

  logic frame_start;
  logic frame_skip;

  assign frame_start = !state_run && !release_pending && frame_valid && !frame_error;
  assign frame_skip  = !state_run && !release_pending && frame_valid && frame_error && !rec_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash          <= 1'b1;
      state_run       <= 1'b0;
      release_pending <= 1'b0;
      decide_kind     <= KIND_SYND;
      decide_iter     <= '0;
      previous_weight <= '0;
      run_length      <= '0;
    end else begin
      squash          <= go_copy || go_stop;
      release_pending <= go_stop || frame_skip;
      if (frame_start) begin
        state_run   <= 1'b1;
        decide_kind <= KIND_SYND;
        decide_iter <= '0;
        run_length  <= '0;
      end else if (go_stop) begin
        state_run <= 1'b0;
      end else if (go_copy) begin
        decide_kind <= KIND_COPY;
      end else if (decide_now) begin
        decide_kind     <= KIND_ITER;
        decide_iter     <= decide_iter + 5'd1;
        previous_weight <= syndrome_weight;
        run_length      <= (decide_kind == KIND_SYND) ? 5'd0 : run_next;
      end
    end
  end

  assign frame_release = release_pending;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      cw_max_iter   <= {1'b0, max_iter_m1} + 5'd1;
      cw_abort      <= abort_window;
      cw_weight     <= weight;
      cw_gain       <= gain;
      cw_thresholds <= thresholds;
    end
  end

  // sequencer update

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (frame_start) begin
      next_valid <= 1'b1;
      next_col   <= '0;
      next_kind  <= KIND_SYND;
      next_iter  <= '0;
      next_page  <= frame_page;
    end else if (go_copy) begin
      next_valid <= 1'b1;
      next_col   <= '0;
      next_kind  <= KIND_COPY;
      next_iter  <= '0;
    end else if (go_stop) begin
      next_valid <= 1'b0;
    end else if (issue) begin
      next_col <= next_col + 8'd1;
      if (next_last) begin
        next_valid <= next_continues;
        next_kind  <= KIND_ITER;
        next_iter  <= next_iter + 5'd1;
      end
    end
  end

  // fetch and L0 registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= refetch || issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_col  <= next_col;
      fetch_kind <= next_kind;
      fetch_iter <= next_iter;
      fetch_page <= next_page;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || squash)
      pre_valid <= 1'b0;
    else if (pre_load)
      pre_valid <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    if (pre_load) begin
      pre_col  <= fetch_col;
      pre_kind <= fetch_kind;
      pre_iter <= fetch_iter;
      pre_page <= fetch_page;
      for (int g = 0; g < 4; g++) begin
        pre_row[g]   <= dec_tbl_data[16*g+8 +: 3];
        pre_shift[g] <= dec_tbl_data[16*g +: 7];
      end
    end
  end

  // L0 page and flag reads, decision masks

  logic       pre_flag_read;
  logic       pre_tail;
  logic       pre_read_bank;
  logic [1:0] pre_source;
  logic [3:0] pre_threshold;
  logic [4:0] pre_mask0;
  logic [4:0] pre_mask1;

  assign pre_flag_read = pre_kind == KIND_ITER && pre_iter != 5'd1;
  assign pre_tail      = pre_col[7:2] == 6'h3f;
  assign pre_read_bank = !pre_iter[0];
  assign pre_threshold = cw_thresholds[{pre_iter[3:0] - 4'd1, 2'b00} +: 4];

  always_comb begin
    if (!pre_flag_read)
      pre_source = SOURCE_NONE;
    else if (pre_tail)
      pre_source = SOURCE_TAIL;
    else if (pre_read_bank)
      pre_source = SOURCE_BANK1;
    else
      pre_source = SOURCE_BANK0;
  end

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      pre_mask0[c] = pre_kind == KIND_ITER && 4'(c) >= pre_threshold;
      pre_mask1[c] = pre_kind == KIND_ITER && 5'(c) + 5'(cw_weight) >= {1'b0, pre_threshold};
    end
  end

  assign dec_rd_en   = pre_valid && !squash;
  assign dec_rd_page = pre_page;
  assign dec_rd_addr = pre_col;

  always_ff @(posedge clk) begin
    if (!rst_n || squash)
      l0_valid <= 1'b0;
    else
      l0_valid <= advance;
  end

  // These copies load while L0 holds a column, stalled or not, since advance settles too late to
  // enable a clock gate. A column enters L1 only from a valid L0, so it always finds its own values.
  always_ff @(posedge clk) begin
    if (pre_valid) begin
      l0_col    <= pre_col;
      l0_kind   <= pre_kind;
      l0_bank   <= pre_iter[0];
      l0_row    <= pre_row;
      l0_shift  <= pre_shift;
      l0_source <= pre_source;
      l0_synd   <= pre_kind == KIND_SYND;
      l0_mask0  <= pre_mask0;
      l0_mask1  <= pre_mask1;
    end
  end

  // row select and high forward shift copies for L1
  always_ff @(posedge clk) begin
    if (pre_valid)
      for (int b = 0; b < 4; b++)
        for (int q = 0; q < 8; q++)
          for (int r = 0; r < 8; r++)
            rd_select[b][q][r] <= pre_row[b] == 3'(r);
  end

  always_ff @(posedge clk) begin
    if (pre_valid)
      for (int g = 0; g < 4; g++)
        for (int s = FWD_SPLIT; s < 7; s++)
          for (int q = 0; q < 16; q++)
            fwd_high_shift[g][s][q] <= pre_shift[g][s];
  end

  // L1 flag word

  logic [3:0][127:0] tail;

  always_comb begin
    case (l0_source)
      SOURCE_BANK0: f_word = flag0_rdata;
      SOURCE_BANK1: f_word = flag1_rdata;
      SOURCE_TAIL:  f_word = tail[l0_col[1:0]];
      default:      f_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || squash)
      l1_valid <= 1'b0;
    else
      l1_valid <= l0_valid;
  end

  always_ff @(posedge clk) begin
    if (l0_valid) begin
      l1_col   <= l0_col;
      l1_kind  <= l0_kind;
      l1_bank  <= l0_bank;
      l1_row   <= l0_row;
      l1_shift <= l0_shift;
      l1_synd  <= l0_synd;
      l1_mask0 <= l0_mask0;
      l1_mask1 <= l0_mask1;
    end
  end

  always_ff @(posedge clk) begin
    if (l0_valid)
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < FWD_SPLIT; s++)
          for (int q = 0; q < 16; q++)
            fwd_low_shift[g][s][q] <= l0_shift[g][s];
  end

  // L2 copies for the decision and high reverse shifts

  always_ff @(posedge clk) begin
    if (!rst_n || squash)
      l2_valid <= 1'b0;
    else
      l2_valid <= l1_valid;
  end

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      l2_col   <= l1_col;
      l2_kind  <= l1_kind;
      l2_bank  <= l1_bank;
      l2_row   <= l1_row;
      l2_shift <= l1_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      for (int q = 0; q < 16; q++) begin
        decide_synd[q]  <= l1_synd;
        decide_mask0[q] <= l1_mask0;
        decide_mask1[q] <= l1_mask1;
      end
      for (int g = 0; g < 4; g++)
        for (int s = REV_SPLIT; s < 7; s++)
          for (int q = 0; q < 16; q++)
            rev_high_shift[g][s][q] <= l1_shift[g][s];
    end
  end

  // L3 counters and copies for the write

  assign count_valid = l2_valid;
  assign count_flips = l2_kind == KIND_ITER;
  assign count_last  = l2_col == 8'd255;
  assign count_flush = squash;

  always_ff @(posedge clk) begin
    if (!rst_n || squash)
      l3_valid <= 1'b0;
    else
      l3_valid <= l2_valid;
  end

  always_ff @(posedge clk) begin
    if (l2_valid) begin
      l3_col  <= l2_col;
      l3_kind <= l2_kind;
      l3_bank <= l2_bank;
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < REV_SPLIT; s++)
          for (int q = 0; q < 16; q++)
            rev_low_shift[g][s][q] <= l2_shift[g][s];
    end
  end

  // The row selects carry the valid and the squash, and the register file's row gates read them
  // unqualified in every cycle, so they load on every edge like the valid bits.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 8; r++)
        l3_row_hot[b][r] <= l2_valid && !squash && l2_row[b] == 3'(r);
  end

  // L4 register file, flag and tail writes

  logic l3_flag_write;
  logic l3_tail;
  logic flag0_write;
  logic flag1_write;
  logic flag0_read;
  logic flag1_read;

  // The register file's clear is a register of its own for each bank, which keeps squash off the 32
  // row gates.
  always_ff @(posedge clk) begin
    if (!rst_n)
      synd_clear <= '1;
    else
      synd_clear <= {4{go_copy || go_stop}};
  end

  always_comb
    for (int b = 0; b < 4; b++)
      wr_row[b] = synd_clear[b] ? '0 : l3_row_hot[b];

  assign l3_flag_write = l3_valid && !squash && l3_kind == KIND_ITER;
  assign l3_tail       = l3_col[7:2] == 6'h3f;

  assign flag0_write = l3_flag_write && !l3_tail && !l3_bank;
  assign flag1_write = l3_flag_write && !l3_tail && l3_bank;
  assign flag0_read  = pre_valid && !squash && pre_source == SOURCE_BANK0;
  assign flag1_read  = pre_valid && !squash && pre_source == SOURCE_BANK1;

  assign flag0_ce   = flag0_write || flag0_read;
  assign flag0_we   = flag0_write;
  assign flag0_addr = flag0_write ? l3_col : pre_col;
  assign flag1_ce   = flag1_write || flag1_read;
  assign flag1_we   = flag1_write;
  assign flag1_addr = flag1_write ? l3_col : pre_col;

  // The tail keeps a pass's reads and writes of one bank in different cycles. The unit reset is
  // unknown from power-up until the reset synchronizer has filled, and the check waits for it.
  flag0_port : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(flag0_write && flag0_read));
  flag1_port : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(flag1_write && flag1_read));

  // the last four columns of a pass keep their flags here, read and rewritten by the next pass
  always_ff @(posedge clk) begin
    if (l3_flag_write && l3_tail)
      tail[l3_col[1:0]] <= new_flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || squash) begin
      out1_valid <= 1'b0;
      out2_valid <= 1'b0;
    end else begin
      out1_valid <= l3_valid && l3_kind != KIND_SYND;
      out2_valid <= out1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l3_valid)
      out1_col <= l3_col;
    if (out1_valid)
      out2_col <= out1_col;
  end

  assign read_valid   = l0_valid;
  assign decide_valid = l1_valid;
  assign return_valid = l2_valid;
  assign write_valid  = l3_valid;
  assign hold_valid   = out1_valid;

  assign dec_wr_en   = out2_valid && !squash;
  assign dec_wr_addr = out2_col;

  // macro accesses of the next cycle, for the macros' clock gates

  // The stall settles late, so the fetched and the held column are decoded apart and pre_load only
  // picks between them in front of the gate enables' flip-flops.
  logic       squash_next;
  logic       live_next;
  logic       fetch_flag_read;
  logic [1:0] fetch_bank_read;
  logic [1:0] held_bank_read;
  logic       flag_write_next;
  logic       next_valid_next;

  assign squash_next = !rst_n || go_copy || go_stop;
  assign live_next   = rst_n && !squash && !squash_next;

  assign fetch_flag_read    = fetch_valid && fetch_kind == KIND_ITER && fetch_iter != 5'd1 && fetch_col[7:2] != 6'h3f;
  assign fetch_bank_read[0] = fetch_flag_read && fetch_iter[0];
  assign fetch_bank_read[1] = fetch_flag_read && !fetch_iter[0];
  assign held_bank_read[0]  = pre_valid && pre_source == SOURCE_BANK0;
  assign held_bank_read[1]  = pre_valid && pre_source == SOURCE_BANK1;

  assign dec_rd_en_next   = live_next && (pre_load ? fetch_valid : pre_valid);
  assign dec_rd_page_next = pre_load ? fetch_page : pre_page;

  // flag writes of the column now in L2
  assign flag_write_next = live_next && l2_valid && l2_kind == KIND_ITER && l2_col[7:2] != 6'h3f;

  assign flag0_ce_next = (flag_write_next && !l2_bank) || (live_next && (pre_load ? fetch_bank_read[0] : held_bank_read[0]));
  assign flag1_ce_next = (flag_write_next && l2_bank) || (live_next && (pre_load ? fetch_bank_read[1] : held_bank_read[1]));

  // A refetch in the next cycle would need that cycle's hazard, so every fetch that is not squashed
  // counts as one. The table's gate therefore also opens in the cycle after the last fetch of a
  // copy pass or of the last allowed iteration, where no refetch follows.
  assign next_valid_next    = rst_n && (frame_start || go_copy || (!go_stop && next_valid && !(issue && next_last && !next_continues)));
  assign dec_tbl_rd_en_next = next_valid_next || (rst_n && dec_tbl_rd_en && !squash_next);

  // status record

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_pending  <= 1'b0;
      rec_has_data <= 1'b0;
      est_start    <= 1'b0;
    end else begin
      est_start <= go_stop && stop_outcome != OUTCOME_CORRECTED;
      if (go_stop) begin
        rec_pending  <= 1'b1;
        rec_has_data <= 1'b1;
      end else if (frame_skip) begin
        rec_pending  <= 1'b1;
        rec_has_data <= 1'b0;
      end else if (rec_valid && rec_ready) begin
        rec_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go_stop) begin
      rec_outcome    <= stop_outcome;
      rec_iterations <= (decide_kind == KIND_ITER) ? decide_iter : 5'd0;
      rec_weight     <= syndrome_weight;
      rec_n10        <= n10;
      rec_n01        <= n01;
    end else if (frame_skip) begin
      rec_outcome    <= OUTCOME_FRAMING;
      rec_iterations <= '0;
      rec_weight     <= {12'd0, frame_long};
      rec_n10        <= '0;
      rec_n01        <= '0;
    end
  end

  logic [5:0] rec_shift;

  assign rec_shift = (rec_outcome == OUTCOME_ABORT || rec_outcome == OUTCOME_LIMIT) ? est_shift : 6'd0;
  assign rec_valid = rec_pending && !est_start && !est_busy;
`ifdef LDPC_PARITY
  // Buffer errors count from the syndrome pass's start up to the decision. Errors of the last
  // codeword's speculative reads may still arrive in the cycle of the next start, so the start
  // clears the flag over them.
  logic cw_error;
  logic rec_error;

  always_ff @(posedge clk) begin
    if (frame_start)
      cw_error <= 1'b0;
    else if (decode_error)
      cw_error <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (go_stop)
      rec_error <= cw_error || decode_error;
    else if (frame_skip)
      rec_error <= 1'b0;
  end

  assign rec_data  = {rec_n01, rec_n10, 3'b0, rec_weight, 2'b0, rec_error, rec_iterations, rec_shift, rec_outcome};
`else
  assign rec_data  = {rec_n01, rec_n10, 3'b0, rec_weight, 3'b0, rec_iterations, rec_shift, rec_outcome};
`endif

  assign est_n10  = rec_n10;
  assign est_n01  = rec_n01;
  assign est_gain = cw_gain;

  assign decoder_idle = !state_run && !rec_pending;

endmodule
