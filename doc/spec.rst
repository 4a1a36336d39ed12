=========================
ldpc_dec specification
=========================

The block ``ldpc_dec`` is a hard-decision bit-flipping decoder for a
quasi-cyclic LDPC code of 32,768 bits at rate 7/8. It takes the hard read of
one codeword on a 128-bit AXI4-Stream, decodes it in place and returns the
corrected codeword on a second 128-bit AXI4-Stream, followed by a 64-bit status
record. When a decode ends with a nonzero syndrome, the record carries a
read-reference shift that the controller applies to its next read retry.

The SSD controller holds four instances, shared by its sixteen flash channels,
as the fast pass ahead of soft decoding. The block is one hardened level on
ASAP7 with about 50,000 placed cells and six SRAM macros. It is closed at
1.0 GHz at SS, 0.63 V, 100 C with 5% OCV, and for hold also at FF, 0.77 V, 0 C.
Ports, registers and their behaviour are given in the ldpc_dec interface
specification.


Code
====

The parity-check matrix has 32 row blocks and 256 block columns of
128 x 128 circulant permutations. The row blocks form four groups
(g = 0 to 3) of eight (r = 0 to 7). Every block column has exactly one
circulant in each group, so every code bit is in four checks and every row
block holds 32 circulants. A codeword is 256 columns of 128 bits, and the
syndrome is 32 rows of 128 bits (4,096 checks).

Column j is described by one 64-bit table word, which holds the row block
r\ :sub:`g`\ (j) and the shift s\ :sub:`g`\ (j) of its circulant in each group.

.. list-table:: Table word of column j
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Range
   * - [16g+6:16g]
     - s\ :sub:`g`\ (j)
     - 0 to 127
   * - [16g+10:16g+8]
     - r\ :sub:`g`\ (j)
     - 0 to 7
   * - all others
     - none
     - written as 0, ignored by the decoder

Row i of the circulant with shift s has its one in bit (i + s) mod 128 of the
column. The syndrome row S[g][r] is therefore::

    S[g][r][i] = XOR over j with r_g(j) = r of  x_j[(i + s_g(j)) mod 128]

and the unsatisfied-check bit that bit k of column j sees in group g is::

    u_g[k] = S[g][r_g(j)][(k - s_g(j)) mod 128]

The table loaded for operation revisits a row block within a group no sooner
than every fourth column, including across the wrap from column 255 to
column 0. The decoder also decodes a table that breaks this spacing, with the
same result and fewer columns per cycle.


Decoding algorithm
==================

The decoder keeps the channel read y, a flip mask f and the syndrome S. The
current decision is x = y XOR f. Every pass takes the columns in order 0 to
255, and the result is exactly that of processing them one at a time in that
order. The reference model computes this column-serial schedule, and the RTL
must match it bit for bit in every status field and output bit.

Syndrome pass
-------------

S is cleared and, for each column j, y\ :sub:`j` rotated into each group's row
order is XORed into row r\ :sub:`g`\ (j)::

    S[g][r_g(j)][i] ^= y_j[(i + s_g(j)) mod 128]

The syndrome weight W0 is the number of ones in S after the pass.

Iterations
----------

Iteration k uses the 4-bit threshold T\ :sub:`k` and the 2-bit
channel-mismatch weight w. For each column j in order, and each bit k of it::

    e_k = u_0[k] + u_1[k] + u_2[k] + u_3[k] + (f_k ? w : 0)
    v_k = (e_k >= T_k)

The flip vector v then updates the column and the four syndrome rows::

    f_j ^= v
    S[g][r_g(j)][i] ^= v[(i + s_g(j)) mod 128]    for g = 0 to 3

Iteration 1 takes f as zero for every column. Each later iteration reads the
flip mask left by the one before it. The energy ranges from 0 to 7, so a
threshold of 8 or more never flips and a threshold of 0 flips every bit.

Two 16-bit saturating counters run over the whole decode. n10 counts flipped
bits whose decision x\ :sub:`k` before the flip is 1, and n01 those whose
decision is 0. The syndrome weight after iteration k is Wk. The weight change
of one column is exact, because a circulant is a permutation and every
flipped bit toggles four distinct checks::

    dW = 4 * popcount(v) - 2 * sum over flipped bits k of (u_0[k] + u_1[k] + u_2[k] + u_3[k])

In the syndrome pass the same formula holds with v = y\ :sub:`j`.

Stop decision
-------------

The decode has a maximum of 1 to 16 iterations and an abort window A of 0 to
15. A run counter starts at zero. After iteration k the following rules are
applied in this order, and the first that holds ends the decode:

1. Wk = 0 ends the decode as corrected.
2. The run counter is incremented when Wk >= W(k-1) and cleared otherwise.
   When A is not 0 and the counter reaches A, the decode ends as early abort.
3. When k equals the maximum, the decode ends as iteration limit.
4. Otherwise iteration k+1 follows.

Early abort therefore takes precedence over the iteration limit when both hold
after the same iteration.

When W0 = 0 the codeword is clean. It gets one copy pass with flipping
disabled, which writes y to the output, and is reported as corrected with
zero iterations, weight 0, n10 = n01 = 0 and shift 0, whatever the threshold
of iteration 1. No iteration is run.

The output codeword is y XOR f after the last iteration, or y after the copy
pass. The status record carries the outcome, the shift, the number of
iterations run, the syndrome weight after the last pass and both counts.

Shift estimator
---------------

On early abort and on iteration limit the shift is::

    shift = trunc( gain * (n10 - n01) / (16 * (n10 + n01)) )

where gain is the unsigned 8-bit register value with four fraction bits, n10
and n01 are the saturated 16-bit counts and trunc rounds toward zero. The
result is saturated to a signed 6-bit value (-32 to 31 reference steps) and is
0 when n10 + n01 = 0. A corrected decode reports shift 0.

The saturation is unreachable. Since abs(n10 - n01) <= n10 + n01, the
magnitude of the quotient is at most gain / 16 <= 255 / 16 = 15.94, so the
truncated shift lies in -15 to 15. The saturation is built as specified, and
its branch is excluded from coverage with this proof. The estimator forms the
24-bit numerator gain x abs(n10 - n01) in eight multiply steps and divides it
by the 21-bit denominator 16 x (n10 + n01) in 24 restoring steps, one quotient
bit a cycle, and applies the sign afterwards. The result is ready 34 cycles
after the estimate starts.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Unit
     - Module
     - Instance
     - Contents
   * - Page loader
     - ``page_loader``
     - ``u_loader``
     - frames the read stream, writes the free page buffer, marks framing
       errors
   * - Syndrome register file
     - ``synd_regfile``
     - ``u_synd``
     - 4 banks of 8 rows of 128 bits in flip-flops, one read and one toggle
       write per bank and cycle, one clock gate and one clear flag per row
   * - Flip pipeline
     - ``flip_pipe``, ``qc_rotate``
     - ``u_flip``
     - forward rotation, energy, compare, flip, reverse rotation, write-back,
       eight 128-bit rotators, flag tail buffer
   * - Counters
     - ``decode_counters``
     - ``u_count``
     - n10, n01 and the running syndrome weight
   * - Iteration control
     - ``iter_ctrl``
     - ``u_ctrl``
     - pass sequencing, table prefetch, hazard interlock, stop decision,
       speculative issue and squash
   * - Shift estimator
     - ``shift_est``
     - ``u_shift``
     - sequential multiplier and divider, sign and saturation
   * - Output streamer
     - ``out_streamer``
     - ``u_stream``
     - drains the output buffer to the corrected-data stream, queues and sends
       status records
   * - Configuration
     - ``apb_if``, ``cfg_regs``
     - ``u_apb``, ``u_cfg``
     - APB slave, request and acknowledge handshake, registers and table port
       in the core domain
   * - Wrappers
     - ``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_2ff``
     - macros and cells
     - the PDK's fakeram macros, each with its clock gate and enable
       flip-flop, ICG cells and two-flop synchronizers

The macros are ``u_page0``, ``u_page1``, ``u_flag0``, ``u_flag1`` and
``u_outbuf`` (fakeram_256x128) and ``u_table`` (fakeram_256x64).


Syndrome loop
=============

A column reads its four syndrome rows, decides its flips and writes the rows
back in four stages. A row read in cycle t is written at the end of cycle
t+3, so the read of column j+4 sees the write of column j. Because the table
revisits a row block no sooner than every fourth column, this gives the
column-serial result at one column per cycle. The stage names are fixed,
since the stage-balance table from the routed database is reported by them.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Stage
     - Registers
     - Logic
   * - L1 read
     - ``u_synd`` rows to ``l1_*``
     - 8:1 row select in each bank, forward rotation by the high shift bits
   * - L2 decide
     - ``l1_*`` to ``l2_*``
     - rest of the forward rotation, four-input count plus weight, threshold
       compare, flip, new flags, output word
   * - L3 return
     - ``l2_*`` to ``l3_*``
     - reverse rotation by the high shift bits in each group
   * - L4 write
     - ``l3_*`` to ``u_synd`` rows
     - rest of the reverse rotation, XOR into the addressed row

The boundaries are balancing parameters over the whole loop, not only the
split of each rotator. The L2/L3 boundary may fall inside the decision (energy
registered in L2, compare in L3), because the forward half carries the row
select, seven rotator levels and the decision while the reverse half carries
seven levels and the XOR. The first synthesis places the boundaries so that no
stage's worst setup slack is more than 150 ps above the loop's worst.

A prefetch stage ahead of L1 reads the table word and registers separate
copies of the row selects and shifts for each stage. These are the
high-fanout control registers. Each shift bit drives about 128 selects in a
rotator level, so it is cloned about six times from placed timing, and no
control register may drive more than 24 loads.

Hazard interlock
----------------

The prefetch stage compares the four row blocks of the incoming column with
those of the three columns in L1 to L3. On any match in the same group it
holds the column and issues a bubble, until the matching column has written
its row. The interlock works across the wrap from column 255 to column 0 and
across passes, so a table that breaks the spacing decodes to the same result.
The table for operation never triggers it.

Every stall is taken in the prefetch stage. The column stays there, with
``pre_valid`` held, on a hazard, and also when it is the first column of a
copy pass or of iteration 1 while the output buffer is not free (see
Throughput). Meanwhile a bubble enters L1 and the column behind is fetched
from the table again in every stalled cycle. L1 to L4 never hold a column,
so a clear, which empties the prefetch stage, never meets a stall.

Counts and weight
-----------------

The flip counts and the weight change of a column are computed from L2 values
in pipelined adders outside the loop, and accumulated into n10, n01 and the
running weight. A pass-end marker travels with the last column of each pass
through these adders. The weight, n10, n01 and the iteration count are taken
when the marker arrives, and the stop decision, the status record and the
estimator use only those values.

Flag tail buffer
----------------

Iteration k reads the flag bank written by iteration k-1 and writes the other
bank. The flag word of a column is written at most four cycles after it is
read, so at a pass boundary the writes of columns 252 to 255 would meet the
next pass's reads of columns 0 to 3 on the same single-port bank. The flag
words of columns 252 to 255 therefore go to a four-entry register tail buffer
instead of the bank. The next pass reads these four columns from the buffer
and rewrites each entry after reading it. Iteration 1 takes f as zero for all
256 columns and reads neither a bank nor the tail buffer, since the buffer
still holds the previous codeword's flags.

Speculative issue and squash
----------------------------

The stop decision is known a few cycles after the last column of a pass. The
next pass's first columns are issued before it, so passes follow each other
without bubbles. When the decision is to continue, these columns are simply
the next pass. When the decision is a stop, they are squashed:

* Their valid bits in L2 to L4 and in the count and weight adders are cleared,
  so they never reach n10, n01, the weight, the iteration count or the output
  buffer. Output-buffer writes are placed after the decision point for this
  reason.
* Their writes to the register file and to a flag bank may already have
  happened. These are discarded. The register file and the accumulators are
  cleared after the last squashed column has left the loop and the adders, and
  no later pass reads a flag bank before iteration 1 of the next codeword has
  rewritten it.
* The page buffer of the codeword is released only at the stop decision,
  after its last speculative read. ``release_pending`` is set at the edge
  after a stop (``go_stop``) or a skipped framing-error frame, and the loader
  frees the page at the next edge. A clean codeword keeps its page at the
  copy decision, since the copy pass reads it, and releases it at the stop
  decision after the copy pass's last read.

The decision after the syndrome pass is handled the same way. When W0 = 0,
the speculative columns of iteration 1 are squashed. The register file, the
weight and both counts are cleared after the last squashed column has left
the loop and the adders, and only then does the copy pass start at column 0.
A clean codeword is thus reported as corrected with zero iterations, weight 0
and zero counts, whatever the iteration-1 threshold.


Memories and passes
===================

All macros are single-port, with one-cycle read latency.

.. list-table::
   :header-rows: 1
   :widths: 20 18 30 32

   * - Instance
     - Macro
     - Holds
     - Access in a pass
   * - ``u_page0``, ``u_page1``
     - fakeram_256x128
     - channel read y, ping-pong between loading and decoding
     - the loader writes one, the decoder reads the other in every pass
   * - ``u_flag0``, ``u_flag1``
     - fakeram_256x128
     - flip mask f, ping-pong by iteration
     - one bank read, the other written, none in the syndrome pass
   * - ``u_outbuf``
     - fakeram_256x128
     - corrected word y XOR f
     - written in every pass after the syndrome pass, read by the streamer
   * - ``u_table``
     - fakeram_256x64
     - parity-check table
     - read in every pass, accessed over APB only while disabled and idle

The cycles of each access in a codeword, and each macro's duty, are given
under Power (Macro accesses).

Throughput
----------

A pass issues one column per cycle, 256 cycles. With the tail buffer and
speculative issue, the passes of one codeword follow without bubbles, so a
three-iteration decode (the syndrome pass and three iterations) issues columns
for 4 x 256 = 1,024 cycles. The only gap per codeword is at its final stop.
The next codeword's syndrome pass needs a cleared register file, so it waits
for the decision (table fetch, four loop stages, three adder stages, about ten
cycles after the last issue) and the clear. This gives about 1,035 cycles per
codeword, and the requirement of at most 1,040 leaves the gap 16 cycles.

The streamer drains codeword N from the output buffer while codeword N+1 runs
its syndrome pass. The drain starts when the streamer takes N's record into a
slot and issues its 256 reads in 256 cycles when the corrected-data consumer
is ready. N+1's first output-buffer write comes at least 256 cycles plus the
write delay after its syndrome pass starts, so a ready consumer never stalls
the decoder. The decoder writes the output buffer only while no drain is in
progress and no record waits to be taken, and N+1 stalls at its first write
otherwise, so a consumer that stalls slows decoding and a codeword in the
output buffer is never overwritten before its drain.

A codeword that ends by early abort or at the iteration limit waits for its
shift estimate, 35 cycles after the decision, before the streamer takes its
record, and its drain starts that much later. Back to back, such codewords
therefore take up to about 30 cycles more than a corrected one, since N+1's
first write can come before N's drain ends. The throughput requirement is
stated for corrected three-iteration decodes, which the bench's workload
measures, and is not affected. The figure of about 30 cycles is an estimate
from this timeline and has not been measured. The loader fills a page in 256
cycles, well inside a decode, and takes frame N+2 into a page only after that
page has been released by the decode of frame N.

Frames and records
------------------

A frame closes at tlast or at its 256th beat, whichever comes first. A frame
of exactly 256 beats with tlast on the last is good. A frame that ends early
is a framing error. A frame whose 256th beat comes without tlast is a framing
error, and only in this case are the following beats accepted and dropped
through the next tlast. A short frame of 100 beats followed by a good frame
thus gives a framing-error record for the first and a normal decode of the
second.

Frames fill the two page buffers in strict alternation, page 0 first after a
core reset. A framing-error frame keeps its turn, the decoder skips it, and
its record goes out in order with no data beats. The record has outcome
framing error and bit 16, the lowest bit of the weight field, set for a long
frame and clear for a short one. Every other field is 0. The loader keeps a
long-frame bit for each page beside its error bit. Both are written when the
write stage closes the frame, the long-frame bit from the loader's dropping
state, which is set in that cycle exactly when the frame closed at its 256th
beat without tlast. The long-frame bit has no reset, because it is read only
with the page's error bit, which has one. A framing-error frame is skipped
only when no record is pending, so its record never overwrites one that waits
for the estimator. The record's fields, bit 16 among them, are copied at the
skip, from the page that ``head_page`` names in that cycle, and the page is
released at the next edge. Every frame gives exactly one record, and records leave in
frame order. The record of a decoded codeword is offered after its last data
beat has been accepted. The streamer has two record slots, one waiting at the
status port and one with the codeword in the output buffer. A codeword closes
only when its record has a slot, so a stalled status consumer stalls decoding
as a stalled data consumer does. The record's fields are copied at the
decision, so a later codeword cannot change them while the record waits. The
estimator starts in the cycle after the decision of an aborted or
iteration-limited codeword, its result comes 34 cycles later (one cycle when
both counts are 0), and the record waits for it before the streamer takes it.

Enable and idle
---------------

Clearing CTRL.enable stops the loader at the next frame boundary. A frame in
progress is completed, including the dropped beats of a long frame, and
frames already accepted are decoded and delivered. The block is idle when no
frame is in progress or held in a page buffer, no column is in flight, no
codeword is in the output buffer and no record waits. STATUS.idle shows this
over APB, and the table can be read or written only while the block is
disabled and idle.

Configuration registers can be written at any time. Each codeword copies them
when its syndrome pass starts and uses that copy to the end of its decode.
ITER resets to 0x0000_020F, a maximum of 16 iterations with an abort window
of 2, so a codeword decoded after a core reset and before ITER is written may
run up to 16 iterations. With THRESH0 and WEIGHT also at their reset values,
iteration 1 flips only bits whose four checks all fail, which satisfies them,
and iterations 2 and 3, still at threshold 4, find no bit to flip, so such a
decode ends corrected or by early abort by iteration 3. The 16-iteration
limit shows at the ports once THRESH0 or WEIGHT has been written. An APB
reset alone leaves ITER as it was.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Clock
     - Domain
     - func
     - shift
   * - ``clk``
     - core, streams, macros
     - 1.0 ns (0.8 ns in the 1.25 GHz grade)
     - 10 ns
   * - ``apb_clk``
     - APB slave side
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. The mode
``shift`` holds ``scan_en`` at 1 and shifts at 100 MHz. All flip-flops are
positive-edge scan flip-flops with synchronous reset or none, since the PDK's
scan cells have no asynchronous reset. There is no latch and no negative edge.
Data-path registers that are always qualified by a valid bit have no reset.

Each reset port is asynchronous and enters its domain through a two-flop
synchronizer (``u_rst_sync`` for ``rst_n``, ``u_apb_rst_sync`` for
``apb_rst_n``). A third synchronizer (``u_core_rst_apb_sync``) lets the APB
side see the core reset. In the core domain one register (``core_reset_n``)
follows the synchronizer and drives the reset of every unit. The flip-flops
of ``s_axis_tready``, ``m_axis_tvalid`` and ``sts_valid`` also take the
synchronizer's output, so that they fall at the same edge as
``core_reset_n`` and no port takes a transfer at the edge that resets its
unit. The flow copies ``core_reset_n`` by location so that none drives more
than 24 loads, and never copies a synchronizer's own stages. ``rst_n`` must be low for at least three ``apb_clk``
periods so that the APB side always sees it, and both clocks must run while
any reset is low.

All configuration and the table port live in the core domain. An APB access
crosses as a four-phase request and acknowledge through two-flop
synchronizers. Address, direction and write data are held in the APB domain
while the request is high, and read data and error in the core domain while
the acknowledge is high. The APB side raises a request only while it sees the
acknowledge low, also in its first cycle after a reset, so a stale
acknowledge is never taken for a new access. A setup phase sampled at the
first ``apb_clk`` edge after ``apb_rst_n`` rises, while the APB side's
synchronized reset is still low, counts for the access that follows. ``apb_prdata``, ``apb_pready``
and ``apb_pslverr`` come from flip-flops, as does every other output port.

Scan uses 16 chains on ``clk`` (``scan_in[15:0]``) and one on ``apb_clk``
(``scan_in[16]``), with no chain ending on a synchronizer's first stage.
Every clock gate is an ICG cell whose test enable is ``scan_en``, so every
gate is open while the chains shift. The chains are stitched after the first
placement, again after the fanout copies are made and again after the clock
tree is built, before any repair. Before the tree exists, the flip-flops of
each domain are dealt out to 16 strips of equal count (one for ``apb_clk``),
keeping the flip-flops of one clock leaf together. Once the tree is built,
each domain's flip-flops are taken in the order of a walk down its tree, which
finishes every branch before it leaves, and cut into chains of equal count.
Neighbours in a chain then share a leaf or the nearest buffer that the tree
allows, so a scan hop seldom sees the skew and derate of two far branches and
scan inputs need little hold padding.
The ``clk`` chains must stay within 2% of their mean length, which the
floorplan check holds. The lengths of each layout are written by
``make handoff`` into the scan table of the hand-off views.


Clock gating
============

Every register group of eight bits or more that has a load enable is behind a
clock gate. The register file has one gate per row in the RTL
(``clock_gate``). Synthesis gates the other groups from their load enables,
with at least 8 and at most 16 flip-flops behind a gate, and ties the gates'
test enables low. The scan swap after the floorplan joins every test enable
to ``scan_en`` and stops the flow if any gate's test enable is left on
another net. The loop's stage registers load only while their stage holds a
column, so their gates close while no column is in flight, and the same holds
for the counters' stages and the output buffer's write port. The loader's
write stage loads whenever a beat could be stored, and the streamer's words
while they hold or receive data, so that no stream or status input reaches a
gate's enable (see the 1.25 GHz grade).

The groups below stay on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Registers
     - Reason
   * - ``u_rst_sync``, ``u_apb_rst_sync``, ``u_core_rst_apb_sync``,
       ``u_apb.u_req_sync``, ``u_apb.u_ack_sync``
     - synchronizers sample an asynchronous input at every edge
   * - ``core_reset_n`` and its copies
     - the core reset must reach every unit at the next edge
   * - ``u_ctrl.squash`` and the stage valid bits
     - they are the qualifiers from which the gates' enables come, and load
       at every edge
   * - ``u_ctrl.l3_row_hot`` (32 bits)
     - it feeds the register file's row gates at every edge, and a held value
       would repeat the last row write
   * - single flags and groups under eight bits
     - a gate would cost more than it saves

A gate's enable must meet the ICG's setup at SS with the full uncertainty.
Every enable comes from a register or one gate behind registers, never from
the loop's datapath or from a port, so the gates add no logic to the loop and
no handshake input reaches a gate. The share of
flip-flops behind a gate is reported by unit by ``make gated-share``, which
fails below 92% and on any gate whose test enable is not ``scan_en``. The
macros' clock gates are described under Power.


Power
=====

Power is judged by sign-off at TT on the extracted layout, over the
sustained window of the bench's workload run. The window holds nine
codeword intervals of 1,034 cycles (9,306 cycles, from 20,577 to 29,883 ns
at 1.0 GHz and from 18,582 to 26,027 ns at 1.25 GHz). Idle power is measured
the same way outside sign-off by ``scripts/power_idle.sh``, on the idle run,
which holds the block enabled with no frame for 9,306 ns. To every macro
instance sign-off adds the allowance of the limits (3.5 mW for each
fakeram_256x128 and 2.0 mW for the fakeram_256x64 at 1.0 GHz, 4.4 and 2.5 mW
at 1.25 GHz), on top of its Liberty power and whatever its activity. Gating
a macro's clock therefore lowers its Liberty clock power and leaves the
allowance as it is.

The fakeram Liberty views have a typical corner only and charge 1.345 pJ to
each edge of the clock pin, whether or not ``ce_in`` is high, and 0.013 pJ to
each transition of another input. Every figure in this section rests on
those views and on the allowance, and is an estimate.

Release 1.2 baseline
--------------------

The figures are those of the ECO layout of run flow-27, which run flow-28
rebuilt at commit b5465bd with the same DEF, byte for byte. The workload
figures come from flow-28's sign-off of that layout with both grades'
configurations, the idle figures from ``scripts/power_idle.sh`` on the same
layout in flow-27. Each instance's power in sign-off's instance report was
put into a group by its cell and name. The SRAM clock power is two edges of
1.345 pJ a cycle for each macro, and the rest of the macros' Liberty power,
leakage aside, is their other pins and read-data nets. Clock buffers are the
tree's buffers, including the macros' early taps. The clock gates are the 452
of release 1.2's layout (release 1.0 had 453), and release 1.3 adds the six
macro gates.

.. list-table:: Release 1.2 power by group (mW)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group
     - Workload, 1.0 GHz
     - Workload, 1.25 GHz
     - Idle, 1.0 GHz
     - Idle, 1.25 GHz
   * - SRAM clock (Liberty)
     - 16.14
     - 20.17
     - 16.14
     - 20.17
   * - SRAM allowance
     - 19.50
     - 24.50
     - 19.50
     - 24.50
   * - SRAM other (Liberty)
     - 0.23
     - 0.28
     - 0.00
     - 0.00
   * - Clock buffers
     - 6.86
     - 8.57
     - 2.09
     - 2.61
   * - Clock gates (452)
     - 0.82
     - 1.03
     - 0.23
     - 0.29
   * - Registers
     - 12.40
     - 15.50
     - 0.93
     - 1.16
   * - Combinational
     - 4.67
     - 5.83
     - 0.00
     - 0.00
   * - Leakage, 0.77 mW of it the macros'
     - 0.85
     - 0.85
     - 0.86
     - 0.86
   * - Total
     - 61.46
     - 76.74
     - 39.75
     - 49.60

The macros take 59.6% of the workload power at 1.0 GHz and 91.6% of the idle
power. Their Liberty clock power does not depend on their accesses, so an
idle block spends 16.1 mW (20.2 mW at 1.25 GHz) clocking macros that it
never reads. The units split as follows. A unit's row holds its registers,
gates and logic with their leakage, and its register copies.

.. list-table:: Release 1.2 power by unit (mW)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Unit
     - Workload, 1.0 GHz
     - Workload, 1.25 GHz
     - Idle, 1.0 GHz
     - Idle, 1.25 GHz
   * - Six macros, Liberty
     - 17.14
     - 21.23
     - 16.91
     - 20.95
   * - Six macros, allowance
     - 19.50
     - 24.50
     - 19.50
     - 24.50
   * - Clock tree
     - 6.87
     - 8.58
     - 2.10
     - 2.62
   * - ``u_ctrl``
     - 6.85
     - 8.56
     - 0.71
     - 0.89
   * - ``u_flip``
     - 5.99
     - 7.49
     - 0.09
     - 0.11
   * - ``u_synd``
     - 2.14
     - 2.67
     - 0.04
     - 0.04
   * - ``u_count``
     - 0.90
     - 1.13
     - 0.03
     - 0.03
   * - Timing repair buffers
     - 0.65
     - 0.81
     - 0.01
     - 0.01
   * - ``u_stream``
     - 0.55
     - 0.68
     - 0.06
     - 0.07
   * - ``u_loader``
     - 0.16
     - 0.19
     - 0.25
     - 0.31
   * - Port buffers
     - 0.08
     - 0.10
     - 0.00
     - 0.00
   * - Hold buffers (997)
     - 0.07
     - 0.09
     - 0.00
     - 0.00
   * - ``u_cfg``, ``u_apb``, ``u_shift``
     - 0.06
     - 0.07
     - 0.04
     - 0.05
   * - Top level, wrappers, resets, spares
     - 0.51
     - 0.64
     - 0.02
     - 0.03

The 1,214 register copies take 2.69 mW, most of it in ``u_ctrl``. The 360
copies of ``squash`` take 0.46 mW of that at every edge, busy or idle, and
0.29 mW more in the leaf buffers that clock them. At idle the loader's write
stage is clocked in every cycle (0.22 mW), because it loads whenever a beat
could be stored.

Macro accesses
--------------

Column j of pass p of a codeword is issued in cycle c = 256p + j, counted
from the codeword's first issue. It reads the table in cycle c, the page
buffer and the flag bank in c + 2 (the prefetch stage), and writes the
register file and the flag bank in c + 6 (L4) and the output buffer in
c + 9. The syndrome pass is p = 0 and iteration k is p = k. After the last
column of iteration 3, columns of a fourth pass are issued speculatively
until the decision about eight cycles later, and are squashed. The next
codeword's issue starts at cycle 1,034. In cycles 0 to 255, while the
syndrome pass runs, the streamer drains the previous codeword from the
output buffer and the loader writes the following frame into the page that
the previous codeword released.

.. list-table:: Macro accesses in a codeword of the sustained workload
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Macro
     - Accesses (cycles from the codeword's first issue)
     - Cycles
     - Duty
     - Duty in the window
   * - page being decoded
     - reads by passes 0 to 3 (2 to 1,025), 6 speculative
     - 1,030
     - 99.6%
     - \-
   * - page being loaded
     - writes of the following frame (0 to 255)
     - 256
     - 24.8%
     - \-
   * - ``u_page0``, ``u_page1``
     - the two roles in turn, mean of two codewords
     - 643
     - 62.2%
     - 52.5%, 63.6%
   * - ``u_flag1``
     - written by iteration 1 (262 to 513) and 3 (774 to 1,025), read by
       iteration 2 (514 to 765), 6 speculative reads
     - 762
     - 73.7%
     - 73.7%
   * - ``u_flag0``
     - written by iteration 2 (518 to 769), read by iteration 3 (770 to
       1,021), 2 speculative writes
     - 506
     - 48.9%
     - 48.9%
   * - ``u_outbuf``
     - written by iterations 1 to 3 (265 to 1,032), drain reads of the
       previous codeword (0 to 255)
     - 1,024
     - 99.0%
     - 99.0%
   * - ``u_table``
     - read by passes 0 to 3 (0 to 1,023), 8 speculative (to 1,031)
     - 1,032
     - 99.8%
     - 97.0%
   * - All six
     - 4,610 of 6,204 macro-cycles
     -
     - 74.3%
     - 72.5%

Columns 252 to 255 keep their flags in the tail buffer, so each bank sees
252 reads or writes a pass. The counts and cycles were taken per codeword
from the macros' enables in the workload run of the RTL, and the window's duty is the
share of ``ce_in`` high in the activity of flow-28's sign-off. The window
differs from the steady state only in the page buffers and the table,
because the bench's stream ends before the window does, so the window holds
nine decodes and seven page loads. APB accesses reach the table only while
the block is disabled and idle, so they are outside both windows.

SRAM clock gating
-----------------

Each macro wrapper holds a clock gate (``u_<macro>.u_gate``) between the
macros' early tap and the macro's clock pin, and the flip-flop
``u_<macro>.gate_enable`` that drives the gate's enable. The flip-flop
registers the wrapper's input ``ce_next``, which the unit that drives the
macro forms from the access of the following cycle. The gate is therefore
open in exactly the cycles in which ``ce`` is high, APB table reads and
writes included, with one exception at the table. The test enable is
``scan_en``. The tap is moved up the tree by the gate's delay, so that the
macro's clock still arrives about 100 ps early at SS.

.. list-table:: Gate enables
   :header-rows: 1
   :widths: 16 16 10 36 22

   * - Macro
     - Enable register
     - Unit
     - ``ce_next``
     - Requesters
   * - ``u_page0``, ``u_page1`` (page p)
     - ``u_page0.gate_enable``, ``u_page1.gate_enable``
     - ``u_loader``
     - ``(rst_n & s_axis_tvalid & s_axis_tready & ~frame_stored.dropping &
       frame_stored.fill_page == p) | (dec_rd_en_next & dec_rd_page_next == p)``
     - the write of a beat accepted at the port, which is made in the next
       cycle, and the decoder's page read in L0
   * - ``u_flag0``, ``u_flag1`` (bank b)
     - ``u_flag0.gate_enable``, ``u_flag1.gate_enable``
     - ``u_ctrl``
     - ``(flag_write_next & l2_bank == b) | (live_next & (pre_load ?
       fetch_bank_read[b] : held_bank_read[b]))``
     - the flag write of the column now in L2, and the flag read of the
       column that L0 holds next, fetched or held
   * - ``u_outbuf``
     - ``u_outbuf.gate_enable``
     - ``u_stream``
     - ``outbuf_ce_next``, the D of ``outbuf_ce``: ``rst_n & (issue |
       dec_wr_en)``, where ``m_axis_tready`` picks ``issue_taken`` or
       ``issue_held`` as the issue
     - drain reads and the decoder's writes
   * - ``u_table``
     - ``u_table.gate_enable``
     - ``u_cfg``
     - ``dec_tbl_rd_en_next | (rst_n & (table_access | (table_pending &
       ~table_issue)))``
     - the decoder's fetches and refetches, APB table reads and writes

``live_next`` is ``rst_n`` with neither ``squash`` nor its next value, and
``flag_write_next`` holds it too. ``dec_rd_en_next`` and
``dec_tbl_rd_en_next`` come from ``u_ctrl`` and are qualified by ``rst_n``
in the same way. The stall settles late, so the fetched and the held
column are decoded apart, and ``pre_load`` only picks between them in front
of the enable flip-flops. A refetch in the following cycle would
need that cycle's hazard, so ``dec_tbl_rd_en_next`` counts every fetch that
is not squashed as one. The table's gate is therefore the only one that
opens in more cycles than its accesses. It also opens in the cycle after the
last fetch of a copy pass or of the last allowed iteration, where no refetch
follows.

The enable flip-flop has no reset of its own. Every term of ``ce_next`` is
qualified by ``rst_n``, so the flip-flop loads 0 at the first edge of a
reset and the gate passes no edge after that until the reset ends, scan
aside. The flip-flop is clocked by the ordinary tree, while the gate sits on
the early tap. Its setup into the gate therefore loses the offset and the
gate's delay, about 140 ps at SS, and keeps about 800 - 140 - 30 - 80 - 30 =
520 ps at 0.8 ns after the uncertainty, clock-to-Q and the gate's setup,
less its wire. Hold into the gate gains the offset. ``s_axis_tvalid`` and
``m_axis_tready`` reach the D of the page buffers' and the output buffer's
enable flip-flops, which are timed against the port budgets (see Port
handshakes).

A macro whose clock is stopped keeps its read data. The RTL uses read data
only in the cycle after a read:

* The page word and the flag word enter L1 only when L0 issued the read,
  since ``l0_valid`` is set only by a column that advanced from L0 while
  its page and flag reads were made.
* The output buffer's word enters the queue only with ``data_valid``, one
  cycle after the read that ``outbuf_ce`` made.
* The table word enters ``cfg_rdata`` only in the cycle after the APB read
  (``table_read_wait``).
* The prefetch registers load the table word whenever L0 is free, also when
  no column was fetched in the cycle before. Such a word arrives with
  ``pre_valid`` low and is never used.

The gating therefore changes no value that the logic uses. A gated macro
sees no edge at which its model could turn the read data to X, so the bench
alone no longer catches a late use. The clock-gating check
(``make gating-sim``) turns a gated macro's output to X after every edge at
which its gate was closed, and fails a run in which a macro's ``ce`` is high
at an edge that its gate did not pass. On the workload's sustained window it
measured each gate open in exactly its ``ce`` cycles, with the duties given
under Macro accesses, and in the idle run no gate passes an edge.

While the chains shift, ``scan_en`` opens every gate, and the macros' ``ce``
and ``we`` come from registers that are shifting. Every macro then takes
reads and writes of whatever the chains hold. The page buffers, flag banks
and output buffer are rewritten by the next frames, but the table is not, so
it must be loaded again after a scan test.

The saving is the SRAM clock power of the cycles without an access, less
six gates and six enable flip-flops (about 0.02 mW).

.. list-table:: Expected saving of SRAM clock gating (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - Workload, 1.0 GHz
     - Workload, 1.25 GHz
     - Idle, 1.0 GHz
     - Idle, 1.25 GHz
   * - ``u_page0``
     - 1.28
     - 1.60
     - 2.69
     - 3.36
   * - ``u_page1``
     - 0.98
     - 1.22
     - 2.69
     - 3.36
   * - ``u_flag0``
     - 1.37
     - 1.72
     - 2.69
     - 3.36
   * - ``u_flag1``
     - 0.71
     - 0.88
     - 2.69
     - 3.36
   * - ``u_outbuf``
     - 0.03
     - 0.03
     - 2.69
     - 3.36
   * - ``u_table``
     - 0.08
     - 0.10
     - 2.69
     - 3.36
   * - Total, less the gates
     - 4.43
     - 5.53
     - 16.13
     - 20.16

The workload columns use the window's duty. At the steady-state duty of
74.3% the saving is 4.13 and 5.16 mW.

Register-file clear
-------------------

In release 1.2 the clear drives the D logic of all 4,096 register-file
flip-flops and the 32 row gates from ``squash``, which the flow copies 360
times to hold its 8,225 loads. The copies are on the free clock.

In release 1.3 each row of the register file has one ``pending`` flag on
the row's own gated clock. The clear is one register per bank
(``synd_clear``), loaded with the next value of ``squash`` and held at 1
during reset. It reaches only its bank's eight row gates and holds the
bank's write selects low. An edge that the clear opens without a write sets
``pending``, and the next edge, which ``pending`` opens, zeroes the row and
drops the flag. During reset the flag is held set, so the rows are zero when
reset ends. The rows are held inverted (``inverse_row``), and a row bit loads
all ones while ``pending`` is set and its own value XOR the write data
otherwise. The flag then enters each bit's logic once, and the bit costs the
same cells as the clear of release 1.2. No stage gains a logic level, so the
loop's stage spread stays within 150 ps (86.5 ps in release 1.2).

``synd_clear`` rises with ``squash``, and the rows are zeroed two edges
later. That is the earliest edge at which a column enters L0 after a
squash, and the column reads its rows in L1 one edge after that. The first
read or write of a cleared row therefore finds it zeroed, and reads need no
mask.

The flow copies each ``pending`` flag to hold the 128 loads of its row's D
logic, 224 copies on the rows' gated clocks in the release layout's
placement (7 a row). Synthesis keeps ``squash`` and the four ``synd_clear``
registers apart, and neither is copied, since the clear reaches only the row
gates and the write selects.

The saving is the 360 copies and their share of the leaf buffers, less the
new registers. The ``pending`` flags and their copies are clocked with their
row, at its writes (about one edge in eight while a column is in flight) and
at the two edges of each clear, 130 edges of a codeword's 1,034, and not at
all when idle. The four ``synd_clear`` registers load at every edge. Each
register is charged as a copy of ``squash`` with its share of the leaf
buffers, which is 2.08 uW at 1.0 GHz when clocked at every edge.

.. list-table:: Expected saving of the register-file clear (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Workload, 1.0 GHz
     - Workload, 1.25 GHz
     - Idle, 1.0 GHz
     - Idle, 1.25 GHz
   * - 360 copies of ``squash``
     - 0.46
     - 0.57
     - 0.46
     - 0.57
   * - their leaf buffers
     - 0.29
     - 0.37
     - 0.29
     - 0.37
   * - 32 ``pending`` flags and 224 copies
     - -0.07
     - -0.08
     - 0.00
     - 0.00
   * - 4 ``synd_clear`` registers
     - -0.01
     - -0.01
     - -0.01
     - -0.01
   * - second clear edge of the 4,096 row bits
     - -0.01
     - -0.01
     - 0.00
     - 0.00
   * - Saving
     - 0.66
     - 0.84
     - 0.74
     - 0.93

Three forms of the clear were placed at 0.8 ns. A valid flag for each row
and 16-lane slice, folded into the reads, took 8,066 um\ :sup:`2` of
standard cells, since each row bit's next state then costs an XNOR and an
OR in place of the clear's AO33 and inverter. A ``pending`` flag set from
``synd_clear`` took 7,909 um\ :sup:`2` but needed 442 copies of the flags
and 28 of ``synd_clear``. The form above took 7,800 um\ :sup:`2` with 224
copies of the flags and none of the clear. The routed figures are in the
release run's record.

Other losses
------------

The remaining items of the baseline were weighed as below. Only the scan
order is taken.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Item
     - Power, 1.0 / 1.25 GHz
     - Decision
   * - 598 copies of the loop's shift amounts and 186 of the read selects
     - 2.14 / 2.68 mW workload, of which the copies' clock pins about
       1.0 / 1.2 mW
     - Kept. They are behind the stage gates and idle with the loop. A
       buffer tree would break the 24-load limit on control registers and
       slow the rotators at 0.8 ns.
   * - 70 other copies (``read_page`` 19, ``decide_synd`` 16, stage
       valid bits 15, ``core_reset_n`` 8, ``data_valid`` 8, others 4)
     - 0.09 / 0.11 mW
     - Kept, about 0.1 mW in all.
   * - 403 hold buffers on scan inputs across clock leaves
     - under 0.03 mW, 24 um\ :sup:`2`
     - Taken. The stitch after the clock tree orders each strip's leaves
       along the tree, so that a hop between leaves joins two leaves under
       one net two levels up. Of the 593 buffers across leaves in release
       1.2, such hops took 39 and hops of four levels or more 513. The new
       count is measured on the layout.
   * - 3 hold buffers on scan inputs within one leaf
     - under 0.01 mW
     - Kept, under 0.01 mW in all.
   * - 190 data hold buffers across leaves, 259 through logic, 63 inside
       logic
     - under 0.04 mW
     - Kept. They pad short paths at FF against the tree's 13.4 ps of skew
       and the 8 ps of hold uncertainty.
   * - 79 port hold buffers
     - under 0.01 mW
     - Kept. The port budgets allow a minimum input delay of 0.
   * - loader's write stage clocked at idle
     - 0.22 / 0.28 mW idle
     - Kept. A gate from ``s_axis_tvalid`` would put a handshake input into
       a gate's enable (see The 1.25 GHz grade).
   * - clock tree, gates and free-running registers at idle
     - 2.3 / 2.9 mW idle after the changes above, the loader aside
     - Kept. A gate at the root would need a wake-up path from the ports,
       and the idle limit holds without it.
   * - loop stages clocked while empty, speculative columns
     - under 0.1 mW
     - Kept. The stages hold a column in 1,024 of 1,034 cycles, and their
       registers already load only while their stage holds one.
   * - three output-buffer writes a codeword
     - under 0.1 mW
     - Kept. The last iteration is known only at the decision, and a write
       costs only pin power in the Liberty view.

Handshake inputs at 1.25 GHz
----------------------------

In release 1.2 the worst setup paths at 0.8 ns start at ``sts_ready``
(+2.5 ps into ``u_stream.sts_data[56]``), ``m_axis_tready`` (+20.7 ps) and
``s_axis_tvalid`` (+69.1 ps), because each input drives 135 to 413 data
selects through a buffer tree of two or three levels. In release 1.3 each
handshake input reaches only the pointer, count and valid flip-flops of its
unit, and no data select. ``s_axis_tvalid`` and ``m_axis_tready`` also reach
the enable flip-flops of the page buffers' and the output buffer's gates. The wide registers load on enables made from those
flip-flops, with no more data flip-flops and no more area. An input's path
becomes its port buffer and wire (60 ps), one buffer level (30 ps), one
select (25 ps) and the setup (30 ps), 145 ps against 270 to 370 ps available,
so every handshake path keeps more than 100 ps. The worst path at 0.8 ns then
lies inside the design. On the release 1.2 layout the next paths are the
counters' adders in ``u_count`` (+42.0 ps), the estimator's start (+55.9 ps)
and the weight into ``u_ctrl``'s clock gates (+65.5 ps), so the expected
setup slack at 0.8 ns is about +40 ps on a layout that repeats those paths.
The change leaves power about as it is.

Targets
-------

.. list-table:: Release 1.3 power targets and expected figures
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Release 1.2
     - Release 1.3, expected
     - Limit
   * - Workload power, 1.0 GHz
     - 61.46 mW
     - 56.4 mW
     - at most 58.5 mW
   * - Workload power, 1.25 GHz
     - 76.74 mW
     - 70.4 mW
     - at most 73.0 mW
   * - Idle power, 1.0 GHz
     - 39.75 mW
     - 22.9 mW
     - at most 25 mW
   * - Idle power, 1.25 GHz
     - 49.60 mW
     - 28.5 mW
     - at most 31 mW
   * - Cell area, spares included
     - 8,179.4 um\ :sup:`2`
     - 7,800 um\ :sup:`2` placed at 0.8 ns
     - at most 8,180 um\ :sup:`2`
   * - Setup slack at 0.8 ns, SS
     - +2.5 ps
     - about +40 ps
     - at least +20 ps
   * - Register copies
     - 1,214, of which 360 of ``squash``
     - 1,030 placed at 0.8 ns, of which 224 of ``pending`` and none of
       ``squash`` or ``synd_clear``
     - fewer, none of the clear
   * - Hold buffers
     - 997, of which 403 on scan inputs across leaves
     - fewer on scan inputs across leaves
     - fewer, counted by cause

The expected power is release 1.2's less the savings of the SRAM clock
gating and the register-file clear. The area and the copies are those of the
placement at 0.8 ns, and the routed figures are given in the release run's
record. Every other target of the specification holds as stated.

On the release layout (run flow-30, reproduced by the release run flow-31)
the workload power is 56.30 and 70.28 mW, the idle power 23.03 and 28.69 mW,
the cell area 8,072.8 um\ :sup:`2`, setup at 0.8 ns +49.0 ps, the register
copies 1,030 (224 of ``pending``, none of ``squash`` or ``synd_clear``) and
the hold buffers 721, of which 217 on scan inputs and 320 at the ports. The
port class grew from 79, since each handshake input now reaches its
flip-flops through one or two gates against a minimum input delay of 0. The
setup goal at 0.8 ns needed the flow's setup margin of 30 ps (run flow-29
closed at +14.9 ps without it).


Floorplan
=========

Outline
-------

The outline is a 1.3:1 rectangle at 52% starting utilization, counted as
standard cells after scan swap plus macros over the core area. The estimate
before synthesis is:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 50,000 standard cells
     - 6,500 um\ :sup:`2`
   * - 5 x fakeram_256x128, 16.72 x 84.0 um each
     - 7,022 um\ :sup:`2`
   * - 1 x fakeram_256x64, 16.72 x 42.0 um
     - 702 um\ :sup:`2`
   * - Total
     - 14,225 um\ :sup:`2`
   * - Core at 52%
     - 27,356 um\ :sup:`2`

A 1.3:1 core of that area is 188.6 um wide and 145.1 um high. At RTL freeze
the synthesized netlist replaced the cell estimate (7,106 um\ :sup:`2` of
cells after scan swap, 7,725 um\ :sup:`2` of macros), and the outline was
snapped to the 0.27 um row and 0.054 um site grid. It has been fixed since
then, because the controller's top level reserves it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core
     - 3,569 sites by 549 rows, 192.73 x 148.23 um, from (1.08, 2.97) um
   * - Die
     - 194.886 x 152.28 um, 29,677 um\ :sup:`2`
   * - Margins
     - 1.08 um (four row heights) west, east and north, 2.97 um (11 rows) south

The south margin is 11 rows so that the macros' pins, on the north edge of
the core, lie on the M4 track grid. A later netlist changes the utilization,
not the outline. The floorplan and utilization checks report the utilization
that the current netlist gives in the fixed outline, and fail if the die or
core differs from it.

Macro row
---------

The six macros stand in one row along the north edge, flush with it, with
their 84 um height running north to south. Their pins are on one long side,
so they form three pairs whose pin sides face each other across a channel of
at least 20 um, and neighbouring pairs stand back to back. From west to east
the pairs are ``u_page0`` and ``u_page1`` above the loader, ``u_flag0`` and
``u_flag1`` in the middle, and ``u_outbuf`` and ``u_table`` above the
streamer. Each channel holds the macros' launch and capture registers.

The row takes 6 x 16.72 + 3 x 20 = 160.3 um of the 188.6 um core width,
leaving 28.3 um for the halos between pairs and the margins at the row's
ends. With 2 um halos a 20 um channel keeps 16 um of rows. Any row shorter than
14 um beside a macro is blocked, since it would get no tap cell. Below the
84 um macro row, the lower 61 um holds the logic: the loader in the
south-west next to the read-stream pins, the register file and flip pipeline
in the centre, and the streamer in the south-east next to the corrected-data
and status pins.

Pins
----

The 328 stream and status pins are on the south edge in the order given in
the integration notes. They spread over the whole 192.7 um edge on whole M5
tracks, which puts them 0.576 um (twelve tracks) apart. The 120 clock, reset, APB and scan pins are on the north
edge, in the channels of the macro pairs and the margins at the row's ends,
never over a macro. The three 20 um channels alone offer 60 um.

Power grid and cells
--------------------

Signals use M1 to M7. M8 and M9 carry only power. The standard-cell rails on
M1 and M2 connect by via stacks to horizontal M8 straps, which connect to
vertical M9 straps. The M9 straps are the block's supply pins. The macros
connect from their M4 supply pins up to the M8 straps. The straps are 1.6 um
wide in pairs at a 20 um pitch, ten vertical pairs on M9 and eight horizontal
pairs on M8. Static IR drop is checked with
3.5 mW for each fakeram_256x128 and 2 mW for the fakeram_256x64, 19.5 mW in
all, about 28 mA for each rail at 0.7 V before the cells' share, and with
4.4 and 2.5 mW (24.5 mW) in the 1.25 GHz grade.

Cells are LVT, with SLVT on critical paths for at most 25% of cells, to hold
the controller's leakage budget.


Timing budgets
==============

The figures below are hand estimates from the PDK's Liberty views at SS and
FF. The macro figures rest on the fakeram models, which have a single typical
corner, and are estimates until the extracted runs replace them. Flat timing
across levels does not arise, because the block is one hardened level.

Syndrome loop stages
--------------------

A clk stage has 1,000 ps. Uncertainty takes 30 ps, a scan flip-flop's setup
about 30 ps and its clock-to-Q about 80 ps at SS, and 5% OCV on the data path
brings the logic budget to about (1,000 - 30 - 30 - 84) / 1.05 = 815 ps.

.. list-table:: Estimated logic per loop stage at SS
   :header-rows: 1
   :widths: 20 60 20

   * - Stage
     - Contents
     - Logic
   * - L1 read
     - 8:1 select (97 ps), four rotator levels (180 ps)
     - 277 ps
   * - L2 decide
     - three rotator levels (135 ps), energy (170 ps)
     - 305 ps
   * - L3 return
     - compare and flip (165 ps), three reverse levels (135 ps)
     - 300 ps
   * - L4 write
     - four reverse levels (180 ps), XOR into the row (99 ps)
     - 279 ps

With the split given only by the rotators, the forward stages carry about
374 ps each and the reverse stages about 207 ps, a spread of 167 ps that
breaks the 150 ps balance target. Moving the L2/L3 boundary into the decision
as above brings the spread to about 30 ps. Every stage keeps over 500 ps of
slack at this estimate, so the 25% SLVT limit need not bind on the loop.

Ports
-----

Inputs have the period less the external delay and uncertainty to reach
their first register. A data input needs about 70 ps for its buffer, wire and
setup, and a handshake input (tvalid, tlast, tready) about 200 ps through its
control logic. Outputs have the same time less the clock insertion delay
(about 100 ps), clock-to-Q (80 ps) and the output buffer and wire (60 ps,
80 ps for the 10 fF status load). Every output comes from a flip-flop placed
next to its pin, except ``m_axis_tdata`` and ``sts_data``, which select
among their stored words by a registered pointer (see Port handshakes).

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - Ports
     - External
     - Available
     - Estimated use
     - Margin
   * - ``s_axis_*`` in, ``s_axis_tready`` out
     - 400 ps
     - 570 ps
     - 200 ps in, 240 ps out
     - 370 ps in, 330 ps out
   * - ``m_axis_*`` out, ``m_axis_tready`` in
     - 450 ps
     - 520 ps
     - 240 ps out, 200 ps in
     - 280 ps out, 320 ps in
   * - ``sts_*`` out, ``sts_ready`` in
     - 500 ps
     - 470 ps
     - 260 ps out, 200 ps in
     - 210 ps out, 270 ps in
   * - ``apb_p*``
     - 2.5 ns
     - 2.47 ns
     - 0.3 ns
     - 2.17 ns
   * - all ports in shift
     - 2.5 ns
     - 7.47 ns
     - 0.3 ns
     - 7.17 ns

A path from an APB input to an APB output would have
5.0 - 2.5 - 2.5 - 0.03 = -0.03 ns, which is why the APB outputs come from
flip-flops.

Macro clock offset
------------------

The macros are clocked early so that their inputs need no hold buffers. A
macro input needs 50 ps of hold, 55 ps after derate, plus 8 ps of
uncertainty, 63 ps. At FF a launching flip-flop gives about 31 ps of
clock-to-Q, and 5% OCV on about 130 ps of unshared clock path costs 13 ps.
The offset must therefore be at least 63 + 13 - 31 = 45 ps at FF, and is set
to at least 60 ps at FF to keep 15 ps of margin. That is about 100 ps at SS.
Where a macro's clock passes a clock gate in its wrapper, the gate is placed
beside the macro's clock pin and its clock input is tapped earlier by the
gate's own delay, so the macro keeps the same offset. The gate is sized to an
ICGx5, which drives the macro's 25 fF clock pin in about 50 ps at SS. Its
enable then has the period less the offset and the gate's delay from its
flip-flop, and must meet the gate's setup at SS with the full uncertainty.
Setup into a macro then has about 1,000 - 100 - 50 - 30 - 84 = 736 ps, about
700 ps after OCV. A macro read (218 ps) launched 100 ps early leaves about
800 ps for the logic behind it.

IR drop
-------

The specification's limit of 3% static IR drop per rail holds at the cells,
where the controller's grid adds its own drop to the block's. The block is
designed for at most 1% from its M9 pins to the cell rails, and sign-off
checks every configuration against that 1%, fed at those pins. The
controller's grid keeps the other 2% down to the block's pins.


The 1.25 GHz grade
==================

The block has a second speed grade, with ``clk`` at 0.8 ns in func. It is the
same layout and the same netlist: the outline, macros, port budgets in ns,
uncertainty, corners and test clocks are those of the 1.0 GHz targets. The
flow closes the layout at 0.8 ns, and two sign-off configurations judge the
one routed database, ``ldpc_dec`` against the specification's targets at
1.0 ns and ``ldpc_dec_1g25`` against the grade's at 0.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 GHz
     - 1.25 GHz
   * - ``clk`` in func
     - 1.0 ns
     - 0.8 ns
   * - ``apb_clk`` in func, both clocks in shift
     - 5.0 ns, 10 ns
     - 5.0 ns, 10 ns
   * - macro power assumed for IR drop, fakeram_256x128 and fakeram_256x64
     - 3.5 and 2.0 mW
     - 4.4 and 2.5 mW
   * - cycles per codeword, sustained three-iteration decodes
     - at most 1,040
     - at most 1,040
   * - codeword interval at 1,034 cycles
     - 1.034 us
     - 0.827 us

The constraints read the core period from ``CORE_PERIOD_PS`` (1000 or 800),
which each sign-off configuration sets for its modes and the Makefile for the
flow and the checks. The bounds that count in core periods follow it: the
wire bound of the APB crossings and of the reset ports, and the functional
scan budgets, a quarter of the period.

Port handshakes
---------------

At 0.8 ns an input has the period less its external delay and the 30 ps of
uncertainty to reach its first flip-flop, which leaves 370 ps after
``s_axis_*``, 320 ps after ``m_axis_tready`` and 270 ps after ``sts_ready``.
In the release RTL each handshake input ran through several levels of
next-state logic and into the enables of clock gates, whose setup falls at
the gate's own clock pin, 30 to 50 ps ahead of the flip-flops behind it.
Timed at 0.8 ns, the release layout missed by up to 32 ps on these paths
(run flow-21 in the run records gives the classes), and the flow alone closed
them by 9 ps.

A first change kept the handshake inputs out of the clock gates by building
the next state for each value of an input from registers and letting the input
pick in the last select. That still left each input driving every data select
of its unit (135 flip-flops for ``sts_ready``, 413 for ``m_axis_tready``, 152
for ``s_axis_tvalid``), so most of its budget went to the buffer tree, and the
routed layout kept only 3 to 4 ps at sign-off.

The stored words are now written from the block's side alone and read by
pointer, and the read stream is captured before it is framed. A handshake
input therefore reaches only valid bits, pointers and the drain control.

.. list-table:: Storage at the stream and status ports
   :header-rows: 1
   :widths: 24 20 56

   * - Registers
     - Loaded when
     - Read
   * - ``slot0_data``, ``slot1_data`` (64 each)
     - a record is taken into the slot that ``slot_tail`` names
     - ``sts_data`` is the slot that ``slot_head`` names
   * - ``entry0_data`` to ``entry2_data`` (128 each), ``entry_last``
     - an output-buffer read returns into the entry that the one-hot
       ``entry_tail`` names
     - ``m_axis_tdata`` is the AND-OR of the entries with the one-hot
       ``entry_head``. ``m_axis_tvalid`` and ``m_axis_tlast`` have flip-flops
       of their own
   * - ``capture_data`` (128), ``capture_last``
     - ``s_axis_tready`` is high
     - written to the free page in the next cycle
   * - ``capture_valid``
     - every cycle, with a beat transferred
     - 

The loader frames the captured beat in the cycle after the transfer, from
registers alone, and writes it to the page buffer at the same edge as before.
Its framing registers (``in_frame``, ``dropping``, ``beat``, ``fill_page``)
therefore run one cycle behind the port. ``s_axis_tready`` and
``loader_idle`` take the state after the captured beat, and the long-frame bit
of a closing page takes the ``dropping`` that the closing beat leaves.

.. list-table:: Registers reached by the handshake inputs (flip-flops of the placed layout)
   :header-rows: 1
   :widths: 20 80

   * - Input
     - Registers
   * - ``sts_ready``
     - ``slot_head`` (and 7 copies that placement made for its 64 selects),
       ``slot_valid``, ``sts_valid``, ``rec_ready``, ``streamer_idle``; 13 in
       all
   * - ``m_axis_tready``
     - ``entry_head`` (3, and 18 copies), ``entry_valid``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``read_addr``, ``outbuf_addr``, ``outbuf_ce``,
       ``issue_valid``, ``issue_last``, ``ob_busy``, ``slot_wait``,
       ``sts_valid``; 48 in all, and ``u_outbuf.gate_enable``
   * - ``s_axis_tvalid``
     - ``capture_valid``, ``s_axis_tready``, ``u_page0.gate_enable``,
       ``u_page1.gate_enable``
   * - ``s_axis_tlast``
     - ``capture_last``, ``s_axis_tready``

The drain still issues a read in the cycle in which the full queue hands a
word to the port, so ``m_axis_tready`` keeps its term in ``read_addr`` and the
output buffer's address and enable. Without it the drain would lose a cycle in
three. The counts of the table are those of the placed layout before the
macros' clocks were gated, and the enable flip-flops of the macro gates
(see Power) come on top. No stored word loads on a handshake input. A
handshake input reaches the D of those enable flip-flops but no clock gate's
enable pin, which ``make gate-enables`` checks on the placed layout.

The data flip-flops are as many as before (384 in the queue, 128 in the
status slots, 128 in the loader), and the loader has ten control flip-flops
fewer. Every value at the ports and the macro pins is the same cycle for cycle
while its valid, enable or write is high. While ``m_axis_tvalid`` or
``sts_valid`` is low the data port shows an older word than before, and the
page buffers' write data follows the stream while no write is made, both of
which the interface leaves free. ``tests/equiv/unit_prove.py`` proves each
unit against the RTL before the change, from reset and for every input
sequence, resets included (``tests/equiv``).

Port budgets count from the mean clock arrival at the registers, so the
clock's insertion delay cancels on both sides of a port path, and an output
is charged only its clock-to-Q, its select if it has one, and its output
buffer and wire. An input is
charged its port buffer, the buffer tree to the flip-flops that it drives and
the flip-flop's setup. The table gives the slack of the routed layout at SS,
with the flow's own extraction, before and after the storage moved behind
pointers. Sign-off's extraction gave 15 ps less on the layout before.

.. list-table:: Port paths at 0.8 ns, SS, routed
   :header-rows: 1
   :widths: 28 12 12 24 24

   * - Ports
     - External
     - Available
     - Slack before, in and out
     - Slack after, in and out
   * - ``s_axis_*`` in, ``s_axis_tready`` out
     - 400 ps
     - 370 ps
     - +61 ps, +179 ps
     - +101 ps, +90 ps
   * - ``m_axis_*`` out, ``m_axis_tready`` in
     - 450 ps
     - 320 ps
     - +25 ps, +93 ps
     - +47 ps, +48 ps
   * - ``sts_*`` out, ``sts_ready`` in
     - 500 ps
     - 270 ps
     - +18 ps, +70 ps
     - +26 ps, +49 ps

An input now drives at most 48 flip-flops through one or two levels of logic.
What is left of its budget goes to the clock of its flip-flops, which arrives
up to 46 ps ahead of the mean that the budget counts from, and to hold
buffers that the fast corner asks for on the same pins (up to 88 ps on
``sts_ready``). An output's use is clock-to-Q, the select of ``m_axis_tdata``
or ``sts_data`` where there is one, and the output buffer and wire.

Shift estimator
---------------

The estimator is a sequential unit of 34 cycles, and each of its steps is a
single-cycle path, so it needs no multicycle exception at either grade. At
start it captures the magnitude abs(n10 - n01), its sign and the total
n10 + n01 from the count registers of ``u_ctrl``. Eight multiply steps then
add the 16-bit magnitude into the upper 17 bits of the product and shift it
right, in place of a 24-bit add of a shifting multiplicand, and 24 restoring
steps divide. ``busy`` is set at start from the OR of the two counts, which
needs no adder. The result, its saturation and its sign, and the cycle in
which it appears, are as before. A bounded proof from reset against the
release unit, with the counts and gain free, shows busy and shift equal in
every cycle to 40 cycles after start, and a side-by-side simulation checks
4,000 estimates, some of them cut short by a new start (``tests/equiv``). Timed at 0.8 ns in run flow-24,
the multiply step keeps 89 ps at SS, the division step 142 ps and the start
path, whose longest branch is the total's add into the divisor, 56 ps, where
the release layout's multiply missed by 30 ps.

Syndrome loop at 0.8 ns
-----------------------

A stage has (800 - 30 - 30 - 84) / 1.05 = 625 ps of logic at SS, against the
277 to 305 ps estimated for the four stages, so the loop stays four stages
long at one column a cycle, with about 320 ps of margin a stage, and needs no
SLVT. The stage spread limit stays 150 ps at 0.8 ns. On the routed layout
of run flow-24 the stages keep 286, 261, 195 and 237 ps at 0.8 ns (L1 to L4),
a spread of 90 ps.

APB crossings at 0.8 ns
-----------------------

The address, direction and write data are launched by the same ``apb_clk``
edge as the request, and held until the acknowledge returns. The request
reaches the core through the two flip-flops of ``u_req_sync``. If its first
stage samples the request at a ``clk`` edge t1, the second stage raises
``req_sync`` at t1 + T, and ``cfg_addr``, ``cfg_write`` and ``cfg_wdata``
capture the held data at t1 + 2T, where T is the core period. Since t1 lies
after the launch, the held data has 2T less its wire delay, less setup and
skew, to settle. The constraints bound that wire to one core period, so at
least T (800 ps at the grade) less setup and skew remains, and a first stage
that resolves late only adds a period. In the other direction the read data
and error are loaded at the same ``clk`` edge that raises the acknowledge,
whose two ``apb_clk`` synchronizer stages give the held data at least 10 ns
against its 0.8 ns wire bound. The reset ports reach only synchronizers'
first stages, and their wire bound of one core period only keeps the wire
short.

Macro clock offset at 0.8 ns
----------------------------

The macros stay clocked about 100 ps early at SS (at least 60 ps at FF),
since their hold need does not depend on the period. Setup into a macro then
has about 800 - 100 - 50 - 30 - 84 = 536 ps, about 510 ps after OCV, and a
macro read (218 ps) launched 100 ps early leaves about 600 ps for the logic
behind it.

Power and IR drop
-----------------

Power grows with the clock. On the release layout the workload took 62.0 mW
at 1.0 GHz and 77.4 mW at 1.25 GHz, and the drop fed at the M9 pins grew from
0.85% to 1.06% on ``VDD`` and from 0.93% to 1.16% on ``VSS``, past the
block's 1% share. At 1.25 GHz the block draws about 110 mA from each rail at
0.7 V. The drop map put the worst point on ``u_table`` at the
east edge, which lay beyond the last M8 and M9 strap pair, while the logic
stayed under 0.72%. The M9 straps now stand in ten vertical pairs at a 20 um
pitch, and the M8 straps in eight horizontal pairs at the same pitch, so that
the last M9 pair lies over ``u_table``. On the layout of run flow-24 the
drop is 0.69% on ``VDD`` and 0.77% on ``VSS`` at 1.25 GHz (76.8 mW) and
0.56% and 0.62% at 1.0 GHz (61.5 mW). All of these are estimates. Power by
group and by unit, and the changes that lower it, are given under Power.


Spare cells
===========

The layout carries an array of spare cells, so that a later functional
change can be made in the metal and via layers alone and the base masks are
reused. Spares are placed in groups. Each group holds the cells that the
netlist uses most, in the base flavour (LVT), so that any spare can take a
path at either grade. SLVT stays with timing repair.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 30 15 25

   * - Kind
     - Cell
     - Count
     - Area (um\ :sup:`2`)
   * - scan flip-flop
     - SDFHx1
     - 2
     - 0.729
   * - AND-OR and OR-AND
     - AO32x1, AO22x1, OA211x2
     - 1 each
     - 0.365
   * - inverting AND-OR and OR-AND
     - AOI22x1, OAI22x1
     - 1 each
     - 0.292
   * - NAND and NOR
     - NAND2xp67, NOR2xp67
     - 2 each
     - 0.350
   * - AND, OR, XOR
     - AND2x2, OR2x2, XOR2x2
     - 1 each
     - 0.335
   * - inverter, buffer
     - INVx1, BUFx2
     - 2, 1
     - 0.160
   * - hold buffer
     - HB1xp67
     - 2
     - 0.117
   * - tie low
     - TIELOx1
     - 2
     - 0.087
   * - Group
     -
     - 21
     - 2.44

The groups stand on a regular lattice over each unit's placement region.
After the first global placement, the core is cut into bins of 6 um, and
each bin is given to a unit: a control unit (``u_ctrl``, ``u_stream``,
``u_loader``, ``u_cfg``, ``u_apb``, ``u_shift``) when at least a quarter of
the bin's cells are its own, otherwise the unit with most cells there, with
at least six. A lattice point every 12 um in x and y takes a group where a
control unit owns the bin, and every 24 um where a datapath unit
(``u_synd``, ``u_flip``, ``u_count``) does, so control logic gets four times
the density. A unit that no point reaches gets one group at its densest
bin. The cells of a group start in two rows around the point, and detailed
placement makes them legal with the rest. ``flow/spares.tcl`` does this by
query, in the hook after global placement.

Every input of a spare is tied low, through one tie cell for the group's
flip-flops and one for its gates, and every output is left open. The
flip-flops' clock pins are tied too, so they are off the clock tree and
outside the scan chains. The first stitch comes before the spares exist, and
the stitches after the fanout copies and after the clock tree leave out every
flip-flop whose clock is tied. Timing
repair may not take the spare gates, their tie cells or tie nets, which are
marked. The spare flip-flops stay unmarked, because the tree builder
refuses a marked flip-flop. An unused spare is known by its tied clock or
inputs, and the checks of the chains, the gated share and the hold buffers
leave such cells out.

The base layout (run flow-26) has 44 groups, 924 cells (836 spares and 88
tie cells) in 107.1 um\ :sup:`2`, 1.3% of its standard-cell area and 1.8% of
the planned 50,000 placed cells. The starting utilization in the fixed
outline, measured on the floorplan before the spares go in, is 51.9%, and
52.3% with their area added. Routed, the base stands at 55.7%.

.. list-table:: Spare groups by unit region in the base layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Groups
     - Flip-flops
     - Gates
   * - ``u_ctrl``
     - 11
     - 22
     - 187
   * - ``u_stream``
     - 3
     - 6
     - 51
   * - ``u_loader``
     - 3
     - 6
     - 51
   * - ``u_cfg``
     - 2
     - 4
     - 34
   * - ``u_apb``
     - 2
     - 4
     - 34
   * - ``u_shift``
     - 2
     - 4
     - 34
   * - ``u_synd``
     - 12
     - 24
     - 204
   * - ``u_flip``
     - 7
     - 14
     - 119
   * - ``u_count``
     - 2
     - 4
     - 34
   * - Total
     - 44
     - 88
     - 748

No group is kept out of the syndrome loop's rows. On the base layout the
loop's stage spread is 86.5 ps at 0.8 ns, against 90.3 ps without spares.

Metal-only change
=================

Release 1.2 changed the function (see Frames and records, and Enable and
idle) on the base layout by metal and vias alone. The base's RTL, constraints
and scripts stayed as they were, so that the flow rebuilt the base's
database, and the base kept the function of release 1.1.

Release 1.3 is a new layout built from the sources. Release 1.2's patches are
folded into the RTL, the testbench and the model, and the two configurations
``ldpc_dec`` and ``ldpc_dec_1g25`` judge the new layout at 1.0 and 0.8 ns.
``eco/``, the ECO stage and the ECO configurations are retired. The rest of
this section describes release 1.2 as it was built.

.. list-table:: Function of the two layouts
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base (release 1.1 function)
     - Release 1.2 (ECO)
   * - ITER after a core reset
     - 0x0000_0207
     - 0x0000_020F
   * - framing-error record, long frame
     - 0x0000_0000_0000_0003
     - 0x0000_0000_0001_0003
   * - framing-error record, short frame
     - 0x0000_0000_0000_0003
     - 0x0000_0000_0000_0003

The change of RTL, bench, model and vectors was a set of patches in
``eco/``, which make applied to a copy under ``build/eco/src``. The patched
RTL was the ordinary RTL of the new function, and its synthesis was the
reference that the equivalence check proved the changed layout against. The
ECO stage started from the base's routed database, found every register it
joined by name and every spare by query, nearest first, and wrote each
connection it made or broke to its report. No cell of the base was added,
removed, moved or resized, and the fill stayed. Each net whose pins changed
lost its wires and was routed again incrementally.

.. list-table:: The change as made on spares
   :header-rows: 1
   :widths: 22 30 48

   * - Function
     - Spares
     - Connection
   * - ITER resets to 0x020F
     - NAND2 in ``u_cfg``
     - ``max_iter_m1[3]`` took cfg_wdata[3] AND run from a gate shared with
       three registers whose reset value stays 0. Its D now takes
       NAND(QN of ``u_apb.cfg_wdata[3]``, run), which is cfg_wdata[3] OR
       reset. The register sits behind the ITER clock gate, which opens in
       reset.
   * - ``page_long[1:0]``
     - two SDFHx1, two NAND2, two NOR2, an OAI22 and an AOI22 in
       ``u_loader``, and an inverter for ``close_valid``
     - Each bit loads ``dropping`` when ``close_valid`` is high and
       ``write_page`` selects it, and holds otherwise, through its own QN.
       The NAND2 and NOR2 form the load enable and its complement from the
       QN outputs of ``close_valid`` and ``write_page`` and their
       complements.
   * - ``frame_long``
     - AOI22 and BUFx2 in ``u_loader``, and an inverter for ``head_page``
     - ``page_long[head_page]`` from the two QN outputs. The buffer drives
       the wire to the control unit, which the AOI22 alone drove past the
       320 ps slew limit at SS.
   * - record bit 16
     - AO32 beside ``u_ctrl.rec_weight[0]``
     - D becomes (weight[0] AND stop) OR (frame_long AND NOT stop). The AO32
       takes NOT stop and frame_long on its A inputs (frame_long twice) and
       the old AND gate's output on both B inputs. NOT stop is the input of
       the inverter that drives the stop net. The register still loads only
       behind its clock gate, on a stop or a skipped frame, and has no
       reset.

A spare flip-flop that becomes a register is clocked from the leaf of the
free-running register tree that clocks its nearest scan flip-flop on such a
leaf, and enters that flip-flop's chain just ahead of it, with its scan
enable. The hop into the spare replaces the hop into that flip-flop, so it
crosses leaves only where that hop did, and the hop out of the spare stays
within the leaf. The chain grows by one, and the leaf gains one sink. Since
the leaf's net is routed again, its other sinks' arrivals move as well, and
the ECO's run record gives the leaf's arrivals and the design's skew before
and after. The two new registers are on the free clock, like the loader's
other groups of fewer than eight bits, and the gated share, whose floor is
for the whole design, is counted again on the ECO layout.

The new registers keep the names of the spares they were made from. The
equivalence check pairs them with ``page_long[1:0]`` of the reference by
their function, as it pairs renamed and copied registers.

``make metal-eco`` ran the stage and streamed the result. Two sign-off
configurations judged the ECO layout, ``ldpc_dec_eco`` at 1.0 ns and
``ldpc_dec_1g25_eco`` at 0.8 ns, with the same limits as the base's, the
patched bench, and ``[frozen]``, which held the base layers, pins, pin order
and outline of the base's routed database. The base kept its own two
configurations.

Compact derivative
==================

``ldpc_dec_compact`` is the same design in a shorter outline. It has the
RTL, the synthesized netlist and the function of the full outline, the same
width and south edge, and every pin at the x position it has there, so the
abutment with the channel data path is unchanged. The core is only as high as
60% starting utilization needs, which gives 14% of each decoder's area back
to the controller's top level. Like the full outline, the derivative is one
layout closed at the 1.25 GHz grade's period of 0.8 ns and signed off at both
grades (``ldpc_dec_compact`` and ``ldpc_dec_compact_1g25``), and its hand-off
views name the cell ``ldpc_dec_compact``. The full outline is built and signed
off unchanged beside it.

Both layouts come from one flow. Each layout's settings give its outline,
strap pitches, placement density, core period and the derivative's own clock
tree steps, and each builds in its own folder (``build/flow`` and
``build/compact``), so a change to one does not rebuild the other. The scripts find the macros, pins and rows by query and derive
every position from the die, the core and the macros.

Outline
-------

The netlist gives 7,075.7 um\ :sup:`2` of standard cells after scan swap and
7,724.6 um\ :sup:`2` of macros, 14,800.3 um\ :sup:`2` in all (run flow-56). At
the full outline's core width of 192.726 um (3,569 sites), 60% needs a core of
474 rows, 127.98 um high.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Full outline
     - Compact derivative
   * - Core
     - 3,569 sites x 549 rows, 192.726 x 148.23 um, from (1.08, 2.97) um
     - 3,569 sites x 474 rows, 192.726 x 127.98 um, from (1.08, 1.62) um
   * - Die
     - 194.886 x 152.28 um, 29,677 um\ :sup:`2`
     - 194.886 x 130.68 um, 25,468 um\ :sup:`2`
   * - Margins
     - 1.08 um west, east and north, 2.97 um (11 rows) south
     - 1.08 um west, east and north, 1.62 um (6 rows) south
   * - Starting utilization
     - 51.8%
     - 60.0%
   * - Core aspect
     - 1.300
     - 1.506

The south margin is chosen, as in the full outline, so that the macros' pins
lie on the M4 track grid (0.048 um pitch from 0.012 um). The macros stand
flush with the core's north edge, so their lower edge is at the core top less
84 um. The full outline's core top of 151.2 um is a whole number of M4
pitches, and with 474 rows only a south margin of 6 rows (core top 129.6 um)
keeps it so within the die area of 25,800 um\ :sup:`2`. The project's
utilization check holds each layout to its own starting figure, 52% for the
full outline and 60% for the derivative, within four points, and fails on any
outline other than the layout's settings.

Macro row and channels
----------------------

The row stays on the north edge with the pairs, order, orientation and x
positions of the full outline. The north pins must keep their x positions and
stand in the channels, never over a macro, and their positions are where the
row's channels are. A row on the south edge would put 84 um macros between
the 328 stream pins and their logic. Changing the pairs would move the
channels away from the pins. The derivative therefore keeps the three
channels of the full outline, 30.78, 30.78 and 30.85 um between the pin edges
of each pair, with the 2 um halo, and only the band below the row shrinks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - Full outline
     - Compact derivative
   * - Band of rows below the row and halo
     - 62.2 um
     - 42.0 um
   * - Channel rows, each of three
     - 26.8 (26.85) x 84 um
     - 26.8 (26.85) x 84 um
   * - Free core area for cells (no halos)
     - 19,695 um\ :sup:`2`
     - 15,792 um\ :sup:`2`
   * - Cells after routing in that area
     - 41%
     - 51%

The routing demand of the loop was estimated from the full outline's global
route (run flow-31), by counting the route guides that cross vertical cuts
through the band on the horizontal layers M2, M4 and M6. The register file,
the rotators and the flip popcounts sit in the centre of the band under the
flag pair, and the busiest cut is at x = 105 um, the mouth of the middle
channel between ``u_flag0`` and ``u_flag1``.

.. list-table:: Horizontal tracks across the busiest cuts
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cut
     - Demand, full outline
     - Tracks, full outline
     - Tracks, derivative
   * - Band, x = 105 um (M2, M4, M6)
     - 2,577
     - 3,997
     - 2,697
   * - Above the band, x = 105 um (channel, M2, M4, M6)
     - 2,719
     - 5,525
     - 5,525
   * - Band, x = 75 um, under ``u_flag0``
     - 2,343
     - 3,997
     - 2,697
   * - Over the macro, x = 75 um (M6 only)
     - 136
     - 1,312
     - 1,312

Track counts are whole pitches. The power rails and straps and the global
router's reserve take 26 to 32% of them, by layer, on the full outline. The eight 128-bit
rotators alone need about 254 tracks each across any cut through their
middle (the crossing wires of seven levels, twice the shift of each level,
with the wrap), about 2,000 for all eight, and the register file's read and
write words add about 1,024 more where the banks are spread along the band. Against usable tracks, the full outline's busiest cut
already stood at 87 to 95%, and the same demand in the derivative's band
would be 129 to 141% of its usable tracks. The macros block M1 to M4, so the
middle channel's M2 and M4 cannot carry a net past the flag macros, and the
only horizontal layer over a macro is M6, which the full outline uses for 10
to 30% of its pitches. Demand that crosses the band must therefore leave it
for M6 over the macros, and cells must spread into the channels, which then
cannot also count as spare routing. The plan is judged at global route, and
its acceptance rule is that no gcell edge is short of physical tracks and
that detailed routing ends with no violation. The edges that run into the
router's 25% reserve, while keeping free tracks, are counted in each run (7
on the full outline in run flow-56). The
outline cannot grow: the next die height that keeps the macro pins on the M4
grid is 132.84 um (25,889 um\ :sup:`2`), over the derivative's limit, so an
overflow that placement cannot cure would need another macro arrangement
agreed with the top level.

The runs gave, at global route of the routed flow:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run
     - Placement
     - Edges into the reserve
     - Short of tracks
   * - flow-32
     - density 0.62, as the full outline
     - 36
     - 0
   * - flow-33
     - density 0.56
     - 18
     - 0
   * - flow-34
     - density 0.56 and the loop balance
     - 16, and 5 after repair
     - 0

The placement density of the derivative is 0.56 against the full outline's
0.62. At 0.62 the placer packed the loop into the band's centre, where the
horizontal edges ran one or two tracks over the reserve (capacity 14 to 19).
At 0.56 the register file's banks and the flip pipeline's upper part spread
into all three channels and the strip below the table macro, as the layout
picture shows, and the overflow halved for 9% more wire.

The vertical layers M3, M5 and M7 carry 40 to 60% of their pitches across the
band at mid-height in the full outline, and the channels 20 to 50% at the
macros' lower edge. A shorter band does not lower that demand, which follows
the nets between the band and the macros, and every net that climbs to M6
over a macro crosses the macros' lower edge twice more.

The loop fills the band and reaches up into the channels. At a density of
0.56 the register file's banks stand in the west and east ends of the band
and in the west and east channels, the flip pipeline in the middle channel
below the flag pair and in the west half of the band, and the counters in
the band below the page pair, between the page buffers, which the syndrome
pass reads, and the flag macros, which the flip pipeline reads and writes
every column. The loader stays in the south-west below the read-stream pins
(x from 3 to 79 um), the streamer in the south-east below the corrected-data
and status pins (x from 79 to 192 um), with the output buffer and the table
above it in the east pair. These pins keep their places, so their logic sits
in the lower part of the band, 42 um below the macros instead of 62 um.

Loop balance
------------

The shorter band stretches the reverse rotation, whose high levels run
across the band's width. With the full outline's flow, the derivative's L3
stage came out 220 ps behind L1 at 1.0 GHz (run flow-33), against the loop's
limit of 150 ps. The derivative's flow therefore times the L3 captures
(``u_flip.l3_*``) with more setup uncertainty than the other captures, so that
repair keeps the stage within 150 ps of L1. The constraint is the flow's
alone. Sign-off and the hand-off constraints time L3 with the functional
constraints. Its value at 0.8 ns is derived under The 1.25 GHz grade below.

Power grid
----------

The grid is that of the full outline, re-derived for the height. The M9
straps stay ten vertical pairs at a 20 um pitch, since the width is the same.
The M8 straps are horizontal pairs from 2.4 um above the core's lower edge.
At the full outline's 20 um pitch the derivative's 127.98 um core would take
seven pairs, two of them over the band, while the same cell current flows in
a fifth less free area. The derivative's M8 pitch is therefore 16 um, which
gives eight pairs, three of them over the band (2.4, 18.4 and 34.4 um above
the core's edge). M8 carries only power, so this costs no signal track. The
grid script takes the pitch from the layout's settings and pdngen places the
straps from the core found in the database. The macros join
from their M4 supply bars through the core's M5 straps, as before. The static
drop is checked with the same macro power (19.5 mW) against the block's share
of 1% of the 3% limit. The full outline's worst rail drops 0.61% at 1.0 GHz
and 0.76% at 1.25 GHz (release run flow-59, estimates). The project's estimate at
placement, with every net at 0.2 activity, puts the derivative's worst points
at the register file's row clock gates in the channels, 0.86% VDD and 0.67%
VSS (run flow-33), where the M1 and M2 rails, not the straps, carry the drop.

Clock, gates and spares
-----------------------

The macros are clocked early as in the full outline, each through its clock
gate placed beside the macro's clock pin. The derivative feeds them from a
chain of buffers at the ``clk`` port instead of the tree's free branches, as
described under The 1.25 GHz grade below. The clock tree uses the same
settings, and the stage table of the routed derivative must keep the loop's
stage spread within 150 ps, with each stage's worst slack reported.

The spare array is inserted by the same lattice rule on the derivative's own
placement, so its count follows the placement. The count is given in the
derivative's release notes.

The 1.25 GHz grade
------------------

Release 1.4 closed the derivative at 1,000 ps. Repair then stopped at the
flow's 30 ps margin at that period, so its worst setup path, from
``m_axis_tready`` to ``u_stream.read_addr[7]``, kept +98.4 ps at 1.0 GHz and
would miss by about 100 ps at 0.8 ns. The derivative is now closed at 800 ps
and judged at both periods, as the full outline is.

Flow at 0.8 ns
~~~~~~~~~~~~~~

Every stage of the derivative's flow reads the period from its own settings
(``CORE_PERIOD_PS`` of 800): placement and its repair, the clock tree and its
repair, global routing with hold repair, and the ECO on the routed database.
Repair brings setup to 30 ps above the period, as on the full outline, and
hold to 10 ps at FF, and hold repair keeps that setup margin on the paths that
it pads. The 1.0 GHz grade then has 200 ps more on every core path of the
same layout. The period is part of the derivative's settings, so a change of
it rebuilds the layout from the netlist's database, whose constraints the
floorplan reads.

The derivative's settings include the full outline's and override the
outline, the M8 pitch, the placement density, the period, the L3 constraint,
the macros' clock offset and the clock tree hook. The derivative's own steps
stand in scripts that only its settings name, and only its stage keys hash
them. The full outline's settings and scripts are those of release 1.4, so
its database is rebuilt unchanged. Both layouts' keys also cover the netlist's
database, whose constraints the floorplan reads, which decides only when a
stage is redone.

Loop at 0.8 ns
~~~~~~~~~~~~~~

All four stages have the same period, so the spread is a difference of stage
delays and is the same at 1.0 GHz and at 0.8 ns on one layout. The stage
delays of release 1.4's derivative give these slacks at 0.8 ns:

.. list-table:: Loop stages of release 1.4's derivative (run flow-34)
   :header-rows: 1
   :widths: 20 27 27 26

   * - Stage
     - Slack at 1.0 GHz
     - Same delay at 0.8 ns
     - Above the worst
   * - L1
     - 479.0 ps
     - 279.0 ps
     - 120.7 ps
   * - L2
     - 358.3 ps
     - 158.3 ps
     - 0
   * - L3
     - 430.2 ps
     - 230.2 ps
     - 71.9 ps
   * - L4
     - 398.1 ps
     - 198.1 ps
     - 39.8 ps

Every stage keeps more than the 30 ps margin at 0.8 ns, so repair at 800 ps
does not itself balance the loop, and the L3 constraint stays. Repair brings
each capture to 30 ps under the flow's constraints, so with X ps of extra
setup uncertainty L3 keeps at least X + 30 ps. At 1.0 GHz X = 310 ps asked
for 340 ps, a bound of 660 ps on the stage's delay. The same bound at 0.8 ns
gives X = 800 - 660 - 30 = 110 ps, so L3 keeps at least 140 ps at 0.8 ns and
340 ps at 1.0 GHz. Left at 310 ps (run flow-36), the constraint asked L3 for
340 ps at 0.8 ns, and repair overshot it to a spread of 139.4 ps with L3
ahead. At 110 ps the spread is expected at about the 121 ps of release 1.4 or
less, at both periods.

The constraint acts at the floorplan's first repair and from the tree stage
on. The floorplan's scan swap creates every flip-flop anew, which drops the
uncertainty on its clock pin, so global placement and its repair time L3 as
any other stage until the tree stage reads the constraints again. Without the
constraint (run flow-44) the placed loop had a spread of 110.7 ps against
110.0 ps with it, L3 the worst stage in both, which leaves 39 ps of the limit
for the tree and routing. A trial route of that placement ended at 94.6 ps with
L3 last, against 38.2 ps with the constraint (run flow-42). The constraint
therefore stays at 110 ps.

Ports
~~~~~

The port budgets are fixed in nanoseconds, so at 0.8 ns an input keeps the
period less its external delay and 30 ps of uncertainty: 370 ps after
``s_axis_*``, 320 ps after ``m_axis_tready`` and 270 ps after ``sts_ready``,
as on the full outline (see Port handshakes). The pins keep their places on
the south edge: ``s_axis_*`` from x = 3.3 to 78.2 um over the loader,
``m_axis_*`` from x = 78.7 um and ``sts_*`` up to x = 191.6 um over the
streamer, with ``m_axis_tready`` at x = 79.9 um and ``sts_ready`` at
x = 154.8 um. The streamer's slots, queue entries and valid bits stand in the
band's lowest 30 um below their pins. The registers that the inputs reach
further in stand beside the macros that they address. ``u_stream.read_addr``
drives the output buffer's address and stands in the east channel beside it,
about 92 um up and 70 um east of ``m_axis_tready``. The loader's capture
registers feed the page buffers and stand in the west channel between them,
81 to 122 um up. Both are about 20 um nearer their pins than on the full
outline, since the band is shorter. In release 1.4 the ``m_axis_tready`` path had +98.4 ps at 1.0 GHz,
about -101.6 ps at 0.8 ns, because repair had no reason to work on it. The
same logic on the full outline, repaired at 800 ps, closes its worst port
path (``m_axis_tready`` into ``u_stream.read_addr[7]``) at +54.7 ps (run
flow-56), so repair at 800 ps is expected to take the 120 to 130 ps needed
out of these paths by sizing and SLVT, as there.

Macro clock offset
~~~~~~~~~~~~~~~~~~

The first attempt at release 1.4 built the derivative at 800 ps and left the
macros only 32 to 38 ps ahead of the flip-flops at FF. Run flow-36 repeated
it. The shared tree hook feeds each macro's clock gate from the free branch of
the tree whose arrival lands nearest the aim (the registers' mean arrival less
100 ps, less 45 ps for the feed buffer and the gate), counting 0.3 ps for
each micron between branch and macro. The tree built on that placement had
its root in the middle channel, at (97, 67) um, 21 um above the macros' lower
edge and 63 um below their clock pins, at 66 ps at SS, and its next level at
112 to 116 ps. No branch near the macro row came within the aim
of 89 ps, so each macro was fed from a late branch nearby, and the correction
rounds moved the feeds between late branches. The macros ended 35 to 45 ps
ahead at SS. The tree of release 1.4's derivative at 1,000 ps had its root
beside the ``clk`` port on the north edge, at 37 ps, and a branch at 81 ps,
which served the macros. The offset thus rested on where the tree builder put
its root.

The derivative's flow now feeds the macros from a chain of buffers at the
``clk`` port, built before the shared hook runs: a BUFx12f on the port's net
and BUFx6f rungs after it, placed in the middle channel beside the row, which
arrive from about 28 ps at SS in steps of about 15 ps. Each macro's gate is
driven by a BUFx12f of its own at the chain, through up to 80 um of wire. A
feed that lands late steps down the chain one rung a round, one that lands
more than 20 ps early steps up, and a feed left early gets up to three BUFx2
delay cells. The first rung is the chain's floor, and a feed that still lands
late on it is shown in the stage's log. The shared hook lands the full
outline's macros 108.2 to 125.3 ps ahead at SS, early of its 100 ps aim,
which gives 70.6 to 78.7 ps at FF (run flow-56). The chain lands each
feed within 8 ps of its aim, and at 100 ps the macros ended 92 to 98 ps ahead
at SS and 64 to 70 ps at FF (run flow-38), too near the clock report's
60 ps. The derivative therefore aims its macros 115 ps ahead at SS. The shared
hook then runs as before, with no macro left to feed, and unused rungs are
removed after its repair. At the end of the tree stage, after the shared
regroup and the tree's repair, the stage stops if any macro
is less than 65 ps ahead of the registers at FF, and the clock report checks
the routed database against 60 ps.

Hold buffers
~~~~~~~~~~~~

Release 1.4's derivative has 771 hold buffers, 270 of them on flip-flop data
inputs fed directly from a flip-flop behind another clock gate or leaf,
against 162 on the full outline. Most of that class sits on hops between
consecutive stages of one pipeline, each stage behind clock gates of its own:
``u_flip.l1_y`` to ``u_flip.l2_y`` (61), ``u_flip.l1_f`` to ``u_flip.l2_f``
(40), ``u_flip.out_hold1`` to ``u_flip.out_hold2`` (24), and the control
delay lines of ``u_ctrl`` (``l1_col`` to ``l2_col``, ``l*_row``, ``l*_shift``,
about 80).

The plan was to join the gates of such stage pairs on one leaf of the free
tree where they stand 20 to 40 um apart, beyond the shared regroup's reach.
On the layout of run flow-37, 272 regroup moves would have joined more hops,
and 242 of them failed on the 20 um reach alone. A pass that joined stage
pairs within 40 um before the shared regroup was built and measured (runs
flow-39 to flow-41). On the layout that seven threads give it joined 240 hops,
left the class at 269 (270 without it), raised clk skew at SS from 24.6 to
34.5 ps and the hold buffers from 785 to 848, so it was withdrawn.

The class is not where the leaves part. Counted by the clock net that launch
and capture share, 72 of the derivative's 270 are on hops whose two gates
already hang on the same leaf and 75 on sibling leaves, against 1 and 41 on
the full outline (release 1.4's layouts), so no leaf grouping can remove
them. On the routed tree the stages of these pairs arrive within 6 ps of each
other at FF on both layouts. A hop between two gates on one leaf sees the two
gates' own delays and their gated buffers unshared, and the derates on those
(about 6 ps on an ICGx1 between its early and late delay) with the 8 ps of
uncertainty leave it short of the 10 ps hold margin with a clock-to-Q and a
wire of some 30 ps, whichever leaf it is on. Most of this padding is put in by
the ECO stage on extracted wires (about 610 of 785 buffers on the layout of
run flow-41). Removing, after the ECO, each buffer whose paths kept 15 ps
without it took out 206 and put 209 back at the next hold repair, so those
buffers are needed. The class therefore stays at the count that the layout
gives, and the remedy at its cause lies in the gated branches (gate size and
the buffering below the gates), which this release does not change.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power grows with the clock as on the full outline, whose workload rose from
56.30 to 70.28 mW and idle from 23.03 to 28.69 mW between the grades (run
flow-30). The derivative's 56.67 mW and 22.91 mW at 1.0 GHz scale to about
70.7 and 28.5 mW at 1.25 GHz, against 73.0 and 31 mW, before the cells that
repair at 800 ps adds (about 1 mW on the full outline). The static drop scales
with the current. The full outline's worst rail went from 0.61% to 0.76%, and
the derivative's 0.54% VDD and 0.58% VSS at 1.0 GHz give about 0.67% and
0.72% at 1.25 GHz with the macro power of 4.4 and 2.5 mW, within the block's
1% of the 3% limit. The project's estimate at placement, with every net at
0.2 activity, puts its worst points at the register file's row clock gates,
where the M1 and M2 rails carry the drop, and changes little with the grade,
from 0.86% VDD and 0.67% VSS at 1.0 GHz to 0.87% and 0.68% at 1.25 GHz on
the layout of run flow-41. The eight M8 pairs at 16 um stay. All of these
figures are estimates on the typical SRAM views.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Figure
     - Full outline (flow-30)
     - Derivative target
     - Judged by
   * - Die area
     - 29,677 um\ :sup:`2`
     - at most 25,800 um\ :sup:`2`
     - sign-off goal
   * - Starting utilization
     - 51.8%
     - 60%
     - project utilization check
   * - Setup at SS with OCV, 1.0 GHz, func and shift
     - +249.0 / +661.5 ps
     - at least 0
     - sign-off
   * - Setup at SS with OCV, 0.8 ns, func and shift
     - +49.0 / +461.5 ps
     - at least +20 ps
     - sign-off goal
   * - Hold at FF, both periods
     - +12.1 ps
     - at least 0
     - sign-off
   * - Macros' clock ahead of the flip-flops at FF
     - 74 to 79 ps
     - at least 60 ps
     - clock report
   * - Workload power, 1.0 / 1.25 GHz (estimate)
     - 56.30 / 70.28 mW
     - at most 58.5 / 73.0 mW
     - sign-off goal
   * - Idle power, 1.0 / 1.25 GHz (estimate)
     - 23.03 / 28.69 mW
     - at most 25 / 31 mW
     - ``scripts/power_idle.sh``
   * - Cell area, spares included
     - 8,072.8 um\ :sup:`2`
     - at most 8,180 um\ :sup:`2`
     - sign-off goal
   * - Loop stage spread, routed, both periods
     - 109.0 ps
     - at most 150 ps
     - stage table
   * - Hold buffers
     - 721
     - at most 771, by cause
     - hold buffer count
   * - IR drop, worst rail, both grades (estimate)
     - 0.61% / 0.76%
     - within 1%
     - sign-off and the project's drop estimate
   * - Global route
     - 6 edges in the reserve
     - none short of tracks, edges in the reserve counted
     - router report
   * - Pins
     - release 1.3's LEF and pin order
     - south pins equal in x, layer and width, north pins equal in x and
       layer, pin order file equal
     - pin comparison

Every other target of this specification holds on the derivative at both
grades: the port budgets, scan shift and full scan, the gated share, SLVT at
most 25%, fanout at most 24, 1,034 cycles, signals on M1 to M7 with M8 and M9
for power, no router violations, and DRC and LVS as on the full outline.

A project check compares the derivative's LEF abstract with the full
outline's pin by pin: each south pin must have the same x position, layer and
width, each north pin the same x position and layer, and both edges the same
pins in the same order. It must fail on a single moved pin. The derivative's
abstract names its cell ``ldpc_dec_compact``, and so do its GDS top cell,
Liberty cells, netlist, parasitics and constraints, renamed as the views are
written from the routed database. The timing models serve both grades.


Parity derivative
=================

``ldpc_dec_parity`` is the decoder with every buffer held in the PDK's 34-bit
macros and even parity on every word. It has the full outline's die, core,
rows and pins, so it takes the place that the controller's top level reserves
for ``ldpc_dec``. Its decoding, streams, records and registers are those of
``ldpc_dec``. It adds a check of every buffer read whose data is used, an
error field in the status record, and three registers that report errors and
inject one. With no error, every record and register reads as in
``ldpc_dec``. Like the other layouts it is one layout closed at 0.8 ns and
signed off at both grades (``ldpc_dec_parity`` and ``ldpc_dec_parity_1g25``),
and its hand-off views name the cell ``ldpc_dec_parity``.

One RTL serves all three layouts. The derivative's design descriptions define
``LDPC_PARITY``, which selects the parity wrappers, the checkers and the error
registers. Without the define the RTL elaborates exactly as before, so the
full outline and the compact derivative keep their netlist. The derivative is
synthesized from its own descriptions into its own netlist and laid out in
``build/parity``.

Memories
--------

Each 256 x 128 memory is four ``fakeram7_256x34`` macros side by side in the
word, and the table is two. Macro k of a memory holds data bits
[32k+31:32k] in its bits [31:0], and in bits 32 and 33 the even parity of the
two 16-bit lanes of that slice. Lane l of a word is data bits [16l+15:16l], so
macro k holds lanes 2k and 2k+1. A lane and its parity bit always hold an even
number of ones when written without injection.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 12 36

   * - Memory
     - Code
     - Macros
     - Word
     - Lanes
     - Writer, reader
   * - ``u_page0``
     - 0
     - 4
     - 128 bits
     - 0 to 7
     - loader, decoder
   * - ``u_page1``
     - 1
     - 4
     - 128 bits
     - 0 to 7
     - loader, decoder
   * - ``u_flag0``
     - 2
     - 4
     - 128 bits
     - 0 to 7
     - flip pipeline, iteration control
   * - ``u_flag1``
     - 3
     - 4
     - 128 bits
     - 0 to 7
     - flip pipeline, iteration control
   * - ``u_outbuf``
     - 4
     - 4
     - 128 bits
     - 0 to 7
     - decoder, streamer
   * - ``u_table``
     - 5
     - 2
     - 64 bits
     - 0 to 3
     - APB, decoder and APB

The macros of a memory are ``u_macro0`` to ``u_macro3`` (``u_macro0`` and
``u_macro1`` in the table) inside its wrapper, and one clock gate in the
wrapper clocks all of them. The wrapper forms the parity bits from the write
data, and its checker compares each lane of the read data with its parity bit
in the cycle after the read, when the data is at the macros' outputs. The
checker's result is registered, so an error is seen in the second cycle after
the read. The read data goes to its users unchanged.

Checked reads
-------------

A read is checked when its data is used, and only a word written since the
last core reset is ever checked.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Memory
     - Checked reads
     - Why the word has been written
   * - page buffers
     - every decoder read, in every pass
     - the decoder reads only a page that holds a good frame, whose 256 beats
       wrote every word after the last core reset
   * - flag banks
     - every read of iterations 2 and later
     - iteration k reads columns 0 to 251, which iteration k-1 of the same
       codeword wrote. Iteration 1 reads no bank
   * - output buffer
     - every streamer read, one for each word of a drain however long
       ``m_axis_tready`` is low
     - the streamer drains only a codeword whose last pass wrote all 256 words
   * - table
     - every decoder fetch and every APB read of a word whose written bit is
       set
     - a written bit for each of the 256 words is set by every table write and
       cleared by a core reset

The first three memories are never read at an unwritten word, by the order of
their accesses. The table is written by APB in any order and the decoder
fetches all of it in every pass, so its checker is qualified by the written
bits. A core reset keeps the table's contents and clears its written bits, so
no word of the table is checked after it until it is written again. The table
is loaded again after a core reset when its reads must be checked.

The speculative columns issued before a stop decision read the page and flag
bank of the same codeword, so they are checked like the others, and their
errors are reported whether the decode goes on with them or not. A flag word
of the first columns (0 to 5 in the workload's timing) written by the last
iteration is read only by such columns, so an injection into it reports once
and sets bit 13 of the codeword's record when it is reported before the
decision, though the codeword's data did not use the word. Such a report is
still a parity error in the codeword's buffers.

A read repeated while its column is held in the prefetch stage is not
checked. A TABLE_LO or TABLE_HI read checks the whole 64-bit word, and an APB
table read with a parity error ends without PSLVERR and returns the word as
read.

Error report
------------

An error is a checked read in which at least one lane differs from its parity
bit. It is described by its memory code, its address and the lowest lane in
error. Every error is reported in three ways:

* ERR_COUNT adds one for each error, so errors of two memories in one cycle
  add two. It saturates at 65,535.
* ERR_STATUS holds the first error after it was last cleared, and keeps it
  until it is cleared again. Of several errors in one cycle it holds the one
  with the lowest memory code.
* Bit 13 of the status record, the buffer-error bit, is set in the record of a
  decoded codeword when an error of its page, its flag banks or the table is
  reported between the start of its syndrome pass and its stop decision, or
  an error of a streamer read of its drain is reported.

An error is reported, and counted, in the second cycle after its read, when
the checker's registered result is valid, and the registers show it from the
cycle after that. A read counts as used when its data is taken: a page or flag
read when its column enters the loop's first stage (L1), a table fetch when
its word loads into L0, and every streamer read and APB table read. A table
fetch repeated after a stall is therefore checked once.

The last column of a pass is fetched eight cycles before the decision, so
every read of a decoded codeword reports before its record is copied. Errors
of speculative columns reported after the decision belong to no record. The
output buffer's check of a drain read sets bit 13 of the waiting record at
the edge at which the read's word can at the earliest become the last beat,
so the streamer adds no wait. A framing-error record has bit 13 clear, because nothing of its
frame is read.

The decode does not change course on an error. It uses the data as read, and
the record and registers tell the controller what to do.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Memory
     - Effect on the decode
     - Controller's action
   * - page buffer
     - the corrupted bits are decoded as further channel errors, which the
       decode may still correct
     - the codeword's data is not trusted, and the page is read again from
       flash
   * - flag bank
     - flips taken from the corrupted word change the corrected data and the
       counts
     - as for the page buffer
   * - output buffer
     - the corrupted word leaves on ``m_axis_tdata``
     - as for the page buffer
   * - table
     - the decode uses the corrupted circulant, and so does every later decode
       until the word is rewritten
     - as for the page buffer, and the table is written again while the block
       is disabled and idle

Error injection
---------------

A write of ERR_INJECT chooses a memory and a lane and sets its pending bit.
While it is pending, the next write to that memory stores the lane's parity
bit inverted, and the pending bit clears with that write. A write to the
memory in the cycle that executes the register write uses the setting before
it. A new write of ERR_INJECT replaces a pending injection, and a write with
bit 8 clear cancels it. Codes 6 and 7 select no memory, so such an injection
stays pending. For the table only lanes 0 to 3 exist, and bit 6 of the lane
is ignored. ERR_INJECT reads back the memory and lane as written, and its
pending bit.

The word written with inverted parity reports an error at every checked read
until it is written again. A page word reports once in every pass of its
decode, and once more when a speculative column of the pass after the stop
decision reads it (a word of column 0 reports five times in a decode of three
iterations). A flag word reports when the next iteration reads it, and when
the codeword stops first only if a speculative column reads it (see Checked
reads). An injection taken by a write that is never read reports nothing: a
beat of a framing-error frame, or the flags of a squashed column. Flags of columns 252 to 255 go to the tail
buffer and write no bank, so they leave an injection pending. An output-buffer
word rewritten by a later pass before the drain reports nothing, and a table
word reports in every pass of every decode until it is rewritten.

Clock domains and resets
------------------------

The checkers, the written bits and the three registers are in the core domain.
APB reaches the registers through the request and acknowledge handshake that
serves every other register, so the error report crosses to ``apb_clk`` with
the read data and the injection request crosses to ``clk`` with the write
data, both qualified by the synchronized request and acknowledge. No other
signal crosses.

A core reset alone clears ERR_STATUS, ERR_COUNT and ERR_INJECT, cancels a
pending injection and clears every written bit. The records of codewords lost
with the reset are lost with their error bits. An APB reset alone leaves the
three registers, a pending injection and the written bits as they were. An
access cut by either reset behaves as any other register access: one cut by a
core reset has no effect, and one cut by an APB reset is executed once or not
at all.

The written bits are not reset by ``core_reset_n``, to reduce its fanout.
The core reset sets four clear registers, each serving eight groups of eight
bits, which empty their groups at every edge and fall one edge after the reset
ends. A clear only enables its groups, and the bits take the table write's
value. No write can meet a clear, because ``cfg_done`` is held low by the same
reset. No decoder fetch or APB table read is checked while a clear is set, so
the checker sees the same bits as with a direct reset.

Registers
---------

The three registers are at 0x100, 0x104 and 0x108, which end with PSLVERR in
``ldpc_dec``. Their fields and the requests that meet on them are given in the
interface specification.

Layout
------

Outline
~~~~~~~

The derivative keeps the full outline's die, core and rows, and every pin
stands at the edge, layer and x position of release 1.3's pin order file. The
22 macros take more area than the six of the full outline, and the parity
generators, checkers and error registers add to the cells, so the same core
starts at a higher utilization, counted as for the full outline on the
floorplans of run flow-56.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Full outline
     - Parity derivative
   * - Standard cells after scan swap
     - 7,075.7 um\ :sup:`2`
     - 7,519.1 um\ :sup:`2`
   * - Macros
     - 7,724.6 um\ :sup:`2` (five 16.72 x 84.0 um, one 16.72 x 42.0 um)
     - 8,251.3 um\ :sup:`2` (22 of 8.93 x 42.0 um)
   * - Total
     - 14,800.3 um\ :sup:`2`
     - 15,770.4 um\ :sup:`2`
   * - Starting utilization, core of 28,567.8 um\ :sup:`2`
     - 51.8%
     - 55.2%

Memory blocks
~~~~~~~~~~~~~

A fakeram7_256x34 has every signal pin on one 42 um edge on M4, so each macro
must face an opening, and a macro beside another's back cannot be reached.
Each memory is therefore a block of two columns back to back, 17.86 um wide
and two macros (84.0 um) high: ``u_macro0`` and ``u_macro1`` from the top in
the west column with their pins west, and ``u_macro2`` and ``u_macro3`` in the
east column, mirrored, with their pins east. The table's two macros stand side
by side in the top tier, and the rows below them hold logic. The top tier is
flipped upside down, so that the clock, address and enable pins of both tiers
meet at the tier boundary, where the memory's gate and clock buffers stand. A
flipped macro's pins lie half an M4 pitch off the track grid, so the top tier
stands 0.024 um below the core's north edge and the lower tier 0.072 um below
the top tier. That gap is the M4 spacing of wide metal, which the macros'
obstructions need between them, and it keeps the lower tier's pins on the grid
as well.

The blocks stand along the north edge in the full outline's order, ``u_page0``
and ``u_page1`` above the loader, ``u_flag0`` and ``u_flag1`` in the middle and
``u_outbuf`` and ``u_table`` above the streamer. Between the blocks of each pair
lies a channel of 21.17 um (21.20 um in the east) for logic and the north
pins, with the pins of both blocks' inner columns facing it. The outer columns
face openings of 7.02 um that only pins face, one between ``u_page1`` and
``u_flag0`` and one between ``u_flag1`` and ``u_outbuf``, and openings of
4.00 um at the core's west and east edges. Rows under 14 um are removed, so
the openings carry routing alone. The three channels hold the full outline's
three groups of north pins (x from 32.3 to 34.1 um, 96.1 to 98.8 um and 152.7
to 170.7 um), and no north pin stands over a macro. The blocks take
12 x 8.93 = 107.2 um of the 192.7 um core width. The openings take 22.0 um and
the channels the remaining 63.5 um.

Each memory's launch and capture registers stand in its channel and in the
band below the blocks, which is 62.1 um high as in the full outline. The
addresses, enables and clocks of a block's four macros are joined at its tier
boundary. The read and write data of the outer column reach the channel over
the block on M5 to M7, which are free over the macros.

Clocks
~~~~~~

Each memory's gate clocks all of its macros. A gate alone on four clock pins
(100 fF) gives far more than the 60 ps of clock slew allowed at the typical
corner, and one net over a column gave 120 ps at SS, so the gate drives a
BUFx12f for each macro. The gate is an ICGx8DC. Gate and buffers stand on the
block's channel side at the tier boundary, beside the inner column's clock
pins, and the outer column's clocks cross the block.

The gates are fed from the compact derivative's chain of buffers at the
``clk`` port, which stands in the middle channel at the tier boundary, aimed
115 ps ahead of the registers at SS. The gate and each macro's buffer take
about 55 ps at SS beyond the feed, and the registers' insertion follows the
netlist. On two of the RTL's intermediate netlists the farthest macros stood
only 55 ps ahead at FF on the chain's first rung, and the flow can feed the
register tree through buffers at the port (``PARITY_ROOT_DELAY``), each of
which adds 6 to 10 ps at FF to every register and nothing to the macros. Port
budgets count from the registers' mean arrival, so they keep their time. On
the final netlist no such buffer is needed, and the macros stand 67.5 to 80.5
ps ahead at FF in run flow-56, 7.5 ps above the clock report's 60 ps. The tree
stage estimates the outer columns' clocks 6 to 9 ps later at FF than the
routed layout shows, because it prices their wire at M5, so it stops below 56
ps, and the clock report holds the routed layout to 60 ps.

Power grid
~~~~~~~~~~

The grid is that of the full outline with denser M7 and M8 straps. The
macros' supply pins are M4 bars across each macro's width, and the core's M5
straps at 2.7 um cross each macro three times, so every rail of every macro is
joined by 165 to 220 vias. Static drop is estimated with the limits' 1.0 mW a
macro at 1.0 GHz and 1.25 mW at 1.25 GHz, 22.0 and 27.5 mW in all. On the
workload the 22 macros also draw 42 mW of Liberty power at 1.0 GHz (12 mW for
the full outline's six), so with the full outline's grid the worst rail
dropped 1.20% at 1.25 GHz, over the block's 1%. The M7 pairs therefore stand at
5.4 um, half the full outline's pitch, and the M8 pairs, which carry only power,
at 6.7 um, about a third of it, and the worst rail drops 0.77% at 1.0 GHz
and 0.96% at 1.25 GHz in run flow-56 (estimates). Denser M5 straps lowered
the drop further, but they took clock routing from the tree builder, which
then added a fifth more buffers.

Targets
-------

The derivative is judged at both grades on its one layout. Its SRAM power
grows with the macro count, because each 34-bit macro's view charges about
the clock energy of a 128-bit macro, so its power targets bound the logic
alone: the clock buffers, clock gates, registers, other logic and leakage
without the macros', as ``scripts/power_groups.py`` groups sign-off's power
report. The SRAM groups (the Liberty power, the limits' allowance of 1.0 mW a
macro at 1.0 GHz and 1.25 mW at 1.25 GHz, and the macros' leakage) are
recorded and attributed to the models' figures per macro.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Figure
     - Full outline (flow-30)
     - Derivative target
     - Judged by
   * - Die and pins
     - 29,677 um\ :sup:`2`, release 1.2's pins
     - the same die, pins and pin order
     - sign-off goal, pin comparison
   * - Setup at SS with OCV, 1.0 GHz, func and shift
     - +249.0 / +661.5 ps
     - at least 0
     - sign-off
   * - Setup at SS with OCV, 0.8 ns, func and shift
     - +49.0 / +461.5 ps
     - at least +20 ps
     - sign-off goal
   * - Hold at FF, both periods
     - +12.1 ps
     - at least 0
     - sign-off
   * - Loop stage spread, routed, both periods
     - 109.0 ps
     - at most 150 ps, with each stage's worst slack
     - stage table
   * - Cycles per codeword
     - 1,034
     - at most 1,040
     - sign-off goal
   * - Cell area, spares included
     - 8,072.8 um\ :sup:`2`
     - at most 8,600 um\ :sup:`2`, with the parity logic's share
     - sign-off goal
   * - Logic power, workload, 1.0 / 1.25 GHz (estimate)
     - 24.1 / 30.1 mW
     - at most 25.5 / 32.0 mW
     - ``scripts/power_groups.py``
   * - Logic power, idle, 1.0 / 1.25 GHz (estimate)
     - 2.8 / 3.4 mW
     - at most 3.2 / 4.0 mW
     - ``scripts/power_idle.sh``
   * - Total power, workload and idle (estimate)
     - 56.30 / 70.28 mW, 23.03 / 28.69 mW
     - recorded by group
     - sign-off's power report
   * - IR drop, worst rail, both grades (estimate)
     - 0.61% / 0.76%
     - within the block's 1%
     - sign-off
   * - Macros' clock ahead of the flip-flops at FF
     - at least 60 ps
     - at least 60 ps, margin stated
     - clock report
   * - Hold buffers
     - 721
     - at most 771, by cause
     - hold buffer count
   * - Global route and routing
     - 6 edges in the reserve, 0 violations
     - none short of tracks, 0 violations, edges in the reserve counted
     - router report

Every other target of this specification holds on the derivative at both
grades: the port budgets, scan shift and full scan, clock gating throughout,
SLVT at most 25%, fanout at most 24, signals on M1 to M7 with M8 and M9 for
power, and DRC and LVS as on the full outline.


Implementation status
=====================

The datapath is 128 bits a cycle, as planned. The first synthesis (run
flow-00, commit ae99671) gave 41,354 cells, of which 10,129 are flip-flops,
in 13,704 um\ :sup:`2` with the six macros. Each unit was kept as a module for
the count while logic was optimised across the boundaries, so the rows do not
add up exactly to the flattened total.

.. list-table:: First synthesis, cells by unit
   :header-rows: 1
   :widths: 40 30 15 15

   * - Unit
     - Module
     - Cells
     - Area (um\ :sup:`2`)
   * - Syndrome register file
     - ``synd_regfile``
     - 15,005
     - 2,264.2
   * - Flip pipeline
     - ``flip_pipe``
     - 13,287
     - 1,932.3
   * - Iteration control
     - ``iter_ctrl``
     - 3,165
     - 655.5
   * - Counters
     - ``decode_counters``
     - 3,066
     - 427.9
   * - Output streamer
     - ``out_streamer``
     - 2,100
     - 320.1
   * - Shift estimator
     - ``shift_est``
     - 728
     - 96.8
   * - APB interface
     - ``apb_if``
     - 444
     - 72.6
   * - Configuration registers
     - ``cfg_regs``
     - 442
     - 77.6
   * - Page loader
     - ``page_loader``
     - 229
     - 52.2
   * - Top level and wrappers
     - ``ldpc_dec``, ``sram_*``, ``sync_2ff``
     - 2,818
     - 7,792.3
   * - Total (flattened)
     -
     - 41,354
     - 13,704.0

At the frozen RTL synthesis gives 42,182 cells (run flow-14). Counting every
flip-flop of the first synthesis as its scan twin, the standard cells take
6,875 um\ :sup:`2`, close to the planned 6,500 um\ :sup:`2`. With the macros at
52% and 1.3:1 the outline came out at a core of 192.73 x 148.23 um, against
the planned 187 x 144 um, and the placed and routed design holds about 50,900
cells (taps and fill not counted). The planned size of 50,000 cells as placed
therefore stands.

The RTL is frozen at commit 8eb8f38. A later change to the RTL cites the
report, review finding or failing test that calls for it.

The 1.25 GHz grade is a change of the design, not an ECO, so its RTL changes
are listed here with the others and the one layout is rebuilt from the
sources for both grades, and so are release 1.3's. The changes after the
freeze are these. Each but 87b49d5, 7821eba and 03dba76 keeps every value that
reaches a port, cycle for cycle, and the bench runs unchanged with every one.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Commit
     - Unit
     - Change and reason
   * - 64c96e7
     - ``iter_ctrl``
     - The stage copies of the shift amounts, selects, masks, rows and
       columns load only while the stage that feeds them holds a column
       (``pre_valid``, ``l0_valid``, ``l1_valid``, ``l2_valid``,
       ``l3_valid``, ``out1_valid``), so that synthesis can gate them
       (review row I4).
   * - 367300d
     - ``flip_pipe``
     - The rotation, energy, decision, reverse and hold registers load only
       while their stage holds a column, through five new valid inputs
       (review row I4).
   * - 006a7d8
     - ``decode_counters``
     - The chunk and column sums load only while their stage holds a column
       (review row I4).
   * - 98d78e2
     - ``page_loader``
     - The write stage loads only on a stored beat (review row I4). Changed
       again by 753d9d7.
   * - f0926d0
     - ``out_streamer``
     - The output buffer's write data and address load only when a write or
       a read can use them (review row I4).
   * - 0c020f1
     - ``out_streamer``
     - ``sts_ready`` and ``m_axis_tready`` reach only the last select ahead
       of the flip-flops, and the wide registers load on enables from
       registers alone, for the 1.25 GHz grade (run flow-21, review row G4).
       Proved equal at every port and macro pin to the RTL before.
   * - 753d9d7
     - ``page_loader``
     - The same for ``s_axis_tvalid`` and ``s_axis_tlast``. The beat count
       and write stage load whenever a beat could be stored (run flow-21,
       review row G4). Proved equal at every port and macro pin.
   * - 87b49d5
     - ``ldpc_dec``, ``page_loader``, ``out_streamer``
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``sts_valid`` also take the
       reset synchronizer's output and fall at the same edge as
       ``core_reset_n``, one edge earlier than before, so that no port takes
       a transfer at the edge that resets its unit (review row G7). This
       change alone moves a port, on reset entry only.
   * - 5b427b6
     - ``shift_est``
     - Shift-right multiply steps with a 17-bit add, and ``busy`` set from
       the OR of the counts, for the 1.25 GHz grade (run flow-21, the
       multiply's 24-bit add missed by 30 ps). Result and latency unchanged,
       checked side by side over 4,000 estimates.
   * - 7821eba
     - ``page_loader``, ``cfg_regs``, ``iter_ctrl``
     - Release 1.2's function, made there as a metal-only ECO, becomes the
       RTL: the framing record's bit 16 for a long frame and ITER's reset
       value of 0x0000_020F (see Metal-only change).
   * - 2c9c94e
     - ``out_streamer``
     - Record slots and output queue read by registered pointers, so that
       ``sts_ready`` and ``m_axis_tready`` reach no data select, for the
       1.25 GHz grade's margin (review row P1). Proved equal at every port
       and macro pin to the RTL before, from reset.
   * - 8b5c19d
     - ``page_loader``
     - The read stream captured every ready cycle and framed a cycle later,
       so that ``s_axis_tvalid`` and ``s_axis_tlast`` reach only the capture
       flip-flops and ``s_axis_tready``; the capture register takes the
       place of the write stage. Proved equal at every port and macro pin
       to the RTL before, from reset.
   * - a2a423a, fbcd993
     - ``sram_256x128``, ``sram_256x64``, their drivers
     - A clock gate in each macro wrapper, its enable registered from the
       next cycle's access (see SRAM clock gating). fbcd993 takes the page
       buffers' gate enables one cycle ahead from the beat at the port, since
       the loader writes a beat in the cycle after its transfer.
   * - 3c9e8d5, e40d5a1
     - ``synd_regfile``, ``iter_ctrl``
     - The register file's clear by a pending flag on each row's gated
       clock, rows held inverted, and a clear register for each bank in
       place of ``squash`` at the rows (see Register-file clear). e40d5a1
       holds every flag set during reset.
   * - 03dba76
     - ``apb_if``
     - The synchronized APB reset clears the setup flag only while
       ``apb_psel`` is low. Before, an access set up at the first ``apb_clk``
       edge after ``apb_rst_n`` rose lost its setup to the reset, which is
       still low there, and ended with PSLVERR after two wait states. Every
       layout's netlist changes, so release 1.6 rebuilds all three.
   * - aa61caa
     - ``iter_ctrl``
     - The flag-port assertions are disabled while the unit reset is low or
       unknown, as it is from power-up until the reset synchronizer has
       filled, so that they cannot fail while the block is in reset in a
       four-state simulation from power-up (``make xprop-sim``, which runs
       with the design's assertions on). Synthesis drops assertions, and
       both netlists are unchanged byte for byte.

Release 1.4 changes no RTL. The compact derivative is a second layout of the
same synthesized netlist (see Compact derivative), and the full outline is
rebuilt unchanged. On the derivative's routed database (run flow-34,
reproduced by the release run flow-35) the measured targets are: die
25,468 um\ :sup:`2`, starting utilization 60.0%, setup +98.4 ps (func) and
+645.3 ps (shift) at SS with OCV, hold +10.3 ps at FF, workload power
56.67 mW and idle 22.91 mW (estimates), cell area 8,096.8 um\ :sup:`2`, loop
stage spread 120.7 ps, IR drop 0.54% VDD and 0.58% VSS (estimates), 1,034
cycles a codeword, SLVT 0.77%, fanout 24, gated share 98.2%, no router
violation, and the pins equal to the full outline's as the derivative's
section requires.

Release 1.5 changes no RTL either. The derivative is closed at 0.8 ns and
signed off at both grades, and the full outline is rebuilt unchanged. On the
derivative's routed database (run flow-42, reproduced by the release run
flow-43) the measured targets are: setup +258.7 ps (func) and +653.3 ps
(shift) at 1.0 GHz and +58.7 ps and +453.3 ps at 0.8 ns, at SS with OCV, hold
+12.4 ps at FF, workload power 56.96 and 71.11 mW and idle 23.00 and
28.65 mW (estimates), cell area 8,117.9 um\ :sup:`2`, loop stage spread
38.2 ps at both periods, IR drop 0.58% and 0.72% (estimates), the macros 65.6
to 76.4 ps ahead of the flip-flops at FF, 751 hold buffers, SLVT 6.19%, and
the pins and pin order unchanged.

The parity derivative's RTL stands under ``LDPC_PARITY`` and in two files that
only its design descriptions list (``lane_parity.sv`` and ``error_regs.sv``).
Without the define the RTL elaborates as before, and the full outline's
synthesized netlist is byte-equal to release 1.5's. Synthesized at 0.8 ns the
derivative has 43,233 cells, of which 11,209 are flip-flops, against 40,670
and 10,778 for the full outline in the same synthesis. Of its flip-flops 163
are clocked by the free-running clock, against 134 in the full outline. The
bench's runs pass with the define at 1,034 cycles a codeword.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Commit
     - Unit
     - Change and reason
   * - f0f8011
     - ``sram_256x128``, ``sram_256x64``, ``lane_parity``
     - Four ``fakeram7_256x34`` macros in each memory and two in the table,
       clocked by the wrapper's one gate. The parity bits are formed from the
       write data, and every lane of a used read is checked in the cycle
       after it into a register, so the read data keeps its timing.
   * - f0f8011
     - ``iter_ctrl``, ``cfg_regs``, ``out_streamer``, ``ldpc_dec``
     - A read is checked when its data is used. Page and flag reads count
       when their column enters L1, a table fetch when its word loads into
       L0, and an APB table read and every streamer read always. A fetch
       that is refetched after a stall is therefore checked once. The table
       checker takes its address, writes and written bits from the fetch
       column and the register interface, because the table port's address
       settles late behind the refetch.
   * - aaf17f2
     - ``error_regs``, ``cfg_regs``
     - ERR_STATUS, ERR_COUNT and ERR_INJECT in the core domain, decoded
       behind the existing request and acknowledge. The count adds a cycle's
       errors one cycle later, and an injection's pending bit clears in the
       cycle after the write that took it, to keep the adder and the table's
       late write enable off the registers' paths.
   * - aaf17f2
     - ``iter_ctrl``, ``out_streamer``
     - Record bit 13 from page, flag and table errors between the start of
       the syndrome pass and the stop decision, and from the drain's reads,
       which set the bit in the waiting record before its last beat leaves.
   * - 9313c3c
     - ``cfg_regs``, ``sram_256x64``, ``error_regs``
     - The table's written bits move to ``cfg_regs``, which looks them up by
       the fetch column and, for an APB read, a cycle early by the request's
       address. Whether the decoder took a fetched word is registered beside
       the checker's result, so the late stall reaches only a flip-flop.
       ERR_COUNT reads the register plus the last cycle's errors, so the
       count's one-cycle add is not seen.
   * - 39f4ee8
     - ``cfg_regs``, ``lane_parity``, ``sram_256x128``, ``error_regs``
     - The table's written bits load in 32 groups of eight, each group on a
       table write to one of its words. A checker's lane and address load
       only with a checked read, a 128-bit wrapper's address of the last read
       only with a read, and the last cycle's error count and injections only
       while they can change. Synthesis gates all of them, so the flip-flops
       on the free-running clock fall from 535 to 163 (review row Q10).
   * - 0753059
     - ``cfg_regs``
     - The written bits leave the core reset. It sets one clear register per
       group of eight, which empties the group inside its gated enable and
       falls one edge after the reset. ``core_reset_n`` drives 221 loads in synthesis against 492
       before, with 43,513 cells at 0.8 ns (review row Q17).
   * - 89ab187
     - ``cfg_regs``
     - Four clear registers replace the 32, each enabling eight groups. The
       written bits take the table write's value and leave out the clear,
       because no write can occur while a clear is set. ``core_reset_n``
       drives 192 loads in synthesis against 221, each clear 14 to 16, with
       43,438 cells at 0.8 ns (review row Q17).

Release 1.6 builds the three layouts again from the unchanged flow, with the
APB mend of 03dba76 in their netlists. The full outline is no longer release
1.3's layout and the compact derivative no longer release 1.5's, and their
abstracts and pin orders stay equal byte for byte. The README gives the
figures of all three, from run flow-56.

Release 1.7 changes only the assertions' disable term (aa61caa). Both
netlists and the three layouts are release 1.6's byte for byte (run flow-58),
and the release run flow-59 signs them off again with the changed source.

Known weaknesses
----------------

These are the known weaknesses of the full outline and the compact derivative
at release 1.7, whose layouts are release 1.6's, rebuilt on the mended APB
slave (03dba76), and those of run flow-56. Each states what was measured or
tried, and none fails a target. The parity derivative's are given in the
release notes of release 1.6, section Known weaknesses of the derivative.

* The setup margin at 0.8 ns rests on the flow's setup margin of 30 ps:
  without it (run flow-29) hold repair padded the paths of ``sts_ready`` down
  to +14.9 ps, short of the goal of +20 ps. The worst path at 0.8 ns now
  starts at ``m_axis_tready`` (budget 450 ps) into ``u_stream.read_addr[7]``
  (+54.7 ps). In release 1.5 it started at ``sts_ready`` (+49.0 ps).
* 665 hold buffers remain on the full outline (721 in release 1.5, 997 in
  release 1.2): 208 on scan inputs across clock leaves, 13 within a leaf, 104
  on data inputs across leaves, 29 through logic, 10 inside logic and 301 at
  the ports. The port class rose from 79 in release 1.2, because each
  handshake input now reaches its flip-flops through one or two gates and the
  port budgets allow a minimum input delay of 0. The thinnest hold margin is
  +12.0 ps at FF, on ``apb_pwdata[0]`` into ``u_apb.req_wdata[0]``.
* Register cloning adds 1,057 flip-flops on each layout (1,030 in release 1.5,
  1,214 in release 1.2): none of ``u_ctrl.squash`` or ``u_ctrl.synd_clear``,
  224 of the rows' pending flags, and 744 of the loop's shift amounts (724 in
  release 1.5, 598 in release 1.2). The equivalence proof in CI folds the
  copies into their originals first.
* Sign-off's rtl check does not pair ``u_stream.entry_head``, whose next state
  reads its own register copies from the layout's fanout step, and without an
  entry then leaves the layout's other copies unpaired too (27 RTL registers
  on the full outline in run flow-30). Synthesis keeps the register, the check
  pairs every register of the synthesized netlist, and it passes on the layout
  with the copies folded into their originals. Each configuration lists
  ``entry_head`` alone under ``[[retimed]]``, so its next state rests on the
  check's random runs (53 and 56 compare points in runs flow-34 and flow-30),
  and sign-off's equiv check and ``make equiv`` prove the copies (run
  flow-34). The check's help says that copies are handled; this case is not,
  and no pending row stands since nothing fails with the entry. Keeping a
  register's own next-state logic on the original when copying it was tried
  and left 65 registers unpaired.
* The derivative's global route puts 18 gcell edges into the router's 25%
  reserve (7 after the repair step), against 7 on the full outline. Release
  1.5's layouts had 26 (13) and 6, and release 1.4's derivative 16. None is
  short of tracks, and detailed routing ends clean. Its band of rows below
  the macros is 42 um high, and no taller die keeps the macro pins on the M4
  grid within the 25,800 um2 limit.
* The derivative's loop balance rests on a flow-only constraint: the flow
  times the L3 captures with 110 ps more setup uncertainty at 800 ps (310 ps
  at 1.0 GHz in release 1.4), the same bound on the stage's delay. Without it
  L3 closed 220 ps behind L1 at 1.0 GHz (run flow-33). At 800 ps without it
  the placed spread was 110.7 ps, as with it, because the scan swap drops the
  constraint until the tree stage, and a trial route gave 94.6 ps against
  release 1.5's 38.2 ps (run flow-44), so it stays. Placement itself never
  sees it. The rebuilt derivative's spread is 79.1 ps, with L2 the worst stage
  and L3 53.3 ps above it.
* The derivative's macros are fed from a chain of buffers at the ``clk`` port,
  and every feed ended on the chain's first rung, its floor: the macros stand
  67.6 to 76.8 ps ahead at FF (65.6 to 76.4 ps in release 1.5) against the
  clock report's 60 ps. A tree whose registers arrive earlier would leave the
  aim of 115 ps out of the chain's reach, and the tree stage then stops below
  65 ps rather than building on.
* The derivative's ECO repairs hold to 5 ps. At the full outline's 10 ps the
  rebuilt layout took 815 hold buffers, over its target of at most 771, and
  at 5 ps it has 448 (751 in release 1.5): 93 on scan inputs across leaves,
  148 on data inputs across leaves, 66 through logic, 8 inside logic and 133
  at the ports. Hold keeps +9.9 ps at FF.
* The derivative's cell area of 8,127.2 um2 keeps 52.8 um2 to its goal of
  8,180 um2 (62.1 um2 in release 1.5), and its workload power of 57.17 and
  71.36 mW keeps 1.3 and 1.6 mW to 58.5 and 73.0 mW (estimates).
* The derivative's hold buffers on data inputs across leaves were not reduced
  at their cause. They came to 148 on the rebuilt layout (200 in release 1.5,
  270 in release 1.4), and release 1.5's flow gave 269 and 270 on another
  placement (run flow-41), so the count follows the placement. Most sit on
  hops whose two clock gates already share a leaf or sibling leaves, so a leaf
  grouping cannot remove them; a stage-pair grouping was built, measured and
  withdrawn (runs flow-39 to flow-41). The remedy lies in the gated branches
  (gate size and the buffering below the gates), which this release leaves as
  they are.
* Built over release 1.4's build folder (run flow-40), the derivative's flow
  of release 1.5 gave another placement than from an empty folder: the
  netlist's database, which holds the resolved constraints, had no key and
  kept release 1.4's period and L3 value. It has a key since 6c2af35, and over
  that folder the flow now gives the empty folder's results byte for byte
  (run flow-45). Every figure of releases 1.5 and 1.6 comes from builds that
  began empty, as ``make signoff``'s do. The keys still leave out the tools'
  versions, the sign-off command's constraint helpers and a period given on
  make's command line. The layout also depends on the thread count, and a run
  pinned to fewer cores than its seven threads takes fewer (runs flow-37 and
  flow-39 ran on six).
* The netlist proof of the streamer and loader changes from any power-up no
  longer finds the planted ``sts_valid`` change within its 900 s budget: it
  ended undecided (exit 2) in five runs since release 1.4's CI, where it had
  found the difference in four to six minutes before. The proof from reset,
  added for this, finds it in 60 to 90 s, and ``make rtl-equiv-netlist-test``
  takes the undecided end of the other as the proof failing (see CI run times
  in the run records). The stronger claim's ability to find a planted difference thus
  rests on the runs before release 1.4.
* The table's clock gate also opens in the cycle after the last fetch of a
  copy pass or of the last allowed iteration, where no access follows; every
  other gate opens exactly in its macro's access cycles.
* The clock-gating check (``make gating-sim``) runs on the RTL. On the netlist
  the bench alone cannot see a late use of a gated macro's read data, since a
  gated macro sees no edge at which its model could turn its output to X.
* The idle limits are met with 1.9 and 2.2 mW to spare on the full outline
  and 2.0 and 2.3 mW on the derivative (estimates; 2.0 and 2.3 mW on both in
  release 1.5). The macros' fixed allowance is 85% of the idle figure, and the
  clock buffers (2.0 mW) most of the rest. Idle power is judged by
  ``scripts/power_idle.sh``, not by sign-off's own power check, which runs the
  workload.
* Control mutant 104 (105 since the parity derivative's RTL moved its line, and
  106 in the derivative's draw; the reset term of ``u_ctrl.pre_valid`` stuck at 0)
  survives the bench, since no port can see it. Sign-off's mutant check and
  ``make mutant-proof`` prove it equivalent, and the control score stays 19 of
  20.
* An APB host that is not reset with ``apb_rst_n``, against the interface's
  rule, and resumes a cut access phase at the release of a reset of two
  cycles would have the cut access started again, since the slave sees that
  reset only after the port has risen. The bench's resumed access uses a
  reset of four cycles.
* The order of the page buffers after a core reset cannot be seen at the
  ports: a copy of the RTL whose page pointers both start at page 1 passes the
  bench.
* The estimator's bounded proof against the release 1.1 unit starts each
  estimate from reset. Estimates cut short by a new start or a reset rest on a
  side-by-side simulation.
* A codeword that ends by abort or at the iteration limit waits 35 cycles for
  its estimate before its record and drain, so back-to-back such codewords
  take up to about 30 cycles more than 1,034. This is an estimate from the
  specification's timeline, not measured.
* The clock skew of ``clk`` at SS is 24.0 ps on the full outline and 24.6 ps
  on the derivative (26.0 ps and 19.0 ps in release 1.5, 19.9 ps on the full
  outline in release 1.2), within the tree builder's bound of 30 ps.
* The placement estimate of ``make ir`` (every net at one activity) reads
  1.17% and 1.11% at 1.25 GHz on the full outline, against sign-off's 0.65%
  and 0.76% on the routed layout with the workload's activity; it is a
  development aid, not a check.
* Power, IR drop and macro timing rest on the fakeram models, which have a
  typical view only, so they are estimates. The DRC deck runs on a fifth of
  the die, and LVS traces metal and vias without extracting devices (see the
  README's targets tables). Test pattern generation was not run.
