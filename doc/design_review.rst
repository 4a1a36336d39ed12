=============
Design review
=============

The plan was reviewed by reading it against the requirements and working
concrete cases through it by hand: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans and
the design's own hazards. Rows R1 to R11 come from that reading and rows S1 to
S3 from a second reading of the same kind. Rows G1 to G10 come from a reading
of the 1.25 GHz grade, made with only the requirements and the changed
specification at hand, and working through the ports in the first cycle after
each reset, stalls of the status and data consumers in mid-frame and an
abort whose estimate lands while the status port is stalled. Rows E1 to E11
come from a reading of release 1.2, the spare cells and the metal-only
change, made in the same way, which worked framing errors of both kinds in
mid-traffic, back to back and under a stalled status port, a core reset in a
dropped tail, the first APB access after each reset, and the change as made
on spares in each unit. Rows P1 to P13 come from a reading of release 1.3's
power changes, again made with only the requirements and the changed
specification at hand, which worked a macro access in the first cycle after
each reset, an APB table write and read while the block is disabled, scan
shift and capture with gated macros, the enable's timing at SS at 0.8 ns,
ping-pong swaps at pass boundaries, output stalls while the output buffer is
read, a core reset with a read in flight, and the register-file clear. Rows
C1 to C9 come from a reading of the compact derivative, made with only the
requirements and the derivative's section of the specification at hand,
which worked the rotators' track demand across the shorter band, pin access
along the south edge with the macros nearer it, the channels between the
macros, IR drop with the new strap count, the macro clock gates and their
early taps, the hold buffers at the port inputs, the spare array's reach and
the outline's arithmetic. Rows H1 onward come from a reading of the
derivative's 1.25 GHz grade, made with only the requirements and the
derivative's section of the specification at hand, which worked the
handshake and read-stream inputs from the south pins to their registers at
0.8 ns, the macros' hold at FF and their setup with the tree built at 800 ps,
each loop stage at 0.8 ns with the L3 constraint, the hold buffers across
clock leaves, IR drop at 1.25 GHz, the cell area and power after closure at
800 ps, and the views under the derivative's own cell name. Rows
D1 onward
were found while the specification was written, and rows I1 onward in the
implementation runs,
whose records in runs/ give their figures. Other figures are hand estimates from the PDK's Liberty
and LEF views, not from a run. Every fix is part of the ldpc_dec specification
and the ldpc_dec interface specification.

Rows Q1 onward come from a reading of the parity derivative, made with the
requirements, the derivative's sections of the specification and the interface
specification, and its RTL at hand, with a few directed runs of that RTL on
the bench's workload frames. It worked reads of unwritten words after each
reset in every memory, an injection that meets a write to its memory in the
cycle its request reaches the core, an error in the table during a decode, the
checkers' place in the read paths at 0.8 ns, the 22 macros in the full
outline's row, their clock gates and early clock, power and IR drop with the
34-bit macros' views, the record bit's window, the error registers' same-cycle
rules and the cycles per codeword. Its fixes were proposed in the rows, and
where the specification, the RTL or the flow has taken one since, the row says
so. A row whose case no test or run covers yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The flag of column j is written about four cycles after its read. With
       passes back to back, iteration 2 reads columns 0 to 3 from the bank in
       the cycles where iteration 1 writes columns 252 to 255 into it, and the
       single-port macro can serve only one. Stalling costs 4 cycles a pass
       and breaks 1,040 cycles.
     - high
     - Columns 252 to 255 go to a four-entry tail buffer that the next pass
       reads and rewrites. Iteration 1 reads no bank.
     - weights, workload
   * - R2
     - Abort after iteration 5 with gain 4.0, n10 = 40, n01 = 24 gives shift 1.
       Speculative column 0 of iteration 6 flips three zeros to one before the
       decision, so n01 = 27 and shift 0 are reported, possibly with 6
       iterations, and squashed columns write the register file after the
       next codeword's clear.
     - high
     - Pass-end marker through the adders, values taken at the marker, squash
       of valid bits in L2 to L4 and the adders, clear after the last squashed
       column.
     - stops
   * - R3
     - Clean codeword with iteration-1 threshold 0. Speculative columns 0 to 4
       have energy 0 >= 0 and invert 640 bits before the copy decision, and
       the record still says corrected.
     - medium
     - The decision after the syndrome pass squashes like a stop and restarts
       at column 0 as the copy pass.
     - clean
   * - R4
     - A 10-beat frame behind a long decode gets its record about 1,300 cycles
       before the decode's, so every later record pairs with the wrong
       codeword. A second short frame or a stalled status consumer finds no
       record slot.
     - high
     - One record per frame in frame order, error frames keep their page turn
       and are skipped, a codeword closes only when its record has a slot.
     - framing, sts_stall
   * - R5
     - A 3 ns ``rst_n`` pulse between two ``apb_clk`` edges during a write of
       enable = 1 clears the acknowledge unseen. The APB side then waits
       forever, or the write runs twice and re-enables a decoder that the
       reset disabled.
     - high
     - ``rst_n`` held for at least three ``apb_clk`` periods, access in
       flight ended with PSLVERR on the synchronized core reset, a request
       found high after reset acknowledged with an error.
     - core_reset, apb_reset
   * - R6
     - A threshold written during iteration 2 lands at a column set by the
       synchronizer latency, which the model cannot predict. A table access
       meets the decoder's fetch in every cycle of a pass.
     - medium
     - Configuration copied per codeword at its syndrome pass, table only
       while disabled and idle, otherwise PSLVERR.
     - config
   * - R7
     - A path from an APB input to PREADY has
       5.0 - 2.5 - 2.5 - 0.03 = -0.03 ns.
     - medium
     - PRDATA, PREADY and PSLVERR from flip-flops.
     - placement timing
   * - R8
     - Macros clocked 50 ps early at SS keep only about 29 ps at FF. Against
       63 ps of hold, 31 ps of clock-to-Q and 13 ps of OCV this leaves -16 ps
       on 764 macro inputs, about 3,800 unbudgeted hold buffers.
     - medium
     - Offset of at least 60 ps at FF, about 100 ps at SS.
     - clock tree run
   * - R9
     - The controller's grid adds 1.3% to 2.7% to the block's drop, so a block
       using the whole 3% leaves cells at up to 5.7%.
     - medium
     - Block designed for 1% fed at its M9 pins, the limit stays 3%.
     - sign-off ir
   * - R10
     - Splitting only the rotators leaves the forward stages at about 374 ps
       and the reverse stages at about 207 ps, a spread of 167 ps against
       150 ps.
     - medium
     - Boundaries balanced over the whole loop, L2/L3 may fall inside the
       decision.
     - placement timing
   * - R11
     - With 18 um channels and 2 um halos the rows beside the macros are
       13.99 um and the openings between pairs 12.3 um. Such rows get no tap
       cells and fail the 30 um tap rule.
     - medium
     - Channels of at least 20 um, pairs back to back, rows under 14 um
       beside a macro blocked.
     - floorplan check
   * - S1
     - A short frame of 100 beats followed by a good frame. Closed only at beat
       256, the first frame swallows 156 beats of the second, and dropping
       through the next tlast discards the rest, so two frames give one error
       record and the good codeword is lost.
     - high
     - A frame closes at tlast or beat 256, whichever comes first. Beats are
       dropped only after a beat 256 without tlast.
     - framing
   * - S2
     - Enable is cleared at beat 120 so that software can load a new table.
       Neither the effect of clearing enable nor idle was defined, so the
       remaining beats could be framed as a new frame after re-enabling, and
       software could not tell when a table access would be accepted.
     - medium
     - The loader stops at the next frame boundary, accepted frames are
       decoded and delivered, idle is defined and readable as STATUS.idle,
       the table is reached only while disabled and idle.
     - config
   * - S3
     - Clean codeword with iteration-1 threshold 0. The copy pass restarted at
       column 0 while squashed columns were still in the loop and adders, and
       nothing cleared the register file, weight or counts, so the record
       could report corrected with zero iterations and nonzero counts.
     - medium
     - Register file, weight and counts cleared after the last squashed
       column has left the loop and adders, before the copy pass.
     - clean
   * - D1
     - A 300-beat frame with no tlast at beat 256, and enable cleared at beat
       270. A loader that stops at beat 256 leaves beats 271 to 300 on the
       stream, framed after re-enabling as a short frame with a spurious
       error record.
     - medium
     - Dropping belongs to the long frame and goes on through tlast whatever
       the enable. The block is not idle before that tlast.
     - framing
   * - D2
     - The tail buffer still holds the previous codeword's flags for columns
       252 to 255. If iteration 1 reads it, a bit with two unsatisfied checks
       and a stale flag reaches energy 4 with w = 2 and flips at the reset
       threshold 4, where the model gives 2 and no flip.
     - high
     - Iteration 1 takes f as zero for all 256 columns and ignores the tail
       buffer, which it rewrites before iteration 2 reads it.
     - weights, traffic
   * - D3
     - A decode stops after iteration 3 and its page is released with the read
       of column 255. The loader writes beat 0 of the next frame into that
       page while squashed column 1 of iteration 4 reads it, and the single
       port serves only one.
     - medium
     - A page is released at the stop decision, after its last speculative
       read.
     - workload, traffic
   * - D4
     - A TABLE_HI write that the core has executed meets a core reset before
       the acknowledge is seen. The bus reports PSLVERR with no effect, but the
       table keeps its contents over the reset and holds the new word.
     - low
     - After such an error the column holds either its old or its new word,
       and software rewrites it.
     - core_reset
   * - D5
     - A read is in flight and the core has raised its acknowledge when
       ``apb_rst_n`` pulses. The acknowledge synchronizer has no reset, so a
       write started in the first cycle after the APB reset could be ended by
       the stale acknowledge with the read's data and never executed.
     - medium
     - The APB side raises a request only while it sees the acknowledge low,
       also right after reset.
     - apb_reset
   * - D6
     - The plan says nothing of a speculative column is committed before the
       decision, yet the loop writes the register file three cycles and the
       flag bank four cycles after the read, well before a decision about ten
       cycles after the pass end. Holding those writes would break the
       four-cycle loop and need a ten-entry tail buffer.
     - low
     - Squashed columns may write the register file and a flag bank, whose
       contents are discarded. They never reach the counts, weight, iteration
       count or output buffer.
     - stops, clean
   * - I1
     - At the first placement the loop's stages had 443 (L1), 549 (L2), 354
       (L3) and 502 ps (L4) of setup slack, a spread of 196 ps against the
       150 ps allowed. L3 carried the flip decision, its fanout to four
       rotators and four reverse levels.
     - medium
     - One forward rotator level moved into L2 and two reverse levels into
       L4. The spread fell to 137 ps at placement and 122 ps on the routed
       database.
     - flow-07, flow-14 stage table
   * - I2
     - The core reset left its synchronizer with 203 loads, and the repair
       step must not copy a synchronizer's stage.
     - medium
     - One register after the synchronizer carries the reset to the units and
       is copied by location. The core enters and leaves reset one ``clk``
       edge later, as the interface specification now states.
     - flow-13 fanout check, core_reset, xprop-sim
   * - I3
     - The squash register, which kills speculative columns and clears the
       register file, reaches 8,230 loads. Copying it and the other wide
       control registers to 24 loads each adds about 1,300 flip-flops, costs
       about 60 ps of placed slack and lengthens the scan chain that holds
       the copies to 1,065 flip-flops against about 720.
     - low
     - The copies stay, since the targets are met. A clear by per-row valid
       flags in the register file would remove most of them and is the
       candidate change after a report that calls for it. The chains are
       stitched again after the copies are made (I6), so the copies no
       longer lengthen one chain.
     - flow-13 fanout check, scan-sim
   * - I4
     - Only the register file was behind clock gates (4,096 of about 12,000
       flip-flops). The loop's stage registers, counters, loader, streamer,
       estimator and configuration ran on the free clock, although the
       specification asks for clock gating throughout. A gate whose enable
       arrives a cycle late loses or repeats a load, and a gate left closed
       in shift stops its flip-flops from shifting.
     - medium
     - Synthesis gates every group of eight bits or more with a load enable,
       and the loop's stage registers, the counters' stages, the loader's
       write stage and the output buffer's write port load only while their
       stage holds data. Every enable comes from a register. The scan swap
       joins every gate's test enable to ``scan_en``.
     - equivalence of the placed netlist, bench, gated-share check,
       scan-sim with a gate's test enable tied low (scan-sim-test)
   * - I5
     - Hold repair added 2,625 buffers after the clock tree and 1,382 at
       global routing, 2,818 of the tree stage's 3,089 on scan inputs, where
       two neighbours of a chain hung on different branches of the tree.
     - low
     - The chains are stitched again after the tree with the flip-flops of
       one leaf together, and hold repair alone may use the PDK's delay
       cells. 891 hold buffers remain on the routed layout of flow-16.
     - hold-buffers check, flow-16 record
   * - I6
     - The copies of the squash register were stitched behind their
       original, so one chain held 1,065 flip-flops against about 720 and
       set the shift time.
     - low
     - The chains are dealt out to equal strips after the copies are made
       and again after the tree, 750 to 751 flip-flops each.
     - check-floorplan (2% balance), check-floorplan-test, scan-sim
   * - G1
     - The port table at 0.8 ns charged an output no clock insertion delay.
       With 100 ps of insertion, ``sts_*`` out would keep about 10 ps.
     - low
     - No fault of the design. Port budgets count from the mean clock
       arrival at the registers, so the insertion cancels, as the
       specification now states. The routed layout keeps +126 ps on
       ``sts_*`` out at SS.
     - sign-off slack and clocks checks at 0.8 ns
   * - G2
     - The specification gave the estimator four steps in one place and 34
       cycles in others. With 34, a record of an aborted codeword, and its
       drain, wait for the estimate, so back-to-back aborted codewords take
       up to about 30 cycles more than 1,034.
     - medium
     - The four steps were stale, and 34 cycles (one when both counts are 0)
       now stands everywhere. The record's wait and its cost for aborted
       codewords are stated, as an estimate. The throughput requirement is
       for corrected decodes, and the bench measures 1,034 cycles at both
       grades. The aborted case is not measured.
     - bench workload, limits and stops runs, spec text
   * - G3
     - The one-step miter pairs equal registers, so it cannot cover the
       estimator, whose registers changed. Its result rests on simulation.
     - medium
     - The specification says so. A side-by-side run against the release
       unit checks busy and shift in every cycle over 4,000 estimates with
       the corner cases (both counts 0, equal counts, 65,535, gains 0 and
       255) and fails on two planted changes. A bounded proof from reset,
       with the counts and gain free, shows busy and shift equal in every
       cycle to 40 cycles after start. Estimates cut short by a new start
       or a reset rest on the simulation alone.
     - make rtl-equiv, rtl-equiv-test
   * - G4
     - Nothing kept a handshake input off an inferred clock gate's enable.
       Synthesis folds a hold multiplexer into the gate's enable, and the
       release specification already claimed that no port reached a gate,
       which was not so.
     - medium
     - The next-value wires carry ``keep``, and ``make gate-enables`` fails
       on a gate whose enable has a stream or status input in its fan-in:
       43 of 453 gates on the release layout, none now.
     - make gate-enables, gate-enables-test (in CI)
   * - G5
     - The specification did not say which registers a handshake input
       reaches, so a same-cycle path into ``u_ctrl`` or a macro pin could be
       kept unbudgeted.
     - medium
     - The registers that each input reaches are listed, all in its own
       unit. ``rec_ready``, ``ob_busy`` and the output buffer's pins are
       flip-flops.
     - netlist fan-out of the routed layout, sign-off slack at 0.8 ns
   * - G6
     - With both record slots full, the specification did not say where a
       decided codeword waits. If N+1 wrote the output buffer whenever no
       drain ran, it could overwrite N before N's drain.
     - medium
     - The decoder writes the output buffer only while no drain runs and no
       record waits to be taken, and the record's fields are copied at the
       decision. The RTL already did both, and the specification now says
       so.
     - sts_stall and traffic runs
   * - G7
     - On core reset entry ``s_axis_tready``, ``m_axis_tvalid`` and
       ``sts_valid`` fell one edge after the units' reset register. At the
       edge that reset the loader, a beat could still be taken and was then
       dropped, against the requirement that no port takes a transfer while
       the logic behind it is in reset.
     - medium
     - The three ports' flip-flops also take the reset synchronizer's
       output, so they fall at the same edge as ``core_reset_n``. The
       interface specification gives the edges.
     - core_reset run (glitch at an exact edge), bench at both grades
   * - G8
     - The specification did not say whether the grade is an ECO, and its
       RTL changes were missing from the table of changes after the freeze.
     - medium
     - The grade is a change of the design, rebuilt from the sources. The
       three commits are listed with their reasons.
     - spec text
   * - G9
     - "Ten pairs" of M8 straps at 20 um do not fit a 148 um core height.
     - low
     - The straps are given by layer: ten vertical pairs on M9, eight
       horizontal pairs on M8.
     - spec and integration notes, hand-off LEF check
   * - G10
     - Wording and figures: the input estimate left out the buffer tree to
       135 to 413 selects, the interface table gave ``clk`` as 1.0 ns only,
       the integration notes gave no current for the grade, and the loop's
       length was stated as four cycles a column.
     - low
     - Corrected in the specification, the interface specification and the
       integration notes.
     - spec text
   * - E1
     - The record bit's AO32, with its inputs doubled, was read as
       (weight[0] AND stop) OR frame_long, because the table named no
       source for NOT stop.
     - high as read
     - The layout takes NOT stop from the input of the inverter that drives
       the stop net. The table now names every complement and its source.
     - ECO sign-off, equiv against the patched RTL's synthesis
   * - E2
     - The metal-only change named one sign-off of the ECO, so the layout
       was not judged at 0.8 ns.
     - high
     - Two configurations judge the ECO layout, ``ldpc_dec_eco`` at 1.0 ns
       and ``ldpc_dec_1g25_eco`` at 0.8 ns.
     - ECO sign-off at both grades
   * - E3
     - The cycle in which a framing record's fields, bit 16 among them, are
       copied was not given, nor whether a skip can overwrite a record that
       waits for the estimator.
     - medium
     - A skip waits until no record is pending. Its fields are copied at the
       skip from the page that ``head_page`` names, and the page is released
       at the next edge.
     - framing_stall and framing_pairs runs
   * - E4
     - ``s_axis_tready`` and STATUS.idle were not defined while a long
       frame's beats are dropped, nor what happens to a frame that runs into
       them.
     - medium
     - The interface specification states both, and that the next frame is
       lost into the dropped beats until its tlast.
     - framing and framing_traffic runs
   * - E5
     - The spares were said to be outside the chains because the chains are
       stitched first, but the chains are stitched again after the fanout
       copies and after the clock tree.
     - medium
     - Every stitch leaves out flip-flops whose clock is tied, and the
       specification says so.
     - scan shift simulation and floorplan check on the base and the ECO
   * - E6
     - Routing the clock leaf again moves its other sinks, and the scan hop
       into the spare can cross leaves.
     - medium
     - The hop into the spare replaces one that already existed, so it
       crosses leaves only where that one did. The ECO's run record gives
       the leaf's arrivals and the skew before and after.
     - ECO sign-off hold and port skew, clock report
   * - E7
     - The ECO adds loads to the run state, the stop net's inverter and
       ``head_page`` with no fanout check.
     - medium
     - The fanout check runs on the ECO layout.
     - the fanout check on the ECO layout
   * - E8
     - The loader's gated share after the ECO was not stated, and whether
       the 92% floor is per unit.
     - medium
     - The floor is for the whole design, and the gated-share check counts
       the ECO layout.
     - make gated-share on the ECO
   * - E9
     - The documents gave only release 1.2's values, while the base keeps
       release 1.1's function, and did not say how the change is carried.
     - medium
     - A table gives both layouts' values. The change is a set of patches in
       ``eco/`` applied to a copy.
     - base sign-off with the base bench, ECO sign-off with the patched one
   * - E10
     - The new registers keep their spares' names, so pairing them with the
       reference by name cannot work.
     - medium
     - The equivalence check pairs registers by function and passes with
       the spares' names.
     - ECO sign-off, equiv
   * - E11
     - The change table named no source for the complements it uses.
     - low
     - Sources named.
     - spec text
   * - P1
     - With every output straight from a flip-flop, ``m_axis_tready`` stays
       on the data selects, or the stream gives one beat in two cycles and
       breaks 1,040 cycles. The table of registers reached by each
       handshake input also disagreed with the Power section.
     - high
     - Outputs come from flip-flops alone, ``m_axis_tdata`` and
       ``sts_data`` through a select by a registered pointer. The table of
       registers reached by each handshake input now includes the macro
       gates' enable flip-flops.
     - bench at 1,034 cycles, proof of the streamer against its previous
       version (make rtl-equiv), sign-off port timing at both grades
   * - P2
     - Valid flags that survive a core reset mark rows of the last codeword
       as written, and the first frame's syndrome takes their bits.
     - high
     - The clear register resets to 1 and each row's pending flag is held
       set during reset, so every row is zero when reset ends. The valid
       flags were replaced by the pending flag.
     - core_reset (core resets in mid-traffic, each followed by frames
       compared with the model)
   * - P3
     - A column held by the interlock across a clear would keep a stale
       flag mask.
     - medium
     - The rows are zeroed at the edge at which the first column after a
       clear can enter L0, before it reads them in L1, so no mask exists.
     - tight (a table that breaks the spacing), bench
   * - P4
     - The source of each macro's enable was not named, and the idle limit
       depends on the fill page's enable following an accepted beat.
     - medium
     - The Power section gives each macro's enable register, unit, the
       terms of ``ce_next`` and the requesters.
     - make gating-sim (no gate edge in the idle window), the idle power
       run
   * - P5
     - With gated macros the models no longer turn held read data to X, so
       the bench alone would not catch a late use.
     - medium
     - The clock-gating check turns a gated macro's output to X after every
       edge that its gate did not pass.
     - make gating-sim, and make gating-sim-test, where a late table read
       fails the bench only with the check's X
   * - P6
     - The stall point was not defined, so a clear could meet a stalled
       column.
     - medium
     - Every stall is taken in the prefetch stage, which holds
       ``pre_valid`` on a hazard or at the first column of a copy pass or
       iteration 1 while the output buffer is not free. L1 to L4 never hold
       a column, so a clear never meets a stall.
     - sts_stall
   * - P7
     - The page release of a clean codeword was ambiguous.
     - medium
     - The page is released at the stop decision after the copy pass's last
       read (``release_pending`` on a stop or a skipped frame).
     - stops, then clean
   * - P8
     - The area estimate omitted the mask logic.
     - medium
     - The masks went with the flags. The area is measured on the layout,
       7,800 um\ :sup:`2` placed at 0.8 ns, and the routed figure is in the
       release run's record.
     - placement at 0.8 ns, release run
   * - P9
     - Which RTL and configurations carry release 1.3 was not said.
     - medium
     - Release 1.2's patches are folded into the RTL, the testbench and the
       model. ``ldpc_dec`` and ``ldpc_dec_1g25`` judge the new layout, and
       ``eco/`` and the ECO configurations are retired.
     - lock and bench checks
   * - P10
     - The flag read windows under Macro accesses were wrong. Reads fall at
       c + 2, so iteration 2 reads ``u_flag1`` in cycles 514 to 765 and
       iteration 3 reads ``u_flag0`` in 770 to 1,021.
     - low
     - Corrected.
     - spec text, counts from the RTL workload run
   * - P11
     - The enable flip-flop's reset was not given.
     - low
     - It has no reset of its own. Every term of ``ce_next`` is qualified
       by ``rst_n``, so the gate is closed from the first edge of a reset.
     - make xprop-sim, reset counters of make gating-sim
   * - P12
     - Synthesis could merge the four clear registers with ``squash``,
       which would bring back the copies of the clear.
     - low
     - Checked in the synthesized netlist, where ``squash`` and
       ``synd_clear[0]`` to ``synd_clear[3]`` stay apart. A first form of
       the pending flag took its D from ``synd_clear``, which the placement
       then copied 28 times. The flag now takes its D from the row's own
       write select and its own value, so the clear reaches only the row
       gates and the write selects, and neither ``squash`` nor
       ``synd_clear`` is copied.
     - synthesized netlist, cloning report
   * - P13
     - Scan was not covered, the hold buffers listed by cause summed to 994
       without the 3 on scan inputs within one leaf, and the gate count was
       given as both 452 and 453.
     - low
     - The behaviour in scan is stated, with the table reloaded after a
       scan test. The causes now sum to 997, and 452 is release 1.2's gate
       count, 453 release 1.0's.
     - make scan-sim, spec text

   * - C1
     - The band's track demand was compared with whole pitches (96%).
       Against usable tracks the full outline's busiest cut already stood at
       87 to 95%, and the same demand in the 42 um band would be 129 to
       141%. The macros block M1 to M4, so crossing nets must climb to M6
       over the macros, and neither remedy of the plan adds horizontal
       tracks.
     - high
     - The comparison is made against usable tracks, and the plan is judged
       at global route with a written rule: no gcell edge short of physical
       tracks, and no violation after detailed routing. The edges that run
       into the router's reserve are counted in every run.
     - runs flow-32 to flow-34, congestion by layer and edges into the
       reserve
   * - C2
     - The claim that vertical demand shortens with the band does not hold.
       Vertical crossings follow the nets between the band and the macros,
       and every net diverted to M6 over a macro crosses the macros' lower
       edge twice more.
     - medium
     - Claim removed. The runs give vertical usage by layer.
     - runs flow-32 to flow-34
   * - C3
     - At the full outline's placement density the band and the middle
       channel hold at most 6,444 um\ :sup:`2` of cells, so about
       1,630 um\ :sup:`2` must go to the outer channels and the strip below
       the table, and the loop cannot stay in the band's centre. The middle
       channel's M2 and M4 were counted both as spare tracks and as room for
       cells.
     - high
     - The derivative's density is stated (0.56) and the units' places are
       given from the layout picture: register-file banks in the band's ends
       and the outer channels, the flip pipeline in the middle channel and
       the band's west half. The channels are no longer counted as spare
       tracks.
     - runs flow-33 and flow-34, layout picture, routed stage table
   * - C4
     - With one M8 pair fewer, the same cell current flows in a fifth less
       free area, and only two M8 pairs lie over the band. The section gave
       the full outline's drop as 0.61% VDD and 0.76% VSS at 1.0 GHz, where
       0.76% is the 1.25 GHz grade's worst rail.
     - medium
     - The derivative's M8 pitch is 16 um, eight pairs with three over the
       band, at no signal cost. The section gives 0.61% at 1.0 GHz and
       0.76% at 1.25 GHz.
     - sign-off ir on the derivative, the project's drop estimate
   * - C5
     - The macros' early clock on the derivative was not given, and a
       shorter tree could bring the macros' offset below the 45 ps at FF
       that their hold needs.
     - medium
     - The derivative's macros are clocked 123 to 127 ps ahead of the
       registers at SS and 77 to 81 ps at FF (run flow-33). The clock
       report already fails a macro less than 60 ps ahead at FF.
     - make clock-report with its planted late macro clock, sign-off hold
   * - C6
     - The spare lattice's rows fall 6, 18 and 30 um above the core's edge,
       and the next row lies in the macros' halo, so control logic in the
       band's top 12 um is farther from a group than the rule intends, and
       the group count could fall to about 30 to 35.
     - low
     - The rule is kept, since the derivative's logic also fills the
       channels, where the lattice continues. The derivative has 45 groups
       of 945 cells against 46 on the full outline (runs flow-33 and
       flow-34).
     - spare report of the flow's global placement
   * - C7
     - The requirements give the outline as 1.3:1 at 52%, and the
       derivative's own outline target and its source were not stated.
     - medium
     - The derivative's outline comes from its own locked limits (die at
       most 25,800 um\ :sup:`2`) and its section of the specification (60%,
       474 rows). The utilization check reads each layout's own settings.
     - make utilization and make check-floorplan with LAYOUT=compact
   * - C8
     - The outline cannot grow within the limit: the next die height that
       keeps the macro pins on the M4 grid gives 25,889 um\ :sup:`2`.
     - medium
     - Recorded in the specification with the exit: an overflow that
       placement cannot cure needs another macro arrangement agreed with
       the top level. The runs met the routing rule in the outline as
       planned.
     - runs flow-32 to flow-34
   * - C9
     - Figures: 0.576 um is twelve M5 tracks, not three. The free areas are
       19,695 and 15,792 um\ :sup:`2`, so routed cells fill 41% and 51%. The
       derivative gives back 14% of the area. The third channel is 26.85 um.
     - low
     - Corrected.
     - spec text
   * - H1
     - The ``m_axis_tready`` path into ``u_stream.read_addr`` used 421.6 ps
       of its 520 ps at 1.0 GHz in release 1.4, against the 145 ps that
       Handshake inputs at 1.25 GHz estimates, and runs over about 162 um
       from its pin (92 um up, 70 um east). Repair must take 131.6 ps out of
       it to reach the flow's +30 ps at 0.8 ns (121.6 ps for the goal). The
       plan's evidence is the full outline's ``sts_ready`` path, whose
       registers stand in the band's lowest 30 um. Port handshakes records
       sign-off's extraction 15 ps below the flow's on these paths, so a
       path that repair brings just to +30 ps ends near +15 ps at sign-off,
       under the +20 ps goal.
     - medium
     - No constraint was added. Repair at 800 ps left the port paths well
       above the flow's margin, and sign-off measured the worst setup at
       0.8 ns at +43.3 ps on the layout of run flow-40 and on the recorded
       layout as given in the release notes. The goal of +20 ps is judged
       by sign-off.
     - sign-off's slack and ``setup_slack_ns`` goal at 0.8 ns, runs flow-40
       and flow-42
   * - H2
     - A far macro's feed is its rung (the first at about 28 ps at SS), a
       BUFx12f, up to 80 um of wire (24 ps at the hook's 0.3 ps per micron)
       and the ICGx5 (about 50 ps), so it arrives no earlier than about
       102 ps plus the BUFx12f's own delay. The hook's allowance of 45 ps for
       the feed buffer and the gate is below the gate's own 50 ps. The aim,
       115 ps ahead of the registers' mean, is 119 ps on the tree of run
       flow-36 (mean about 234 ps, from its aim of 89 ps). A tree whose mean
       is 17 ps lower puts the aim below that floor, and the root alone moved
       by 29 ps between release 1.4's tree and that of flow-36. The plan then
       stops at 65 ps with no fallback. The stop is also checked before the
       stage-pair join, the shared regroup, clock repair and the removal of
       rungs, which all move clock arrivals, and only 5 ps separate it from
       the clock report's 60 ps.
     - medium
     - Each feed is driven by a BUFx12f of its own at the chain, so the wire
       to a far macro is driven hard, and the first rung is the chain's
       floor. The stage's log gives each feed's rung and offset, and in
       every run of this release all feeds ended on the first rung, 101 to
       125 ps ahead at SS. The 65 ps stop runs at the end of the tree stage,
       after the regroup, the tree's repair and the removal of rungs (the
       section now says so), and the clock report checks the routed
       database against 60 ps.
     - the tree stage's stop and the clock report, runs flow-38 and flow-42
   * - H3
     - Release 1.4's spread is L1 over L2 (120.7 ps), 29.3 ps inside the
       limit, and the L3 constraint acts on neither. At X = 110 ps, L3 keeps
       230.2 - 110 = 120.2 ps under the flow's constraints at 0.8 ns, above
       the 30 ps margin, so repair leaves it alone, and nothing in the flow
       acts on L2. The 660 ps bound holds L3 within 139 ps of L1 only while
       L1 keeps release 1.4's 521 ps, and the layout is placed, repaired and
       given a new tree at 800 ps. The expected spread of about 121 ps does
       not follow. A stage table timed with the flow's own constraints would
       also show L3 at 120.2 ps and a spread of 158.8 ps on release 1.4's
       delays.
     - medium
     - Kept as planned and measured. The stage table is timed with the
       functional constraints at both periods and gives the same spread at
       both, as derived. With the constraint at 110 ps the spread came out
       38 to 116 ps over the runs of this release. No run at 800 ps was made
       without the constraint, so its effect at that period rests on runs
       flow-33 and flow-36.
     - the stage table at both periods, runs flow-37 to flow-42
   * - H4
     - On ``u_flip.l1_y`` to ``u_flip.l2_y`` the two stages' registers are
       driven by their own clock gates. A pair of flip-flops on leaves of
       those gates exchanges direct hops across leaves whose parents differ,
       so the rule as written can put an ``l2_y`` flip-flop on a leaf of the
       L1 gate, where it loads on L1's enable. A gate moved onto a leaf under
       another gate changes its enable in the same way. Scan shift forces
       the gates on and cannot show it, and CI proves equivalence on the
       placed netlist, before the tree is built.
     - high
     - The pass reconnected only nets of the free tree, reached from the
       port through buffers alone, so a gate's own flip-flops never moved
       and no register changed its gate. The pass was withdrawn after run
       flow-41.
     - sign-off's equivalence check, which proves each register's clock on
       the routed netlist
   * - H5
     - A gate joined from 40 um lies 12 ps of wire (at 0.3 ps per micron)
       beyond the nearest sink of its new leaf, so beyond about 27 um a move
       passes the 8 ps rules only onto an earlier leaf. The gain from the 90
       candidates is not estimated, and the target (below 270) is met by one
       buffer. The added wire and pin load also delay every other sink of
       the target leaf, which neither rule measures, and several moves can
       land on one leaf. Those sinks' hops to the next stage and their scan
       neighbours shift with them. A moved gate is the capture of one loop
       stage and the launch of the next, so the join and the regroup can
       each take up to 16 ps from a stage's slack, against the 29.3 ps
       between release 1.4's spread and the limit.
     - medium
     - Confirmed by measurement. The take-back was widened to every sink on
       both leaves, which refused no further move, and on seven threads the
       pass left the class at 269 of 270 while clk skew rose from 24.6 to
       34.5 ps. The pass was withdrawn. Most of the class sits on gates that
       already share a leaf or sibling leaves, so the section now gives that
       cause and leaves the remedy in the gated branches open.
     - the hold buffer count by cause and the clock report, runs flow-39 to
       flow-41
   * - H6
     - The section scales the sign-off figures (0.54% VDD, 0.58% VSS) to
       1.25 GHz, but the targets also judge the drop by the project's
       estimate, which put the derivative's worst points at 0.86% VDD and
       0.67% VSS at 1.0 GHz (run flow-33). By the same ratio of 0.76/0.61
       that estimate gives 1.07% VDD at 1.25 GHz, over the block's 1% share,
       before the cells that repair at 800 ps adds. The worst points are the
       register file's row clock gates in the channels, where the M1 and M2
       rails carry the drop, so the 16 um M8 pitch does not reach them.
     - medium
     - Measured. The project's estimate hardly moves with the grade, since
       its worst points are carried by the M1 and M2 rails at the row clock
       gates: 0.87% VDD and 0.68% VSS at 1.25 GHz against 0.86% and 0.67%
       at 1.0 GHz (run flow-40), within the 1%. Sign-off's static drop at
       the workload's power is given in the release notes. The grid is
       unchanged.
     - sign-off's IR check at both grades, ``make ir`` at both periods
   * - H7
     - Release 1.4's derivative at 1.0 GHz has 8,096.8 um\ :sup:`2` of
       cells, 83.2 um\ :sup:`2` (1.0%) under the 8,180 um\ :sup:`2` goal and
       already 24.0 um\ :sup:`2` over the full outline closed at 800 ps.
       Closure at 800 ps adds the cells that take 131.6 ps out of the
       ``m_axis_tready`` path and lift every path that had less than 230 ps
       at 1.0 GHz, and the macro chain's buffers. The plan estimates the
       power of these cells (about 1 mW) but not their area.
     - medium
     - Measured. The recorded layout has 8,112.7 um\ :sup:`2` of standard
       cells by the project's count, within the goal, with 6.19% of its
       cells in SLVT. Sign-off's figure is in the release notes.
     - sign-off's ``cell_area_um2`` goal, run flow-42
   * - H8
     - A top level that holds both layouts sees two cells with the same
       pins, order and south-edge positions. The section renames the top
       cell as the views are written, but does not say that sign-off reads
       the renamed views, nor that each corner's Liberty library name, the
       SPEF design name and the GDS's cells other than the PDK's and the
       macros' differ between the layouts. Since the pins match, a view left
       under ``ldpc_dec``, or two libraries of one name, binds one layout's
       instance to the other's timing or layout without an error. Neither
       layout's clock insertion delay is given, and the two trees differ.
     - medium
     - The views name the cell throughout: LEF macro and FOREIGN, each
       corner's Liberty library and cell, netlist module, SPEF design, SDC
       title and GDS top cell. A check of the hand-off fails if any
       derivative view still names ``ldpc_dec``, and it was seen to fail on
       the routed stream and on an abstract with the old FOREIGN name.
       Sign-off reads the routed database under the original name and the
       committed abstract, models and pin order under the new one. The
       integration notes give each layout's clock insertion by corner.
     - ``make handoff-check`` and ``make handoff-test`` for the derivative,
       sign-off's rebuilt check
   * - H9
     - Figures: the tree's root at (97, 67) um lies in the middle channel,
       about 21 um above the macros' lower edge at 45.6 um, not in the band.
       Scaled by the full outline's ratios, the derivative's idle power at
       1.25 GHz is 28.5 mW and its drop 0.67% VDD and 0.72% VSS, not
       28.6 mW, 0.68% and 0.73%.
     - low
     - Corrected.
     - spec text
   * - Q1
     - The derivative keeps the full outline's core, 192.73 um wide, and its
       north pins at x = 32.3 to 34.0, 96.1 to 98.7 and 152.7 to 170.7 um, and
       its section gave no macro arrangement, while the Floorplan section's
       rule (pairs facing across channels of at least 20 um, which hold the
       launch and capture registers) cannot hold. The 22 macros of 8.93 x 42.0
       um take 196.5 um side by side. Stacked two high in the 84 um row they
       form 11 or 12 columns, each with its pins on one long edge (158 pins,
       0.528 um apart on M4). With a channel of at least 20 um at every pin
       edge and no macro under a north pin, the row holds 8 columns (16
       macros), and all 22 fit only with gaps of at most about 11 um at some
       pin edges, which keep no rows between their halos. A third tier leaves
       a band of 20.2 um.
     - medium
     - The section now gives the layout: six blocks of two back-to-back
       columns with 21.2 um channels and openings of 7.02 um (shared) and 4.00
       um (core edges) that carry routing alone, the registers in the channels
       and the band, the outer columns' data over the blocks on M5 to M7, and
       a starting utilization of 55.2%. The flow's route left 6 gcell edges in
       the router's reserve (4 after repair), none short of tracks, and no
       violation once the tiers stood 0.072 um apart. The openings' track
       demand (316 pins of two columns against about 450 vertical tracks
       across 7.02 um on M3, M5 and M7) and the band's tracks at the busiest
       cut are not yet derived in it.
     - spec text, runs flow-46 and flow-47 (global and detailed route)
   * - Q2
     - Each memory's one ICGx5 drives four macro clock pins and their wire,
       about 110 fF. The Liberty tables (extrapolated past 92 fF) give about
       140 ps at SS and 69 ps at FF, with a slew of 263 ps at SS, against 53
       and 29 ps into one pin. The full outline's registers have a mean
       insertion of 240 ps at SS and 144 ps at FF. Even fed from the first
       buffer on the ``clk`` port and a feed buffer of its own, a gate puts
       its macros at best about 57 ps ahead at SS and 49 ps at FF, under the
       60 ps that the clock report checks and close to the 45 ps that the
       macro inputs' hold needs. The shared detach step takes a gate's clock
       input off the tree at the first of its macros and fails at the second.
       The flow met the same limit with a BUFx12f for each macro behind an
       ICGx5 (46 to 71 ps at FF on the ladder's first rung), and three buffers
       ahead of the register tree, which met the offset, raised the hold
       buffers from 843 to 1,176.
     - medium
     - The section now describes the derivative's clocks: each memory's
       ICGx8DC drives a BUFx12f for each macro at the blocks' tier boundary,
       fed from the ladder at the ``clk`` port, and buffers ahead of the
       register tree delay every register. The tree stage stops below 56 ps,
       since its estimate reads the far columns 6 to 9 ps late, and the clock
       report holds the routed layout to 60 ps. The count of those buffers has
       followed each netlist and grid (three, none, one, two and one in runs
       flow-46 to flow-52), because on the ladder's first rung the far macros
       of ``u_page0`` stand within a few ps of the stop, and each buffer costs
       55 to 110 hold buffers. Two of them left 8,649 um\ :sup:`2` of cells
       against the target of 8,600 (run flow-51), and one gives 8,577
       um\ :sup:`2` with the macros 73.1 ps ahead at FF (run flow-52). The
       section gives one. It must give the rule for the count and the margin
       that it keeps, or feed the gates early enough that no count is needed.
     - spec text, runs flow-46 to flow-52 (clock report on the routed layout).
       Open for the count's rule
   * - Q3
     - The 34-bit macro's view charges 1.345 pJ a clock edge and 128.9 uW of
       leakage, as the 128-bit view does. At the workload window's duties the
       22 macros take 41.6 mW of Liberty clock power at 1.0 GHz against 11.7
       mW for the six, leakage grows by 2.1 mW and the allowance by 2.5 mW
       (3.0 mW at 1.25 GHz). Added to the full outline's 56.30 and 70.28 mW
       this gives about 91 and 113 mW of workload power, against 58.5 and 73.0
       mW, and 27.6 and 33.8 mW idle, against 25 and 31 mW, before the parity
       logic. The section states no power target, the derivative's limits hold
       no power goal, and the idle check would judge it against 25 and 31 mW.
     - high
     - The section's targets now bound the logic alone (25.5 and 32.0 mW of
       workload power, 3.2 and 4.0 mW idle) and record the SRAM groups by the
       models' charge per macro, so the full outline's total limits are not
       held for the derivative, as the section states. The figures rest on the
       fakeram views and are estimates.
     - run flow-49, which measured the macros' Liberty power at 42 mW on the
       workload at 1.0 GHz, as estimated here, and run flow-53, whose logic
       power is 25.31 and 31.60 mW on the workload and 3.12 and 3.87 mW idle.
       ``scripts/power_idle.sh`` judges the derivative's idle logic power
       against 3.2 and 4.0 mW since commit 93f8c44
   * - Q4
     - The drop is checked with 1.0 mW for each 34-bit macro (1.25 mW at 1.25
       GHz), 22 and 27.5 mW against 19.5 and 24.5 mW, but sign-off adds that
       allowance to each macro's Liberty power, which grows by about 32 mW
       (Q3), all of it in the macro row. A 34-bit macro then draws about 3.0
       mW at 1.0 GHz over 375 um\ :sup:`2` (8.0 uW per um\ :sup:`2`), against
       5.4 mW over 1,404 um\ :sup:`2` (3.9 uW per um\ :sup:`2`) for a 128-bit
       macro, so the current that each macro's supply bars and via stacks
       carry per area doubles. Scaled with the block's power, the full
       outline's worst rail (0.61% at 1.0 GHz, 0.76% at 1.25 GHz) gives about
       0.98% and 1.22%, against the block's share of 1%. The section derives
       no drop.
     - medium
     - Measured by the flow: with the full outline's grid the worst rail
       dropped 1.20% at 1.25 GHz (run flow-49), the 22 macros drawing 42 mW of
       Liberty power at 1.0 GHz besides the 22 mW allowance. The derivative's
       settings now set the M7 pairs at 5.4 um and the M8 pairs at 6.7 um,
       which bring the drop to 0.85% (run flow-51). M7 carries signals, and at
       5.4 um its straps take about a quarter of its tracks against about an
       eighth at 10.8 um. The section, which still gives the full outline's
       grid, must derive the new pitches and their cost in M7 tracks.
     - runs flow-49 to flow-51, and run flow-53 (0.74% and 0.93%). The
       section's Power grid subsection gives the new pitches
       check on the final layout
   * - Q5
     - In the workload's timing iteration 3 fetches its last column at cycle
       1,023 of its codeword and the stop decision falls at 1,031. The RTL
       checks the squashed columns that follow: the page and flag reads of
       columns 0 to 5 of a fourth pass (1,026 to 1,031, all entering L1 before
       the squash) and the table fetches of columns 0 to 6. A page injection
       armed between frames is taken by beat 0, so its word is column 0. In a
       directed run of the RTL on the workload's first frame it reported at
       cycles 4, 260, 516, 772 and 1,028 and ERR_COUNT read 5, where the
       model, which leaves speculative columns out, gives 4. A flag word of
       columns 0 to 5 written by iteration 3 is read only by squashed columns
       and still reports, against "not at all when the codeword stops first".
       Armed during iteration 2 of that frame, a ``u_flag1`` injection was
       taken by iteration 3's write of column 0, reported at 1,028 and set bit
       13 of a record whose data never used it. Columns 4 and 5 report after
       the decision and count without the bit. The squashed iteration-1
       columns after a clean syndrome pass are fewer while column 0 waits for
       the output buffer, so their count follows the consumer's stalls.
     - medium
     - The fix proposed here holds the report of a squashed column until the
       decision and drops it at a stop, so that every count follows from the
       data alone. The specification took the other way and now states that
       squashed columns report whether the decode goes on or not, with the
       workload's figures (a page word of column 0 five times in a
       three-iteration decode, a flag word of columns 0 to 5 once, with bit 13
       when reported before the decision).
     - spec text. Open for the model and the bench, which inject no page or
       table word of columns 0 to 6 into a decode that stops before its limit,
       so these counts rest on the directed runs above
   * - Q6
     - A core reset keeps the table's contents, as the interface's Resets
       table states, and clears every written bit. A table loaded before the
       reset is then decoded unchecked until each word is written again, so a
       word corrupted before or after the reset reaches every later decode
       with bit 13 clear and nothing counted, and a controller that recovers
       from an error by a core reset loses the table's check. In a directed
       run of the RTL, table word 5 with a flipped parity bit reported five
       times in a decode before a core reset (ERR_STATUS 0x0005_0051) and not
       at all in the two decodes after it, with bit 13 clear. An injected
       table word written before the reset never reports either.
     - medium
     - Proposed text for the derivative's Resets: "A core reset keeps the
       table's contents and clears its written bits, so no word of the table
       is checked until it is written again. The table is loaded again after a
       core reset when its reads must be checked." Taken into both
       specifications.
     - spec text, the bench's core reset run (parity phase), which expects a
       table word written with inverted parity before the reset to report
       nothing after it
   * - Q7
     - While a column is held in the prefetch stage its page and flag reads
       repeat in every cycle, and the column behind it is fetched from the
       table in every cycle. The Checked reads table names every decoder read
       and every decoder fetch, which would count an error in every stalled
       cycle (about a thousand while column 0 of iteration 1 waits for a
       stalled data consumer). The RTL checks only the read whose data is
       used, as the Error injection subsection assumes. In a directed run with
       ``m_axis_tready`` held low for 3,000 cycles, table word 1 with a
       flipped parity bit was fetched again 2,995 times and counted once a
       pass, five times in each of two decodes.
     - low
     - Proposed text for the table: page buffers "the read of each column that
       enters L1, once a pass", flag banks "the same, in iterations 2 and
       later", table "every fetch whose word loads into the prefetch stage,
       and every APB read", followed by "A read repeated while its column is
       held is not checked." Taken into the specification, which also says
       when a read counts as used.
     - spec text, the bench's tight run (parity phase)
   * - Q8
     - "The streamer offers a record only after the checker has reported the
       last read of its drain" reads as a wait, and holds with no cycle to
       spare. A drain's last read in cycle t reports in t+2, its word can be
       the last beat, accepted at the end of t+2, and the record can be
       offered in t+3. The RTL sets bit 13 of the waiting slot from the output
       buffer's registered result at the edge that ends t+2. In a directed run
       with word 255's parity flipped before the drain, the read came in cycle
       t, the report and the last beat in t+2 and the record with bit 13 in
       t+3. A second register stage for the report would miss the record by a
       cycle, and a wait would move ``sts_valid`` against ``ldpc_dec``.
     - low
     - Proposed text: "The output buffer's check of a drain read sets bit 13
       of the waiting record at the edge at which the read's word can at the
       earliest become the last beat, so the streamer adds no wait." Taken
       into the specification.
     - spec text. Open for a bench case with an error on the last word of a
       drain at full rate
   * - Q9
     - A page injection taken by a beat of a framing-error frame, or a flag
       injection taken by a squashed column's write (two reach ``u_flag0``
       after iteration 3 in the workload), is never read. The frame is
       skipped, and the next codeword's iteration 2 rewrites the bank before
       iteration 3 reads it. Both report nothing and leave nothing pending,
       which the Error injection subsection does not say. In a directed run a
       ``u_flag0`` injection armed during iteration 3 was taken in this way,
       and ERR_COUNT stayed 0 over three decodes.
     - low
     - Proposed text: "An injection taken by a write that is never read
       reports nothing: a beat of a framing-error frame, or the flags of a
       squashed column." Taken into the specification.
     - spec text
   * - Q10
     - The table's 256 written bits each load on their own decode of the
       address, so synthesis gates none of them, and each checker's lane and
       address registers and the 128-bit wrappers' last access load at every
       edge, about 370 flip-flops on the free clock in all. At 2.08 uW a
       flip-flop with its share of the leaf buffers, as for a copy of
       ``squash``, they take about 0.76 mW at 1.0 GHz and 0.95 mW at 1.25 GHz,
       busy or idle, and the gated share falls by about three points.
     - low
     - Done in the RTL. The written bits load in 32 groups of eight on a table
       write to one of their words, and each checker's lane and address load
       only with a checked read. In synthesis at 0.8 ns the flip-flops on the
       free-running clock fell from 535 to 163 (134 on the full outline).
     - synthesis at 0.8 ns (implementation status). Open for ``make
       gated-share`` on the derivative's layout
   * - Q11
     - The register text leaves three outcomes open: what ERR_INJECT reads
       after its injected write, whether an APB table read that finds an error
       ends with PSLVERR, and that a read of either half of a table word
       checks all four lanes.
     - low
     - Proposed text: "After the injected write, ERR_INJECT keeps its memory
       and lane and reads pending 0." "An APB table read with a parity error
       ends without PSLVERR and returns the word as read." "A TABLE_LO or
       TABLE_HI read checks the whole word." The RTL already behaved so, and
       both specifications now say so.
     - spec text, the bench's inject and registers phases for ERR_INJECT and
       PSLVERR
   * - Q12
     - Figures: the last column of a pass is fetched 8 cycles before the
       decision (1,023 to 1,031), not about ten, as the RTL and the directed
       runs show.
     - low
     - Proposed text: "The last column of a pass is fetched eight cycles
       before the decision." Taken into the specification.
     - spec text
   * - Q13
     - The derivative's table of requests that meet has no row for a read of a
       parity register in the cycle in which it changes: a read of ERR_STATUS
       or ERR_COUNT and an error found in the same cycle, or a read of
       ERR_INJECT and the write that takes its injection. The RTL returns the
       value before the error, and pending 1 in the cycle of that write. The
       text also does not say that errors found between a read of ERR_COUNT
       and the write that clears it are lost.
     - low
     - Proposed rows: "ERR_STATUS, ERR_COUNT, read and an error found in the
       same cycle: the read returns the value before the error." "ERR_INJECT,
       read and the write that takes the injection in the same cycle: the read
       returns pending 1." Under Registers: "Errors found between a read of
       ERR_COUNT and the write that clears it are not counted." Taken into the
       interface specification.
     - spec text
   * - Q14
     - The project's own checks name the six macros or their two views. The
       clock-gating check's monitor reads ``u_macro`` in each wrapper, so on
       the derivative it does not elaborate, and the case that it exists for
       (a gated macro's held read data used late) now also covers the
       checkers, which read the same outputs. The four-state and scan
       simulations load only the two old macro models, and the planted faults
       of the clock report, gate and pin checks name ``u_page0.u_macro``,
       ``u_flag1.u_macro`` and ``u_table.u_macro``. A check that cannot run
       fails, so these stop the derivative's sign-off scripts.
     - medium
     - Each check takes the layout's macros by query or from a list under the
       define (``u_macro0`` to ``u_macro3``, and the 34-bit model), and its
       planted faults name a macro of the derivative. Done by commits
       b6d1bc6, 34c5a64, 8730925, 266c254 and bd9fa38.
     - ``make gating-sim``, ``gating-sim-test``, ``xprop-sim``,
       ``xprop-sim-test``, ``scan-sim``, ``scan-sim-test``, ``checks-test``
       and ``mutant-proof`` with the derivative, each passing and failing on
       its planted faults
   * - Q15
     - The first table checker (commit f0f8011) took the decoder's use of a
       fetched word (``fetch_valid``, ``pre_load`` and not ``squash``) into
       the logic ahead of its error flip-flop. ``pre_load`` settles behind the
       hazard compare and the stall, which already set the table's refetch
       address, so the check added a flip-flop at the end of that cone, and
       the derivative's synthesis at 0.8 ns put the endpoint 137 ps short. The
       page, flag and streamer checks take registered qualifiers and were not
       affected.
     - medium
     - Done in the RTL by commit 9313c3c. Whether the decoder took the word is
       registered beside the checker's result and qualifies it after the
       register, and the written bits are looked up by the fetch column, or a
       cycle early for an APB read. The endpoint then met its time with 59 ps
       to spare.
     - synthesis at 0.8 ns (implementation status), the directed runs and the
       bench's tight run, whose counts did not change
   * - Q16
     - The integration notes do not cover the parity derivative, which takes
       the place of ``ldpc_dec`` at the top level. What the top level sees
       differently is given nowhere for it: the clock insertion, later by the
       buffers ahead of the register tree (two since run flow-49), the
       record's bit 13 and the controller's actions, the three registers, and
       the table's reload after a core reset as well as after power-up. The
       block's power grows from about 56 to about 91 mW at 1.0 GHz and from
       about 70 to about 113 mW at 1.25 GHz (Q3), so each rail draws about 130
       and 161 mA at 0.7 V against about 80 and 100 mA. The controller's grid,
       which keeps its 2% of the drop down to the block's pins, must carry
       that current.
     - medium
     - The integration notes get a section for the derivative, as they have
       for the compact one: the cell name and views, the clock insertion by
       corner beside that of ``ldpc_dec``, each rail's current at both grades
       for the controller's share of the drop, the record bit and registers
       with the controller's actions, and the table's reload after every core
       reset. Done in the integration notes' section Parity derivative, with
       the power and drop of run flow-53; the rail current is not given there,
       only the macros' power beside the full outline's.
     - the integration notes
   * - Q17
     - The table's 256 written bits must clear at every core reset, so each
       takes ``core_reset_n``. With them and the error registers
       ``core_reset_n`` has 810 loads, 593 of them in ``u_cfg`` against 256 on
       the full outline. The flow copies it by location, and its 25 copies all
       take the synchronizer's output, which then drives 28 loads, and the
       fanout check fails (run flow-48). The flow may not copy a
       synchronizer's stage, and a second register in the reset's path would
       move the reset by a cycle, which the specification gives to the edge.
     - medium
     - Clear the written bits through one register for each group of eight,
       loaded from ``core_reset_n`` with the group's clock gate open during
       reset, so that they put 32 loads on ``core_reset_n`` in place of 256.
       By the ratio of run flow-48 that takes the copies from 25 to about 18
       and the synchronizer's output under 24 loads. The written bits then
       leave reset one edge after the core, which no table write can meet,
       since an APB access takes several cycles to reach the core, and the
       section states it.
     - commits 0753059 and 89ab187 (four clear registers, 192 loads on
       ``core_reset_n`` in synthesis), and run flow-53, whose fanout check
       passes with 24 loads at most

The reading also confirmed the following without finding a fault. The
four-cycle loop gives the column-serial result, and the interlock covers
tables that break the spacing, including the wrap (tight). The weight change
4 popcount(v) - 2 sum(u) is exact. The estimator cannot exceed 15.94, so its
saturation is unreachable (limits). The status fields use 58 of 64 bits. The
estimated outline gives 52% utilization, and 328 south and 120 north pins fit
on M5. Registered ports keep over 200 ps against their budgets, and each loop
stage has about 815 ps against at most about 375 ps of logic, so the 25% SLVT
limit need not bind.

The reading of the derivative confirmed the following without finding a
fault. The 328 south pins keep a 0.576 um pitch from 3.27 to 191.62 um, with
the read stream, corrected data and status in the spans the specification
gives, and the port flip-flops take about 443 um of row. The input hold
padding is unchanged by the shorter wires. The outline is 474 rows at 60.0%
with a 6-row south margin, the only margin under 25,800 um\ :sup:`2` that
keeps the macro pins on the M4 grid. Each rotator needs about 254 crossing
tracks, and the pin comparison checks what the top level relies on.

The reading of the parity derivative confirmed the following without finding a
fault. The page buffers, flag banks and output buffer are checked only at
words written since the last core reset, whether it came alone or with the APB
reset, because their checks are qualified by ``l0_valid`` and ``data_valid``,
which the reset clears, and by the order of their accesses. An APB reset alone
changes no written bit, error register or pending injection. The 34-bit macro
model powers every word up with a parity error, and the bench's core reset,
APB reset, traffic, stop, tight-table and stall runs on the parity RTL
reported no error, so no word unwritten since a reset was checked in them. The
core loads an access's held write data when it first sees the synchronized
request and executes the register write in the next cycle. A memory write in
that cycle uses the old setting and takes a pending injection, and the
register write's new setting wins over the clear that this write makes, as the
requests table states. A table word corrupted during a decode gives bit 13 to
the record of every decode that fetches it afterwards, and ERR_STATUS memory 5
with the column and lowest lane, until the word is written again. On the read
paths at 0.8 ns the macros' data reach ``l1_y``, the flag select ahead of
``l1_f``, the prefetch registers and the queue entries as before. The lane
checks (a 17-input XOR each) work beside them in the cycle after the read and
are registered. The table's written bits are looked up by the fetch column, or
a cycle early by the request's address for an APB read, not by the table's
address pins, which carry the refetch decision, and whether the decoder took a
fetched word, which settles late behind the stall, is registered beside the
checker's result and qualifies it after the register. The parity bits are
formed from write data that comes from registers, and a 16-input XOR of about
150 ps fits in the 536 ps that the specification estimates for setup into a
macro at 0.8 ns. The fakeram views give the same 218 ps read at any load, so
the checkers' load on the read data is not seen in timing. At most four errors
can arise in a cycle (page, flag bank, table, output buffer). The bench's
weights run (parity phase) sweeps a second ERR_INJECT write across the page
write that takes the first one, and its limits run (parity phase) counts to
65,535. The count saturates at 65,535, and a write loads the number of errors
found in its own cycle, as the requests table states. The codeword's error
flag is cleared when the next frame starts, with precedence over a report in
that cycle. The last report of a squashed read (a page or flag read in the
decision's cycle) comes two cycles after the decision, which is the earliest
start of the next frame, so no report reaches the next record. A framing-error
record takes bit 13 clear, and a drain's errors set the bit only in the slot
that its record was taken into. By hand estimate from the TT views the 22
macro clock buffers, the six memory gates and the parity trees (about 1,360
XOR2 cells at the workload's access rates, counted twice for glitches) add
about 1.1 mW of logic power at 1.0 GHz and 1.4 mW at 1.25 GHz, within the 1.4
and 1.9 mW that the logic targets leave over the full outline. A workload run
of the parity RTL measured 1,034 cycles a codeword. The bench's seven runs
with parity phases pass on the RTL as it now stands. In the workload a drain's
last read falls at cycle 1,289 of the codeword before, ``ob_busy`` falls then,
and the next codeword's first write asks for a free output buffer at 1,292, so
the derivative may end a drain up to three cycles later before it costs cycles
per codeword.
