================================
ldpc_dec interface specification
================================

The decoder is seen through three streams on ``clk``, an APB slave on
``apb_clk`` and the scan ports. Every output port is driven from flip-flops
alone, so no path runs from an input to an output. The decoding itself, which fixes the data and status values, is
given in the ldpc_dec specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 12 13 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.0 ns period (0.8 ns in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     - 
     - 
     - APB clock, 5.0 ns period, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - 
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - 400 ps
     - read stream, one column a beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - 400 ps
     - 
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - 400 ps
     - 
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 400 ps
     - 
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - 450 ps
     - corrected data, one column a beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 450 ps
     - 
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 450 ps
     - high on beat 255
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - 450 ps
     - 
   * - ``sts_data``
     - out
     - 64
     - ``clk``
     - 500 ps
     - status record, 10 fF load
   * - ``sts_valid``
     - out
     - 1
     - ``clk``
     - 500 ps
     - 
   * - ``sts_ready``
     - in
     - 1
     - ``clk``
     - 500 ps
     - 
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - 2.5 ns
     - byte address, bits [1:0] ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - 2.5 ns
     - 
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - 2.5 ns
     - 
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - 2.5 ns
     - 
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - 2.5 ns
     - 
   * - ``scan_en``
     - in
     - 1
     - test
     - 
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 17
     - test
     - 
     - bits 15 to 0 on ``clk``, bit 16 on ``apb_clk``
   * - ``scan_out``
     - out
     - 17
     - test
     - 
     - driven once the chains are stitched

The budget is the external input or output delay against the port's clock in
functional mode. Every port is driven by BUFx4_ASAP7_75t_R and loaded with
5 fF, 10 fF on ``sts_*``. In scan shift both clocks run at 10 ns and every
port has 2.5 ns.


Streams
=======

The three ports on ``clk`` follow the AXI4-Stream handshake, using tdata,
tvalid, tlast and tready only. A transfer takes place at a rising edge of
``clk`` with valid and ready both high.

Read stream
-----------

Beat b of a frame (b = 0 to 255) carries block column b, with
``s_axis_tdata[k]`` as bit k of the column. A frame closes at tlast or at its
256th beat, whichever comes first.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Frame
     - Closes at
     - Record
     - Beats after it
   * - 256 beats, tlast on beat 256
     - beat 256
     - decoded
     - next frame
   * - tlast on beat n < 256 (short)
     - beat n
     - framing error, bit 16 clear
     - next frame
   * - no tlast on beat 256 (long)
     - beat 256
     - framing error, bit 16 set
     - accepted and dropped through the next tlast, inclusive

Only a long frame drops beats. A short frame of 100 beats followed by a good
frame gives a framing-error record for the first and a normal decode of the
second.

``s_axis_tready`` is low only while the core domain is in reset (see
Resets), while no page buffer is free for the next frame, and at a frame
boundary in the ``clk`` cycle after one in which CTRL.enable is 0, and high
otherwise. A
frame that has transferred its first beat is always completed, including the
dropped beats of a long frame, whatever the enable. While the beats of a long
frame are dropped, ``s_axis_tready`` stays high and the block is not idle,
until the beat with tlast. A source whose tlast never comes thus loses its
next frame into the dropped beats, and only that frame's tlast ends them. After a core reset the
next beat accepted is beat 0 of a new frame.

Corrected data
--------------

Each decoded frame gives exactly 256 beats, column 0 first, with
``m_axis_tdata[k]`` as bit k of the corrected column and ``m_axis_tlast`` on
beat 255. A framing-error frame gives no data beats. ``m_axis_tvalid`` may
drop between beats.

Status
------

Every frame gives exactly one record on ``sts_data``, and records leave in
frame order. The record of a decoded codeword is offered no earlier than the
cycle after its last data beat has been accepted. ``sts_valid`` rises for a
framing-error record at the latest at the third ``clk`` edge after the later
of the edge that transfers its frame's last beat (beat 256 of a long frame,
before its tlast) and the edge that accepts the record before it.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [1:0]
     - outcome
     - 0 corrected, 1 early abort, 2 iteration limit, 3 framing error
   * - [7:2]
     - shift
     - signed two's complement, reference steps, 0 when corrected
   * - [12:8]
     - iterations
     - iterations run, 0 to 16, 0 for a clean codeword
   * - [15:13]
     - 
     - 0
   * - [28:16]
     - weight
     - syndrome weight after the last pass, 0 to 4,096. In a framing-error
       record, bit 16 is 1 for a long frame and 0 for a short one
   * - [31:29]
     - 
     - 0
   * - [47:32]
     - n10
     - ones flipped to zero, saturated at 65,535
   * - [63:48]
     - n01
     - zeros flipped to one, saturated at 65,535

A framing-error record has outcome 3, bit 16 set for a long frame (no tlast
on beat 256, its later beats dropped) and clear for a short one (tlast before
beat 256), and every other bit 0. It reads 0x0000_0000_0001_0003 for a long
frame and 0x0000_0000_0000_0003 for a short one. Records of decoded frames
are unchanged.

Throughput
----------

With a sustained supply of frames that each decode in exactly three
iterations, and with ``m_axis_tready`` and ``sts_ready`` always high, the mean
interval between status records must be at most 1,040 ``clk`` cycles. The
testbench reports it as the figure codeword_cycles.


Registers
=========

Byte addresses on ``apb_paddr``. Unused bits read as 0 and writes to them are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - [0] enable
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0001
     - [0] idle
   * - 0x008
     - ITER
     - RW
     - 0x0000_020F
     - [3:0] maximum iterations minus one, [11:8] abort window A (0 never
       aborts)
   * - 0x00C
     - WEIGHT
     - RW
     - 0x0000_1001
     - [1:0] channel-mismatch weight w, [15:8] gain with four fraction bits
       (0x10 is 1.0)
   * - 0x010
     - THRESH0
     - RW
     - 0x3333_4444
     - threshold of iteration n (1 to 8) in bits [4n-1:4n-4]
   * - 0x014
     - THRESH1
     - RW
     - 0x3333_3333
     - threshold of iteration n (9 to 16) in bits [4n-33:4n-36]
   * - 0x800 + 8c
     - TABLE_LO(c)
     - RW, table
     - none
     - read: bits [31:0] of the word of column c (c = 0 to 255), write: the
       staging register
   * - 0x804 + 8c
     - TABLE_HI(c)
     - RW, table
     - none
     - read: bits [63:32] of the word of column c, write: stores
       {pwdata, staging register} as the word of column c

STATUS.idle is 1 when no frame is in progress or held in a page buffer, no
decode is running, no codeword is in the output buffer and no record waits.
A TABLE_LO write serves any column, and the low half stored by a TABLE_HI
write is the data of the last TABLE_LO write since the core reset, and is
not defined when there was none. Reads return the word as written.

Table word
----------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Group
     - Shift bits
     - Row block bits
     - Register
     - Circulant
   * - 0
     - [6:0]
     - [10:8]
     - TABLE_LO
     - row i has its one at bit (i + shift) mod 128
   * - 1
     - [22:16]
     - [26:24]
     - TABLE_LO
     - 
   * - 2
     - [38:32]
     - [42:40]
     - TABLE_HI
     - 
   * - 3
     - [54:48]
     - [58:56]
     - TABLE_HI
     - 

All other bits are written as 0 and are ignored by the decoder.

Enable and configuration
------------------------

CTRL.enable = 1 lets the loader start frames. Clearing it stops the loader at
the next frame boundary. Frames already accepted are decoded and delivered,
and STATUS.idle rises when the last record has been accepted. The table can be
read or written only while CTRL.enable is 0 and STATUS.idle is 1.

ITER, WEIGHT, THRESH0 and THRESH1 can be written at any time. Each codeword
copies all four when its syndrome pass starts and keeps that copy to the end
of its decode. The pass starts at the second ``clk`` edge after the later of
the transfer of the frame's last beat and the stop decision of the codeword
before it (or the skip of a framing-error frame before it). A write that
reaches the core at that edge is not seen by the codeword. A change spread over several registers is seen whole only by
codewords started after its last write, so it is made while the block is idle
when every codeword must see it whole.


APB
===

The slave follows the AMBA APB protocol with PREADY and PSLVERR. Every access
has at least one wait state, and ``apb_pready`` is high for exactly one cycle
to end it. An access to a core out of reset ends within 10 ``apb_clk`` cycles
of the start of its access phase. An access set up at the k-th ``apb_clk``
edge after ``apb_rst_n`` rises, for k up to 7, ends within 18 - k cycles of
the start of its access phase (17 for one set up at the first edge), because
its request waits for the seventh edge, or the eighth where the synchronizer
releases at its third edge. ``apb_pslverr`` is valid only with
``apb_pready``. ``apb_prdata`` is valid on a read that ends without an error,
and has no meaning otherwise.

.. list-table:: Accesses ended with PSLVERR
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Effect
   * - address 0x018 to 0x7FF
     - none
   * - write to STATUS
     - none
   * - TABLE_LO or TABLE_HI while CTRL.enable is 1 or STATUS.idle is 0
     - none
   * - any access while the APB side sees the core in reset
     - none, ends after one wait state
   * - an access in flight when the APB side sees a core reset
     - ends at the next ``apb_clk`` edge, see Resets
   * - an access whose request the core finds high when it leaves reset
     - not executed


Resets
======

Each reset is asynchronous at its port and enters its domain through a
two-flop synchronizer. The APB domain enters and leaves reset at the second or
third edge of ``apb_clk`` after the port changes. The core domain takes one
more register after its synchronizer, which carries the reset to every unit,
so it enters and leaves reset at the third or fourth edge of ``clk``. ``rst_n`` must be low for
at least three ``apb_clk`` periods and ``apb_rst_n`` for at least two, and
both clocks must run while either is low. ``apb_clk`` may stop between
accesses while both resets are high.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - Core reset alone (``rst_n``)
     - APB reset alone (``apb_rst_n``)
   * - Streams
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``sts_valid`` low. Frames,
       codewords and records in flight are lost.
     - unaffected, decoding goes on
   * - Registers
     - back to reset values, CTRL.enable = 0, STATUS.idle = 1
     - unaffected
   * - Table
     - keeps its contents
     - keeps its contents
   * - APB
     - every access ends with PSLVERR and no effect, as seen through the
       APB side's own synchronizer
     - ``apb_pready`` and ``apb_pslverr`` low, no access ends
   * - First cycle after
     - ``s_axis_tready`` stays low until CTRL.enable is written 1. The next
       beat is beat 0 of a frame into page 0. ITER reads 0x0000_020F, so a
       frame decoded before ITER is written runs up to 16 iterations with an
       abort window of 2.
     - an access started in the first cycle completes normally, after the
       acknowledge of any cut access has fallen. ITER and the other
       registers keep the values they held

``s_axis_tready``, ``m_axis_tvalid`` and ``sts_valid`` fall at the same
``clk`` edge at which the core's units enter reset, the third edge after the
fall of ``rst_n`` (the fourth where the synchronizer samples the fall one
edge late), so no port takes a transfer while the logic behind it is in
reset. A beat transferred at one of the edges before is lost with its frame,
and a codeword or record transferred in part is cut. After a core
reset the source must restart at a frame boundary, because the rest of a frame
cut by the reset is otherwise taken as a frame of its own.

An access in flight when the APB side sees a core reset ends with PSLVERR.
Register writes are undone by the reset in any case. A table write that the
core executed before the reset reached it stays in the table, so column c
then holds either its old or its new word and is rewritten after the error.

A pulse on ``rst_n`` shorter than the minimum still resets the core domain
when its synchronizer samples it low, with the same effect as a longer core
reset, but the APB side may miss it.

Around the release of ``rst_n`` the core leaves reset within four ``clk``
cycles but the APB side sees it up to three ``apb_clk`` cycles later. An
access in that window either ends with PSLVERR and no effect or executes
normally, and the order is free. An access started after it executes. An
access is never executed twice.

An access cut by an APB reset is executed once or not at all and never
completes on the bus. After ``apb_rst_n`` is released the slave issues no
request for four ``apb_clk`` cycles, so that a late acknowledge of the cut
access has fallen first. A read whose setup phase comes at the first
``apb_clk`` edge after the release therefore has at least eight wait states. The APB host must be reset with ``apb_rst_n`` and hold
``apb_psel`` low while it is asserted.

When both resets are asserted together, each domain behaves as in its own
column.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Resource
     - Requests
     - Outcome
   * - page buffer
     - loader write and decoder read
     - never on the same page. The loader writes only a page whose frame has
       been released, and a page is released at the stop decision after its
       last read, speculative reads included. The loader waits with
       ``s_axis_tready`` low.
   * - flag bank
     - read of pass k+1 and write of pass k
     - never on the same bank in one cycle. Columns 252 to 255 of every pass
       go to the tail buffer, and iteration 1 reads no bank.
   * - tail buffer entry
     - read and rewrite by one pass
     - the read comes first, so each column sees the flags of the pass before.
       Iteration 1 ignores the entries left by the previous codeword.
   * - syndrome row
     - write of column j and read of column j+1 to j+3
     - the interlock holds the read until the write, so the result equals the
       column-serial order.
   * - output buffer
     - decoder write and streamer read
     - the decoder writes only while no drain is in progress. A squashed
       column never writes.
   * - table
     - APB access and decoder fetch
     - APB reaches the table only while disabled and idle, otherwise PSLVERR
       and no effect.
   * - CTRL.enable
     - write of 0 and the first beat of a frame in the same cycle
     - the order is free. The frame is either accepted and completed, or not
       started, and STATUS.idle tells which.
   * - ITER, WEIGHT, THRESH
     - APB write and the start of a syndrome pass in the same cycle
     - the order is free. The codeword uses either the old or the new value of
       each register, never a mix within one register.
   * - status port
     - records of decoded and framing-error frames
     - frame order, always.
   * - request synchronizer
     - core leaving reset and a request already high
     - acknowledged with PSLVERR and not executed.


Parity derivative
=================

``ldpc_dec_parity`` has the ports, budgets, streams, records and registers
given above, and differs only as follows. With no buffer error, every record
and register reads as in ``ldpc_dec``.

Record
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [13]
     - buffer error
     - 1 when a read of the codeword's page, flag banks or table during its
       decode, or of the output buffer during its drain, found a parity error.
       0 in a framing-error record
   * - [15:14]
     - 
     - 0

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - ERR_STATUS
     - RW1C
     - 0x0000_0000
     - [0] held, [6:4] memory, [10:8] lane, [23:16] address of the first
       error. The fields read 0 while held is 0. Writing 1 to bit 0 clears
       them
   * - 0x104
     - ERR_COUNT
     - RW
     - 0x0000_0000
     - [15:0] errors found, saturating at 65,535. Any write clears it
   * - 0x108
     - ERR_INJECT
     - RW
     - 0x0000_0000
     - [2:0] memory, [6:4] lane, [8] pending. A write sets all three, and
       pending clears when the injected write has been made

Memory codes are 0 and 1 for page buffers 0 and 1, 2 and 3 for flag banks 0
and 1, 4 for the output buffer and 5 for the table. Lane l is data bits
[16l+15:16l] of the memory's word, 0 to 7, and 0 to 3 in the table, whose
word is 64 bits. The address is the word's address, which is the column for
every memory. The registers can be read and written at any time, and
addresses 0x018 to 0x0FC and 0x10C to 0x7FF still end with PSLVERR. After
the injected write ERR_INJECT keeps its memory and lane and reads pending 0.
Errors found between a read of ERR_COUNT and the write that clears it are not
counted. An APB table read with a parity error ends without PSLVERR and
returns the word as read, and a TABLE_LO or TABLE_HI read checks the whole
word.

An error is a read whose data is used, of a word written since the last core
reset, in which a lane differs from its parity bit. The reads that are checked
and the decode's course after an error are given in the ldpc_dec
specification, section Parity derivative.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Resource
     - Requests
     - Outcome
   * - ERR_STATUS
     - write of 1 to bit 0 and an error in the same cycle
     - the error is held as the new first error
   * - ERR_STATUS
     - errors in several memories in one cycle, none held
     - the lowest memory code is held, with its address and lowest lane
   * - ERR_COUNT
     - write and errors in the same cycle
     - the count becomes the number of errors found in that cycle
   * - ERR_INJECT
     - write and a write to the chosen memory in the same cycle
     - that memory write uses the setting before the register write. A pending
       injection of that memory is taken by it, and the register write then
       arms the new one
   * - ERR_INJECT
     - pending injection and a core reset
     - the injection is cancelled
   * - ERR_STATUS, ERR_COUNT
     - read and an error found in the same cycle
     - the read returns the value before the error
   * - ERR_INJECT
     - read and the memory write that takes the injection in the same cycle
     - the read returns pending 1

Resets
------

A core reset alone clears the three registers and the table's written bits
and cancels a pending injection. It keeps the table's contents, so no word of
the table is checked until it is written again, and the table is loaded again
after a core reset when its reads must be checked. An APB reset alone leaves them as they were.
An access to them in the first cycle after either reset behaves as it does
for every other register.
