diff --git a/model/gen_cases.py b/model/gen_cases.py
index 7c1f470..286b287 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,8 +12,8 @@ for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
 import numpy as np
 
 from ldpc_model import (COLUMNS, GROUPS, ROW_BLOCKS, CIRCULANT, MASK, CORRECTED, EARLY_ABORT,
-                        ITERATION_LIMIT, COUNT_MAX, OUTCOME_NAMES, CaseFrame, Config, DecoderState, Table,
-                        case_words, decode, next_pass_flips, unpack_status, write_hex)
+                        ITERATION_LIMIT, COUNT_MAX, OUTCOME_NAMES, RESET_CONFIG, CaseFrame, Config, DecoderState,
+                        Table, case_words, decode, next_pass_flips, unpack_status, write_hex)
 
 BITS = COLUMNS * CIRCULANT
 WORDS = BITS // 64
@@ -317,6 +317,18 @@ def tight(builder):
     builder.search(Config(thresholds(3, 4, 5), 8, 2, 3, 0x10), uniform(40), corrected_after(2))
 
 
+# ITER left at its reset value. The reset thresholds end every decode by iteration 3, so the
+# bench writes THRESH0 alone.
+ITER_RESET = replace(RESET_CONFIG, thresholds=thresholds(4, 3))
+
+
+def iter_reset(builder):
+    past_eight = lambda result, received: result.iterations > 8
+    builder.search(ITER_RESET, uniform(200), both(outcome_is(CORRECTED), past_eight))
+    builder.search(ITER_RESET, uniform(200), both(outcome_is(EARLY_ABORT), past_eight))
+    builder.search(ITER_RESET, uniform(200), outcome_is(ITERATION_LIMIT, 16))
+
+
 CASES = [
     ("workload", 0, 101, workload),
     ("traffic", 0, 102, traffic),
@@ -325,6 +337,7 @@ CASES = [
     ("clean", 0, 105, clean),
     ("limits", 0, 106, limits),
     ("tight", 1, 107, tight),
+    ("iter_reset", 0, 108, iter_reset),
 ]
 
 
diff --git a/model/ldpc_model.py b/model/ldpc_model.py
index 01cfc18..e40ce4c 100644
--- a/model/ldpc_model.py
+++ b/model/ldpc_model.py
@@ -71,7 +71,7 @@ def pack_table_word(rows, shifts):
 @dataclass(frozen=True)
 class Config:
     thresholds: tuple = (4, 4, 4, 4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3)
-    max_iterations: int = 8
+    max_iterations: int = 16
     abort_window: int = 2
     weight: int = 1
     gain: int = 0x10
@@ -121,7 +121,7 @@ class Config:
         return thresh0 | thresh1 << 32 | iteration << 64 | weight << 96
 
 
-RESET_CONFIG = Config.from_registers(0x33334444, 0x33333333, 0x207, 0x1001)
+RESET_CONFIG = Config.from_registers(0x33334444, 0x33333333, 0x20F, 0x1001)
 
 
 # shift estimator and status record
@@ -179,7 +179,13 @@ def unpack_status(word):
     }
 
 
-FRAMING_STATUS = pack_status(FRAMING_ERROR, 0, 0, 0, 0, 0)
+# a framing record sets the lowest weight bit for a long frame
+FRAMING_SHORT = pack_status(FRAMING_ERROR, 0, 0, 0, 0, 0)
+FRAMING_LONG = pack_status(FRAMING_ERROR, 0, 0, 1, 0, 0)
+
+
+def framing_status(long):
+    return FRAMING_LONG if long else FRAMING_SHORT
 
 
 # decoder
@@ -351,6 +357,7 @@ def next_pass_flips(table, received, config, columns):
 @dataclass
 class Frame:
     columns: list = None
+    long: bool = False
 
     @property
     def error(self):
@@ -367,7 +374,7 @@ def frame_stream(beats):
             continue
         current.append(int(data) & MASK)
         if len(current) == COLUMNS:
-            frames.append(Frame(current if last else None))
+            frames.append(Frame(current) if last else Frame(None, long=True))
             dropping = not last
             current = []
         elif last:
@@ -380,7 +387,7 @@ def run_stream(table, beats, config=RESET_CONFIG):
     records = []
     for frame in frame_stream(beats):
         if frame.error:
-            records.append((FRAMING_STATUS, []))
+            records.append((framing_status(frame.long), []))
         else:
             result = decode(table, frame.columns, config)
             records.append((result.status(), result.output))
diff --git a/model/tests/test_cases.py b/model/tests/test_cases.py
index 74db867..ab26560 100644
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -1,4 +1,5 @@
 import re
+from dataclasses import replace
 import subprocess
 import sys
 
@@ -6,11 +7,11 @@ import pytest
 
 from conftest import MODEL, REPOSITORY
 from gen_table import TIGHT_BREAKS, check_table
-from ldpc_model import (COLUMNS, CORRECTED, EARLY_ABORT, ITERATION_LIMIT, COUNT_MAX, Table, decode,
+from ldpc_model import (COLUMNS, CORRECTED, EARLY_ABORT, ITERATION_LIMIT, COUNT_MAX, RESET_CONFIG, Table, decode,
                         next_pass_flips, parse_case, read_hex, unpack_status)
 
 CASES = REPOSITORY / "tests" / "cases"
-CASE_NAMES = ["workload", "traffic", "weights", "stops", "clean", "limits", "tight"]
+CASE_NAMES = ["workload", "traffic", "weights", "stops", "clean", "limits", "tight", "iter_reset"]
 TABLES = {0: "table_main.hex", 1: "table_tight.hex"}
 
 
@@ -192,3 +193,18 @@ def test_tight_intent():
     assert table_index == 1
     outcomes = {fields(frame)["outcome"] for frame in frames}
     assert {CORRECTED, EARLY_ABORT, ITERATION_LIMIT} <= outcomes
+
+
+def test_iter_reset_intent(tables):
+    table_index, frames = load_case("iter_reset")
+    assert table_index == 0
+    outcomes = [fields(frame)["outcome"] for frame in frames]
+    assert outcomes == [CORRECTED, EARLY_ABORT, ITERATION_LIMIT]
+    for frame in frames:
+        thresh0, thresh1, iteration, weight = frame.config.registers()
+        assert (thresh1, iteration, weight) == RESET_CONFIG.registers()[1:]
+        assert fields(frame)["iterations"] > 8
+
+        # with the ITER reset of release 1.1 every one would stop at iteration 8
+        earlier = decode(tables[table_index], frame.received, replace(frame.config, max_iterations=8))
+        assert (earlier.outcome, earlier.iterations) == (ITERATION_LIMIT, 8)
diff --git a/model/tests/test_model.py b/model/tests/test_model.py
index 1902047..81cb270 100644
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -4,8 +4,8 @@ import time
 import pytest
 
 from ldpc_model import (COLUMNS, CIRCULANT, MASK, CORRECTED, EARLY_ABORT, ITERATION_LIMIT, FRAMING_ERROR,
-                        FRAMING_STATUS, RESET_CONFIG, Config, DecoderState, Table, decode, estimate_shift,
-                        frame_stream, pack_status, run_stream, unpack_status)
+                        FRAMING_LONG, FRAMING_SHORT, RESET_CONFIG, Config, DecoderState, Table, decode,
+                        estimate_shift, frame_stream, pack_status, run_stream, unpack_status)
 from reference import decode_by_bits
 
 
@@ -66,6 +66,7 @@ STATUS_EXAMPLES = [
     ((ITERATION_LIMIT, 15, 16, 4096, 0xFFFF, 0x8000), 0x8000FFFF1000103E),
     ((CORRECTED, 0, 3, 0, 43, 39), 0x0027002B00000300),
     ((FRAMING_ERROR, 0, 0, 0, 0, 0), 0x3),
+    ((FRAMING_ERROR, 0, 0, 1, 0, 0), 0x10003),
 ]
 
 
@@ -78,7 +79,8 @@ def check_status_examples(rows):
 
 def test_status_packing():
     check_status_examples(STATUS_EXAMPLES)
-    assert FRAMING_STATUS == 3
+    assert FRAMING_SHORT == 0x0000_0000_0000_0003
+    assert FRAMING_LONG == 0x0000_0000_0001_0003
 
 
 def test_status_check_catches_a_wrong_word():
@@ -87,10 +89,11 @@ def test_status_check_catches_a_wrong_word():
 
 
 def test_register_fields():
-    assert RESET_CONFIG.registers() == (0x33334444, 0x33333333, 0x207, 0x1001)
+    assert RESET_CONFIG.registers() == (0x33334444, 0x33333333, 0x20F, 0x1001)
     assert RESET_CONFIG.thresholds[:8] == (4, 4, 4, 4, 3, 3, 3, 3)
-    assert (RESET_CONFIG.max_iterations, RESET_CONFIG.abort_window) == (8, 2)
+    assert (RESET_CONFIG.max_iterations, RESET_CONFIG.abort_window) == (16, 2)
     assert (RESET_CONFIG.weight, RESET_CONFIG.gain) == (1, 0x10)
+    assert Config() == RESET_CONFIG
     config = Config.from_registers(0x76543210, 0xFEDCBA98, 0x30F, 0xFF03)
     assert config.thresholds == tuple(range(16))
     assert (config.max_iterations, config.abort_window, config.weight, config.gain) == (16, 3, 3, 0xFF)
@@ -218,42 +221,90 @@ def beats(count, last_at=None, first=0):
     return [(first + b, b + 1 == last_at) for b in range(count)]
 
 
+def frame_beats(columns):
+    return [(column, j == COLUMNS - 1) for j, column in enumerate(columns)]
+
+
+def random_frame(seed):
+    return [random.Random(seed).getrandbits(CIRCULANT) for j in range(COLUMNS)]
+
+
+# each expected entry is a framing record word or the columns of a decoded frame
 def check_records(table, stream, expected):
     records = run_stream(table, stream)
-    assert [status & 0x3 for status, data in records] == [kind for kind, columns in expected]
-    for (status, data), (kind, columns) in zip(records, expected):
-        if kind == FRAMING_ERROR:
-            assert status == FRAMING_STATUS and data == []
+    assert len(records) == len(expected)
+    for (status, data), entry in zip(records, expected):
+        if isinstance(entry, int):
+            assert status == entry and data == []
         else:
-            assert data == decode(table, columns).output
+            result = decode(table, entry)
+            assert status == result.status() and data == result.output
 
 
 def test_short_frame_then_good_frame(table):
-    good = [random.Random(5).getrandbits(CIRCULANT) for j in range(COLUMNS)]
-    stream = beats(100, last_at=100) + [(column, j == COLUMNS - 1) for j, column in enumerate(good)]
-    kinds = [decode(table, good).outcome]
-    check_records(table, stream, [(FRAMING_ERROR, None), (kinds[0], good)])
+    good = random_frame(5)
+    check_records(table, beats(100, last_at=100) + frame_beats(good), [FRAMING_SHORT, good])
 
 
 def test_long_frame_drops_through_tlast(table):
     stream = beats(300, last_at=300, first=1000)
     frames = frame_stream(stream)
-    assert len(frames) == 1 and frames[0].error
+    assert len(frames) == 1 and frames[0].error and frames[0].long
 
-    good = [random.Random(6).getrandbits(CIRCULANT) for j in range(COLUMNS)]
-    stream += [(column, j == COLUMNS - 1) for j, column in enumerate(good)]
+    good = random_frame(6)
+    stream += frame_beats(good)
     frames = frame_stream(stream)
     assert len(frames) == 2 and frames[0].error and frames[1].columns == good
+    check_records(table, stream, [FRAMING_LONG, good])
 
 
 def test_frame_closes_at_beat_256(table):
     frames = frame_stream(beats(256, last_at=256) + beats(256, last_at=None) + beats(3, last_at=3))
     assert [frame.error for frame in frames] == [False, True]
+    assert [frame.long for frame in frames] == [False, True]
     assert frames[0].columns == list(range(256))
     frames = frame_stream(beats(1, last_at=1) + beats(1, last_at=1))
     assert [frame.error for frame in frames] == [True, True]
+    assert [frame.long for frame in frames] == [False, False]
+
+
+def test_long_and_short_records(table):
+    first = random_frame(7)
+    last = random_frame(8)
+    stream = (frame_beats(first)
+              + beats(260, last_at=260)
+              + beats(255, last_at=255)
+              + beats(257, last_at=257)
+              + beats(1, last_at=1)
+              + frame_beats(last))
+    check_records(table, stream, [first, FRAMING_LONG, FRAMING_SHORT, FRAMING_LONG, FRAMING_SHORT, last])
+    assert unpack_status(FRAMING_LONG) == dict(outcome=FRAMING_ERROR, shift=0, iterations=0, weight=1, n10=0, n01=0)
+    assert unpack_status(FRAMING_SHORT) == dict(outcome=FRAMING_ERROR, shift=0, iterations=0, weight=0, n10=0, n01=0)
+
+
+@pytest.mark.parametrize("stream, expected", [
+    (beats(300, last_at=300), [FRAMING_LONG, FRAMING_LONG]),
+    (beats(300, last_at=300), [FRAMING_SHORT]),
+    (beats(255, last_at=255), [FRAMING_LONG]),
+])
+def test_framing_check_catches_a_wrong_expectation(table, stream, expected):
+    with pytest.raises(AssertionError):
+        check_records(table, stream, expected)
 
 
-def test_framing_check_catches_a_wrong_expectation(table):
-    with pytest.raises(AssertionError):
-        check_records(table, beats(300, last_at=300), [(FRAMING_ERROR, None), (FRAMING_ERROR, None)])
+# reset configuration
+
+def test_reset_configuration_runs_sixteen_iterations(table):
+    # no flips at all, so only the iteration limit ends the decode
+    config = Config(thresholds=(15,) * 16, abort_window=0)
+    assert config.max_iterations == RESET_CONFIG.max_iterations
+    assert decode(table, single_error(0, 0), config).status() == pack_status(ITERATION_LIMIT, 0, 16, 4, 0, 0)
+
+
+def test_reset_thresholds_end_by_iteration_three(table):
+    # At threshold 4 with weight 1 a flip only clears checks, so iteration 2 never flips and the
+    # abort window of 2 ends the decode at iteration 3. A test of the reset ITER must write THRESH0.
+    rng = random.Random(9)
+    for errors in (1, 40, 150, 400):
+        result = decode(table, noisy(rng, errors), RESET_CONFIG)
+        assert result.iterations <= 3, errors
diff --git a/tb/ldpc_dec_tb.sv b/tb/ldpc_dec_tb.sv
index f68298f..dd063c8 100644
--- a/tb/ldpc_dec_tb.sv
+++ b/tb/ldpc_dec_tb.sv
@@ -25,14 +25,18 @@ module ldpc_dec_tb;
   localparam logic [11:0] THRESH1 = 12'h014;
   localparam logic [11:0] TABLE_BASE = 12'h800;
 
-  localparam logic [31:0] ITER_RESET = 32'h0000_0207;
+  localparam logic [31:0] ITER_RESET = 32'h0000_020F;
   localparam logic [31:0] WEIGHT_RESET = 32'h0000_1001;
   localparam logic [31:0] THRESH0_RESET = 32'h3333_4444;
   localparam logic [31:0] THRESH1_RESET = 32'h3333_3333;
   localparam logic [31:0] ITER_MASK = 32'h0000_0F0F;
   localparam logic [31:0] WEIGHT_MASK = 32'h0000_FF03;
 
-  localparam logic [63:0] FRAMING_RECORD = 64'h3;
+  // framing errors in the scoreboard, and their records
+  localparam int SHORT_ERROR = -1;
+  localparam int LONG_ERROR = -2;
+  localparam logic [63:0] SHORT_RECORD = 64'h0000_0000_0000_0003;
+  localparam logic [63:0] LONG_RECORD = 64'h0000_0000_0001_0003;
 
   // clocks
   real clk_period = 1.0;
@@ -108,6 +112,7 @@ module ldpc_dec_tb;
   // run state
   string test_name = "";
   string next_case = "";
+  string then_test = "";
   int unsigned seed = 1;
   longint cycle = 0;
   longint last_progress = 0;
@@ -213,11 +218,21 @@ module ldpc_dec_tb;
   endfunction
 
   function automatic string frame_name(input int index);
+    if (expected_case[index] == LONG_ERROR)
+      return $sformatf("frame %0d (long framing error)", index);
     if (expected_case[index] < 0)
-      return $sformatf("frame %0d (framing error)", index);
+      return $sformatf("frame %0d (short framing error)", index);
     return $sformatf("frame %0d (case frame %0d)", index, expected_case[index]);
   endfunction
 
+  function automatic logic [63:0] expected_record(input int index);
+    if (expected_case[index] == LONG_ERROR)
+      return LONG_RECORD;
+    if (expected_case[index] < 0)
+      return SHORT_RECORD;
+    return frame_record(expected_case[index]);
+  endfunction
+
   function automatic string record_fields(input logic [63:0] record);
     return $sformatf("outcome %0d shift %0d iterations %0d weight %0d n10 %0d n01 %0d spare %0d",
                      record[1:0], $signed(record[7:2]), record[12:8], record[28:16], record[47:32],
@@ -252,7 +267,7 @@ module ldpc_dec_tb;
       fail($sformatf("status record with no frame due: %h (%s)", record, record_fields(record)));
       return;
     end
-    expected = expected_case[record_index] < 0 ? FRAMING_RECORD : frame_record(expected_case[record_index]);
+    expected = expected_record(record_index);
     check(record === expected,
           $sformatf("%s status: expected %h (%s) got %h (%s)", frame_name(record_index), expected,
                     record_fields(expected), record, record_fields(record)));
@@ -343,6 +358,7 @@ module ldpc_dec_tb;
   int sts_stall_percent = 0;
   bit m_hold = 1'b0;
   bit sts_hold = 1'b0;
+  int sts_budget = -1;
   bit m_pending = 1'b0;
   bit sts_pending = 1'b0;
   logic [128:0] m_held = '0;
@@ -368,6 +384,8 @@ module ldpc_dec_tb;
       end
       if (sts_valid && sts_ready) begin
         check_record(sts_data);
+        if (sts_budget > 0)
+          sts_budget--;
         last_progress = cycle;
       end
 
@@ -378,7 +396,8 @@ module ldpc_dec_tb;
     end
 
     m_axis_tready <= monitors_on && !m_hold && !chance(m_state, m_stall_percent);
-    sts_ready <= monitors_on && !sts_hold && !chance(sts_state, sts_stall_percent);
+    // a budget of records lets a test take them one at a time; -1 is no limit
+    sts_ready <= monitors_on && !sts_hold && sts_budget != 0 && !chance(sts_state, sts_stall_percent);
   end
 
   // core reset: ports stay quiet from the fifth edge until the block is enabled again
@@ -449,7 +468,7 @@ module ldpc_dec_tb;
     if (errors == 0 && record_index < sent)
       fail($sformatf("%0d frames got no status record", sent - record_index));
     $display("%s: %0d checks, %0d frames sent, %0d records compared, %0d data beats, %0d frames lost to core reset, %0d errors",
-             test_name, checks, sent, record_index - lost, data_beats, lost, errors);
+             then_test == "" ? test_name : {test_name, " then ", then_test}, checks, sent, record_index - lost, data_beats, lost, errors);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -714,11 +733,10 @@ module ldpc_dec_tb;
     end
   endtask
 
-  task automatic finish_run();
+  task automatic finish_test();
     wait_records();
     wait_cycles(300);
     apb_read_check(STATUS, 32'h1);
-    end_run();
   endtask
 
   // resets
@@ -859,7 +877,7 @@ module ldpc_dec_tb;
     // A glitch on rst_n, far shorter than the reset minimum, reaches the core synchronizer one edge
     // before a one-beat frame is taken, so the core is reset at exactly the edge where that frame
     // is skipped. The skipped frame's page release must not outlive the reset.
-    expect_frame(-1);
+    expect_frame(SHORT_ERROR);
     @(negedge clk);
     queue_beats(-1, 0, 1, 1'b1, 1'b1);
     rst_n = 1'b0;
@@ -880,7 +898,7 @@ module ldpc_dec_tb;
     enable_block();
     queue_frame(2);
     queue_frame(3);
-    finish_run();
+    finish_test();
   endtask
 
   task automatic apb_reset_pulse_at(input int edges, input real offset);
@@ -945,7 +963,7 @@ module ldpc_dec_tb;
 
     for (int f = 5; f < 8; f++)
       queue_frame(f);
-    finish_run();
+    finish_test();
   endtask
 
   task automatic test_workload();
@@ -966,7 +984,7 @@ module ldpc_dec_tb;
     $display("FIGURE codeword_cycles %0d", longint'(mean));
     $display("FIGURE sustained_start_ns %0d", longint'(record_ns[first]));
     $display("FIGURE sustained_end_ns %0d", longint'(record_ns[record_index - 1]));
-    finish_run();
+    finish_test();
   endtask
 
   // enabled with no frame for the idle window, then one frame to show the block still decodes
@@ -995,7 +1013,7 @@ module ldpc_dec_tb;
     apb_read_check(CTRL, 32'h1);
 
     queue_frame(0);
-    finish_run();
+    finish_test();
   endtask
 
   // +next names a second case, run after the first has drained, with the table loaded again
@@ -1013,7 +1031,7 @@ module ldpc_dec_tb;
         return;
       send_case();
     end
-    finish_run();
+    finish_test();
   endtask
 
   task automatic test_framing();
@@ -1026,25 +1044,25 @@ module ldpc_dec_tb;
     queue_frame(0);
 
     // tlast at beat 100, then a good frame
-    expect_frame(-1);
+    expect_frame(SHORT_ERROR);
     queue_beats(-1, 0, 100, 1'b1, 1'b1);
     queue_frame(1);
 
     // two short frames in a row
-    expect_frame(-1);
+    expect_frame(SHORT_ERROR);
     queue_beats(-1, 0, 1, 1'b1, 1'b1);
-    expect_frame(-1);
+    expect_frame(SHORT_ERROR);
     queue_beats(-1, 0, 37, 1'b1, 1'b1);
     queue_frame(2);
 
     // long frame, tlast at beat 276
-    expect_frame(-1);
+    expect_frame(LONG_ERROR);
     queue_beats(-1, 0, 256, 1'b0, 1'b0);
     queue_beats(-1, 0, 20, 1'b1, 1'b1);
     queue_frame(3);
 
     // long frame paused among its dropped beats, which are taken after enable is cleared
-    expect_frame(-1);
+    expect_frame(LONG_ERROR);
     queue_beats(-1, 0, 256, 1'b0, 1'b0);
     queue_beats(-1, 0, 9, 1'b0, 1'b0);
     wait_beats(queued_beats);
@@ -1061,16 +1079,16 @@ module ldpc_dec_tb;
     enable_block();
 
     // missing tlast: the whole next frame is dropped with it
-    expect_frame(-1);
+    expect_frame(LONG_ERROR);
     queue_beats(4, 0, 256, 1'b0, 1'b0);
     queue_beats(5, 0, 256, 1'b1, 1'b1);
     queue_frame(6);
 
     // one beat short
-    expect_frame(-1);
+    expect_frame(SHORT_ERROR);
     queue_beats(7, 0, 255, 1'b1, 1'b1);
     queue_frame(7);
-    finish_run();
+    finish_test();
   endtask
 
   task automatic test_sts_stall();
@@ -1112,7 +1130,7 @@ module ldpc_dec_tb;
         @(posedge clk);
       sts_hold = 1'b0;
     end
-    finish_run();
+    finish_test();
   endtask
 
   task automatic test_config();
@@ -1212,7 +1230,229 @@ module ldpc_dec_tb;
     wait_cycles(600);
     check(accepted_beats == beats_before, "s_axis accepted a beat while CTRL.enable was 0");
     enable_block();
-    finish_run();
+    finish_test();
+  endtask
+
+  // framing errors and mixed streams
+  function automatic void queue_error(input int length);
+    if (length > 256) begin
+      expect_frame(LONG_ERROR);
+      queue_beats(-1, 0, 256, 1'b0, 1'b0);
+      queue_beats(-1, 0, length - 256, 1'b1, 1'b1);
+    end else begin
+      expect_frame(SHORT_ERROR);
+      queue_beats(-1, 0, length, 1'b1, 1'b1);
+    end
+  endfunction
+
+  // case frames, and framing errors as minus their length in beats (over 256 is long, tlast ends
+  // the dropped tail)
+  function automatic void queue_plan(input int plan [$]);
+    foreach (plan[i])
+      if (plan[i] >= 0)
+        queue_frame(plan[i]);
+      else
+        queue_error(-plan[i]);
+  endfunction
+
+  task automatic test_framing_traffic();
+    int plan [$];
+    load_case("traffic");
+    if (frame_count < 12)
+      return;
+    program_config(frame_config(0));
+    enable_block();
+    plan = '{0, -1, 1, 2, -257, 3, -255, 4, -300, -100, 5, 6, -17, -511, 7, 8, -260, 9, -128, 10, 11};
+    queue_plan(plan);
+    finish_test();
+  endtask
+
+  // Each framing error is sent right behind and right ahead of a decoded frame, with no gap. The
+  // records of frames 4, 6, 8 and 10 wait for their shift estimates.
+  task automatic test_framing_pairs();
+    int plan [$];
+    load_case("traffic");
+    if (frame_count < 12)
+      return;
+    program_config(frame_config(0));
+    enable_block();
+    plan = '{4, -100, 5, -276, 6, -257, 7, -255, 8, -1, -300, -40, 10, 2, -37, 3};
+    queue_plan(plan);
+    finish_test();
+  endtask
+
+  // every record is held at the port for 200 cycles, then taken alone
+  task automatic test_framing_stall();
+    int plan [$];
+    load_case("workload");
+    if (frame_count < 4)
+      return;
+    program_config(frame_config(0));
+    enable_block();
+    sts_budget = 0;
+    plan = '{0, -259, -50, 1, -1, -257, 2, 3};
+    queue_plan(plan);
+    for (int index = record_index; index < sent && !finished; index++) begin
+      while (!sts_valid && !finished)
+        @(posedge clk);
+      wait_cycles(200);
+      check(sts_valid === 1'b1 && sts_data === expected_record(index) && record_index == index,
+            $sformatf("%s with sts_ready low: sts_valid %b sts_data %h (%s), %0d records taken", frame_name(index),
+                      sts_valid, sts_data, record_fields(sts_data), record_index));
+      sts_budget = 1;
+      wait_record_of(index);
+    end
+    sts_budget = -1;
+    finish_test();
+  endtask
+
+  // accesses right after a core reset may end with PSLVERR until the APB side sees the reset end
+  task automatic wait_core_seen();
+    while ($realtime < core_rise_ns + 25.0)
+      @(posedge clk);
+  endtask
+
+  task automatic restart_block(input logic [127:0] config_word);
+    wait_core_seen();
+    apb_read_check(CTRL, 32'h0);
+    apb_read_check(STATUS, 32'h1);
+    enabled = 1'b0;
+    config_valid = 1'b0;
+    program_config(config_word);
+    enable_block();
+  endtask
+
+  // The long-frame bit of a page keeps its value through a core reset. Each round leaves the two
+  // pages' bits opposite to what the first two frames after the reset must write.
+  task automatic test_framing_reset();
+    longint base;
+    load_case("workload");
+    if (frame_count < 7)
+      return;
+    core_reset_pulse();
+    restart_block(frame_config(0));
+
+    // reset in the dropped tail of a long frame in page 1
+    base = accepted_beats;
+    queue_frame(0);
+    queue_error(266);
+    queue_frame(1);
+    queue_error(456);
+    wait_beats(base + 256 + 266 + 256 + 256 + 100);
+    core_reset_pulse();
+    restart_block(frame_config(0));
+    queue_error(262);
+    queue_error(200);
+    queue_frame(2);
+    queue_frame(3);
+    wait_records();
+
+    // reset 150 beats into case frame 4 in page 0
+    base = accepted_beats;
+    queue_error(300);
+    queue_error(30);
+    queue_frame(4);
+    wait_beats(base + 300 + 30 + 150);
+    core_reset_pulse();
+    restart_block(frame_config(0));
+    queue_error(99);
+    queue_error(258);
+    queue_frame(5);
+    queue_frame(6);
+    finish_test();
+  endtask
+
+  // The first access after each reset reads ITER. The case leaves every register but THRESH0 at
+  // its reset value, because the reset thresholds end every decode by iteration 3.
+  task automatic test_iter_reset();
+    logic [127:0] config_word;
+    logic [31:0] written;
+    written = 32'h0000_0A05;
+
+    // both resets at power-up
+    wait_core_seen();
+    apb_read_check(ITER, ITER_RESET);
+    load_case("iter_reset");
+    if (frame_count < 3)
+      return;
+    config_word = frame_config(0);
+    for (int f = 0; f < frame_count; f++)
+      check(frame_config(f) == config_word && config_word[127:32] == {WEIGHT_RESET, ITER_RESET, THRESH1_RESET},
+            $sformatf("iter_reset frame %0d has configuration %h", f, frame_config(f)));
+
+    // APB reset alone, after ITER was written
+    apb_write(ITER, written);
+    apb_read_check(ITER, written);
+    apb_reset_pulse();
+    apb_read_check(ITER, written);
+
+    // core reset alone
+    core_reset_pulse();
+    wait_core_seen();
+    apb_read_check(ITER, ITER_RESET);
+
+    // decodes past iteration 8 with ITER as reset
+    apb_write(THRESH0, config_word[31:0]);
+    apb_read_check(THRESH0, config_word[31:0]);
+    apb_read_check(THRESH1, THRESH1_RESET);
+    apb_read_check(WEIGHT, WEIGHT_RESET);
+    apb_read_check(ITER, ITER_RESET);
+    current_config = config_word;
+    config_valid = 1'b1;
+    enable_block();
+    for (int f = 0; f < frame_count; f++)
+      queue_frame(f);
+    finish_test();
+  endtask
+
+  // tests
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "idle": test_idle();
+      "traffic": begin
+        gap_percent = 25;
+        m_stall_percent = 30;
+        sts_stall_percent = 40;
+        test_vectors("traffic");
+      end
+      "weights": test_vectors("weights");
+      "stops": test_vectors("stops");
+      "clean": test_vectors("clean");
+      "limits": test_vectors("limits");
+      "tight": test_vectors("tight");
+      "framing": test_framing();
+      "sts_stall": test_sts_stall();
+      "core_reset": test_core_reset();
+      "apb_reset": test_apb_reset();
+      "config": test_config();
+      "framing_traffic": begin
+        gap_percent = 25;
+        m_stall_percent = 30;
+        sts_stall_percent = 40;
+        test_framing_traffic();
+      end
+      "framing_pairs": test_framing_pairs();
+      "framing_stall": test_framing_stall();
+      "framing_reset": test_framing_reset();
+      "iter_reset": test_iter_reset();
+      default: fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
+  // +then names a second test, started disabled and idle with the sinks always ready
+  task automatic start_next_test();
+    apb_write(CTRL, 32'h0);
+    enabled = 1'b0;
+    config_valid = 1'b0;
+    gap_percent = 0;
+    m_stall_percent = 0;
+    sts_stall_percent = 0;
+    m_hold = 1'b0;
+    sts_hold = 1'b0;
+    sts_budget = -1;
+    wait_cycles(20);
+    apb_read_check(STATUS, 32'h1);
   endtask
 
   // sequence
@@ -1221,6 +1461,7 @@ module ldpc_dec_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("next=%s", next_case));
+    void'($value$plusargs("then=%s", then_test));
     gap_state = 32'h9E37_79B9 ^ seed;
     m_state = 32'h85EB_CA6B ^ (seed << 3);
     sts_state = 32'hC2B2_AE35 ^ (seed << 7);
@@ -1242,27 +1483,11 @@ module ldpc_dec_tb;
     monitors_on = 1'b1;
     last_progress = cycle;
 
-    case (test_name)
-      "workload": test_workload();
-      "idle": test_idle();
-      "traffic": begin
-        gap_percent = 25;
-        m_stall_percent = 30;
-        sts_stall_percent = 40;
-        test_vectors("traffic");
-      end
-      "weights": test_vectors("weights");
-      "stops": test_vectors("stops");
-      "clean": test_vectors("clean");
-      "limits": test_vectors("limits");
-      "tight": test_vectors("tight");
-      "framing": test_framing();
-      "sts_stall": test_sts_stall();
-      "core_reset": test_core_reset();
-      "apb_reset": test_apb_reset();
-      "config": test_config();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    run_test(test_name);
+    if (then_test != "" && !finished) begin
+      start_next_test();
+      run_test(then_test);
+    end
     end_run();
   end
 
