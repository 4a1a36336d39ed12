module ldpc_dec_tb;

  localparam int MAX_FRAMES = 64;
  localparam int FRAME_WORDS = 514;
  localparam int CASE_WORDS = 1 + MAX_FRAMES * FRAME_WORDS;
  localparam int MAX_EXPECTED = 1024;
  localparam int MAX_ERRORS = 20;
  localparam longint STALL_LIMIT = 30000;
  localparam real RUN_LIMIT_NS = 3000000.0;
  localparam real APB_HALF_NS = 2.502;

  // A read set up at the first edge after an APB reset finds the slave in reset for two more edges,
  // and the slave then holds its request low four cycles so that a late acknowledge of the cut
  // access drains first. With the handshake after it, the read has at least eight wait states.
  localparam int APB_RESET_WAITS = 8;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ITER = 12'h008;
  localparam logic [11:0] WEIGHT = 12'h00C;
  localparam logic [11:0] THRESH0 = 12'h010;
  localparam logic [11:0] THRESH1 = 12'h014;
  localparam logic [11:0] TABLE_BASE = 12'h800;

  localparam logic [31:0] ITER_RESET = 32'h0000_0207;
  localparam logic [31:0] WEIGHT_RESET = 32'h0000_1001;
  localparam logic [31:0] THRESH0_RESET = 32'h3333_4444;
  localparam logic [31:0] THRESH1_RESET = 32'h3333_3333;
  localparam logic [31:0] ITER_MASK = 32'h0000_0F0F;
  localparam logic [31:0] WEIGHT_MASK = 32'h0000_FF03;

  localparam logic [63:0] FRAMING_RECORD = 64'h3;

  // clocks
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // the APB period is 0.08% long, so its phase against clk sweeps during a run
  initial begin
    #1.3;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // ports
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  wire [63:0] sts_data;
  wire sts_valid;
  logic sts_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  ldpc_dec dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  int unsigned seed = 1;
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  longint checks = 0;
  bit monitors_on = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 8)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // random sources
  logic [31:0] gap_state = 32'h1;
  logic [31:0] m_state = 32'h2;
  logic [31:0] sts_state = 32'h3;
  logic [31:0] data_state = 32'h4;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout logic [31:0] state, input int percent);
    logic [31:0] value;
    value = next_random(state);
    return (value % 100) < percent;
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int k = 0; k < 4; k++)
      word[32*k +: 32] = next_random(data_state);
    return word;
  endfunction

  // vectors
  logic [127:0] case_words [CASE_WORDS];
  logic [63:0] table_words [256];
  int frame_count = 0;
  int table_id = 0;

  function automatic int frame_base(input int frame);
    return 1 + FRAME_WORDS * frame;
  endfunction

  function automatic logic [127:0] frame_config(input int frame);
    return case_words[frame_base(frame)];
  endfunction

  function automatic logic [127:0] frame_input(input int frame, input int beat);
    return case_words[frame_base(frame) + 1 + beat];
  endfunction

  function automatic logic [127:0] frame_output(input int frame, input int beat);
    return case_words[frame_base(frame) + 257 + beat];
  endfunction

  function automatic logic [63:0] frame_record(input int frame);
    return case_words[frame_base(frame) + 513][63:0];
  endfunction

  // scoreboard
  int expected_case [MAX_EXPECTED];
  bit data_done [MAX_EXPECTED];
  longint record_cycle [MAX_EXPECTED];
  real record_ns [MAX_EXPECTED];
  int sent = 0;
  int record_index = 0;
  int data_index = 0;
  int data_beat = 0;
  int lost = 0;
  longint data_beats = 0;

  function automatic void expect_frame(input int case_frame);
    if (sent >= MAX_EXPECTED) begin
      fail("too many frames for the scoreboard");
      return;
    end
    expected_case[sent] = case_frame;
    data_done[sent] = 1'b0;
    sent++;
  endfunction

  function automatic void drop_expected();
    lost += sent - record_index;
    record_index = sent;
    data_index = sent;
    data_beat = 0;
  endfunction

  function automatic string frame_name(input int index);
    if (expected_case[index] < 0)
      return $sformatf("frame %0d (framing error)", index);
    return $sformatf("frame %0d (case frame %0d)", index, expected_case[index]);
  endfunction

  function automatic string record_fields(input logic [63:0] record);
    return $sformatf("outcome %0d shift %0d iterations %0d weight %0d n10 %0d n01 %0d spare %0d",
                     record[1:0], $signed(record[7:2]), record[12:8], record[28:16], record[47:32],
                     record[63:48], {record[31:29], record[15:13]});
  endfunction

  function automatic void check_beat(input logic [127:0] data, input logic last);
    logic [127:0] expected;
    while (data_index < sent && expected_case[data_index] < 0)
      data_index++;
    if (data_index >= sent) begin
      fail($sformatf("data beat with no codeword due: %h", data));
      return;
    end
    expected = frame_output(expected_case[data_index], data_beat);
    check(data === expected,
          $sformatf("%s beat %0d: expected %h got %h (%0d bits differ)", frame_name(data_index),
                    data_beat, expected, data, $countones(data ^ expected)));
    check(last === (data_beat == 255),
          $sformatf("%s beat %0d: m_axis_tlast %b", frame_name(data_index), data_beat, last));
    data_beat++;
    if (data_beat == 256) begin
      data_done[data_index] = 1'b1;
      data_index++;
      data_beat = 0;
    end
  endfunction

  function automatic void check_record(input logic [63:0] record);
    logic [63:0] expected;
    if (record_index >= sent) begin
      fail($sformatf("status record with no frame due: %h (%s)", record, record_fields(record)));
      return;
    end
    expected = expected_case[record_index] < 0 ? FRAMING_RECORD : frame_record(expected_case[record_index]);
    check(record === expected,
          $sformatf("%s status: expected %h (%s) got %h (%s)", frame_name(record_index), expected,
                    record_fields(expected), record, record_fields(record)));
    if (expected_case[record_index] >= 0)
      check(data_done[record_index],
            $sformatf("%s status record arrived before its last data beat", frame_name(record_index)));
    record_cycle[record_index] = cycle;
    record_ns[record_index] = $realtime;
    record_index++;
  endfunction

  // core reset tracking
  int since_fall = 0;
  int since_rise = 0;
  bit quiet = 1'b0;
  bit stream_flush = 1'b0;

  function automatic bit core_live();
    return monitors_on && rst_n && since_rise >= 5;
  endfunction

  // read stream driver
  typedef struct packed {
    logic frame_end;
    logic last;
    logic [127:0] data;
  } beat_t;

  beat_t beat_queue [$];
  beat_t next_beat;
  bit presenting = 1'b0;
  bit presenting_end = 1'b0;
  int gap_percent = 0;
  longint accepted_beats = 0;
  longint queued_beats = 0;
  int frames_accepted = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted_beats++;
      if (presenting_end)
        frames_accepted++;
      presenting = 1'b0;
      last_progress = cycle;
    end

    if (stream_flush) begin
      queued_beats -= beat_queue.size() + (presenting ? 1 : 0);
      beat_queue.delete();
      presenting = 1'b0;
      stream_flush = 1'b0;
    end

    if (!presenting) begin
      if (beat_queue.size() != 0 && !chance(gap_state, gap_percent)) begin
        next_beat = beat_queue.pop_front();
        s_axis_tdata <= next_beat.data;
        s_axis_tlast <= next_beat.last;
        s_axis_tvalid <= 1'b1;
        presenting = 1'b1;
        presenting_end = next_beat.frame_end;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tlast <= 1'b0;
      end
    end
  end

  function automatic void queue_beats(input int frame, input int first, input int count,
                                      input bit last_at_end, input bit frame_end);
    beat_t beat;
    for (int b = first; b < first + count; b++) begin
      beat.data = frame < 0 ? random_word() : frame_input(frame, b);
      beat.last = last_at_end && b == first + count - 1;
      beat.frame_end = frame_end && b == first + count - 1;
      beat_queue.push_back(beat);
    end
    queued_beats += count;
  endfunction

  function automatic void queue_frame(input int frame);
    expect_frame(frame);
    queue_beats(frame, 0, 256, 1'b1, 1'b1);
  endfunction

  // corrected data and status sinks
  int m_stall_percent = 0;
  int sts_stall_percent = 0;
  bit m_hold = 1'b0;
  bit sts_hold = 1'b0;
  bit m_pending = 1'b0;
  bit sts_pending = 1'b0;
  logic [128:0] m_held = '0;
  logic [63:0] sts_held = '0;

  always @(posedge clk) begin
    cycle++;

    if (monitors_on) begin
      if (core_live() && sts_valid && record_index < sent && expected_case[record_index] >= 0
          && !data_done[record_index])
        fail($sformatf("%s status offered before its last data beat was accepted", frame_name(record_index)));

      if (core_live() && m_pending && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== m_held))
        fail("m_axis beat changed or withdrawn before it was accepted");
      if (core_live() && sts_pending && (!sts_valid || sts_data !== sts_held))
        fail("status record changed or withdrawn before it was accepted");

      if (m_axis_tvalid && m_axis_tready) begin
        data_beats++;
        check_beat(m_axis_tdata, m_axis_tlast);
        last_progress = cycle;
      end
      if (sts_valid && sts_ready) begin
        check_record(sts_data);
        last_progress = cycle;
      end

      m_pending = m_axis_tvalid && !m_axis_tready;
      m_held = {m_axis_tlast, m_axis_tdata};
      sts_pending = sts_valid && !sts_ready;
      sts_held = sts_data;
    end

    m_axis_tready <= monitors_on && !m_hold && !chance(m_state, m_stall_percent);
    sts_ready <= monitors_on && !sts_hold && !chance(sts_state, sts_stall_percent);
  end

  // core reset: ports stay quiet from the fifth edge until the block is enabled again
  always @(posedge clk) begin
    if (!rst_n) begin
      since_fall++;
      since_rise = 0;
    end else begin
      since_rise++;
      since_fall = 0;
    end

    if (since_fall == 5) begin
      quiet = 1'b1;
      drop_expected();
      stream_flush = 1'b1;
    end

    if (quiet) begin
      if (s_axis_tready)
        fail("s_axis_tready high during core reset or before enable");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high during core reset or before enable");
      if (sts_valid)
        fail("sts_valid high during core reset or before enable");
    end
  end

  // APB reset: the slave is surely in reset at an edge when apb_rst_n was low three edges before
  logic [2:0] apb_reset_history = '0;

  always @(posedge apb_clk) begin
    if (apb_reset_history[2] && apb_pready === 1'b1)
      fail("apb_pready high while the APB side is in reset");

    // the host drops apb_psel as apb_rst_n falls, before the slave can see the reset
    if (monitors_on && apb_pready && !(apb_psel && apb_penable) && apb_rst_n && apb_reset_history[1:0] == 2'b00)
      fail("apb_pready high outside an access phase");

    apb_reset_history = {apb_reset_history[1:0], !apb_rst_n};
  end

  // watchdogs
  always @(posedge clk) begin
    if (!finished && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d frames due, %0d records, data at frame %0d beat %0d, %0d beats accepted, %0d beats queued",
                     STALL_LIMIT, sent, record_index, data_index, data_beat, accepted_beats, beat_queue.size()));
      end_run();
    end
    if (!finished && errors >= MAX_ERRORS)
      end_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail("run time limit reached");
    end_run();
  end

  function automatic void end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0 && checks == 0)
      fail("nothing was compared");
    if (errors == 0 && sent == 0)
      fail("no frame was sent");
    if (errors == 0 && record_index < sent)
      fail($sformatf("%0d frames got no status record", sent - record_index));
    $display("%s: %0d checks, %0d frames sent, %0d records compared, %0d data beats, %0d frames lost to core reset, %0d errors",
             test_name, checks, sent, record_index - lost, data_beats, lost, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s", first_error);
    $finish(0);
  endfunction

  // APB master in an always block, because the simulator lets a task's nonblocking drives reach the slave at the same edge
  real core_rise_ns = 0.0;
  bit apb_request = 1'b0;
  bit apb_complete = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] result_data = '0;
  bit result_error = 1'b0;
  bit result_cut = 1'b0;
  int result_waits = 0;
  int apb_phase = 0;
  int apb_waited = 0;
  bit core_steady = 1'b0;

  always @(negedge apb_rst_n) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // an access to a core out of reset ends within 10 apb_clk cycles of its access phase
  always @(posedge apb_clk) begin
    case (apb_phase)
      0: if (apb_request && apb_rst_n) begin
        apb_request = 1'b0;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= request_write;
        apb_paddr <= request_address;
        apb_pwdata <= request_write ? request_data : 32'h0;
        core_steady = rst_n && $realtime > core_rise_ns + 25.0;
        apb_phase = 1;
      end
      1: begin
        apb_penable <= 1'b1;
        apb_waited = 0;
        apb_phase = 2;
      end
      default: begin
        core_steady &= rst_n;
        if (!apb_rst_n || apb_pready || apb_waited > 400) begin
          result_cut = !apb_rst_n;
          result_waits = apb_waited;
          result_data = apb_prdata;
          result_error = apb_pslverr;
          if (apb_rst_n && !apb_pready)
            fail($sformatf("APB %s of 0x%03h never ended", request_write ? "write" : "read", request_address));
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwrite <= 1'b0;
          apb_phase = 0;
          apb_complete = 1'b1;
          last_progress = cycle;
          if (apb_pready && apb_waited == 0)
            fail($sformatf("APB access to 0x%03h ended without a wait state", request_address));
        end else begin
          apb_waited++;
          if (apb_waited == 10 && core_steady)
            fail($sformatf("APB %s of 0x%03h took more than 10 cycles", request_write ? "write" : "read",
                           request_address));
        end
      end
    endcase
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit cut);
    request_write = write;
    request_address = address;
    request_data = write_data;
    apb_complete = 1'b0;
    apb_request = 1'b1;
    wait (apb_complete);
    read_data = result_data;
    error = result_error;
    cut = result_cut;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit cut;
    apb_access(1'b1, address, data, read_data, error, cut);
    check(!error && !cut, $sformatf("APB write of %h to 0x%03h ended with PSLVERR", data, address));
  endtask

  task automatic apb_write_error(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit cut;
    apb_access(1'b1, address, data, read_data, error, cut);
    check(error && !cut, $sformatf("APB write of %h to 0x%03h ended without PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit cut;
    apb_access(1'b0, address, 32'h0, data, error, cut);
    check(!error && !cut, $sformatf("APB read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    check(data === expected, $sformatf("APB read of 0x%03h: expected %h got %h", address, expected, data));
  endtask

  task automatic apb_read_error(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    bit cut;
    apb_access(1'b0, address, 32'h0, data, error, cut);
    check(error && !cut, $sformatf("APB read of 0x%03h ended without PSLVERR", address));
  endtask

  function automatic logic [11:0] table_lo(input int column);
    return TABLE_BASE + 12'(8 * column);
  endfunction

  function automatic logic [11:0] table_hi(input int column);
    return TABLE_BASE + 12'(8 * column + 4);
  endfunction

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_records();
    while (record_index < sent && !finished)
      @(posedge clk);
  endtask

  task automatic wait_frames(input int count);
    while (frames_accepted < count && !finished)
      @(posedge clk);
  endtask

  task automatic wait_beats(input longint count);
    while (accepted_beats < count && !finished)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    wait_records();
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(STATUS, status);
      check(status[31:1] == 0, $sformatf("STATUS reads %h", status));
      if (status[0])
        return;
      wait_cycles(20);
    end
    fail("STATUS.idle never read 1 after every record had arrived");
  endtask

  // loading
  function automatic bit file_present(input string file);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", file));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_table(input string file);
    if (!file_present(file))
      return;
    foreach (table_words[c])
      table_words[c] = '1;
    $readmemh(file, table_words);
    foreach (table_words[c])
      if (table_words[c] === '1) begin
        fail($sformatf("%s has no word for column %0d", file, c));
        return;
      end
    for (int c = 0; c < 256; c++) begin
      apb_write(table_lo(c), table_words[c][31:0]);
      apb_write(table_hi(c), table_words[c][63:32]);
    end
  endtask

  task automatic load_case(input string name);
    string file;
    file = {"tests/cases/", name, ".hex"};
    if (!file_present(file))
      return;
    foreach (case_words[w])
      case_words[w] = '1;
    $readmemh(file, case_words);
    frame_count = int'(case_words[0][15:0]);
    table_id = int'(case_words[0][23:16]);
    if (case_words[0][127:24] != 0 || frame_count == 0 || frame_count > MAX_FRAMES || table_id > 1) begin
      fail($sformatf("%s: bad header %h", file, case_words[0]));
      frame_count = 0;
      return;
    end
    for (int f = 0; f < frame_count; f++)
      if (case_words[frame_base(f) + 513][127:64] != 0) begin
        fail($sformatf("%s: frame %0d is cut short or misaligned", file, f));
        frame_count = 0;
        return;
      end
    $display("%s: %0d frames, table %0d", file, frame_count, table_id);
    load_table(table_id == 1 ? "tests/cases/table_tight.hex" : "tests/cases/table_main.hex");
  endtask

  // configuration
  logic [127:0] current_config = '0;
  bit config_valid = 1'b0;
  bit enabled = 1'b0;

  task automatic program_config(input logic [127:0] config_word);
    apb_write(THRESH0, config_word[31:0]);
    apb_write(THRESH1, config_word[63:32]);
    apb_write(ITER, config_word[95:64]);
    apb_write(WEIGHT, config_word[127:96]);
    apb_read_check(THRESH0, config_word[31:0]);
    apb_read_check(THRESH1, config_word[63:32]);
    apb_read_check(ITER, config_word[95:64] & ITER_MASK);
    apb_read_check(WEIGHT, config_word[127:96] & WEIGHT_MASK);
    current_config = config_word;
    config_valid = 1'b1;
  endtask

  task automatic enable_block();
    quiet = 1'b0;
    apb_write(CTRL, 32'h1);
    enabled = 1'b1;
  endtask

  task automatic check_reset_values();
    apb_read_check(CTRL, 32'h0);
    apb_read_check(ITER, ITER_RESET);
    apb_read_check(WEIGHT, WEIGHT_RESET);
    apb_read_check(THRESH0, THRESH0_RESET);
    apb_read_check(THRESH1, THRESH1_RESET);
    apb_read_check(STATUS, 32'h1);
  endtask

  // frames in order; a new configuration waits for the block to be idle
  task automatic send_case();
    for (int f = 0; f < frame_count && !finished; f++) begin
      if (!config_valid || frame_config(f) != current_config) begin
        if (enabled)
          wait_idle();
        program_config(frame_config(f));
      end
      if (!enabled)
        enable_block();
      queue_frame(f);
    end
  endtask

  task automatic finish_run();
    wait_records();
    wait_cycles(300);
    apb_read_check(STATUS, 32'h1);
    end_run();
  endtask

  // resets
  real core_reset_width = 15.2;

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(core_reset_width);
    rst_n = 1'b1;
    core_rise_ns = $realtime;
  endtask

  task automatic apb_reset_pulse();
    apb_rst_n = 1'b0;
    #(4.0 * APB_HALF_NS + 0.4);
    apb_rst_n = 1'b1;
  endtask

  // after a core reset: a beat on s_axis and an APB access in the first cycle, reset values, no reload
  task automatic restart_after_core_reset(input int frame);
    logic [127:0] config_word;
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    bit cut;
    config_word = frame_config(frame);
    queue_frame(frame);
    apb_access(1'b1, THRESH0, config_word[31:0], read_data, error, cut);
    if (error)
      $display("%0.3f ns: first access after core reset ended with PSLVERR", $realtime);
    else
      $display("%0.3f ns: first access after core reset ended normally", $realtime);
    apb_read(THRESH0, value);
    if (error)
      check(value === THRESH0_RESET,
            $sformatf("write right after core reset ended with PSLVERR but THRESH0 reads %h", value));
    else
      check(value === config_word[31:0],
            $sformatf("write right after core reset ended without PSLVERR but THRESH0 reads %h", value));
    apb_read_check(CTRL, 32'h0);
    apb_read_check(ITER, ITER_RESET);
    apb_read_check(WEIGHT, WEIGHT_RESET);
    apb_read_check(THRESH1, THRESH1_RESET);
    apb_read_check(STATUS, 32'h1);
    enabled = 1'b0;
    config_valid = 1'b0;
    program_config(config_word);
    enable_block();
  endtask

  task automatic wait_record_of(input int index);
    while (record_index <= index && !finished)
      @(posedge clk);
  endtask

  task automatic test_core_reset();
    logic [31:0] read_data;
    bit error;
    bit cut;
    longint base;
    int restarted;
    load_case("workload");
    if (frame_count < 12)
      return;
    program_config(frame_config(0));
    enable_block();

    // mid-traffic
    for (int f = 0; f < 3; f++)
      queue_frame(f);
    wait_beats(2 * 256 + 100);
    #0.37;
    core_reset_pulse();
    base = accepted_beats;
    restarted = sent;
    restart_after_core_reset(3);
    queue_frame(4);
    queue_frame(5);
    wait_record_of(restarted);

    // during an APB write of enable
    wait_beats(base + 2 * 256 + 100);
    fork
      begin
        apb_access(1'b1, CTRL, 32'h1, read_data, error, cut);
        check(error && !cut, "CTRL write cut by a core reset ended without PSLVERR");
      end
      begin
        @(posedge apb_clk);
        #0.3;
        core_reset_pulse();
      end
    join
    base = accepted_beats;
    restarted = sent;
    restart_after_core_reset(6);
    queue_frame(7);
    queue_frame(8);
    wait_record_of(restarted);

    // during an APB read
    wait_beats(base + 2 * 256 + 150);
    fork
      begin
        apb_access(1'b0, ITER, 32'h0, read_data, error, cut);
        check(error && !cut, "ITER read cut by a core reset ended without PSLVERR");
      end
      begin
        @(posedge apb_clk);
        #0.3;
        core_reset_pulse();
      end
    join
    restarted = sent;
    restart_after_core_reset(9);
    queue_frame(10);
    queue_frame(11);
    wait_record_of(restarted);

    // accesses made while the APB side sees the core in reset
    fork
      begin
        rst_n = 1'b0;
        #60.3;
        rst_n = 1'b1;
        core_rise_ns = $realtime;
      end
      begin
        #12.0;
        apb_write_error(CTRL, 32'h1);
        apb_read_error(ITER);
      end
    join
    restart_after_core_reset(0);
    queue_frame(1);
    wait_idle();

    // A glitch on rst_n, far shorter than the reset minimum, reaches the core synchronizer one edge
    // before a one-beat frame is taken, so the core is reset at exactly the edge where that frame
    // is skipped. The skipped frame's page release must not outlive the reset.
    expect_frame(-1);
    @(negedge clk);
    queue_beats(-1, 0, 1, 1'b1, 1'b1);
    rst_n = 1'b0;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    core_rise_ns = $realtime;
    @(negedge clk);
    check(s_axis_tvalid && s_axis_tready && s_axis_tlast,
          "one-beat frame not offered at the edge after the core reset glitch");
    drop_expected();
    wait_cycles(10);
    apb_read_check(CTRL, 32'h0);
    apb_read_check(STATUS, 32'h1);
    enabled = 1'b0;
    config_valid = 1'b0;
    program_config(frame_config(2));
    enable_block();
    queue_frame(2);
    queue_frame(3);
    finish_run();
  endtask

  task automatic apb_reset_pulse_at(input int edges, input real offset);
    repeat (edges) @(posedge apb_clk);
    #(offset);
    apb_reset_pulse();
  endtask

  task automatic test_apb_reset();
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] thresh1;
    bit error;
    bit cut;
    load_case("workload");
    if (frame_count < 8)
      return;
    program_config(frame_config(0));
    enable_block();
    for (int f = 0; f < 5; f++)
      queue_frame(f);

    // reads cut at each cycle of the access, each followed at once by a read of another register
    wait_beats(256 + 80);
    for (int edges = 1; edges <= 7; edges++) begin
      fork
        begin
          apb_access(1'b0, WEIGHT, 32'h0, read_data, error, cut);
          if (!cut)
            check(!error && read_data === (current_config[127:96] & WEIGHT_MASK),
                  $sformatf("WEIGHT read before an APB reset returned %h error %b", read_data, error));
        end
        apb_reset_pulse_at(edges, 1.1);
      join
      apb_read_check(ITER, current_config[95:64] & ITER_MASK);
      check(result_waits >= APB_RESET_WAITS,
            $sformatf("ITER read right after an APB reset ended after %0d wait states, fewer than %0d",
                      result_waits, APB_RESET_WAITS));
    end

    // writes cut the same way, of a threshold that three-iteration decodes never use
    wait_beats(3 * 256 + 40);
    thresh1 = current_config[63:32];
    for (int edges = 2; edges <= 6; edges += 2) begin
      fork
        begin
          apb_access(1'b1, THRESH1, ~thresh1, read_data, error, cut);
          if (!cut)
            check(!error, "THRESH1 write before an APB reset ended with PSLVERR");
        end
        apb_reset_pulse_at(edges, 2.3);
      join
      apb_read(THRESH1, value);
      check(value === thresh1 || value === ~thresh1,
            $sformatf("THRESH1 reads %h after a write cut by an APB reset", value));
      apb_write(THRESH1, thresh1);
    end
    apb_read_check(THRESH1, thresh1);
    apb_read_check(WEIGHT, current_config[127:96] & WEIGHT_MASK);
    apb_read_check(THRESH0, current_config[31:0]);
    apb_read_check(CTRL, 32'h1);

    for (int f = 5; f < 8; f++)
      queue_frame(f);
    finish_run();
  endtask

  task automatic test_workload();
    int first;
    real mean;
    load_case("workload");
    if (frame_count == 0)
      return;
    send_case();
    wait_records();
    first = 2;
    if (record_index < first + 3) begin
      fail("too few records to measure the sustained rate");
      return;
    end
    mean = real'(record_cycle[record_index - 1] - record_cycle[first]) / real'(record_index - 1 - first);
    $display("mean %0.2f cycles between status records %0d to %0d", mean, first, record_index - 1);
    $display("FIGURE codeword_cycles %0d", longint'(mean));
    $display("FIGURE sustained_start_ns %0d", longint'(record_ns[first]));
    $display("FIGURE sustained_end_ns %0d", longint'(record_ns[record_index - 1]));
    finish_run();
  endtask

  task automatic test_vectors(input string name);
    load_case(name);
    if (frame_count == 0)
      return;
    send_case();
    finish_run();
  endtask

  task automatic test_framing();
    load_case("workload");
    if (frame_count < 8)
      return;
    program_config(frame_config(0));
    enable_block();

    queue_frame(0);

    // tlast at beat 100, then a good frame
    expect_frame(-1);
    queue_beats(-1, 0, 100, 1'b1, 1'b1);
    queue_frame(1);

    // two short frames in a row
    expect_frame(-1);
    queue_beats(-1, 0, 1, 1'b1, 1'b1);
    expect_frame(-1);
    queue_beats(-1, 0, 37, 1'b1, 1'b1);
    queue_frame(2);

    // long frame, tlast at beat 276
    expect_frame(-1);
    queue_beats(-1, 0, 256, 1'b0, 1'b0);
    queue_beats(-1, 0, 20, 1'b1, 1'b1);
    queue_frame(3);

    // long frame paused among its dropped beats, which are taken after enable is cleared
    expect_frame(-1);
    queue_beats(-1, 0, 256, 1'b0, 1'b0);
    queue_beats(-1, 0, 9, 1'b0, 1'b0);
    wait_beats(queued_beats);
    wait_records();
    wait_cycles(50);
    apb_read_check(STATUS, 32'h0);
    apb_write(CTRL, 32'h0);
    enabled = 1'b0;
    queue_beats(-1, 0, 4, 1'b1, 1'b1);
    wait_beats(queued_beats);
    wait_cycles(20);
    apb_read_check(STATUS, 32'h1);
    apb_read_check(table_hi(9), table_words[9][63:32]);
    enable_block();

    // missing tlast: the whole next frame is dropped with it
    expect_frame(-1);
    queue_beats(4, 0, 256, 1'b0, 1'b0);
    queue_beats(5, 0, 256, 1'b1, 1'b1);
    queue_frame(6);

    // one beat short
    expect_frame(-1);
    queue_beats(7, 0, 255, 1'b1, 1'b1);
    queue_frame(7);
    finish_run();
  endtask

  task automatic test_sts_stall();
    longint beats_before;
    int records_before;
    load_case("workload");
    if (frame_count < 8)
      return;
    program_config(frame_config(0));
    enable_block();
    sts_hold = 1'b1;
    for (int f = 0; f < frame_count; f++)
      queue_frame(f);

    wait_cycles(6000);
    check(record_index == 0, "status record taken while sts_ready was low");
    check(sts_valid, "no status record waiting after 6000 cycles");
    check(data_beats <= 512, $sformatf("%0d data beats left while the status port was stalled", data_beats));
    check(frames_accepted <= 5 && beat_queue.size() != 0,
          $sformatf("%0d frames accepted while the status port was stalled", frames_accepted));
    sts_hold = 1'b0;

    wait_cycles(1500);
    sts_hold = 1'b1;
    wait_cycles(20);
    beats_before = data_beats;
    records_before = record_index;
    wait_cycles(5000);
    check(record_index == records_before, "status record taken while sts_ready was low");
    check(data_beats - beats_before <= 512,
          $sformatf("%0d data beats left during the second status stall", data_beats - beats_before));
    sts_hold = 1'b0;

    // release the port while the codeword behind the waiting record drains
    for (int round = 0; round < 2 && !finished; round++) begin
      wait_cycles(10);
      sts_hold = 1'b1;
      while (!finished && !(data_index > record_index && data_beat >= 60 + 50 * round))
        @(posedge clk);
      sts_hold = 1'b0;
    end
    finish_run();
  endtask

  task automatic test_config();
    int first_frame_count;
    int half;
    longint beats_before;
    load_case("weights");
    if (frame_count < 3)
      return;

    // reset values, field widths, aliases
    check_reset_values();
    apb_write(ITER, 32'hFFFF_FFFF);
    apb_write(WEIGHT, 32'hFFFF_FFFF);
    apb_write(THRESH0, 32'hFFFF_FFFF);
    apb_write(THRESH1, 32'h0);
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_read_check(ITER, ITER_MASK);
    apb_read_check(WEIGHT, WEIGHT_MASK);
    apb_read_check(THRESH0, 32'hFFFF_FFFF);
    apb_read_check(THRESH1, 32'h0);
    apb_read_check(CTRL, 32'h0);
    apb_read_check(ITER + 12'h3, ITER_MASK);

    // unmapped addresses and STATUS writes
    apb_write_error(STATUS, 32'h0);
    apb_write_error(12'h018, 32'hFFFF_FFFF);
    apb_read_error(12'h018);
    apb_write_error(12'h400, 32'h1);
    apb_read_error(12'h400);
    apb_write_error(12'h7FC, 32'h1);
    apb_read_error(12'h7FC);
    apb_read_check(STATUS, 32'h1);
    apb_read_check(ITER, ITER_MASK);
    apb_read_check(WEIGHT, WEIGHT_MASK);
    apb_read_check(CTRL, 32'h0);

    // table read back
    for (int c = 0; c < 256; c++) begin
      apb_read_check(table_lo(c), table_words[c][31:0]);
      apb_read_check(table_hi(c), table_words[c][63:32]);
    end

    // table while enabled and idle
    program_config(frame_config(0));
    enable_block();
    apb_write_error(table_lo(3), 32'hDEAD_BEEF);
    apb_write_error(table_hi(3), 32'h0BAD_F00D);
    apb_read_error(table_lo(3));
    apb_read_error(table_hi(200));

    // configuration written while the previous codeword decodes
    queue_frame(0);
    for (int f = 1; f < frame_count && !finished; f++) begin
      wait_frames(f);
      while (record_index < f - 1 && !finished)
        @(posedge clk);
      wait_cycles(64);
      if (f == 1) begin
        apb_write_error(table_hi(3), 32'h0BAD_F00D);
        apb_read_error(table_lo(3));
      end
      if (frame_config(f) != current_config)
        program_config(frame_config(f));
      queue_frame(f);
    end

    // enable cleared with a frame half loaded
    wait_idle();
    half = frame_count - 1;
    first_frame_count = frames_accepted;
    expect_frame(half);
    queue_beats(half, 0, 128, 1'b0, 1'b0);
    wait_beats(accepted_beats + 128);
    apb_write(CTRL, 32'h0);
    enabled = 1'b0;
    queue_beats(half, 128, 128, 1'b1, 1'b1);
    wait_frames(first_frame_count + 1);
    apb_read_check(STATUS, 32'h0);
    apb_write_error(table_lo(7), 32'hDEAD_BEEF);
    apb_write_error(table_hi(7), 32'h0BAD_F00D);
    apb_read_error(table_hi(7));
    wait_idle();
    apb_read_check(CTRL, 32'h0);
    apb_read_check(table_lo(3), table_words[3][31:0]);
    apb_read_check(table_hi(3), table_words[3][63:32]);
    apb_read_check(table_lo(7), table_words[7][31:0]);
    apb_read_check(table_hi(7), table_words[7][63:32]);
    apb_read_check(table_hi(200), table_words[200][63:32]);
    apb_write(table_lo(7), table_words[7][31:0]);
    apb_write(table_hi(7), table_words[7][63:32]);

    // no new frame until enabled again
    program_config(frame_config(0));
    queue_frame(0);
    beats_before = accepted_beats;
    wait_cycles(600);
    check(accepted_beats == beats_before, "s_axis accepted a beat while CTRL.enable was 0");
    enable_block();
    finish_run();
  endtask

  // sequence
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    gap_state = 32'h9E37_79B9 ^ seed;
    m_state = 32'h85EB_CA6B ^ (seed << 3);
    sts_state = 32'hC2B2_AE35 ^ (seed << 7);
    data_state = 32'h27D4_EB2F ^ (seed << 11);
    core_reset_width = 3.0 * 2.0 * APB_HALF_NS + 0.2;
    if (core_reset_width < 5.0 * clk_period)
      core_reset_width = 5.0 * clk_period;

    // both resets
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(25.0 * clk_period > 20.0 ? 25.0 * clk_period : 20.0);
    #0.31;
    apb_rst_n = 1'b1;
    #1.73;
    rst_n = 1'b1;
    core_rise_ns = $realtime;
    wait_cycles(8);
    monitors_on = 1'b1;
    last_progress = cycle;

    case (test_name)
      "workload": test_workload();
      "traffic": begin
        gap_percent = 25;
        m_stall_percent = 30;
        sts_stall_percent = 40;
        test_vectors("traffic");
      end
      "weights": test_vectors("weights");
      "stops": test_vectors("stops");
      "clean": test_vectors("clean");
      "limits": test_vectors("limits");
      "tight": test_vectors("tight");
      "framing": test_framing();
      "sts_stall": test_sts_stall();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "config": test_config();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    end_run();
  end

endmodule
