module ldpc_dec_tb;

  localparam int MAX_FRAMES = 64;
  localparam int FRAME_WORDS = 514;
  localparam int CASE_WORDS = 1 + MAX_FRAMES * FRAME_WORDS;
  localparam int MAX_EXPECTED = 1024;
  localparam int MAX_ERRORS = 20;
  localparam longint STALL_LIMIT = 30000;
  localparam real RUN_LIMIT_NS = 3000000.0;
  localparam real APB_HALF_NS = 2.502;

  // the workload run's sustained window, 20,577 to 29,883 ns, so that idle and workload power cover equal lengths
  localparam real IDLE_WINDOW_NS = 9306.0;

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

  localparam logic [31:0] ITER_RESET = 32'h0000_020F;
  localparam logic [31:0] WEIGHT_RESET = 32'h0000_1001;
  localparam logic [31:0] THRESH0_RESET = 32'h3333_4444;
  localparam logic [31:0] THRESH1_RESET = 32'h3333_3333;
  localparam logic [31:0] ITER_MASK = 32'h0000_0F0F;
  localparam logic [31:0] WEIGHT_MASK = 32'h0000_FF03;

  // framing errors in the scoreboard, and their records
  localparam int SHORT_ERROR = -1;
  localparam int LONG_ERROR = -2;
  localparam logic [63:0] SHORT_RECORD = 64'h0000_0000_0000_0003;
  localparam logic [63:0] LONG_RECORD = 64'h0000_0000_0001_0003;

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
  string next_case = "";
  string then_test = "";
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

`ifdef LDPC_PARITY
  // parity derivative
  localparam logic [11:0] ERR_STATUS = 12'h100;
  localparam logic [11:0] ERR_COUNT = 12'h104;
  localparam logic [11:0] ERR_INJECT = 12'h108;
  localparam logic [63:0] BUFFER_ERROR = 64'h0000_0000_0000_2000;

  bit buffer_error [MAX_EXPECTED];
  string parity_test = "";
`endif

  function automatic void expect_frame(input int case_frame);
    if (sent >= MAX_EXPECTED) begin
      fail("too many frames for the scoreboard");
      return;
    end
    expected_case[sent] = case_frame;
    data_done[sent] = 1'b0;
`ifdef LDPC_PARITY
    buffer_error[sent] = 1'b0;
`endif
    sent++;
  endfunction

  function automatic void drop_expected();
    lost += sent - record_index;
    record_index = sent;
    data_index = sent;
    data_beat = 0;
  endfunction

  function automatic string frame_name(input int index);
    if (expected_case[index] == LONG_ERROR)
      return $sformatf("frame %0d (long framing error)", index);
    if (expected_case[index] < 0)
      return $sformatf("frame %0d (short framing error)", index);
    return $sformatf("frame %0d (case frame %0d)", index, expected_case[index]);
  endfunction

  function automatic logic [63:0] expected_record(input int index);
    if (expected_case[index] == LONG_ERROR)
      return LONG_RECORD;
    if (expected_case[index] < 0)
      return SHORT_RECORD;
`ifdef LDPC_PARITY
    if (buffer_error[index])
      return frame_record(expected_case[index]) | BUFFER_ERROR;
`endif
    return frame_record(expected_case[index]);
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
    expected = expected_record(record_index);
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
  int sts_budget = -1;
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
        if (sts_budget > 0)
          sts_budget--;
        last_progress = cycle;
      end

      m_pending = m_axis_tvalid && !m_axis_tready;
      m_held = {m_axis_tlast, m_axis_tdata};
      sts_pending = sts_valid && !sts_ready;
      sts_held = sts_data;
    end

    m_axis_tready <= monitors_on && !m_hold && !chance(m_state, m_stall_percent);
    // a budget of records lets a test take them one at a time; -1 is no limit
    sts_ready <= monitors_on && !sts_hold && sts_budget != 0 && !chance(sts_state, sts_stall_percent);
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
             then_test == "" ? test_name : {test_name, " then ", then_test}, checks, sent, record_index - lost, data_beats, lost, errors);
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
  int wait_limit = 10;
  bit core_steady = 1'b0;
  bit release_request = 1'b0;
  bit release_resume = 1'b0;

  always @(negedge apb_rst_n) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // A request made during an APB reset is set up as apb_rst_n rises, so that the slave samples the
  // setup at the first apb_clk edge after it. Such an access is allowed 17 cycles, because the
  // slave's first request waits for the seventh edge (the eighth where the synchronizer is late).
  // With release_resume the access phase comes at once, as from a host that was not reset.
  always @(posedge apb_rst_n) begin
    if (release_request && apb_phase == 0) begin
      release_request = 1'b0;
      apb_psel = 1'b1;
      apb_penable = release_resume;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : 32'h0;
      core_steady = rst_n && $realtime > core_rise_ns + 25.0;
      wait_limit = 17;
      apb_waited = 0;
      apb_phase = release_resume ? 2 : 1;
    end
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
        wait_limit = 10;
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
          if (apb_waited == wait_limit && core_steady)
            fail($sformatf("APB %s of 0x%03h took more than %0d cycles", request_write ? "write" : "read",
                           request_address, wait_limit));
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

  task automatic finish_test();
    wait_records();
    wait_cycles(300);
    apb_read_check(STATUS, 32'h1);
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
    expect_frame(SHORT_ERROR);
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
    finish_test();
  endtask

  task automatic apb_reset_pulse_at(input int edges, input real offset);
    repeat (edges) @(posedge apb_clk);
    #(offset);
    apb_reset_pulse();
  endtask

  // set up at the first apb_clk edge after an APB reset
  task automatic apb_access_at_release(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                       input real offset, output logic [31:0] read_data, output bit error);
    request_write = write;
    request_address = address;
    request_data = write_data;
    apb_complete = 1'b0;
    release_request = 1'b1;
    apb_reset_pulse_at(1, offset);
    wait (apb_complete);
    read_data = result_data;
    error = result_error;
    check(!result_cut, $sformatf("APB access to 0x%03h set up at the release of an APB reset was cut", address));
    check(result_waits >= APB_RESET_WAITS,
          $sformatf("APB %s of 0x%03h set up at the first edge after an APB reset ended after %0d wait states, fewer than %0d",
                    write ? "write" : "read", address, result_waits, APB_RESET_WAITS));
    $display("%0.3f ns: %s of 0x%03h set up at the first edge after an APB reset: %0d wait states",
             $realtime, write ? "write" : "read", address, result_waits);
  endtask

  task automatic test_apb_reset();
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] thresh1;
    logic [31:0] iter;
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

    // set up at the first edge after the release, a read with frames in flight
    iter = current_config[95:64];
    apb_access_at_release(1'b0, ITER, 32'h0, 1.1, read_data, error);
    check(!error && read_data === (iter & ITER_MASK),
          $sformatf("ITER read set up at the first edge after an APB reset returned %h error %b", read_data, error));

    // The write waits for every record, so no codeword starts its syndrome pass with the other value.
    wait_records();
    apb_access_at_release(1'b1, ITER, iter ^ ITER_MASK, 2.3, read_data, error);
    check(!error, "ITER write set up at the first edge after an APB reset ended with PSLVERR");
    apb_read_check(ITER, (iter ^ ITER_MASK) & ITER_MASK);
    apb_write(ITER, iter);
    apb_read_check(ITER, iter & ITER_MASK);

    // The access phase of a read cut by an APB reset comes back at the release without a setup
    // phase. The slave must refuse it, because the cut read may already have been executed. The
    // reset lasts four cycles, so that the slave sees it while apb_psel is still low.
    fork
      begin
        apb_access(1'b0, WEIGHT, 32'h0, read_data, error, cut);
        check(cut, "WEIGHT read during a four-cycle APB reset was not cut");
        apb_complete = 1'b0;
        release_resume = 1'b1;
        release_request = 1'b1;
        wait (apb_complete);
        release_resume = 1'b0;
        check(result_error && !result_cut,
              $sformatf("WEIGHT access phase after an APB reset without a setup phase ended with error %b cut %b",
                        result_error, result_cut));
      end
      begin
        repeat (2) @(posedge apb_clk);
        #1.1;
        apb_rst_n = 1'b0;
        #(8.0 * APB_HALF_NS + 0.4);
        apb_rst_n = 1'b1;
      end
    join
    apb_read_check(WEIGHT, current_config[127:96] & WEIGHT_MASK);

    for (int f = 5; f < 8; f++)
      queue_frame(f);
    finish_test();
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
    finish_test();
  endtask

  // enabled with no frame for the idle window, then one frame to show the block still decodes
  task automatic test_idle();
    longint window_cycles;
    load_case("workload");
    if (frame_count == 0)
      return;
    program_config(frame_config(0));
    enable_block();
    wait_cycles(20);
    apb_read_check(STATUS, 32'h1);

    // no APB access inside the window
    window_cycles = longint'(IDLE_WINDOW_NS / clk_period);
    @(posedge clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (window_cycles) begin
      check(s_axis_tready === 1'b1 && m_axis_tvalid === 1'b0 && sts_valid === 1'b0,
            $sformatf("enabled with no frame: s_axis_tready %b m_axis_tvalid %b sts_valid %b",
                      s_axis_tready, m_axis_tvalid, sts_valid));
      @(posedge clk);
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    apb_read_check(STATUS, 32'h1);
    apb_read_check(CTRL, 32'h1);

    queue_frame(0);
    finish_test();
  endtask

  // +next names a second case, run after the first has drained, with the table loaded again
  task automatic test_vectors(input string name);
    load_case(name);
    if (frame_count == 0)
      return;
    send_case();
    if (next_case != "") begin
      wait_idle();
      apb_write(CTRL, 32'h0);
      enabled = 1'b0;
      load_case(next_case);
      if (frame_count == 0)
        return;
      send_case();
    end
    finish_test();
  endtask

  task automatic test_framing();
    load_case("workload");
    if (frame_count < 8)
      return;
    program_config(frame_config(0));
    enable_block();

    queue_frame(0);

    // tlast at beat 100, then a good frame
    expect_frame(SHORT_ERROR);
    queue_beats(-1, 0, 100, 1'b1, 1'b1);
    queue_frame(1);

    // two short frames in a row
    expect_frame(SHORT_ERROR);
    queue_beats(-1, 0, 1, 1'b1, 1'b1);
    expect_frame(SHORT_ERROR);
    queue_beats(-1, 0, 37, 1'b1, 1'b1);
    queue_frame(2);

    // long frame, tlast at beat 276
    expect_frame(LONG_ERROR);
    queue_beats(-1, 0, 256, 1'b0, 1'b0);
    queue_beats(-1, 0, 20, 1'b1, 1'b1);
    queue_frame(3);

    // long frame paused among its dropped beats, which are taken after enable is cleared
    expect_frame(LONG_ERROR);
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
    expect_frame(LONG_ERROR);
    queue_beats(4, 0, 256, 1'b0, 1'b0);
    queue_beats(5, 0, 256, 1'b1, 1'b1);
    queue_frame(6);

    // one beat short
    expect_frame(SHORT_ERROR);
    queue_beats(7, 0, 255, 1'b1, 1'b1);
    queue_frame(7);
    finish_test();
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
    finish_test();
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
    finish_test();
  endtask

  // framing errors and mixed streams
  function automatic void queue_error(input int length);
    if (length > 256) begin
      expect_frame(LONG_ERROR);
      queue_beats(-1, 0, 256, 1'b0, 1'b0);
      queue_beats(-1, 0, length - 256, 1'b1, 1'b1);
    end else begin
      expect_frame(SHORT_ERROR);
      queue_beats(-1, 0, length, 1'b1, 1'b1);
    end
  endfunction

  // case frames, and framing errors as minus their length in beats (over 256 is long, tlast ends
  // the dropped tail)
  function automatic void queue_plan(input int plan [$]);
    foreach (plan[i])
      if (plan[i] >= 0)
        queue_frame(plan[i]);
      else
        queue_error(-plan[i]);
  endfunction

  task automatic test_framing_traffic();
    int plan [$];
    load_case("traffic");
    if (frame_count < 12)
      return;
    program_config(frame_config(0));
    enable_block();
    plan = '{0, -1, 1, 2, -257, 3, -255, 4, -300, -100, 5, 6, -17, -511, 7, 8, -260, 9, -128, 10, 11};
    queue_plan(plan);
    finish_test();
  endtask

  // Each framing error is sent right behind and right ahead of a decoded frame, with no gap. The
  // records of frames 4, 6, 8 and 10 wait for their shift estimates.
  task automatic test_framing_pairs();
    int plan [$];
    load_case("traffic");
    if (frame_count < 12)
      return;
    program_config(frame_config(0));
    enable_block();
    plan = '{4, -100, 5, -276, 6, -257, 7, -255, 8, -1, -300, -40, 10, 2, -37, 3};
    queue_plan(plan);
    finish_test();
  endtask

  // every record is held at the port for 200 cycles, then taken alone
  task automatic test_framing_stall();
    int plan [$];
    load_case("workload");
    if (frame_count < 4)
      return;
    program_config(frame_config(0));
    enable_block();
    sts_budget = 0;
    plan = '{0, -259, -50, 1, -1, -257, 2, 3};
    queue_plan(plan);
    for (int index = record_index; index < sent && !finished; index++) begin
      while (!sts_valid && !finished)
        @(posedge clk);
      wait_cycles(200);
      check(sts_valid === 1'b1 && sts_data === expected_record(index) && record_index == index,
            $sformatf("%s with sts_ready low: sts_valid %b sts_data %h (%s), %0d records taken", frame_name(index),
                      sts_valid, sts_data, record_fields(sts_data), record_index));
      sts_budget = 1;
      wait_record_of(index);
    end
    sts_budget = -1;
    finish_test();
  endtask

  // accesses right after a core reset may end with PSLVERR until the APB side sees the reset end
  task automatic wait_core_seen();
    while ($realtime < core_rise_ns + 25.0)
      @(posedge clk);
  endtask

  task automatic restart_block(input logic [127:0] config_word);
    wait_core_seen();
    apb_read_check(CTRL, 32'h0);
    apb_read_check(STATUS, 32'h1);
    enabled = 1'b0;
    config_valid = 1'b0;
    program_config(config_word);
    enable_block();
  endtask

  // The long-frame bit of a page keeps its value through a core reset. Each round leaves the two
  // pages' bits opposite to what the first two frames after the reset must write.
  task automatic test_framing_reset();
    longint base;
    load_case("workload");
    if (frame_count < 7)
      return;
    core_reset_pulse();
    restart_block(frame_config(0));

    // reset in the dropped tail of a long frame in page 1
    base = accepted_beats;
    queue_frame(0);
    queue_error(266);
    queue_frame(1);
    queue_error(456);
    wait_beats(base + 256 + 266 + 256 + 256 + 100);
    core_reset_pulse();
    restart_block(frame_config(0));
    queue_error(262);
    queue_error(200);
    queue_frame(2);
    queue_frame(3);
    wait_records();

    // reset 150 beats into case frame 4 in page 0
    base = accepted_beats;
    queue_error(300);
    queue_error(30);
    queue_frame(4);
    wait_beats(base + 300 + 30 + 150);
    core_reset_pulse();
    restart_block(frame_config(0));
    queue_error(99);
    queue_error(258);
    queue_frame(5);
    queue_frame(6);
    finish_test();
  endtask

  // The first access after each reset reads ITER. The case leaves every register but THRESH0 at
  // its reset value, because the reset thresholds end every decode by iteration 3.
  task automatic test_iter_reset();
    logic [127:0] config_word;
    logic [31:0] written;
    written = 32'h0000_0A05;

    // both resets at power-up
    wait_core_seen();
    apb_read_check(ITER, ITER_RESET);
    load_case("iter_reset");
    if (frame_count < 3)
      return;
    config_word = frame_config(0);
    for (int f = 0; f < frame_count; f++)
      check(frame_config(f) == config_word && config_word[127:32] == {WEIGHT_RESET, ITER_RESET, THRESH1_RESET},
            $sformatf("iter_reset frame %0d has configuration %h", f, frame_config(f)));

    // APB reset alone, after ITER was written
    apb_write(ITER, written);
    apb_read_check(ITER, written);
    apb_reset_pulse();
    apb_read_check(ITER, written);

    // core reset alone
    core_reset_pulse();
    wait_core_seen();
    apb_read_check(ITER, ITER_RESET);

    // decodes past iteration 8 with ITER as reset
    apb_write(THRESH0, config_word[31:0]);
    apb_read_check(THRESH0, config_word[31:0]);
    apb_read_check(THRESH1, THRESH1_RESET);
    apb_read_check(WEIGHT, WEIGHT_RESET);
    apb_read_check(ITER, ITER_RESET);
    current_config = config_word;
    config_valid = 1'b1;
    enable_block();
    for (int f = 0; f < frame_count; f++)
      queue_frame(f);
    finish_test();
  endtask

`ifdef LDPC_PARITY
  // memory codes, pages being 0 and 1
  localparam int FLAG0 = 2;
  localparam int FLAG1 = 3;
  localparam int OUTBUF = 4;
  localparam int TABLE = 5;

  int reset_frames = 0;
  int page_turn = 0;

  always @(posedge clk)
    if (!rst_n)
      reset_frames = frames_accepted;

  // apb_pslverr stays low while the APB side is in reset
  logic [2:0] slave_reset_history = '0;

  always @(posedge apb_clk) begin
    if (slave_reset_history[2] && apb_pslverr === 1'b1)
      fail("apb_pslverr high while the APB side is in reset");
    slave_reset_history = {slave_reset_history[1:0], !apb_rst_n};
  end

  function automatic logic [31:0] held_error(input int memory, input int lane, input int address);
    return {8'd0, 8'(address), 5'd0, 3'(lane), 1'b0, 3'(memory), 3'd0, 1'b1};
  endfunction

  function automatic logic [31:0] injection(input int memory, input int lane, input bit pending);
    return {23'd0, pending, 1'b0, 3'(lane), 1'b0, 3'(memory)};
  endfunction

  // passes of a decode
  function automatic int frame_passes(input int frame);
    logic [63:0] record;
    record = frame_record(frame);
    return record[12:8] == 0 ? 2 : int'(record[12:8]) + 1;
  endfunction

  task automatic check_errors(input logic [31:0] status, input int count, input string where);
    logic [31:0] value;
    apb_read(ERR_STATUS, value);
    check(value === status, $sformatf("%s: ERR_STATUS expected %h got %h", where, status, value));
    apb_read(ERR_COUNT, value);
    check(value === 32'(count), $sformatf("%s: ERR_COUNT expected %0d got %0d", where, count, value));
  endtask

  task automatic check_injection(input logic [31:0] expected, input string where);
    logic [31:0] value;
    apb_read(ERR_INJECT, value);
    check(value === expected, $sformatf("%s: ERR_INJECT expected %h got %h", where, expected, value));
  endtask

  task automatic clear_errors();
    apb_write(ERR_STATUS, 32'h1);
    apb_write(ERR_COUNT, 32'h0);
    check_errors(32'h0, 0, "errors cleared");
  endtask

  // page of the next frame
  task automatic find_page_turn();
    page_turn = (frames_accepted - reset_frames) % 2;
  endtask

  function automatic void send_frame(input int frame, input bit marked);
    queue_frame(frame);
    buffer_error[sent - 1] = marked;
    page_turn ^= 1;
  endfunction

  task automatic write_table_word(input int column, input int lane, input bit inject);
    if (inject)
      apb_write(ERR_INJECT, injection(TABLE, lane, 1'b1));
    apb_write(table_lo(column), table_words[column][31:0]);
    apb_write(table_hi(column), table_words[column][63:32]);
  endtask

  // read of the half holding the lane
  task automatic read_table_lane(input int column, input int lane);
    if (lane % 4 < 2)
      apb_read_check(table_lo(column), table_words[column][31:0]);
    else
      apb_read_check(table_hi(column), table_words[column][63:32]);
  endtask

  task automatic stop_block();
    wait_idle();
    apb_write(CTRL, 32'h0);
    enabled = 1'b0;
  endtask

  // The beats ahead of the column are taken first, so the injection is armed while the page is idle.
  task automatic inject_page(input int frame, input int column, input int lane);
    int page;
    page = page_turn;
    page_turn ^= 1;
    expect_frame(frame);
    buffer_error[sent - 1] = 1'b1;
    queue_beats(frame, 0, column, 1'b0, 1'b0);
    wait_beats(queued_beats);
    wait_cycles(4);
    apb_write(ERR_INJECT, injection(page, lane, 1'b1));
    check_injection(injection(page, lane, 1'b1), $sformatf("page %0d word %0d armed", page, column));
    queue_beats(frame, column, 256 - column, 1'b1, 1'b1);
    wait_beats(queued_beats);
    wait_cycles(4);
    check_injection(injection(page, lane, 1'b0), $sformatf("page %0d word %0d written", page, column));
  endtask

  // With the drain of the codeword ahead held, the next codeword stops at its first output-buffer
  // write after its syndrome pass, and no flag bank or output-buffer write is in flight.
  task automatic hold_at_first_write(input int ahead);
    while (!finished && !(m_axis_tvalid && data_index == ahead))
      @(posedge clk);
    wait_beats(queued_beats);
    wait_cycles(400);
  endtask

  // reset values and never-written table words
  task automatic parity_power_up();
    logic [31:0] value;
    wait_core_seen();
    apb_read_check(ERR_STATUS, 32'h0);
    apb_read_check(ERR_COUNT, 32'h0);
    apb_read_check(ERR_INJECT, 32'h0);
    for (int c = 0; c < 256; c += 85) begin
      apb_read(table_lo(c), value);
      apb_read(table_hi(c), value);
    end
    check_errors(32'h0, 0, "reads of never-written table words");
  endtask

  task automatic parity_registers();
    load_case("workload");
    if (frame_count < 2)
      return;
    find_page_turn();
    program_config(frame_config(0));

    // field widths
    apb_write(ERR_INJECT, 32'hFFFF_FFFF);
    check_injection(32'h0000_0177, "ERR_INJECT written with all ones");
    apb_write(ERR_INJECT, 32'h0000_0106);
    check_injection(32'h0000_0106, "ERR_INJECT written with code 6");
    apb_write(ERR_INJECT, 32'h0);
    check_injection(32'h0, "ERR_INJECT written with 0");
    apb_write(ERR_STATUS, 32'hFFFF_FFFF);
    apb_write(ERR_COUNT, 32'hFFFF_FFFF);
    check_errors(32'h0, 0, "ERR_STATUS and ERR_COUNT written with all ones");

    // neighbours of the three registers
    apb_read_error(12'h0FC);
    apb_write_error(12'h0FC, 32'h1);
    apb_read_error(12'h10C);
    apb_write_error(12'h10C, 32'h1);

    // errors from table reads
    write_table_word(30, 3, 1'b1);
    write_table_word(31, 0, 1'b1);
    check_injection(injection(TABLE, 0, 1'b0), "table word 31 written");
    check_errors(32'h0, 0, "table words written with inverted parity");
    read_table_lane(30, 3);
    check_errors(held_error(TABLE, 3, 30), 1, "table word 30 read");
    read_table_lane(31, 0);
    check_errors(held_error(TABLE, 3, 30), 2, "table word 31 read after word 30");

    // write-1-clear
    apb_write(ERR_STATUS, 32'hFFFF_FFFE);
    apb_write(ERR_STATUS, 32'h0);
    check_errors(held_error(TABLE, 3, 30), 2, "ERR_STATUS written with bit 0 clear");
    apb_write(ERR_STATUS, 32'h1);
    check_errors(32'h0, 2, "ERR_STATUS cleared");
    read_table_lane(31, 0);
    check_errors(held_error(TABLE, 0, 31), 3, "first error after the clear");

    // any write clears the count
    apb_write(ERR_COUNT, 32'h0000_1234);
    check_errors(held_error(TABLE, 0, 31), 0, "ERR_COUNT written");

    // access while decoding
    write_table_word(30, 0, 1'b0);
    write_table_word(31, 0, 1'b0);
    read_table_lane(30, 3);
    read_table_lane(31, 0);
    clear_errors();
    enable_block();
    send_frame(0, 1'b0);
    send_frame(1, 1'b0);
    wait_beats(accepted_beats + 300);
    apb_write(ERR_INJECT, injection(7, 3, 1'b1));
    check_injection(injection(7, 3, 1'b1), "ERR_INJECT written while decoding");
    apb_write(ERR_INJECT, 32'h0);
    clear_errors();

    // A record held at the status port while the next codeword drains. The extra frame moves the
    // held record to the other slot for the second round.
    for (int round = 0; round < 2 && !finished; round++) begin
      wait_records();
      sts_hold = 1'b1;
      send_frame(0, 1'b0);
      send_frame(1, 1'b0);
      while (!finished && !data_done[sent - 1])
        @(posedge clk);
      wait_cycles(50);
      check(record_index == sent - 2 && sts_valid,
            $sformatf("round %0d: %0d of %0d records taken with the status port held", round, record_index, sent));
      sts_hold = 1'b0;
      send_frame(2, 1'b0);
    end
    finish_test();
    check_errors(32'h0, 0, "error-free decodes");
  endtask

  task automatic parity_inject();
    int index;
    int page;
    load_case("traffic");
    if (frame_count < 12)
      return;
    find_page_turn();
    program_config(frame_config(0));
    enable_block();

    // codes 6 and 7, and a cancelled injection
    for (int code = 6; code < 8; code++) begin
      apb_write(ERR_INJECT, injection(code, 2, 1'b1));
      send_frame(3, 1'b0);
      wait_records();
      check_injection(injection(code, 2, 1'b1), $sformatf("code %0d after a decode", code));
    end
    page = page_turn;
    apb_write(ERR_INJECT, injection(page, 1, 1'b1));
    apb_write(ERR_INJECT, injection(page, 1, 1'b0));
    send_frame(3, 1'b0);
    wait_records();
    check_injection(injection(page, 1, 1'b0), "cancelled page injection");
    check_errors(32'h0, 0, "no memory injected");

    // page buffers
    send_frame(1, 1'b0);
    page = page_turn;
    inject_page(0, 40, 2);
    index = sent - 1;
    send_frame(5, 1'b0);
    send_frame(3, 1'b0);
    wait_record_of(index);
    check_errors(held_error(page, 2, 40), frame_passes(0), $sformatf("page %0d word 40", page));
    clear_errors();
    page = page_turn;
    inject_page(7, 200, 7);
    index = sent - 1;
    send_frame(1, 1'b0);
    wait_record_of(index);
    check_errors(held_error(page, 7, 200), frame_passes(7), $sformatf("page %0d word 200", page));
    clear_errors();

    // flag bank 1
    wait_records();
    m_hold = 1'b1;
    send_frame(11, 1'b0);
    index = sent - 1;
    send_frame(1, 1'b1);
    hold_at_first_write(index);
    apb_write(ERR_INJECT, injection(FLAG1, 5, 1'b1));
    check_injection(injection(FLAG1, 5, 1'b1), "flag bank 1 armed");
    m_hold = 1'b0;
    wait_records();
    check_injection(injection(FLAG1, 5, 1'b0), "flag bank 1 written");
    check_errors(held_error(FLAG1, 5, 0), 1, "flag bank 1 word 0");
    clear_errors();

    // page word and flag bank 0 in one codeword
    m_hold = 1'b1;
    send_frame(11, 1'b0);
    index = sent - 1;
    page = page_turn;
    inject_page(5, 100, 1);
    hold_at_first_write(index);
    apb_write(ERR_INJECT, injection(FLAG0, 4, 1'b1));
    check_injection(injection(FLAG0, 4, 1'b1), "flag bank 0 armed");
    m_hold = 1'b0;
    wait_records();
    check_injection(injection(FLAG0, 4, 1'b0), "flag bank 0 written");
    check_errors(held_error(page, 1, 100), frame_passes(5) + 1, "page word 100 and flag bank 0 word 0");
    clear_errors();

    // output word rewritten before the drain
    m_hold = 1'b1;
    send_frame(11, 1'b0);
    index = sent - 1;
    send_frame(0, 1'b0);
    hold_at_first_write(index);
    apb_write(ERR_INJECT, injection(OUTBUF, 3, 1'b1));
    check_injection(injection(OUTBUF, 3, 1'b1), "output buffer armed ahead of iteration 1");
    m_hold = 1'b0;
    wait_records();
    check_injection(injection(OUTBUF, 3, 1'b0), "output buffer written by iteration 1");
    check_errors(32'h0, 0, "output word rewritten before the drain");

    // output word of a copy pass
    m_hold = 1'b1;
    send_frame(11, 1'b0);
    index = sent - 1;
    send_frame(2, 1'b1);
    hold_at_first_write(index);
    apb_write(ERR_INJECT, injection(OUTBUF, 6, 1'b1));
    check_injection(injection(OUTBUF, 6, 1'b1), "output buffer armed ahead of the copy pass");
    m_hold = 1'b0;
    wait_records();
    check_injection(injection(OUTBUF, 6, 1'b0), "output buffer written by the copy pass");
    check_errors(held_error(OUTBUF, 6, 0), 1, "output word 0 drained");
    clear_errors();

    // output word of a final iteration, its record in the other slot
    send_frame(3, 1'b0);
    wait_records();
    m_hold = 1'b1;
    send_frame(11, 1'b0);
    index = sent - 1;
    send_frame(3, 1'b1);
    hold_at_first_write(index);
    apb_write(ERR_INJECT, injection(OUTBUF, 0, 1'b1));
    check_injection(injection(OUTBUF, 0, 1'b1), "output buffer armed ahead of a last iteration");
    m_hold = 1'b0;
    wait_records();
    check_injection(injection(OUTBUF, 0, 1'b0), "output buffer written by a last iteration");
    check_errors(held_error(OUTBUF, 0, 0), 1, "output word 0 of a one-iteration decode");
    clear_errors();

    // The table is written only while the block is disabled and idle, so its word is injected
    // between two bursts. Lane 5 selects lane 1, since bit 6 of the lane is ignored.
    stop_block();
    apb_write(ERR_INJECT, injection(TABLE, 5, 1'b1));
    apb_write(table_lo(100), table_words[100][31:0]);
    check_injection(injection(TABLE, 5, 1'b1), "table injection after the low half");
    apb_write(table_hi(100), table_words[100][63:32]);
    check_injection(injection(TABLE, 5, 1'b0), "table word 100 written");
    read_table_lane(100, 1);
    check_errors(held_error(TABLE, 1, 100), 1, "table word 100 read");
    enable_block();
    send_frame(1, 1'b1);
    send_frame(0, 1'b1);
    wait_records();
    check_errors(held_error(TABLE, 1, 100), 1 + frame_passes(1) + frame_passes(0), "table word 100 in two decodes");

    // table word rewritten
    stop_block();
    write_table_word(100, 0, 1'b0);
    read_table_lane(100, 1);
    clear_errors();
    enable_block();
    send_frame(3, 1'b0);
    finish_test();
    check_errors(32'h0, 0, "table word 100 rewritten");
  endtask

  // The W1C write, the count write and the ERR_INJECT write each meet an error or a memory write in
  // one cycle. The bench cannot see that cycle, so the windows are wide enough to hold it and each
  // outcome is checked against the rule on both sides of it.
  localparam int WINDOW_FIRST = 64;
  localparam int WINDOW_WIDTH = 48;
  localparam int WINDOW_DELAY = WINDOW_FIRST + 18;
  localparam int SWEEP_STEPS = 15;

  task automatic parity_meet();
    int page;
    int address;
    int column;
    int earlier;
    int later;
    longint start;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] after;
    load_case("traffic");
    if (frame_count < 3)
      return;
    find_page_turn();
    program_config(frame_config(0));

    // Page word c and table word c + 2 are read in the same cycle of each pass, so page words in the
    // window and table words two columns on give two errors in each of its cycles.
    for (int c = WINDOW_FIRST + 2; c < WINDOW_FIRST + WINDOW_WIDTH + 2; c++)
      write_table_word(c, c % 4, 1'b1);
    clear_errors();
    enable_block();
    page = page_turn;
    page_turn ^= 1;
    expect_frame(0);
    buffer_error[sent - 1] = 1'b1;
    queue_beats(0, 0, WINDOW_FIRST, 1'b0, 1'b0);
    wait_beats(queued_beats);
    for (int c = WINDOW_FIRST; c < WINDOW_FIRST + WINDOW_WIDTH; c++) begin
      apb_write(ERR_INJECT, injection(page, c % 8, 1'b1));
      queue_beats(0, c, 1, 1'b0, 1'b0);
      wait_beats(queued_beats);
    end
    queue_beats(0, WINDOW_FIRST + WINDOW_WIDTH, 255 - WINDOW_FIRST - WINDOW_WIDTH, 1'b0, 1'b0);
    wait_beats(queued_beats);
    check_injection(injection(page, (WINDOW_FIRST + WINDOW_WIDTH - 1) % 8, 1'b0), "window's last page word written");
    check_errors(32'h0, 0, "window written");

    // status cleared in pass 0
    queue_beats(0, 255, 1, 1'b1, 1'b1);
    wait_beats(queued_beats);
    start = cycle;
    wait_cycles(WINDOW_DELAY);
    apb_write(ERR_STATUS, 32'h1);
    apb_read(ERR_STATUS, status);
    address = int'(status[23:16]);
    $display("ERR_STATUS cleared at page word %0d of the window %0d to %0d", address, WINDOW_FIRST,
             WINDOW_FIRST + WINDOW_WIDTH - 1);
    check(status === held_error(page, address % 8, address) && address > WINDOW_FIRST
          && address < WINDOW_FIRST + WINDOW_WIDTH,
          $sformatf("ERR_STATUS cleared inside the window holds %h", status));

    // count written in pass 1
    while (!finished && cycle < start + 256 + WINDOW_DELAY)
      @(posedge clk);
    apb_write(ERR_COUNT, 32'h0);
    wait_cycles(WINDOW_WIDTH);
    apb_read(ERR_COUNT, count);
    column = WINDOW_FIRST + WINDOW_WIDTH - int'(count) / 2;
    $display("ERR_COUNT written at page word %0d of the window, %0d errors after", column, count);
    check(count[0] == 1'b0 && column > WINDOW_FIRST && column < WINDOW_FIRST + WINDOW_WIDTH
          && column - address < 8 && address - column < 8,
          $sformatf("ERR_COUNT written inside the window reads %0d, status cleared at word %0d", count, address));
    wait_records();
    check_errors(status, int'(count) + 2 * WINDOW_WIDTH * (frame_passes(0) - 2), "window codeword");

    stop_block();
    for (int c = WINDOW_FIRST + 2; c < WINDOW_FIRST + WINDOW_WIDTH + 2; c++)
      write_table_word(c, 0, 1'b0);
    enable_block();

    // The second ERR_INJECT write meets the page write that takes the first one. Written before it,
    // it replaces the pending lane. Written in its cycle or after, the page write takes the old
    // lane and the next write the new one.
    earlier = 0;
    later = 0;
    for (int delay = 0; delay < SWEEP_STEPS && !finished; delay++) begin
      clear_errors();
      page = page_turn;
      page_turn ^= 1;
      expect_frame(2);
      buffer_error[sent - 1] = 1'b1;
      queue_beats(2, 0, 20, 1'b0, 1'b0);
      wait_beats(queued_beats);
      apb_write(ERR_INJECT, injection(page, 3, 1'b1));
      fork
        apb_write(ERR_INJECT, injection(page, 6, 1'b1));
        begin
          @(posedge apb_psel);
          repeat (delay) @(posedge clk);
          queue_beats(2, 20, 1, 1'b0, 1'b0);
        end
      join
      wait_beats(queued_beats);
      wait_cycles(8);
      apb_read(ERR_INJECT, after);
      queue_beats(2, 21, 1, 1'b0, 1'b0);
      wait_beats(queued_beats);
      wait_cycles(8);
      check_injection(injection(page, 6, 1'b0), $sformatf("delay %0d: word 21 written", delay));
      queue_beats(2, 22, 234, 1'b1, 1'b1);
      wait_records();
      if (after === injection(page, 6, 1'b1)) begin
        later++;
        check_errors(held_error(page, 3, 20), 2 * frame_passes(2), $sformatf("delay %0d: old lane at word 20", delay));
      end else begin
        earlier++;
        check(after === injection(page, 6, 1'b0), $sformatf("delay %0d: ERR_INJECT reads %h after word 20", delay, after));
        check_errors(held_error(page, 6, 20), frame_passes(2), $sformatf("delay %0d: new lane at word 20", delay));
      end
    end
    $display("ERR_INJECT against a page write: %0d steps before, %0d at or after", earlier, later);
    check(earlier > 0 && later > 0, "the ERR_INJECT writes did not cross the page write");
    clear_errors();
    finish_test();
  endtask

  // core reset alone
  task automatic parity_core_reset();
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    bit cut;
    load_case("workload");
    if (frame_count < 5)
      return;
    program_config(frame_config(0));
    write_table_word(60, 2, 1'b1);
    read_table_lane(60, 2);
    apb_write(ERR_INJECT, injection(0, 4, 1'b1));
    check_errors(held_error(TABLE, 2, 60), 1, "before the core reset");
    check_injection(injection(0, 4, 1'b1), "before the core reset");

    // first access after the reset
    core_reset_pulse();
    apb_access(1'b0, ERR_INJECT, 32'h0, read_data, error, cut);
    check(error || read_data === 32'h0,
          $sformatf("ERR_INJECT read right after a core reset returned %h", read_data));
    check_injection(32'h0, "after the core reset");
    check_errors(32'h0, 0, "after the core reset");

    // old table contents and cancelled injection
    apb_read_check(table_hi(60), table_words[60][63:32]);
    check_errors(32'h0, 0, "old table word 60 read after the core reset");
    page_turn = 0;
    restart_block(frame_config(0));
    send_frame(0, 1'b0);
    send_frame(1, 1'b0);
    wait_records();
    check_errors(32'h0, 0, "decodes after the core reset");

    // words written after the reset, beside an old one of the same group of eight
    stop_block();
    write_table_word(61, 1, 1'b1);
    read_table_lane(60, 2);
    check_errors(32'h0, 0, "old table word 60 beside word 61 written after the core reset");
    read_table_lane(61, 1);
    check_errors(held_error(TABLE, 1, 61), 1, "table word 61 written after the core reset");
    write_table_word(60, 0, 1'b0);
    read_table_lane(60, 2);
    check_errors(held_error(TABLE, 1, 61), 1, "table word 60 rewritten after the core reset");

    // core reset in mid-traffic
    enable_block();
    send_frame(2, 1'b1);
    send_frame(3, 1'b1);
    send_frame(4, 1'b1);
    wait_record_of(sent - 3);
    wait_cycles(100);
    core_reset_pulse();
    apb_access(1'b1, ERR_INJECT, injection(7, 1, 1'b1), read_data, error, cut);
    apb_read(ERR_INJECT, value);
    check(value === (error ? 32'h0 : injection(7, 1, 1'b1)),
          $sformatf("ERR_INJECT write right after a core reset ended with PSLVERR %b and reads %h", error, value));
    apb_write(ERR_INJECT, 32'h0);
    page_turn = 0;
    restart_block(frame_config(0));
    check_errors(32'h0, 0, "core reset in mid-traffic");
    send_frame(0, 1'b0);
    send_frame(1, 1'b0);
    wait_records();
    check_errors(32'h0, 0, "decodes with word 61 unmarked");
    stop_block();
    write_table_word(61, 0, 1'b0);
    enable_block();
    finish_test();
  endtask

  // APB reset alone
  task automatic parity_apb_reset();
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    bit cut;
    load_case("workload");
    if (frame_count < 2)
      return;
    find_page_turn();
    program_config(frame_config(0));
    write_table_word(90, 1, 1'b1);
    read_table_lane(90, 1);
    apb_write(ERR_INJECT, injection(FLAG0, 6, 1'b1));

    // first access after the reset
    apb_reset_pulse();
    apb_read_check(ERR_STATUS, held_error(TABLE, 1, 90));
    check(result_waits >= APB_RESET_WAITS,
          $sformatf("ERR_STATUS read right after an APB reset ended after %0d wait states", result_waits));
    apb_read_check(ERR_COUNT, 32'd1);
    check_injection(injection(FLAG0, 6, 1'b1), "after the APB reset");

    // written bits and injection kept
    read_table_lane(90, 1);
    check_errors(held_error(TABLE, 1, 90), 2, "table word 90 after the APB reset");
    write_table_word(90, 0, 1'b0);
    enable_block();
    send_frame(0, 1'b1);
    wait_records();
    check_injection(injection(FLAG0, 6, 1'b0), "flag bank 0 written after the APB reset");
    check_errors(held_error(TABLE, 1, 90), 3, "flag bank 0 word 0 after the APB reset");

    // write cut by an APB reset
    fork
      apb_access(1'b1, ERR_INJECT, injection(7, 2, 1'b1), read_data, error, cut);
      apb_reset_pulse_at(2, 2.3);
    join
    apb_read(ERR_INJECT, value);
    check(value === injection(FLAG0, 6, 1'b0) || value === injection(7, 2, 1'b1),
          $sformatf("ERR_INJECT reads %h after a write cut by an APB reset", value));
    apb_write(ERR_INJECT, 32'h0);
    clear_errors();
    send_frame(1, 1'b0);
    wait_idle();

    // both resets, and a read set up as the APB side leaves reset while the core is still in it
    fork
      begin
        rst_n = 1'b0;
        apb_rst_n = 1'b0;
        #(6.0 * APB_HALF_NS);
        apb_rst_n = 1'b1;
        #(8.0 * APB_HALF_NS);
        rst_n = 1'b1;
        core_rise_ns = $realtime;
      end
      begin
        wait (!apb_rst_n);
        wait (apb_rst_n);
        apb_read_error(ERR_STATUS);
      end
    join
    page_turn = 0;
    restart_block(frame_config(0));
    check_errors(32'h0, 0, "after both resets");
    send_frame(1, 1'b0);
    finish_test();
    check_errors(32'h0, 0, "decode after the APB resets");
  endtask

  // ERR_COUNT saturation
  task automatic parity_saturation();
    int count;
    logic [31:0] value;
    load_case("limits");
    if (frame_count < 5)
      return;
    find_page_turn();
    program_config(frame_config(4));
    for (int c = 0; c < 256; c++)
      write_table_word(c, c % 4, 1'b1);
    clear_errors();
    enable_block();
    count = 0;
    for (int n = 0; n < 17 && !finished; n++) begin
      send_frame(4, 1'b1);
      wait_records();
      count += 256 * frame_passes(4);
      if (count > 65535)
        count = 65535;
      apb_read(ERR_COUNT, value);
      check(value === 32'(count), $sformatf("ERR_COUNT after %0d decodes: expected %0d got %0d", n + 1, count, value));
    end
    check(count == 65535, "ERR_COUNT never reached saturation");
    apb_read_check(ERR_STATUS, held_error(TABLE, 0, 0));
    apb_write(ERR_COUNT, 32'h0);
    apb_read_check(ERR_COUNT, 32'h0);

    // After a core reset every word keeps its inverted parity unmarked, and the first word written in
    // each group of eight must mark itself and no other.
    stop_block();
    core_reset_pulse();
    wait_core_seen();
    check_errors(32'h0, 0, "core reset over the injected table");
    for (int g = 0; g < 32 && !finished; g++) begin
      write_table_word(8 * g, 0, 1'b1);
      for (int b = 0; b < 8; b++)
        read_table_lane(8 * g + b, (8 * g + b) % 4);
    end
    check_errors(held_error(TABLE, 0, 0), 32, "first word of each group written after the core reset");

    load_table("tests/cases/table_main.hex");
    clear_errors();
    page_turn = 0;
    restart_block(frame_config(4));
    send_frame(4, 1'b0);
    finish_test();
    check_errors(32'h0, 0, "table rewritten");
  endtask

  // Under the tight table some columns wait in the prefetch stage, where they read their page word
  // again in every stalled cycle while the table word behind them is fetched again. Each used read
  // counts once.
  task automatic parity_tight();
    int page;
    load_case("tight");
    if (frame_count < 5)
      return;
    find_page_turn();
    program_config(frame_config(0));
    for (int c = 16; c < 256; c++)
      write_table_word(c, c % 4, 1'b1);
    clear_errors();
    enable_block();
    page = page_turn;
    page_turn ^= 1;
    expect_frame(0);
    buffer_error[sent - 1] = 1'b1;
    queue_beats(0, 0, 16, 1'b0, 1'b0);
    wait_beats(queued_beats);
    for (int c = 16; c < 256; c++) begin
      apb_write(ERR_INJECT, injection(page, c % 8, 1'b1));
      queue_beats(0, c, 1, c == 255, c == 255);
      wait_beats(queued_beats);
    end
    wait_records();
    check_errors(held_error(TABLE, 0, 16), 2 * 240 * frame_passes(0), "every word from 16 on, tight table");

    stop_block();
    load_table("tests/cases/table_tight.hex");
    clear_errors();
    enable_block();
    send_frame(4, 1'b0);
    finish_test();
    check_errors(32'h0, 0, "tight table rewritten");
  endtask

  task automatic run_parity_test(input string name);
    case (name)
      "registers": parity_registers();
      "inject": parity_inject();
      "meet": parity_meet();
      "core_reset": parity_core_reset();
      "apb_reset": parity_apb_reset();
      "saturation": parity_saturation();
      "tight": parity_tight();
      default: fail($sformatf("unknown parity test '%s'", name));
    endcase
  endtask
`endif

  // tests
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "idle": test_idle();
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
      "framing_traffic": begin
        gap_percent = 25;
        m_stall_percent = 30;
        sts_stall_percent = 40;
        test_framing_traffic();
      end
      "framing_pairs": test_framing_pairs();
      "framing_stall": test_framing_stall();
      "framing_reset": test_framing_reset();
      "iter_reset": test_iter_reset();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // +then names a second test, started disabled and idle with the sinks always ready
  task automatic start_next_test();
    apb_write(CTRL, 32'h0);
    enabled = 1'b0;
    config_valid = 1'b0;
    gap_percent = 0;
    m_stall_percent = 0;
    sts_stall_percent = 0;
    m_hold = 1'b0;
    sts_hold = 1'b0;
    sts_budget = -1;
    wait_cycles(20);
    apb_read_check(STATUS, 32'h1);
  endtask

  // sequence
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("next=%s", next_case));
    void'($value$plusargs("then=%s", then_test));
`ifdef LDPC_PARITY
    void'($value$plusargs("parity=%s", parity_test));
`endif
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

`ifdef LDPC_PARITY
    if ($test$plusargs("unwritten"))
      parity_power_up();
`endif
    run_test(test_name);
    if (then_test != "" && !finished) begin
      start_next_test();
      run_test(then_test);
    end
`ifdef LDPC_PARITY
    // error-free traffic
    if (!finished) begin
      check_injection(32'h0, "error-free traffic");
      check_errors(32'h0, 0, "error-free traffic");
    end
    if (parity_test != "" && !finished) begin
      start_next_test();
      run_parity_test(parity_test);
    end
`endif
    end_run();
  end

endmodule
