flow-34: the derivative with the loop balance, and the three configurations recorded
=====================================================================================

The flow now repairs the derivative's L3 captures as though they had 310 ps less time (commit
e4ca6a7), and keys the layout stages, not synthesis, on the flow's constraints. Both layouts were
built at commit 1cb5e77's flow, the full outline on eight threads and the derivative on seven.
The full outline came out equal to release 1.3's: its final DEF was the same file in every rebuild
of this release, its hand-off views equal byte for byte to the committed ones, and its sign-off
figures equal to run flow-30's.

The derivative's stage spread fell from 219.8 ps to 120.7 ps, with L3 at +430.2 ps of slack at
1.0 GHz where it had +252.1 ps. Global routing put 16 edges into the router's reserve, and 5 after
the repair step's incremental route, all with free tracks and none short of tracks. Detailed
routing ended with no violation::

   L1    u_synd rows  u_flip.l1_*   4096   768     479.0       120.7
   L2    u_flip.l1_*  u_flip.l2_*    768   768     358.3         0.0
   L3    u_flip.l2_*  u_flip.l3_*    768   768     430.2        71.9
   L4    u_flip.l3_*  u_synd rows    768  4096     398.1        39.8
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

Sign-off then ran with ``--record`` on this build, the three configurations side by side on four
cores each, with the derivative's views committed (commit 1cb5e77) and ``u_stream.entry_head``
alone under ``[[retimed]]`` in each configuration::

   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ldpc_dec_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ldpc_dec_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The derivative's project checks on the routed database, its idle power and its scan simulation
passed: fanout 24, SLVT 0.77%, gated share 98.2%, no port in a gate's enable, 17 chains of
11,808 flip-flops, idle 22.91 mW against 25 mW.

The rtl check
-------------

Without an entry under ``[[retimed]]``, the rtl check on release 1.3's layout reported 27 RTL
registers and 1,059 registers of the layout without partner, and then 8,377 of 11,607 register
points failed. It was run five ways with ``--only rtl``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Netlist and entry
     - rtl check
   * - release 1.3's layout, no entry
     - fails, 27 and 1,059 registers without partner
   * - the synthesized netlist, no entry
     - passes, every one of 10,778 registers paired
   * - release 1.3's layout with its register copies folded into their
       originals (``scripts/merge_clones.py``), no entry
     - passes
   * - release 1.3's layout, ``u_stream.entry_head*`` alone
     - passes, 56 points on random runs
   * - the derivative (this layout), ``u_stream.entry_head*`` alone
     - passes, 53 points on random runs

Synthesis keeps ``entry_head`` under its name and polarity and merges nothing. The layout's fanout
step copies it (17 copies on release 1.3's layout), since it selects ``m_axis_tdata`` among the three queue entries, and its
own next state then reads those copies (``slot_valid`` and ``slot_wait`` read copies of
``slot_head``, and 20 registers in other units copies of ``core_reset_n``, all of which the check
pairs once ``entry_head`` is listed). The copies are the cause, and the check does not pair a
register whose next state reads its own copies, although its help says that copies are handled.
One attempt to fix this in the flow kept the loads of a register's own next-state logic on the
original when copying it. On the derivative the check then found 65 RTL registers without partner,
more than before, so the change was not kept. The configurations list ``entry_head`` alone, with
this cause as the reason. No pending row was needed, since nothing fails with the entry.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off; power and IR estimates)
     - Full outline
     - flow-33
     - flow-34
   * - Setup at SS, func / shift
     - +249.0 / +661.5 ps
     - +208.0 / +633.5 ps
     - +98.4 / +645.3 ps
   * - Worst setup path
     - ``sts_ready`` to ``u_stream.streamer_idle``
     - not kept
     - ``m_axis_tready`` to ``u_stream.read_addr[7]``
   * - Hold at FF
     - +12.1 ps
     - +12.3 ps
     - +10.3 ps (``s_axis_tdata[73]`` to ``u_loader.capture_data[73]``)
   * - Workload power
     - 56.30 mW
     - 56.73 mW
     - 56.67 mW
   * - Idle power
     - 23.03 mW
     - not run
     - 22.91 mW
   * - Cell area; placed cells
     - 8,072.8 um2; 47,142
     - 8,090.8 um2; 47,104
     - 8,096.8 um2; 47,484
   * - Register copies
     - 1,030
     - 1,030
     - 1,030
   * - Hold buffers
     - 721
     - not counted
     - 771
   * - IR drop VDD / VSS
     - 0.51% / 0.61%
     - 0.58% worst
     - 0.54% / 0.58%
   * - Loop stage spread
     - 109.0 ps
     - 219.8 ps
     - 120.7 ps
   * - Clock skew of clk at SS, mean insertion
     - 26.0 ps, 240.1 ps
     - 26.6 ps, 243.0 ps
     - 25.6 ps, 243.4 ps
   * - DRC markers judged, in stock rules
     - 0, 53,666
     - 0, 48,621
     - 0, 48,685

The worst setup path of the derivative is a port path, which the flow repairs only to its 30 ps
margin at 1.0 GHz, since the derivative closes at its own clock and not at the full outline's
800 ps. Setup at 0.8 ns is not a target of the derivative.
