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
the outline's arithmetic. Rows
D1 onward
were found while the specification was written, and rows I1 onward in the
implementation runs,
whose records in runs/ give their figures. Other figures are hand estimates from the PDK's Liberty
and LEF views, not from a run. Every fix is part of the ldpc_dec specification
and the ldpc_dec interface specification.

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
